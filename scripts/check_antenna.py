#!/usr/bin/env python3
# =============================================================================
# check_antenna.py : cumulative antenna ratios of a GDS, counting a diode or
#                    driver only from the metal that joins it
# =============================================================================
#
# The kit's antenna deck counts a gate as protected when a diode or a driver
# lies anywhere on its net, even where only a higher metal joins it, and
# sign-off and check_antennas do not see the metal and the gates inside the
# SRAMs. This check runs a copy of the kit's deck, written at run time into
# the build folder, with three changes: no gate is taken as protected
# (has_diode 0), and each layer's ratio counts as 0 on a gate that a diode
# or driver already joins at that layer. Everything else, the limits
# included, is the kit's.
#
# Verdict: every gate whose cumulative metal ratio (Ant.b) reaches the
# kit's limit of 200 is listed. Ratios up to 220 stand, as the SoC's note
# on this deck allows; a ratio above 220, or any item of another rule, fails.
# A missing kit deck, a deck whose text no longer matches the three changes,
# a crash or time-out of KLayout, a missing report or an item that cannot be
# read fails too.
#
# Usage: check_antenna.py --gds GDS --top CELL --build DIR [--threads N] [--timeout S]

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

LIMIT = 200.0             # Ant.b of the kit's rules
STANDS = 220.0            # ratios up to this stand
DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# The three changes and the deck's own folder, each of which must match once.
CHANGES = (
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
)

# Cumulative sums that the deck puts on each Ant.b and Ant.d item
METAL_SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_SUMS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
            "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


class CannotRun(Exception):
    pass


def strict_deck(kit_deck, out):
    text = open(kit_deck).read()
    for old, new in CHANGES:
        if text.count(old) != 1:
            raise CannotRun(f"{kit_deck} holds '{old}' {text.count(old)} times, not once")
        text = text.replace(old, new)
    folder = os.path.dirname(os.path.abspath(kit_deck))
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"  script_dir = '{folder}'", text)
    if count != 1:
        raise CannotRun(f"{kit_deck} sets script_dir {count} times, not once")
    with open(out, "w") as file:
        file.write(text)


def read_items(report):
    """(category, cell, polygon, values) of each item of a KLayout report."""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"report {report} cannot be read: {error}")
    if root.tag != "report-database":
        raise CannotRun(f"report {report} is not a KLayout report")
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or "").strip("'")
        polygon = ""
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            found = re.match(r"^\[#(\w+)\] float: (\S+)$", text)
            if found:
                values[found.group(1)] = float(found.group(2))
            elif text.startswith("polygon: "):
                polygon = text[len("polygon: "):]
        if not category:
            raise CannotRun(f"report {report}: an item without a category")
        items.append((category, cell, polygon, values))
    return items


def centre(polygon):
    points = re.findall(r"(-?[0-9.]+),(-?[0-9.]+)", polygon)
    if not points:
        return "?"
    xs = [float(x) for x, _ in points]
    ys = [float(y) for _, y in points]
    return f"({(min(xs) + max(xs)) / 2:.2f}, {(min(ys) + max(ys)) / 2:.2f})"


def judge(items):
    """Worst Ant.b ratio of each gate, and the items of other rules."""
    gates = {}
    others = []
    for category, cell, polygon, values in items:
        found = re.match(r"^Ant\.b_(\w+)$", category)
        if not found:
            others.append((category, cell, polygon, values))
            continue
        layer = found.group(1)
        key = METAL_SUMS.get(layer)
        if key is None or key not in values:
            raise CannotRun(f"item {category} in {cell} at {centre(polygon)} carries no {key or 'known sum'}")
        gate = (cell, polygon)
        if gate not in gates or values[key] > gates[gate][0]:
            gates[gate] = (values[key], layer)
    return gates, others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=5400)
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    report = os.path.join(args.build, "antenna.lyrdb")
    log = os.path.join(args.build, "antenna.log")
    try:
        if not os.path.isfile(args.gds):
            raise CannotRun(f"{args.gds} not found")
        kit_deck = os.path.join(os.environ.get("PDK_ROOT", ""), DECK)
        if not os.environ.get("PDK_ROOT") or not os.path.isfile(kit_deck):
            raise CannotRun(f"the kit's antenna deck {kit_deck} not found")
        deck = os.path.join(args.build, "strict.drc")
        strict_deck(kit_deck, deck)
        if os.path.exists(report):
            os.remove(report)
        # KLayout does not resolve a relative report path from the working
        # folder, so every path it gets is absolute.
        command = ["klayout", "-b", "-r", os.path.abspath(deck), "-rd", f"input={os.path.abspath(args.gds)}",
                   "-rd", f"topcell={args.top}", "-rd", f"report={os.path.abspath(report)}",
                   "-rd", f"threads={args.threads}"]
        try:
            with open(log, "w") as handle:
                result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"KLayout ran over {args.timeout} s, see {log}")
        except OSError as error:
            raise CannotRun(f"KLayout did not start: {error}")
        if result.returncode != 0:
            raise CannotRun(f"KLayout exited {result.returncode}, see {log}")
        # The deck's last rule must have run.
        if "Executing rule Ant.i" not in open(log).read():
            raise CannotRun(f"the deck did not reach its last rule, see {log}")
        if not os.path.isfile(report):
            raise CannotRun(f"KLayout wrote no report {report}")
        gates, others = judge(read_items(report))
    except CannotRun as error:
        print(f"FAIL antenna cannot run: {error}")
        return 1

    over = {gate: worst for gate, worst in gates.items() if worst[0] > STANDS}
    standing = {gate: worst for gate, worst in gates.items() if worst[0] <= STANDS}
    lines = []
    for (cell, polygon), (ratio, layer) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
        verdict = "over 220" if ratio > STANDS else "stands"
        lines.append(f"  gate in {cell} at {centre(polygon)}: {ratio:.1f} on {layer}, {verdict}")
    for category, cell, polygon, _ in others:
        lines.append(f"  {category} in {cell} at {centre(polygon)}")
    with open(os.path.join(args.build, "antenna.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")
    for line in lines[:40]:
        print(line)
    if len(lines) > 40:
        print(f"  ... {len(lines) - 40} more in {os.path.join(args.build, 'antenna.txt')}")
    worst = (f"worst {max(ratio for ratio, _ in gates.values()):.1f}" if gates
             else f"no gate at {LIMIT:.0f} or more")
    summary = (f"{len(over)} gates over {STANDS:.0f}, {len(standing)} from {LIMIT:.0f} to {STANDS:.0f} standing, "
               f"{len(others)} items of other rules; {worst} [{args.gds}]")
    if over or others:
        print(f"FAIL antenna {summary}")
        return 1
    print(f"PASS antenna {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
