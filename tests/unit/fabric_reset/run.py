#!/usr/bin/env python3
# =============================================================================
# run.py : reset release sweep over read delay and fabric period
# =============================================================================

# Run from the repository root: python3 tests/unit/fabric_reset/run.py
# Every RESULT and INPUT line goes to BUILD/results.txt, the summary to stdout.

import argparse
import concurrent.futures
import os
import random
import re
import subprocess
import sys

CORE_PERIOD = 8.695
MODES = ["fabric", "core", "powerup"]
FIELD = re.compile(r"(\w+)=(\S+)")


def phase_sets(period, count, generator):
    """Fabric clock offset, release offset after a core edge and reset length."""
    sets = []
    for _ in range(count):
        sets.append({
            "fabric_offset_ns": round(generator.uniform(0.0, period), 3),
            "release_offset_ns": round(generator.uniform(0.2, CORE_PERIOD - 0.2), 3),
            "hold_ns": round(2000.0 + generator.uniform(0.0, 41 * CORE_PERIOD), 3),
        })
    return sets


def simulate(binary, mode, period, phase, delay, limit):
    command = [binary, f"+mode={mode}", f"+fabric_ns={period}", f"+delay={delay}",
               f"+limit={limit}"]
    command += [f"+{name}={value}" for name, value in phase.items()]
    output = subprocess.run(command, capture_output=True, text=True, timeout=1800).stdout
    for line in output.splitlines():
        if line.startswith("RESULT"):
            return dict(FIELD.findall(line)), line
    return {"mode": mode, "fabric_ns": f"{period:.3f}", "delay": str(delay),
            "verdict": "no-result"}, f"NO RESULT {' '.join(command)}"


def run_all(binary, jobs, threads, limit, log):
    with concurrent.futures.ThreadPoolExecutor(threads) as pool:
        futures = [pool.submit(simulate, binary, *job, limit) for job in jobs]
        results = []
        for future in futures:
            result, line = future.result()
            log.write(line + "\n")
            results.append(result)
    log.flush()
    return results


def number(result, name):
    return int(result.get(name, -1))


def boundary_jobs(jobs, results):
    """Reads finishing on the last dropping edge and on the edge after it."""
    follow = []
    for (mode, period, phase, _), result in zip(jobs, results):
        last = number(result, "drop_last")
        if result.get("verdict") == "consistent" and last >= 5:
            follow.append((mode, period, phase, last - 3))
            follow.append((mode, period, phase, last - 2))
        if mode == "powerup":
            follow.append((mode, period, phase, 5000))
    return follow


