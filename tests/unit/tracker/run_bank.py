#!/usr/bin/env python3
# =============================================================================
# run_bank.py : tracker bank RTL against model/tracker.py
# =============================================================================

import argparse
import os
import pathlib
import random
import subprocess
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(ROOT / "model"))

import ber_curve  # noqa: E402
import bursts  # noqa: E402
import tracker  # noqa: E402

SOURCES = ["rtl/tracker_bank.sv", "rtl/tracker.sv", "rtl/tracker_symbol.sv", "rtl/sine_table.sv",
           "rtl/mult_iso.sv", "rtl/clock_gate.sv"]
CELL_MODEL = "tests/unit/tracker/sg13g2_slgcp_1.sv"
BENCH = "tests/unit/tracker/tracker_bank_tb.sv"

# Burst plan: tracker, arm sample, symbol offset after the arm, bin, line,
# seed error in bins, symbols. Trackers 2 and 3 are armed between the same two
# samples, so their windows and symbol events coincide.
PLAN = [
    (0, 0,     0,   40,  0,  +1, 120),
    (1, 300,   128, 90,  31, -1, 64),
    (2, 1200,  255, 150, 8,  +1, 100),
    (3, 1200,  256, 210, 24, -1, 100),
    (4, 2500,  384, 270, 16, +1, 100),
    (5, 4000,  17,  330, 3,  -1, 200),
    (6, 4000,  300, 390, 29, +1, 200),
    (7, 12000, 64,  450, 12, -1, 200),
    (1, 40000, 200, 520, 20, +1, 24),
]

# All eight trackers armed between the same two samples, so that eight
# symbol events meet at the engine; this is the engine's worst case.
ALIGNED_PLAN = [(t, 500, 37 * t, 60 + 55 * t, (4 * t) % 32, 1 if t % 2 else -1, 90)
                for t in range(8)]

# The plan again with every line above 16, so that each tracker runs with a
# falling drift. The sign digits of the drift then carry out of the top of
# the frequency word in every sample, and that carry must not reach the
# next sample.
FALLING_PLAN = [(number, start, offset, bin_index, 17 + line % 15, seed_error, symbols)
                for number, start, offset, bin_index, line, seed_error, symbols in PLAN]

SETTINGS = [tracker.GAIN_RESET, tracker.ACQUIRE_RESET, tracker.LOSS_RESET, 0x0078]
SAMPLES = 72000
NOISE = 1000.0


