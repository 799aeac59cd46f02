# =============================================================================
# flat_timing.py : shell port timing, flat against the timing model
# =============================================================================
#
#     python3 scripts/flat_timing.py BUILD --corners slow fast [--constant PORT]
#         [--rst doc/flat_timing.rst --run NAME --views DIR]

import argparse
import hashlib
import os
import re
import sys

# Allowance of each figure, model less flat, in ns. The model was written
# with ideal transitions at the block's pins and its arcs do not depend on
# them, while each pin of the shell has a port buffer's transition. The
# first kit cells behind the block's pins slow down by at most 0.53 ns per
# ns of input transition (sg13g2_dlygate4sd3_1 falling, slow tables), so the
# flat timing can be up to SLEW_FACTOR times the transition later at each
# pin, and only in the direction that the table below gives. COMMON holds
# the wires from the port buffers to the data and clock pins, which the
# model sees as a lumped pin capacitance, and the interpolation of its
# output tables, in either direction.
SLEW_FACTOR = 0.55
COMMON = 0.030

# Sign of each pin's transition term: (data pin, clock pin) for the lower
# and upper limit. A slow data pin lengthens the flat setup and shortens its
# hold; a slow clock pin does the reverse and delays every output.
LIMITS = {
    "setup": (("data",), ("clock",)),
    "hold":  (("clock",), ("data",)),
    "late":  (("clock",), ()),
    "early": (("clock",), ()),
}
FIGURES = tuple(LIMITS)
VIEWS = ("flat", "model")


class ReadError(Exception):
    pass


# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------

NUMBER = r"(-?[0-9]+\.[0-9]+)"
PATTERNS = [
    ("session", re.compile(r"session (flat|model) (slow|fast)$")),
    ("port",    re.compile(r"port (\S+) (input|output)$")),
    ("slew",    re.compile(r"slew (\S+) " + NUMBER + "$")),
    ("figure",  re.compile(r"(setup|hold) (\S+) (\S+) " + NUMBER + r" (\S+)$")),
    ("figure",  re.compile(r"(late|early) (\S+) (\S+) " + NUMBER + "$")),
    ("end",     re.compile(r"end (flat|model) (slow|fast)$")),
]


def read_records(path, view, corner):
    if not os.path.isfile(path):
        raise ReadError(f"{path} not found")
    ports, slews, figures = {}, {}, {}
    ended = False
    with open(path) as file:
        lines = file.read().splitlines()
    for number, line in enumerate(lines, 1):
        kind, match = next(((kind, pattern.match(line)) for kind, pattern in PATTERNS
                            if pattern.match(line)), (None, None))
        if kind is None or ended:
            raise ReadError(f"{path}:{number}: unparsed line '{line}'")
        if kind == "session":
            if number != 1 or match.groups() != (view, corner):
                raise ReadError(f"{path}:{number}: '{line}', session {view} {corner} expected first")
        elif number == 1:
            raise ReadError(f"{path}:1: no session line")
        elif kind == "port":
            ports[match[1]] = match[2]
        elif kind == "slew":
            slews[match[1]] = float(match[2])
        elif kind == "figure":
            key = (match[2], match[3], match[1])
            if key in figures:
                raise ReadError(f"{path}:{number}: second {match[1]} of {match[2]} on {match[3]}")
            figures[key] = float(match[4])
        else:
            if match.groups() != (view, corner):
                raise ReadError(f"{path}:{number}: '{line}' closes another session")
            ended = True
    if not ended:
        raise ReadError(f"{path} has no end line, so its session stopped early")
    return ports, slews, figures


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def allowance(figure, port, clock, slews):
    transition = {"data": slews.get(port, 0.0), "clock": slews[clock]}
    lower, upper = LIMITS[figure]
    return (-(COMMON + SLEW_FACTOR * sum(transition[pin] for pin in lower)),
            COMMON + SLEW_FACTOR * sum(transition[pin] for pin in upper))


def port_order(port):
    match = re.fullmatch(r"(.*)\[(\d+)\]", port)
    return (match[1], int(match[2])) if match else (port, -1)


def compare(build, corner, constants):
    sides = {view: read_records(os.path.join(build, f"{corner}_{view}.txt"), view, corner)
             for view in VIEWS}
    flat_ports, flat_slews, flat_figures = sides["flat"]
    model_ports, _, model_figures = sides["model"]
    clocks = {clock for _, clock, _ in flat_figures} | {clock for _, clock, _ in model_figures}
    for clock in clocks:
        if clock not in flat_slews:
            raise ReadError(f"clock {clock} has no transition in the flat records at {corner}")

    rows, failed = [], {}
    for port in sorted(set(flat_ports) | set(model_ports), key=port_order):
        if flat_ports.get(port) != model_ports.get(port):
            failed[port] = (f"port {flat_ports.get(port, 'missing')} in the flat view, "
                            f"{model_ports.get(port, 'missing')} in the model")
            continue
        keys = sorted({key for key in flat_figures if key[0] == port} |
                      {key for key in model_figures if key[0] == port},
                      key=lambda key: (key[1], FIGURES.index(key[2])))
        if port in clocks:
            if keys:
                failed[port] = "clock port with a figure of its own"
            continue
        if not keys:
            if port not in constants:
                failed[port] = "no figure in either view"
            continue
        if port in constants:
            failed[port] = "named constant, but has figures"
        for key in keys:
            _, clock, figure = key
            flat = flat_figures.get(key)
            model = model_figures.get(key)
            if flat is None or model is None:
                failed[port] = f"{figure} on {clock} missing from the {'flat view' if flat is None else 'model'}"
                rows.append((port, clock, figure, flat, model, None, None, False))
                continue
            difference = model - flat
            lower, upper = allowance(figure, port, clock, flat_slews)
            passed = lower - 1e-9 <= difference <= upper + 1e-9
            if not passed:
                failed.setdefault(port, f"{figure} on {clock} {difference:+.4f} ns, "
                                        f"allowed {lower:+.4f} to {upper:+.4f} ns")
            rows.append((port, clock, figure, flat, model, difference, (lower, upper), passed))
    return rows, failed, sorted(clocks)


