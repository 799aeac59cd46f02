#!/usr/bin/env python3
# =============================================================================
# check_power.py : idle and partial-load power as a share of full load
# =============================================================================

import argparse
import os
import re
import sys

import simulate
from netlist import ReadError, checked, read_liberty, read_netlist, write_plain

LIMITS = {"idle": 12.0, "partial_load": 25.0}
FULL = "sustained"
FULL_HOPS = 4
ANNOTATED_MIN = 95.0
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]


# -----------------------------------------------------------------------------
# Windows
# -----------------------------------------------------------------------------

def figure(output, name, test):
    found = re.search(rf"^FIGURE {name} (\d+)$", output, re.M)
    if not found:
        raise ReadError(f"{test}: the bench printed no FIGURE {name}")
    return int(found.group(1))


def window(output, test):
    """The bench's power window, or whole hop intervals of the full-load run."""
    if test != FULL:
        return figure(output, "window_start_ns", test), figure(output, "window_end_ns", test)

    # The last hop's frame side has no successor, so the window ends one hop
    # status before the last and spans FULL_HOPS hop intervals.
    hops = [int(t) for t in re.findall(r"^ACTIVITY hop_status_ns (\d+) \d+$", output, re.M)]
    if len(hops) < FULL_HOPS + 2:
        raise ReadError(f"{test}: {len(hops)} hop status records, too few for the window")
    return hops[-FULL_HOPS - 2], hops[-2]


def transfers(output, test):
    found = re.search(r"^ACTIVITY transfers (\d+) (\d+)$", output, re.M)
    if not found:
        raise ReadError(f"{test}: the run did not reach the end of its window")
    return int(found.group(1)), int(found.group(2))


# -----------------------------------------------------------------------------
# SAIF
# -----------------------------------------------------------------------------

# Verilator traces nets, while OpenSTA's read_saif annotates cell pins, so each
# net's counts are written again for every pin on it. Verilator's writer also
# counts time from 0 although the trace opens at the window's start, so
# DURATION and T0 are taken back to the window; T1 and TC count from the
# opening already. A bit that is high at the opening gets one rise in TC,
# which is left in, so the window's power is a slight overestimate.
def pin_saif(source, target, start_ns, end_ns, netlist, plain_names, cells):
    text = open(source).read()
    scale = re.search(r"\(TIMESCALE\s+1\s*(ps|ns)\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not scale or not duration:
        raise ReadError(f"{source}: no TIMESCALE or DURATION")
    per_ns = 1000 if scale.group(1) == "ps" else 1
    if abs(int(duration.group(1)) - end_ns * per_ns) > per_ns:
        raise ReadError(f"{source}: DURATION {duration.group(1)} is not the window's end")
    window = (end_ns - start_ns) * per_ns

    counts = {}
    for name, high, toggles in re.findall(
            r"^\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$",
            text, re.M):
        name = name.replace("\\", "")
        if int(high) > window:
            raise ReadError(f"{source}: {name} is high longer than the window")
        counts[plain_names.get(name, name)] = (int(high), int(toggles))
    if not counts:
        raise ReadError(f"{source}: no net counts")

    def entry(pin, net):
        high, toggles = counts[net]
        pin = pin.replace("[", "\\[").replace("]", "\\]")
        return f"({pin} (T0 {window - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))"

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
             f"(TIMESCALE 1{scale.group(1)})", f"(DURATION {window})",
             "(INSTANCE activity_probe", "(INSTANCE bench", "(INSTANCE dut", "(NET"]
    lines += [entry(port, port) for port in netlist.ports if port in counts]
    lines.append(")")
    missing = 0
    for inst in netlist.instances.values():
        pins = [entry(pin, net) for pin, net in inst.pins.items()
                if net in counts and cells[inst.cell].direction(pin) in ("input", "output")]
        missing += sum(net not in counts for net in inst.pins.values())
        if pins:
            name = inst.name.replace("[", "\\[").replace("]", "\\]")
            lines += [f"(INSTANCE {name}", "(NET"] + pins + ["))"]
    lines += [")))", ")"]
    with open(target, "w") as file:
        file.write("\n".join(lines) + "\n")
    return missing


# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

def read_power(path):
    text = open(path).read()
    rows = {}
    for group in GROUPS:
        found = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not found:
            raise ReadError(f"{path}: no {group} row")
        rows[group] = [float(value) for value in found.groups()]
    total = rows["Total"][3]
    cells = total - rows["Macro"][3] - rows["Pad"][3]
    if total <= 0 or cells <= 0:
        raise ReadError(f"{path}: no power")
    return cells, rows["Macro"][3]