def summary(results):
    """Worst last dropping edge, reads on each side of it and bad runs."""
    early = [r for r in results if r.get("delay") == "1"]
    bad = [r for r in results if r.get("verdict") != "consistent"]
    good = [r for r in results if r.get("verdict") == "consistent"]
    boundary = all((r["reply"] == "dropped") == (number(r, "finish") <= number(r, "drop_last"))
                   for r in good)
    late = [r for r in results if r.get("delay") == "5000"]
    return {
        "runs": len(results),
        "edge1_dropped": sum(1 for r in early if r.get("reply") == "dropped"),
        "edge1_runs": len(early),
        "drop_last": max([number(r, "drop_last") for r in early
                          if r.get("verdict") == "consistent"] or [-1]),
        "run": max([number(r, "run") for r in early if r.get("verdict") == "consistent"] or [-1]),
        "boundary": "holds" if boundary else "FAILS",
        "late": f"{sum(1 for r in late if r.get('reply') == 'answered')}/{len(late)}" if late else "-",
        "bad": len(bad),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="/var/cache/cotopaxi/h26")
    parser.add_argument("--threads", type=int, default=12)
    parser.add_argument("--seed", type=int, default=26)
    parser.add_argument("--limit", type=int, default=100000)
    arguments = parser.parse_args()

    subprocess.run(["bash", "tests/unit/fabric_reset/build.sh", arguments.build], check=True)
    binary = os.path.join(arguments.build, "obj", "fabric_reset_tb")
    generator = random.Random(arguments.seed)
    log = open(os.path.join(arguments.build, "results.txt"), "w")

    def run(jobs):
        return run_all(binary, jobs, arguments.threads, arguments.limit, log)

    # Stream timing
    output = subprocess.run([binary, "+mode=input"], capture_output=True, text=True).stdout
    print("stream timing")
    for line in output.splitlines():
        if line.startswith("INPUT"):
            print("  " + line)
            log.write(line + "\n")

    # Read delay sweep at 20 ns after a fabric reset
    sets = phase_sets(20.0, 32, generator)
    sweep = run([("fabric", 20.0, phase, delay) for phase in sets for delay in range(1, 81)])
    dropped = [number(r, "accept") for r in sweep if r.get("reply") == "dropped"]
    answered = [number(r, "accept") for r in sweep if r.get("reply") == "answered"]
    finish = [number(r, "finish") - number(r, "accept") for r in sweep]
    print(f"fabric reset at 20 ns, 32 phase sets, reads accepted on edges 1 to 80: "
          f"{len(sweep)} runs, {sum(1 for r in sweep if r.get('verdict') != 'consistent')} bad")
    print(f"  dropped up to edge {max(dropped)}, answered from edge {min(answered)}, "
          f"every read from edge {max(dropped) + 1} answered, "
          f"reply finished {min(finish)} to {max(finish)} edges after its read")

    # Many phase sets at 20 ns, one read each and the reads around the limit
    jobs = [(mode, 20.0, phase, 1) for mode in MODES for phase in phase_sets(20.0, 256, generator)]
    first = run(jobs)
    second = run(boundary_jobs(jobs, first))
    print("256 phase sets at 20 ns for each reset")
    for mode in MODES:
        part = summary([r for r in first + second if r.get("mode") == mode])
        print(f"  {mode:8} runs {part['runs']:5}  edge-1 read dropped {part['edge1_dropped']:3}/"
              f"{part['edge1_runs']}  last dropping edge {part['drop_last']:4}  writer running "
              f"by edge {part['run']:4}  boundary {part['boundary']}  read at 5000 answered "
              f"{part['late']}  bad {part['bad']}")

    # Dense phase grids at both ends of the range
    for mode, period, offsets, holds, releases in (("fabric", 20.0, 40, 82, 3),
                                                   ("fabric", 75.0, 30, 82, 2),
                                                   ("powerup", 75.0, 30, 82, 2)):
        jobs = []
        for offset in range(offsets):
            for hold in range(holds):
                for release in range(releases):
                    phase = {"fabric_offset_ns": round(period * offset / offsets, 3),
                             "release_offset_ns": round(0.5 + 7.5 * release / releases, 3),
                             "hold_ns": round(2000.0 + CORE_PERIOD * hold / 2, 3)}
                    jobs.append((mode, period, phase, 1))
        part = summary(run(jobs))
        print(f"dense grid, {mode} at {period} ns: {part['runs']} runs, edge-1 read dropped "
              f"{part['edge1_dropped']}, last dropping edge {part['drop_last']}, writer running "
              f"by edge {part['run']}, bad {part['bad']}")

    # Fabric period sweep, fine up to 100 ns and coarse above
    fine = [20.0 + 2.5 * step for step in range(33)]
    coarse = [100.0 + 10.0 * step for step in range(1, 91)] + [356.495, 712.99]
    for periods, count in ((fine, 16), (coarse, 4)):
        jobs = [(mode, period, phase, 1) for period in periods for mode in MODES
                for phase in phase_sets(period, count, generator)]
        first = run(jobs)
        second = run(boundary_jobs(jobs, first))
        print(f"fabric period sweep, {count} phase sets a period and reset")
        print(f"  {'period':>9} {'mode':>8} {'runs':>5} {'edge-1 dropped':>14} {'last drop':>9} "
              f"{'run by':>7} {'boundary':>9} {'5000':>6} {'bad':>4}")
        for period in sorted(periods):
            for mode in MODES:
                part = summary([r for r in first + second if r.get("mode") == mode
                                and float(r["fabric_ns"]) == round(period, 3)])
                print(f"  {period:9.3f} {mode:>8} {part['runs']:5} {part['edge1_dropped']:>8}/"
                      f"{part['edge1_runs']:<5} {part['drop_last']:9} {part['run']:7} "
                      f"{part['boundary']:>9} {part['late']:>6} {part['bad']:4}")
    log.close()


if __name__ == "__main__":
    sys.exit(main())