def build(seed, drift_off=0):
    rng = np.random.default_rng(seed)
    stream = NOISE * (rng.standard_normal(SAMPLES) + 1j * rng.standard_normal(SAMPLES))
    arms = []
    sent = {}
    for number, start, offset, bin_index, line, seed_error, symbols in PLAN:
        drift = (16 - line) * 128
        frequency = bin_index * bursts.BIN + int(rng.integers(-bursts.BIN // 4, bursts.BIN // 4))
        signal, bits = bursts.burst(rng, symbols, offset, frequency, drift, sigma=0.0)
        length = min(len(signal), SAMPLES - start)
        stream[start:start + length] += signal[:length]
        # a seed drift off lies towards the other end of the range
        seed_drift = drift - drift_off if drift >= 0 else drift + drift_off
        arms.append((start, number, (frequency + seed_error * bursts.BIN) & tracker.WORD_MASK,
                     seed_drift & tracker.WORD_MASK))
        sent.setdefault(number, []).append(bits)
    return bursts.quantize(stream), arms, sent


# One burst of the bit error rate harness, seeded on the carrier with no
# drift, at the harness's settings. Every decision must be right.
def build_noisy(seed, esn0_db):
    signal, bits, frequency = ber_curve.draw(seed, esn0_db, 0)
    arms = [(0, 0, frequency & tracker.WORD_MASK, 0)]
    return bursts.quantize(signal), arms, {0: [bits]}


# The allocator arms only a free tracker. A planned arm of a tracker that the
# model still holds waits until REARM_GAP samples after the model's release,
# so that the bank's end record has left before the arm.
REARM_GAP = 64

# NCO words are compared every CHECK_STEP samples, for the trackers active in
# both the model and the bank.
CHECK_STEP = 2048


def model_records(samples, arms, release_at, settings):
    trackers = [tracker.Tracker(number) for number in range(8)]
    records = {number: [] for number in range(8)}
    waiting = sorted(arms)
    placed = []
    frequencies = {}
    free_since = [-REARM_GAP] * 8
    for index, (in_phase, quadrature) in enumerate(samples):
        if index and index % CHECK_STEP == 0:
            frequencies[index] = [(unit.active, unit.frequency if unit.active else 0) for unit in trackers]
        for arm in list(waiting):
            start, number, frequency, drift = arm
            if start <= index and not trackers[number].active and index - free_since[number] >= REARM_GAP:
                trackers[number].arm(frequency, drift)
                placed.append((index, number, frequency, drift))
                waiting.remove(arm)
                if index != start:
                    print(f"tracker {number}: arm planned at sample {start} waits until {index}")
        if index == release_at:
            for unit in trackers:
                if unit.active:
                    records[unit.number] += unit.release(tracker.DISABLED)
        for unit in trackers:
            records[unit.number] += unit.sample(in_phase, quadrature, settings)
            if unit.active:
                free_since[unit.number] = index + 1
    if waiting:
        raise SystemExit(f"planned arms never placed: {waiting}")
    return records, placed, frequencies


# The engine takes up to about 14 samples over an end event, and a release
# before it finishes drops that window's decision, so the noisy burst is
# released in the second half of a window, where the model and the bank agree.
def settled_release(samples, arms, settings):
    unit = tracker.Tracker(0)
    _, _, frequency, drift = arms[0]
    unit.arm(frequency, drift)
    release_at = None
    for index, (in_phase, quadrature) in enumerate(samples):
        if not unit.gap and SETTLED_POSITIONS[0] <= unit.position <= SETTLED_POSITIONS[1]:
            release_at = index
        unit.sample(in_phase, quadrature, settings)
    return release_at


SETTLED_POSITIONS = (300, 500)


def word(record):
    if record[0] == "bits":
        return (0x1 << 28) | (record[1] << 25) | (record[2] << 20) | record[3]
    return (0x3 << 28) | (record[1] << 25) | (record[2] << 23) | record[3]


def write_stimulus(path, samples, arms, release_at, seed, engine_hold=None):
    pace = random.Random(seed)
    with open(path, "w") as stimulus:
        stimulus.write("G %04x %04x %04x %04x\n" % tuple(SETTINGS))
        for index, (in_phase, quadrature) in enumerate(samples):
            if index and index % CHECK_STEP == 0:
                stimulus.write("N\n")
            for start, number, frequency, drift in arms:
                if start == index:
                    stimulus.write(f"A {number} {frequency:08x} {drift:08x}\n")
            if index == release_at:
                stimulus.write("R\n")
            if index == 30000:
                stimulus.write("P 40000\n")
            if engine_hold and index == engine_hold[0]:
                stimulus.write(f"H {engine_hold[1]}\n")
            gap = 0 if pace.random() < 0.7 else pace.randint(1, 6)
            data = ((quadrature & 0xFFFF) << 16) | (in_phase & 0xFFFF)
            stimulus.write(f"S {gap} {data:08x}\n")


def simulate(build_dir, stimulus, rtl):
    binary = build_dir / "obj" / "Vtracker_bank_tb"
    sources = [rtl / pathlib.Path(name).name for name in SOURCES] + [ROOT / CELL_MODEL, ROOT / BENCH]
    command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "tracker_bank_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--assert", "-O2",
               "--Mdir", str(build_dir / "obj"), "-o", "Vtracker_bank_tb",
               *[str(name) for name in sources]]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    result = subprocess.run([str(binary), f"+stimulus={stimulus}"], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="compare tracker_bank records with the model")
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--build", default=str(ROOT / "build" / "tracker" / "bank"))
    parser.add_argument("--aligned", action="store_true",
                        help="arm all eight trackers together instead of the staggered plan")
    parser.add_argument("--falling", action="store_true",
                        help="give every burst of the staggered plan a falling drift")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the tracker bank sources")
    parser.add_argument("--engine-hold", type=int, nargs=2, metavar=("SAMPLE", "CYCLES"),
                        help="hold the symbol engine off its multiplier for CYCLES from SAMPLE")
    parser.add_argument("--drift-off", type=int, default=0, metavar="UNITS",
                        help="arm every tracker with its seed drift this far off the burst's")
    parser.add_argument("--noisy-burst", type=int, metavar="SEED",
                        help="one burst of the bit error rate harness at 12 dB Es/N0, decoded without error")
    parser.add_argument("--errors-most", type=int, default=0, metavar="BITS",
                        help="bit errors allowed in the burst of --noisy-burst")
    parser.add_argument("--flip-model-bit", action="store_true",
                        help="corrupt one model record, to see the comparison fail")
    arguments = parser.parse_args()

    build_dir = pathlib.Path(arguments.build)
    build_dir.mkdir(parents=True, exist_ok=True)
    if arguments.aligned:
        PLAN[:] = ALIGNED_PLAN
    elif arguments.falling:
        PLAN[:] = FALLING_PLAN
    if arguments.noisy_burst is not None:
        SETTINGS[:] = [tracker.GAIN_RESET, tracker.ACQUIRE_RESET, 0xFF00, 0x0000]
        samples, arms, sent = build_noisy(arguments.noisy_burst, 12.0)
        release_at = settled_release(samples, arms, tracker.Settings(*SETTINGS))
    else:
        samples, arms, sent = build(arguments.seed, arguments.drift_off)
        release_at = SAMPLES - 1500
    settings = tracker.Settings(*SETTINGS)
    expected, arms, frequencies = model_records(samples, arms, release_at, settings)
    if arguments.flip_model_bit:
        number = next(n for n in range(8) if expected[n])
        first = expected[number][0]
        expected[number][0] = first[:3] + (first[3] ^ 1,)

    stimulus = build_dir / "stimulus.txt"
    write_stimulus(stimulus, samples, arms, release_at, arguments.seed, arguments.engine_hold)
    code, output = simulate(build_dir, stimulus, pathlib.Path(arguments.rtl).resolve())
    (build_dir / "simulation.log").write_text(output)

    received = {number: [] for number in range(8)}
    failed = code != 0 or "BENCH DONE" not in output
    for line in output.splitlines():
        if line.startswith("RECORD"):
            value = int(line.split()[1], 16)
            received[(value >> 25) & 7].append(value)
        if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line:
            print(line)
            failed = True
        if line.split()[:1] in (["SAMPLES"], ["STALL"], ["CYCLES"], ["ENGINE_SERVICE_WORST"],
                                ["ENGINE_LATENCY_WORST"]):
            print(line)

    compared = 0
    for line in output.splitlines():
        if line.startswith("FREQUENCY"):
            index, number, active, value = line.split()[1:]
            model_active, model_frequency = frequencies[int(index)][int(number)]
            if int(active) and model_active:
                compared += 1
                if int(value, 16) != model_frequency:
                    print(f"tracker {number}: NCO frequency {value} at sample {index}, model {model_frequency:08x}")
                    failed = True
    if compared == 0:
        print("no NCO frequency compared")
        failed = True
    print(f"NCO frequencies compared {compared}")

    for number in range(8):
        want = [word(record) for record in expected[number]]
        got = received[number]
        same = want == got
        failed |= not same
        ends = [hex(value) for value in got if value >> 28 == 3]
        print(f"tracker {number}: {len(got)} records, model {len(want)}, "
              f"{'match' if same else 'MISMATCH'}, ends {ends}")
        if not same:
            for position, (a, b) in enumerate(zip(want, got)):
                if a != b:
                    print(f"  first difference at record {position}: model {a:08x} rtl {b:08x}")
                    break

    # decoded bits against the sent bits, per burst of the plan
    for number in range(8):
        records = [record for record in expected[number]]
        bits_sent = sent.get(number, [])
        segments = []
        current = []
        for record in records:
            if record[0] == "bits":
                current.append(record)
            else:
                segments.append(current)
                current = []
        # In noise a release for loss came 17 symbols after a burst's end
        # (stimulus seed 7), so up to 24 decisions past the end are not counted.
        for segment, bits in zip(segments, bits_sent):
            decoded = bursts.record_bits(segment)
            errors, start = bursts.best_match(bits, decoded, overhang=24) if decoded else (0, None)
            print(f"  burst on tracker {number}: {len(decoded)} of {len(bits)} bits decoded, "
                  f"{errors} errors")
            if arguments.noisy_burst is not None and (errors > arguments.errors_most
                                                      or len(decoded) < len(bits) // 2):
                print(f"  the burst of the harness must decode with at most {arguments.errors_most} errors")
                failed = True

    print("BANK TEST FAIL" if failed else "BANK TEST PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
