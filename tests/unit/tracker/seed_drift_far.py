#!/usr/bin/env python3
# =============================================================================
# seed_drift_far.py : bursts lost with the seed drift 2,048 units off
# =============================================================================

import argparse
import importlib.util
import multiprocessing
import pathlib
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import bursts  # noqa: E402

# Bursts
SYMBOLS = 72
AMPLITUDE_RANGE = (1050.0, 1950.0)
SEED_ERROR_LARGEST = 0.5
DRIFT_OFF = 2048
DECODED_BITS = 16

MODEL = None


def load(path):
    global MODEL
    spec = importlib.util.spec_from_file_location("tracker", path)
    MODEL = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(MODEL)


def run_burst(seed):
    rng = np.random.default_rng(seed)
    seed_drift = DRIFT_OFF if seed % 2 else -DRIFT_OFF
    frequency = int(rng.integers(0, 1 << 32))
    seed_error = rng.uniform(-SEED_ERROR_LARGEST, SEED_ERROR_LARGEST)
    amplitude = rng.uniform(*AMPLITUDE_RANGE)
    offset = int(rng.integers(0, bursts.SYMBOL_SAMPLES))
    signal, sent = bursts.burst(rng, SYMBOLS, offset, frequency, 0, amplitude=amplitude, sigma=0.0)

    unit = MODEL.Tracker(0)
    unit.arm((frequency + round(seed_error * bursts.BIN)) & MODEL.WORD_MASK,
             seed_drift & MODEL.WORD_MASK)
    settings = MODEL.Settings()
    records = []
    for in_phase, quadrature in bursts.quantize(signal):
        records += unit.sample(in_phase, quadrature, settings)
        if not unit.active:
            break
    if unit.active:
        records += unit.release(MODEL.DISABLED)

    # decoded when the first record of 16 bits matches the burst
    received = bursts.record_bits(records)[:DECODED_BITS]
    decoded = len(received) == DECODED_BITS and bursts.best_match(sent, received)[0] == 0
    return seed_drift, decoded


def main():
    parser = argparse.ArgumentParser(description="clean bursts on a tracker armed 2,048 drift units off")
    parser.add_argument("--model", default=str(HERE.parents[2] / "model" / "tracker.py"))
    parser.add_argument("--bursts", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    seeds = [arguments.seed * 1_000_000 + burst for burst in range(arguments.bursts)]
    with multiprocessing.Pool(arguments.jobs, initializer=load, initargs=(arguments.model,)) as pool:
        results = pool.map(run_burst, seeds, chunksize=4)

    for seed_drift in (DRIFT_OFF, -DRIFT_OFF):
        outcomes = [decoded for drift, decoded in results if drift == seed_drift]
        lost = outcomes.count(False)
        print(f"seed drift {seed_drift:+5d}: {lost} of {len(outcomes)} bursts not decoded")
    lost = sum(1 for _, decoded in results if not decoded)
    print(f"{arguments.model}: {lost} of {len(results)} bursts not decoded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
