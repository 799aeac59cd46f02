#!/usr/bin/env python3
# =============================================================================
# mutant_signatures.py : output signatures of surviving mutants
# =============================================================================

import argparse
import csv
import gzip
import hashlib
import json
import os
import re
import shutil
import sys
from concurrent.futures import ThreadPoolExecutor

import simulate
from netlist import ReadError, checked

# -----------------------------------------------------------------------------
# Mutants
# -----------------------------------------------------------------------------

# Each mutant is the change that signoff prints in mutants.csv, written as an
# edit of the RTL. The text to replace must occur exactly once in its file.
SURVIVORS = {
    90: {
        "instance": ".u_symbol.",
        "change": "rtl/tracker_symbol.sv:498: 'state == LEAN' stuck at 1 as the condition of "
                  "'turn_sum <= 13'(lean_sum);', in the logic of u_tracker_bank.u_symbol.turn_sum",
        "edits": [
            ("rtl/tracker_symbol.sv",
             "    end else if (state == LEAN) begin\n"
             "      turn_sum <= 13'(lean_sum);\n",
             "    end else if (1'b1) begin\n"
             "      turn_sum <= 13'(lean_sum);\n"),
        ],
    },
    91: {
        "instance": ".u_peak_allocator.",
        "change": "rtl/peak_allocator.sv:434: the case match for 'if (search_start) begin' stuck at 1 as the "
                  "condition of 'if (search_start) begin', in the logic of u_peak_allocator.skipped",
        "edits": [
            ("rtl/peak_allocator.sv",
             "        default: begin\n"
             "          state <= IDLE;\n"
             "        end\n"
             "      endcase\n",
             "        default: begin\n"
             "          state <= IDLE;\n"
             "        end\n"
             "      endcase\n"
             "      if (search_start) begin\n"
             "        skipped <= 1'b0;\n"
             "      end\n"),
        ],
    },
    92: {
        "instance": ".g_tracker[0].u_tracker.",
        "change": "rtl/tracker_symbol.sv:1347: u_tracker_bank.g_tracker[0].u_tracker.write_done stuck at 1",
        "edits": [
            ("rtl/tracker_bank.sv",
             "      .engine_select          (engine_tracker == 3'(t)),\n"
             "      .write_done             (write_done),\n",
             "      .engine_select          (engine_tracker == 3'(t)),\n"
             "      .write_done             (write_done | (t == 0)),\n"),
        ],
    },
    99: {
        "instance": ".u_peak_allocator.",
        "change": "rtl/peak_allocator.sv:172: bit 0 of a constant inverted in 'end else if (search_start) begin', "
                  "in the logic of u_peak_allocator.scan_finished",
        "edits": [
            ("rtl/peak_allocator.sv",
             "    end else if (search_start) begin\n"
             "      scan_run      <= 1'b0;\n"
             "      scan_finished <= 1'b0;\n",
             "    end else if (search_start) begin\n"
             "      scan_run      <= 1'b0;\n"
             "      scan_finished <= 1'b1;\n"),
        ],
    },
    101: {
        "instance": ".u_history3.",
        "change": "rtl/sram_512x64.sv:43: u_history_store.u_history3.write stuck at 0 in '~write', "
                  "in the logic of u_history_store.u_history3.read_pending",
        "edits": [
            ("rtl/sram_512x64.sv",
             "module sram_512x64 (\n",
             "module sram_512x64 #(\n"
             "  parameter bit WRITE_STUCK = 1'b0\n"
             ") (\n"),
            ("rtl/sram_512x64.sv",
             "      read_pending <= enable & ~write;\n",
             "      read_pending <= enable & ~(write & ~WRITE_STUCK);\n"),
            ("rtl/history_store.sv",
             "  sram_512x64 u_history3 (\n",
             "  sram_512x64 #(.WRITE_STUCK(1'b1)) u_history3 (\n"),
        ],
    },
}

# A mutant that the bench catches. Its signatures must differ from those of
# the design, else the comparison cannot see a change.
CAUGHT = {
    102: {
        "change": "rtl/quantizer.sv:214: 'lane == 4'(index)' stuck at 0 as the condition of "
                  "'buffer[4 * index +: 4] <= code;', in the logic of u_quantizer.buffer",
        "edits": [
            ("rtl/quantizer.sv",
             "        if (lane == 4'(index)) begin\n"
             "          buffer[4 * index +: 4] <= code;\n",
             "        if (1'b0) begin\n"
             "          buffer[4 * index +: 4] <= code;\n"),
        ],
    },
}

