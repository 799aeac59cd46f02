#!/usr/bin/env python3
# =============================================================================
# run_summary.py : sign-off report as tables for a run record
# =============================================================================

import argparse
import json
import sys

FIGURES = [
    ("setup_slack_ns", "Worst setup slack, any mode and corner", "ns"),
    ("hold_slack_ns", "Worst hold slack, any mode and corner", "ns"),
    ("die_area_um2", "Die area", "um2"),
    ("cell_area_um2", "Standard-cell area", "um2"),
    ("macro_area_um2", "Macro area", "um2"),
    ("placed_cells", "Placed cells", ""),
    ("synth_cells", "Cells at synthesis", ""),
    ("registers", "Registers", ""),
    ("wire_length_um", "Wire length", "um"),
    ("router_violations", "Router violations", ""),
    ("drc_violations", "DRC violations", ""),
    ("power_mw", "Power on the workload", "mW"),
    ("clock_power_mw", "Clock power", "mW"),
    ("ir_drop_pct", "Worst static drop", "%"),
    ("lines_percent", "Line coverage", "%"),
    ("branches_percent", "Branch coverage", "%"),
    ("mutants_percent", "Mutants caught", "%"),
    ("control_mutants_percent", "Control mutants caught", "%"),
    ("bench_hop_cycles", "Hop interval, samples back to back", "cycles"),
    ("bench_report_latency_cycles", "Last sample to first burst report", "cycles"),
]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def number(value):
    if isinstance(value, float) and not value.is_integer():
        return f"{value:,.4f}".rstrip("0").rstrip(".") if abs(value) < 100 else f"{value:,.1f}"
    return f"{int(value):,}"


def main():
    parser = argparse.ArgumentParser(description="tables of a sign-off report.json for a run record")
    parser.add_argument("report")
    parser.add_argument("--run", required=True, help="run name written under the tables")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        checks = report["checks"]
        figures = report["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"run_summary: {arguments.report} cannot be read: {error}")
    if not checks:
        sys.exit(f"run_summary: {arguments.report} holds no checks")

    rows = []
    for name, check in checks.items():
        items = check.get("items")
        status = check.get("status")
        if items is None or status is None:
            sys.exit(f"run_summary: group {name} has no status or items")
        passed = sum(1 for item in items if item.get("status") == "pass")
        failed = [item["name"] for item in items if item.get("status") == "fail"]
        seconds = check.get("seconds")
        rows.append([name, status, f"{passed} of {len(items)}",
                     "" if seconds is None else f"{seconds:,.0f}", ", ".join(failed)])

    print(f"Groups of the sign-off report of run {arguments.run} (verdict {verdict}):")
    print()
    for line in table(["Group", "Status", "Items passed", "Seconds", "Items failed"], rows):
        print(line)
    print()

    rows = []
    for key, text, unit in FIGURES:
        if key not in figures:
            sys.exit(f"run_summary: figure {key} is missing from {arguments.report}")
        rows.append([text, number(figures[key]), unit])
    print(f"Main figures of the same report:")
    print()
    for line in table(["Figure", "Value", "Unit"], rows):
        print(line)


if __name__ == "__main__":
    main()
