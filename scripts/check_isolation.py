#!/usr/bin/env python3
# =============================================================================
# check_isolation.py : multiplier operands that change without valid data
# =============================================================================

import argparse
import os
import re
import sys

import simulate
from netlist import ReadError, checked

TESTS = ["idle", "partial_load"]
WINDOW_CYCLES = 40000


def read_window(output, test):
    start = re.search(r"^FIGURE window_start_ns (\d+)$", output, re.M)
    end = re.search(r"^FIGURE window_end_ns (\d+)$", output, re.M)
    if not start or not end:
        raise ReadError(f"{test}: the bench printed no power window")
    return int(start.group(1)), int(end.group(1))


def read_vcd(path, wanted):
    """Yields (time, {signal: value}) for the signals wanted, by full name."""
    scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    codes = {}
    scopes = []
    unit = None
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                found = re.match(r"(\d+)\s*(\w+)", " ".join(words[1:]) or next(vcd).strip())
                unit = int(found.group(1)) * scale[found.group(2)]
            elif words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                name = ".".join(scopes + [words[4]])
                if name in wanted:
                    codes.setdefault(words[3], []).append(name)
            elif words[0] == "$enddefinitions":
                break
        if unit is None:
            raise ReadError(f"{path}: no timescale")
        found = {name for names in codes.values() for name in names}
        if found != set(wanted):
            missing = sorted(set(wanted) - found)
            raise ReadError(f"{path}: {len(missing)} signals not traced, e.g. {missing[0]}")

        time = None
        changes = {}
        for line in vcd:
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                if time is not None and changes:
                    yield time, changes
                time = int(line[1:]) * unit
                changes = {}
                continue
            if line[0] in "bB":
                value, code = line[1:].split()
            else:
                value, code = line[0], line[1:]
            for name in codes.get(code, ()):
                changes[name] = value
        if time is not None and changes:
            yield time, changes


def count_changes(path, instances, start_ns, end_ns):
    """Per instance: operand changes without valid at the edge before, and loads."""
    signals = {f"{inst}.{name}": inst for inst in instances for name in ("valid", "held_a", "held_b")}
    valid = {inst: "x" for inst in instances}
    result = {inst: [0, 0] for inst in instances}
    for time, changes in read_vcd(path, signals):
        inside = start_ns <= time < end_ns
        for inst in instances:
            moved = any(changes.get(f"{inst}.{name}") is not None for name in ("held_a", "held_b"))
            if moved and inside:
                result[inst][0 if valid[inst] != "1" else 1] += 1
        for inst in instances:
            if f"{inst}.valid" in changes:
                valid[inst] = changes[f"{inst}.valid"]
    return result


@checked("isolation")
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--rtl-build", required=True, help="folder of the bench's RTL build")
    parser.add_argument("--root", default=".", help="tree that holds the RTL of the design file")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    simulate.DESIGN = args.design

    os.makedirs(args.build, exist_ok=True)
    binary = simulate.rtl_probe(args.rtl_build, args.root)
    misses = 0
    instances = None
    for test in TESTS:
        # The RTL's own assertions are switched off, so that the count here
        # stands alone and a planted fault does not stop the run.
        vcd = os.path.join(args.build, f"{test}.vcd")
        output = simulate.bench_run(binary, test, os.path.join(args.build, f"{test}.log"),
                                    [f"+activity_file={vcd}", "+verilator+noassert"])
        found = sorted(re.findall(r"^ACTIVITY mult_iso (\S+)\.activity_tap$", output, re.M))
        if not found:
            raise ReadError(f"{test}: no mult_iso instance named by the run")
        if instances is not None and found != instances:
            raise ReadError(f"{test}: other mult_iso instances than in the run before")
        instances = found
        start_ns, end_ns = read_window(output, test)
        period = simulate.read_design()["clocks"][0]["period_ns"]
        if abs((end_ns - start_ns) / period - WINDOW_CYCLES) > 1:
            raise ReadError(f"{test}: the window is not {WINDOW_CYCLES} cycles long")

        counts = count_changes(vcd, instances, start_ns, end_ns)
        for inst in instances:
            without, loads = counts[inst]
            misses += without
            short = inst.replace("activity_probe.bench.dut.", "")
            print(f"  {test:12s} {short:32s} {without} operand changes without valid, {loads} with valid")
    verdict = "PASS" if misses == 0 else "FAIL"
    print(f"{verdict} isolation {misses} operand changes without valid data in {len(instances)} "
          f"multipliers over the idle and partial_load windows, limit 0")
    return 0 if misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