# Starting values of every variable that reset does not set: zeros, ones and
# one random draw.
STARTS = {
    "zeros":  ["+verilator+rand+reset+0"],
    "ones":   ["+verilator+rand+reset+1"],
    "random": ["+verilator+rand+reset+2", "+verilator+seed+1"],
}

RUN_SECONDS = 600

# -----------------------------------------------------------------------------
# Signature probe
# -----------------------------------------------------------------------------

# Every output of the top, sampled at the falling edge of its own clock and
# printed whenever it changes, with the cycle count of that clock.
PROBE = """\
// Written by scripts/mutant_signatures.py

`timescale 1ns/1ps

module mutant_signature;

  cotopaxi_unbd_tb bench ();

  longint      core_count   = 0;
  longint      fabric_count = 0;
  bit          core_first   = 1'b1;
  bit          fabric_first = 1'b1;
  logic        last_tready;
  logic [31:0] last_tdata;
  logic        last_tlast;
  logic        last_tvalid;
  logic [7:0]  last_scan_out;

  always @(negedge bench.core_clk) begin
    if (core_first || bench.s_axis_tready !== last_tready)
      $display("SIGNATURE core %0d %b", core_count, bench.s_axis_tready);
    core_first  <= 1'b0;
    last_tready <= bench.s_axis_tready;
    core_count  <= core_count + 1;
  end

  always @(negedge bench.fabric_clk) begin
    if (fabric_first || bench.m_axis_tdata !== last_tdata || bench.m_axis_tlast !== last_tlast
        || bench.m_axis_tvalid !== last_tvalid || bench.scan_out !== last_scan_out)
      $display("SIGNATURE fabric %0d %h %b %b %h", fabric_count, bench.m_axis_tdata,
               bench.m_axis_tlast, bench.m_axis_tvalid, bench.scan_out);
    fabric_first  <= 1'b0;
    last_tdata    <= bench.m_axis_tdata;
    last_tlast    <= bench.m_axis_tlast;
    last_tvalid   <= bench.m_axis_tvalid;
    last_scan_out <= bench.scan_out;
    fabric_count  <= fabric_count + 1;
  end

  final $display("SIGNATURE end %0d %0d", core_count, fabric_count);

endmodule

// Cycles in which the mutated term differs from the design's (reached), and
// those in which the mutant would also load another value into its register
// (changes), counted at that register's clock.
module mutant_activation #(
  parameter int NUMBER = 0
) (
  input logic clock,
  input logic reached,
  input logic changes
);

  longint reached_count = 0;
  longint changes_count = 0;

  always @(posedge clock) begin
    reached_count <= reached_count + longint'(reached);
    changes_count <= changes_count + longint'(changes);
  end

  final $display("ACTIVATION %0d %m %0d %0d", NUMBER, reached_count, changes_count);

endmodule

bind tracker_symbol mutant_activation #(.NUMBER(90)) activation_90 (
  .clock   (clk),
  .reached ((state != LEAN) & ~turn_result),
  .changes ((state != LEAN) & ~turn_result & (turn_sum != 13'(lean_sum)))
);

// Counted out of reset only, as a random start can begin outside IDLE.
bind peak_allocator mutant_activation #(.NUMBER(91)) activation_91 (
  .clock   (gated_clk),
  .reached (rst_n & (state != IDLE)),
  .changes (rst_n & (state != IDLE) & search_start & skipped)
);

bind tracker mutant_activation #(.NUMBER(92)) activation_92 (
  .clock   (gated_clk),
  .reached (engine_select & ~write_done & ~(arm | at_mid | at_end | ~active)),
  .changes (engine_select & ~write_done & ~(arm | at_mid | at_end | ~active)
            & ({event_mid, event_end} != {at_mid, at_end}))
);

bind peak_allocator mutant_activation #(.NUMBER(99)) activation_99 (
  .clock   (gated_clk),
  .reached (search_start),
  .changes (search_start)
);

bind sram_512x64 mutant_activation #(.NUMBER(101)) activation_101 (
  .clock   (clk),
  .reached (enable & write),
  .changes (enable & write)
);
"""

