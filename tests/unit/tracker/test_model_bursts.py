#!/usr/bin/env python3
# =============================================================================
# test_model_bursts.py : acquisition and decoding by the tracker model
# =============================================================================

import argparse
import collections
import multiprocessing
import pathlib
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parents[2] / "model"))

import bursts  # noqa: E402
import tracker  # noqa: E402

# Matrix
SYMBOLS = 48
NOISE = (0.0, 1000.0)
TRUE_DRIFTS = (2048, -2048)
DRIFT_ERRORS = (0, 128, 256, 1024, 2048)
SEED_ERRORS = (0.5, -0.5, 1.25, -1.25)
OFFSETS = (0, 64, 128, 192, 255, 256, 320, 384, 448)

# The first record of 16 decoded bits must leave within this many symbols
# of the arming.
FIRST_RECORD_SYMBOLS = 44


def matrix(seed):
    cases = []
    for sigma in NOISE:
        for true_drift in TRUE_DRIFTS:
            for drift_error in DRIFT_ERRORS:
                for seed_error in SEED_ERRORS:
                    for offset in OFFSETS:
                        seed += 1
                        # the seed drift lies between the true drift and the far end of the range
                        signed_error = drift_error if true_drift > 0 else -drift_error
                        cases.append((sigma, true_drift, signed_error, seed_error, offset, seed))
    return cases


def run_case(case, invert=False):
    sigma, true_drift, drift_error, seed_error, offset, seed = case
    rng = np.random.default_rng(seed)
    frequency = int(rng.integers(0, 1 << 32))
    signal, sent = bursts.burst(rng, SYMBOLS, offset, frequency, true_drift, sigma=sigma)
    unit = tracker.Tracker(0)
    unit.arm((frequency + round(seed_error * bursts.BIN)) & tracker.WORD_MASK,
             (true_drift - drift_error) & tracker.WORD_MASK)
    settings = tracker.Settings()
    records = []
    first_record = None
    for index, (in_phase, quadrature) in enumerate(bursts.quantize(signal)):
        new = unit.sample(in_phase, quadrature, settings)
        if first_record is None and any(record[0] == "bits" for record in new):
            first_record = (index + 1) / bursts.SYMBOL_SAMPLES
        records += new
    if unit.active:
        records += unit.release(tracker.DISABLED)
    received = bursts.record_bits(records)
    if invert:
        received = [1 - bit for bit in received]
    decided = next(record[3] for record in records if record[0] == "end")
    errors, start = bursts.best_match(sent, received, overhang=2) if received else (None, None)
    return case, received, errors, start, first_record, decided - len(received)


def main():
    parser = argparse.ArgumentParser(description="acquire and decode synthetic bursts with model/tracker.py")
    parser.add_argument("--seed", type=int, default=1000)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("--invert", action="store_true",
                        help="compare against inverted bits, to see the check fail")
    arguments = parser.parse_args()

    cases = matrix(arguments.seed)
    with multiprocessing.Pool(arguments.jobs) as pool:
        results = pool.starmap(run_case, [(case, arguments.invert) for case in cases])

    failures = 0
    acquisition = collections.Counter()
    slowest = 0.0
    for case, received, errors, start, first_record, acquired in results:
        sigma, true_drift, drift_error, seed_error, offset, _ = case
        failed = (errors is None or errors != 0 or len(received) < 16
                  or first_record is None or first_record > FIRST_RECORD_SYMBOLS)
        failures += failed
        acquisition[acquired] += 1
        if first_record is not None:
            slowest = max(slowest, first_record)
        if failed or arguments.verbose:
            print(f"{'FAIL' if failed else 'pass'} noise {sigma:6.0f} drift {true_drift:+5d} "
                  f"seed drift off {drift_error:+5d} seed {seed_error:+5.2f} bin offset {offset:3d}: "
                  f"{acquired} symbols acquiring, first record at "
                  f"{'none' if first_record is None else f'{first_record:.1f}'} symbols, "
                  f"{len(received)} bits, {errors} errors, first bit is symbol {start}")

    print("symbols decided before the first sent decision: "
          + ", ".join(f"{symbols} in {count}" for symbols, count in sorted(acquisition.items())))
    print(f"latest first record {slowest:.1f} symbols after arming, limit {FIRST_RECORD_SYMBOLS}")
    print(f"{len(cases) - failures} of {len(cases)} bursts acquired and decoded without error")
    if failures:
        print("MODEL BURSTS FAIL")
        return 1
    print("MODEL BURSTS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
