#!/usr/bin/env python3
# =============================================================================
# compare_views.py : abstract and timing models of two view sets
# =============================================================================

import argparse
import os
import re
import sys

from netlist import ReadError, checked

TOP = "cotopaxi_unbd"
SCALAR = re.compile(r"^-?\d+(\.\d+)?([eE][-+]?\d+)?$")


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

def statement(tokens, index):
    """The words up to the next semicolon, and the index after it."""
    end = index
    while end < len(tokens) and tokens[end] != ";":
        end += 1
    if end == len(tokens):
        raise ReadError(f"statement {' '.join(tokens[index:index + 4])} has no semicolon")
    return tokens[index:end], end + 1


def shape(words, layer, path):
    if layer is None:
        raise ReadError(f"{path}: {words[0]} before any LAYER")
    if words[0] == "RECT" and words[1:2] == ["MASK"]:
        words = [words[0]] + words[3:]
    numbers = words[1:]
    if not numbers or not all(SCALAR.match(number) for number in numbers):
        raise ReadError(f"{path}: shape not understood: {' '.join(words)}")
    return (layer, words[0]) + tuple(float(number) for number in numbers)


def read_lef(path):
    """Outline, pins and obstruction layers of the block's macro."""
    if not os.path.exists(path):
        raise ReadError(f"{path} not found")
    text = re.sub(r"#.*", "", open(path).read())
    tokens = text.replace(";", " ; ").split()
    try:
        return parse_macro(tokens, path)
    except IndexError:
        raise ReadError(f"{path}: file ends inside the macro")
    except ValueError as error:
        raise ReadError(f"{path}: {error}")


def parse_macro(tokens, path):
    try:
        start = tokens.index("MACRO")
    except ValueError:
        raise ReadError(f"{path}: no MACRO")
    name = tokens[start + 1]
    macro = {"name": name, "size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": set()}
    index = start + 2
    while True:
        if index >= len(tokens):
            raise ReadError(f"{path}: MACRO {name} has no END")
        word = tokens[index]

        if word == "END" and tokens[index + 1] == name:
            break

        elif word == "PIN":
            pin = tokens[index + 1]
            entry = {"direction": None, "use": None, "ports": []}
            index += 2
            while not (tokens[index] == "END" and tokens[index + 1] == pin):
                if tokens[index] == "PORT":
                    layer, shapes = None, []
                    index += 1
                    while tokens[index] != "END":
                        words, index = statement(tokens, index)
                        if words[0] == "LAYER":
                            layer = words[1]
                        elif words[0] in ("RECT", "POLYGON"):
                            shapes.append(shape(words, layer, path))
                        elif words[0] != "CLASS":
                            raise ReadError(f"{path}: pin {pin}: port statement {words[0]} not understood")
                    entry["ports"].append(tuple(sorted(shapes)))
                    index += 1
                else:
                    words, index = statement(tokens, index)
                    if words[0] == "DIRECTION":
                        entry["direction"] = words[1]
                    elif words[0] == "USE":
                        entry["use"] = words[1]
            entry["ports"].sort()
            macro["pins"][pin] = entry
            index += 2

        elif word == "OBS":
            index += 1
            while tokens[index] != "END":
                words, index = statement(tokens, index)
                if words[0] == "LAYER":
                    macro["obstructions"].add(words[1])
            index += 1

        else:
            words, index = statement(tokens, index)
            if words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise ReadError(f"{path}: SIZE not understood")
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))

    if macro["size"] is None or not macro["pins"]:
        raise ReadError(f"{path}: MACRO {name} has no SIZE or no pins")
    return macro


def show(shapes, most=3):
    words = [" ".join([layer, kind] + [f"{value:g}" for value in values])
             for layer, kind, *values in sorted(shapes)]
    more = f" and {len(words) - most} more" if len(words) > most else ""
    return "; ".join(words[:most]) + more if words else "none"


def compare_lef(old, new):
    """Differences of outline, pins and obstruction layers, one line each."""
    differences = []
    for key, label in (("name", "macro"), ("size", "size"), ("origin", "origin")):
        if old[key] != new[key]:
            differences.append(f"{label}: old {old[key]}, new {new[key]}")
    for pin in sorted(set(old["pins"]) | set(new["pins"])):
        before, after = old["pins"].get(pin), new["pins"].get(pin)
        if before is None or after is None:
            differences.append(f"pin {pin}: only in {'new' if before is None else 'old'}")
            continue
        for key in ("direction", "use"):
            if before[key] != after[key]:
                differences.append(f"pin {pin}: {key} old {before[key]}, new {after[key]}")
        if before["ports"] != after["ports"]:
            old_shapes = {item for port in before["ports"] for item in port}
            new_shapes = {item for port in after["ports"] for item in port}
            differences.append(f"pin {pin}: shapes only in old {show(old_shapes - new_shapes)}, "
                               f"only in new {show(new_shapes - old_shapes)}")
    if old["obstructions"] != new["obstructions"]:
        differences.append(f"obstruction layers: old {' '.join(sorted(old['obstructions']))}, "
                           f"new {' '.join(sorted(new['obstructions']))}")
    return differences


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