# -----------------------------------------------------------------------------
# Builds
# -----------------------------------------------------------------------------

def mutated_copy(design, edits, folder):
    """Copies the RTL of design.json into folder and applies the edits."""
    if os.path.exists(folder):
        shutil.rmtree(folder)
    texts = {}
    for name in design["files"]:
        if not os.path.exists(name):
            raise ReadError(f"{name} of design.json not found")
        texts[name] = open(name).read()
    for name, old, new in edits:
        if name not in texts:
            raise ReadError(f"{name} is not a file of design.json")
        found = texts[name].count(old)
        if found != 1:
            raise ReadError(f"edit of {name} matches {found} places instead of one: {old.splitlines()[0].strip()}")
        texts[name] = texts[name].replace(old, new)
    sources = []
    for name in design["files"]:
        path = os.path.join(folder, name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as file:
            file.write(texts[name])
        sources.append(os.path.abspath(path))
    return sources


def build(design, edits, folder, probe):
    sources = [os.path.join(simulate.SCRIPTS, "cell_models.v")] + simulate.sram_models()
    sources += mutated_copy(design, edits, os.path.join(folder, "source"))
    sources += [os.path.abspath(path) for path in design["bench"]["files"]] + [probe]
    return simulate.verilate("mutant_signature", sources, folder, extra=["-Itb"])

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

def signature_lines(log):
    with gzip.open(log, "rt") as file:
        return [line.rstrip("\n") for line in file if line.startswith("SIGNATURE ")]


def bench_run(binary, plusargs, start, log, period):
    """One bench run; its log is kept compressed, since the signature lines
    of a long run take megabytes."""
    command = [binary, *plusargs.split(), *STARTS[start], f"+period_ns={period}"]
    output = simulate.run(command, log, RUN_SECONDS)
    with gzip.open(log + ".gz", "wt") as file:
        file.write(output)
    os.remove(log)
    lines = output.splitlines()
    signature = [line for line in lines if line.startswith("SIGNATURE ")]
    if not signature or not signature[-1].startswith("SIGNATURE end "):
        raise ReadError(f"run ended without its signature, see {log}.gz")
    verdicts = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    passed = bool(verdicts) and verdicts[-1] == "BENCH PASS" and not any(
        line.startswith("BENCH FAIL") for line in verdicts)
    digest = hashlib.sha256("\n".join(signature).encode()).hexdigest()[:16]
    activation = re.findall(r"^ACTIVATION (\d+) (\S+) (\d+) (\d+)$", output, re.M)
    if not activation:
        raise ReadError(f"run printed no activation counts, see {log}.gz")
    return {"log": log + ".gz", "digest": digest, "passed": passed, "count": len(signature),
            "activation": activation}


def first_difference(original, mutant):
    left_lines, right_lines = signature_lines(original), signature_lines(mutant)
    for index, (left, right) in enumerate(zip(left_lines, right_lines)):
        if left != right:
            return f"line {index + 1}: {left} / {right}"
    return f"lengths {len(left_lines)} / {len(right_lines)}"


def draw_check(path, wanted):
    """Compares each mutant's number and change with a mutants.csv of signoff."""
    if not os.path.exists(path):
        raise ReadError(f"{path} not found, run make mutants first")
    rows = {}
    with open(path) as file:
        for row in csv.DictReader(file):
            rows[int(row["number"])] = row
    problems = []
    for number, (verdict, change) in wanted.items():
        row = rows.get(number)
        if row is None:
            problems.append(f"mutant {number} is not in {path}")
        elif row["change"] != change:
            problems.append(f"mutant {number} of {path} is '{row['change']}'")
        elif row["verdict"] != verdict:
            problems.append(f"mutant {number} is {row['verdict']} in {path}, expected {verdict}")
    return problems

# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

@checked("mutant-signatures")
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--draw", required=True, help="mutants.csv of a signoff mutants run on this tree")
    parser.add_argument("--survivors", default=",".join(str(number) for number in SURVIVORS),
                        help="mutants whose signatures must equal those of the design")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    if not os.path.exists("design.json"):
        raise ReadError("run from the project's root")
    design = json.load(open("design.json"))
    period = design["clocks"][0]["period_ns"]
    known = {**SURVIVORS, **CAUGHT}
    survivors = [int(word) for word in args.survivors.split(",")]
    for number in survivors:
        if number not in known:
            raise ReadError(f"mutant {number} has no edit in this script")
    caught = [number for number in CAUGHT if number not in survivors]

    wanted = {number: ("survived" if number in survivors else "caught", known[number]["change"])
              for number in survivors + caught}
    problems = draw_check(args.draw, wanted)
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print("FAIL mutant-signatures the draw of signoff no longer matches the edits")
        return 1

    # builds
    os.makedirs(args.build, exist_ok=True)
    probe = os.path.abspath(os.path.join(args.build, "mutant_signature.sv"))
    with open(probe, "w") as file:
        file.write(PROBE)
    variants = ["design"] + [str(number) for number in survivors + caught]

    def built(variant):
        edits = [] if variant == "design" else known[int(variant)]["edits"]
        return variant, build(design, edits, os.path.join(args.build, variant), probe)

    # Verilator compiles each build with CHECKS_JOBS processes already.
    with ThreadPoolExecutor(max_workers=2) as pool:
        binaries = dict(pool.map(built, variants))

    # runs
    plan = [(variant, plusargs, start) for variant in variants
            for plusargs in design["bench"]["plusargs"] for start in STARTS]

    def one(item):
        variant, plusargs, start = item
        name = re.sub(r"[^A-Za-z0-9_]+", "_", plusargs.strip("+"))
        log = os.path.join(args.build, variant, f"{name}.{start}.log")
        return item, bench_run(binaries[variant], plusargs, start, log, period)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(pool.map(one, plan))

    # comparison
    failed = False
    for plusargs in design["bench"]["plusargs"]:
        for start in STARTS:
            if not results[("design", plusargs, start)]["passed"]:
                print(f"  design fails its bench run {plusargs} from {start}")
                failed = True
    runs = len(design["bench"]["plusargs"]) * len(STARTS)
    activation = {}
    for plusargs in design["bench"]["plusargs"]:
        for start in STARTS:
            for number, path, reached, changes in results[("design", plusargs, start)]["activation"]:
                if int(number) in SURVIVORS and SURVIVORS[int(number)]["instance"] in path:
                    total = activation.setdefault(int(number), [0, 0, set()])
                    total[0] += int(reached)
                    total[1] += int(changes)
                    total[2].add(path)

    for variant in variants[1:]:
        differ = []
        bench_failures = 0
        for plusargs in design["bench"]["plusargs"]:
            for start in STARTS:
                original = results[("design", plusargs, start)]
                mutant = results[(variant, plusargs, start)]
                bench_failures += not mutant["passed"]
                if mutant["digest"] != original["digest"]:
                    differ.append(f"{plusargs} from {start}, {first_difference(original['log'], mutant['log'])}")
        role = "survivor" if int(variant) in survivors else "caught"
        print(f"mutant {variant} ({role}): signatures identical in {runs - len(differ)} of {runs} runs, "
              f"different in {len(differ)}, bench failed in {bench_failures}")
        for line in differ[:3]:
            print(f"  {line}")
        if int(variant) in SURVIVORS:
            reached, changes, paths = activation.get(int(variant), [0, 0, set()])
            if len(paths) != 1:
                print(f"  the activation count of mutant {variant} is found in {len(paths)} instances instead of one")
                failed = True
            print(f"  in the design's runs the mutated term is reached in {reached} cycles, "
                  f"and would load another value in {changes}")
            if role == "survivor" and reached == 0:
                print(f"  mutant {variant} is never reached, so its identical signatures show nothing")
                failed = True
        if role == "survivor" and differ:
            failed = True
        if role == "caught" and not differ:
            print(f"  mutant {variant} is caught by the bench but leaves every signature unchanged")
            failed = True

    lines = sum(results[("design", plusargs, start)]["count"]
                          for plusargs in design["bench"]["plusargs"] for start in STARTS)
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} mutant-signatures {len(variants) - 1} mutants, {len(design['bench']['plusargs'])} bench runs "
          f"from {len(STARTS)} starts, {lines} signature lines of the design")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
