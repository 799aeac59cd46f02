# =============================================================================
# shift_arc.py : copy of a timing model with one output arc shifted
# =============================================================================
#
#     python3 scripts/shift_arc.py MODEL.lib COPY.lib PIN DELAY_NS

import re
import sys


def shift(text, pin, delay):
    start = text.find(f'\n    pin("{pin}") {{\n')
    if start < 0:
        raise ValueError(f"no pin {pin}")
    end = text.find('\n    pin(', start + 1)
    end = len(text) if end < 0 else end
    group = text[start:end]
    if "direction : output;" not in group:
        raise ValueError(f"pin {pin} is not an output")

    # Only the delays of the clock-to-output arc move, not its transitions.
    arcs = re.findall(r"timing\(\) \{.*?\n      \}", group, re.S)
    clocked = [arc for arc in arcs if "timing_type : rising_edge;" in arc]
    if len(clocked) != 1:
        raise ValueError(f"pin {pin} has {len(clocked)} clock-to-output arcs, one expected")
    arc = clocked[0]

    def move(match):
        values = ",".join(f"{float(value) + delay:.5f}" for value in match[2].split(","))
        return f'{match[1]}values("{values}")'

    shifted, count = re.subn(r'((?:cell_rise|cell_fall)\(\w+\) \{\n\s*index_1\("[^"]*"\);\n\s*)values\("([^"]*)"\)',
                             move, arc)
    if count != 2:
        raise ValueError(f"pin {pin}: {count} delay tables in its clock-to-output arc, two expected")
    return text[:start] + group.replace(arc, shifted) + text[end:]


def main(model, copy, pin, delay):
    with open(model) as file:
        text = file.read()
    text = shift(text, pin, float(delay))
    with open(copy, "w") as file:
        file.write(text)
    print(f"shift_arc: {copy} has the clock-to-output delay of {pin} raised by {float(delay):.3f} ns")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        print("usage: python3 scripts/shift_arc.py MODEL.lib COPY.lib PIN DELAY_NS")
        sys.exit(2)
    try:
        main(*sys.argv[1:])
    except (OSError, ValueError) as error:
        print(f"shift_arc: {error}")
        sys.exit(1)