def read_arcs(path):
    """Every table of every timing arc: {(pin, related, type, table): values}."""
    if not os.path.exists(path):
        raise ReadError(f"{path} not found")
    text = open(path).read()
    pins = list(re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M))
    if not pins:
        raise ReadError(f"{path}: no pin groups")
    arcs = {}
    for number, match in enumerate(pins):
        end = pins[number + 1].start() if number + 1 < len(pins) else len(text)
        body = text[match.end():end]
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            group = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            if not kind:
                raise ReadError(f"{path}: pin {match.group(1)}: timing group without timing_type")
            tables = list(re.finditer(r"(\w+)\((?:scalar|\w+)\)\s*\{(.*?)\}", group, re.S))
            if not tables:
                raise ReadError(f"{path}: pin {match.group(1)}: timing group without tables")
            for table in tables:
                values = re.search(r'values\("([^"]+)"\)', table.group(2))
                if not values:
                    raise ReadError(f"{path}: pin {match.group(1)} {table.group(1)}: no values")
                key = (match.group(1), related.group(1) if related else "-", kind.group(1), table.group(1))
                if key in arcs:
                    raise ReadError(f"{path}: two {' '.join(key)} tables")
                arcs[key] = [float(value) for value in values.group(1).split(",")]
    return arcs


def moves(old, new):
    """(change, key, old, new) of each table that moved, at its entry that
    moved most. A table in one model only, or of another size, comes first."""
    result = []
    for key in sorted(set(old) | set(new)):
        before, after = old.get(key), new.get(key)
        if before is None or after is None or len(before) != len(after):
            result.append((float("inf"), key, None if before is None else "table",
                           None if after is None else "table"))
            continue
        change, first, second = max((abs(y - x), x, y) for x, y in zip(before, after))
        if change > 0:
            result.append((change, key, first, second))
    result.sort(key=lambda row: (-row[0], row[1]))
    return result


def rst_table(rows, limit):
    header = ["Pin", "Arc", "Table", "Old (ns)", "New (ns)", "Change (ns)"]
    lines = []
    for change, (pin, related, kind, table), first, second in rows[:limit]:
        if change == float("inf"):
            lines.append([pin, f"{related} {kind}", table, first or "none", second or "none", "changed"])
        else:
            lines.append([pin, f"{related} {kind}", table, f"{first:.5f}", f"{second:.5f}",
                          f"{second - first:+.5f}"])
    widths = [max(len(row[column]) for row in [header] + lines) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    text = [rule, " ".join(word.ljust(width) for word, width in zip(header, widths)).rstrip(), rule]
    text += [" ".join(word.ljust(width) for word, width in zip(row, widths)).rstrip() for row in lines]
    return text + [rule]


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

@checked("views")
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="folder of the old views")
    parser.add_argument("new", help="folder of the new views")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--rows", type=int, default=15, help="largest moves listed per corner")
    parser.add_argument("--rst", required=True, help="table of arc moves written here")
    args = parser.parse_args()

    old_lef = read_lef(os.path.join(args.old, f"{TOP}.lef"))
    new_lef = read_lef(os.path.join(args.new, f"{TOP}.lef"))
    differences = compare_lef(old_lef, new_lef)
    for line in differences:
        print(f"  LEF {line}")

    document = [f".. Generated by scripts/compare_views.py from {args.old} and {args.new}, do not edit.", ""]
    summary = []
    for corner in args.corners:
        old = read_arcs(os.path.join(args.old, f"{TOP}_{corner}.lib"))
        new = read_arcs(os.path.join(args.new, f"{TOP}_{corner}.lib"))
        rows = moves(old, new)
        changed = sum(row[0] == float("inf") for row in rows)
        summary.append(f"{len(rows)} of {len(set(old) | set(new))} {corner} arc tables moved")
        for line in rst_table(rows, 3)[3:-1]:
            print(f"  {corner:5s} {line}")
        if rows:
            count = f"the {min(len(rows), args.rows)} largest of {len(rows)} moves" \
                if len(rows) > args.rows else f"all {len(rows)} moves"
            extra = f" {changed} tables are in one model only or changed size." if changed else ""
            document += [f"The {corner} model's arcs moved as follows ({count}, each at the table "
                         f"entry that moved most).{extra}", "",
                         f".. table:: Arc moves, {corner} model", ""]
            document += ["   " + line for line in rst_table(rows, args.rows)] + [""]
        else:
            document += [f"No arc of the {corner} model moved "
                         f"({len(set(old))} tables compared).", ""]

    os.makedirs(os.path.dirname(os.path.abspath(args.rst)), exist_ok=True)
    with open(args.rst, "w") as file:
        file.write("\n".join(document))

    verdict = "FAIL" if differences else "PASS"
    print(f"{verdict} views {len(differences)} LEF differences in outline, {len(new_lef['pins'])} pins "
          f"and obstruction layers, limit 0; {', '.join(summary)} [{args.rst}]")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