def value(number):
    return "missing" if number is None else f"{number:.4f}"


def table_lines(rows):
    lines = []
    for port, clock, figure, flat, model, difference, limits, passed in rows:
        allowed = "" if limits is None else f"{limits[0]:+.3f} to {limits[1]:+.3f}"
        lines.append((port, clock, figure, value(flat), value(model),
                      "" if difference is None else f"{difference:+.4f}", allowed,
                      "" if passed else "FAIL"))
    return lines


def worst(rows):
    measured = [row for row in rows if row[5] is not None]
    return max(measured, key=lambda row: abs(row[5])) if measured else None


# -----------------------------------------------------------------------------
# Generated RST
# -----------------------------------------------------------------------------

HEADINGS = ("Port", "Clock", "Figure", "Flat (ns)", "Model (ns)", "Difference (ns)", "Allowed (ns)")


def rst_table(title, lines):
    lines = [line[:7] for line in lines]
    widths = [max(len(text) for text in column) for column in zip(HEADINGS, *lines)]
    rule = "   " + " ".join("=" * width for width in widths)

    def row(cells):
        return ("   " + " ".join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()

    return [f".. table:: {title}", "", rule, row(HEADINGS), rule] + [row(line) for line in lines] + [rule]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write_rst(path, run, views, results, constants):
    text = [f".. Generated by scripts/flat_timing.py from the sessions of scripts/flat_timing.tcl on the views",
            f"   of run {run}. Edit the scripts, not this file. Models compared:"]
    for corner in results:
        text.append(f"   cotopaxi_unbd_{corner}.lib sha256 {sha256(os.path.join(views, f'cotopaxi_unbd_{corner}.lib'))}")
    text.append("")
    for corner, (rows, failed, _) in results.items():
        count = sum(1 for row in rows if row[5] is not None)
        beyond = sum(1 for row in rows if not row[7])
        top = worst(rows)
        text += [f".. begin {corner}", ""]
        text += [f"At the {corner} corner, {count} figures were compared and {beyond or 'none'} lay beyond "
                 f"their allowance. The largest difference was {top[5]:+.4f} ns ({top[2]} of {top[0]} on "
                 f"{top[1]}). The clock ports are the reference of every figure"
                 + (f", and {', '.join(constants)} had no figure in either view." if constants else "."), ""]
        text += rst_table(f"Flat timing against the {corner} model, run {run}", table_lines(rows))
        text += ["", f".. end {corner}", ""]
    with open(path, "w") as file:
        file.write("\n".join(text))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("--corners", nargs="+", required=True, choices=("slow", "fast"))
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--rst")
    parser.add_argument("--run")
    parser.add_argument("--views")
    try:
        args = parser.parse_args()
    except SystemExit:
        print("FAIL flat-check cannot run: see the usage above")
        return 2
    if args.rst and not (args.run and args.views):
        print("FAIL flat-check cannot run: --rst needs --run and --views")
        return 2

    try:
        results = {corner: compare(args.build, corner, set(args.constant)) for corner in args.corners}
    except (ReadError, OSError, ValueError) as error:
        print(f"FAIL flat-check cannot run: {error}")
        return 2

    failed_ports = []
    summary = []
    for corner, (rows, failed, clocks) in results.items():
        print(f"{corner} corner, model less flat, clocks {' and '.join(clocks)}")
        for line in table_lines(rows):
            print("  {:<18} {:<10} {:<5} {:>9} {:>9} {:>9}  {:<17} {}".format(*line).rstrip())
        for port, reason in failed.items():
            print(f"  {port}: {reason}")
            if port not in failed_ports:
                failed_ports.append(port)
        top = worst(rows)
        count = sum(1 for row in rows if row[5] is not None)
        summary.append(f"{corner} {count} figures, worst {top[5]:+.4f} ns ({top[2]} {top[0]})"
                       if top else f"{corner} no figure")

    if args.rst:
        write_rst(args.rst, args.run, args.views, results, sorted(args.constant))
        print(f"wrote {args.rst}")

    ports = len({row[0] for rows, _, _ in results.values() for row in rows} | set(failed_ports))
    if failed_ports:
        print(f"FAIL flat-check {len(failed_ports)} of {ports} compared ports beyond their allowance or missing "
              f"({'; '.join(summary)}): {' '.join(failed_ports)}")
        return 1
    print(f"PASS flat-check {ports} of {ports} compared ports within their allowance ({'; '.join(summary)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