def read_annotation(path):
    counts = {}
    for line in open(path):
        found = re.match(r"^(\w+)\s+(\d+)$", line.strip())
        if found:
            counts[found.group(1)] = int(found.group(2))
    if "saif" not in counts:
        raise ReadError(f"{path}: no pin was annotated from the SAIF file")
    return 100.0 * counts["saif"] / sum(counts.values())


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

@checked("power")
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", default="", help="extracted parasitics; without, placement estimates")
    parser.add_argument("--sdc", default="flow/constraints/func.sdc")
    parser.add_argument("--build", required=True)
    parser.add_argument("--design", default="design.json", help="bench and clock of the workloads")
    args = parser.parse_args()

    for path in (args.netlist, args.odb, args.sdc) + ((args.spef,) if args.spef else ()):
        if not os.path.exists(path):
            raise ReadError(f"{path} not found")
    os.makedirs(args.build, exist_ok=True)
    simulate.DESIGN = args.design
    cells = read_liberty(simulate.liberty_files())
    netlist = read_netlist(args.netlist)
    plain = os.path.join(args.build, "plain.v")
    plain_names = write_plain(netlist, plain)
    gates = simulate.netlist_probe(plain, os.path.join(args.build, "sim"))

    # A first run of each workload finds its window, a second one traces it.
    # Both start from the same seed, so they are the same run up to the
    # window's end.
    saif_list = []
    for test in list(LIMITS) + [FULL]:
        log = os.path.join(args.build, test)
        output = simulate.bench_run(gates, test, log + ".log")
        start_ns, end_ns = window(output, test)
        verdict = re.findall(r"^BENCH (PASS|FAIL)", output, re.M)
        raw = os.path.join(args.build, f"{test}.nets.saif")
        marks = [f"+activity_from_ns={start_ns}", f"+activity_to_ns={end_ns}"]
        words = transfers(simulate.bench_run(gates, test, log + ".trace.log",
                                             marks + [f"+activity_file={raw}"]), test)
        saif = os.path.join(args.build, f"{test}.saif")
        missing = pin_saif(raw, saif, start_ns, end_ns, netlist, plain_names, cells)
        saif_list += [test, os.path.abspath(saif)]
        print(f"  {test:12s} window {start_ns} to {end_ns} ns, {words[0]} words in and {words[1]} "
              f"out by its end, bench {verdict[-1] if verdict else 'unfinished'} on the netlist, "
              f"{missing} pins on untraced nets")

    env = dict(os.environ, CHECK_ODB=os.path.abspath(args.odb), CHECK_SDC=os.path.abspath(args.sdc),
               CHECK_SPEF=os.path.abspath(args.spef) if args.spef else "",
               CHECK_SAIF=" ".join(saif_list), CHECK_OUT=os.path.abspath(args.build))
    log = os.path.join(args.build, "power.log")
    with open(log, "w") as output:
        result = simulate.subprocess.run(
            [simulate.tool("openroad"), "-exit", "-no_init", "-threads", "4",
             os.path.join(simulate.SCRIPTS, "power.tcl")],
            stdout=output, stderr=simulate.subprocess.STDOUT, env=env, timeout=3600)
    text = open(log).read()
    if result.returncode != 0 or re.search(r"^\[ERROR", text, re.M):
        raise ReadError(f"OpenROAD failed, see {log}")

    power = {}
    for test in list(LIMITS) + [FULL]:
        annotated = read_annotation(os.path.join(args.build, f"{test}.annotation.rpt"))
        if annotated < ANNOTATED_MIN:
            raise ReadError(f"{test}: {annotated:.1f}% of pins annotated, below {ANNOTATED_MIN}%")
        power[test], macros = read_power(os.path.join(args.build, f"{test}.power.rpt"))
        print(f"  {test:12s} {power[test] * 1e3:8.3f} mW standard cells, {macros * 1e3:.3f} mW "
              f"macros, {annotated:.1f}% of pins annotated")

    parasitics = "extracted parasitics" if args.spef else "placement-estimated parasitics"
    shares = {test: 100.0 * power[test] / power[FULL] for test in LIMITS}
    passed = all(shares[test] <= LIMITS[test] for test in LIMITS)
    figures = ", ".join(f"{test} {shares[test]:.1f}%" for test in LIMITS)
    limits = ", ".join(f"{LIMITS[test]:g}%" for test in LIMITS)
    print(f"{'PASS' if passed else 'FAIL'} power {figures} of full load "
          f"({power[FULL] * 1e3:.2f} mW), limits {limits} "
          f"[{os.path.basename(args.odb)}, typical corner, {parasitics}]")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
