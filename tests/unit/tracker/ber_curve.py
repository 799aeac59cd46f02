#!/usr/bin/env python3
# =============================================================================
# ber_curve.py : tracker model bit error rate against Es/N0
# =============================================================================

import argparse
import math
import multiprocessing
import pathlib
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parents[2] / "model"))

import bursts  # noqa: E402
import tracker  # noqa: E402

# Burst
AMPLITUDE = 1500.0
SYMBOLS = 128

# A burst counts as lost when more than this share of its bits is wrong.
LOST_SHARE = 0.2


def theory(esn0_db):
    """Differential detection of DBPSK."""
    return 0.5 * math.exp(-10.0 ** (esn0_db / 10.0))


def draw(seed, esn0_db, drift):
    """Samples, sent bits and carrier frequency of burst `seed`."""
    rng = np.random.default_rng(seed)
    sigma = math.sqrt(AMPLITUDE ** 2 * bursts.SYMBOL_SAMPLES / (2.0 * 10.0 ** (esn0_db / 10.0)))
    frequency = int(rng.integers(0, 1 << 32))
    offset = int(rng.integers(0, bursts.SYMBOL_SAMPLES))
    signal, sent = bursts.burst(rng, SYMBOLS, offset, frequency, drift,
                                amplitude=AMPLITUDE / math.sqrt(2.0), sigma=sigma)
    return signal, sent, frequency


def run_burst(arguments):
    esn0_db, seed, seed_error, drift, drift_error, gain = arguments
    signal, sent, frequency = draw(seed, esn0_db, drift)
    unit = tracker.Tracker(0)
    unit.arm((frequency + round(seed_error * bursts.BIN)) & tracker.WORD_MASK,
             (drift - drift_error) & tracker.WORD_MASK)
    settings = tracker.Settings(gain=gain, loss=0xFF00, max_symbols=0)
    records = []
    for in_phase, quadrature in bursts.quantize(signal):
        records += unit.sample(in_phase, quadrature, settings)
    if unit.active:
        records += unit.release(tracker.DISABLED)
    received = bursts.record_bits(records)
    if not received:
        return 0, 0
    errors, start = bursts.best_match(sent, received, overhang=2)
    return errors, min(len(received), len(sent) - start)


def main():
    parser = argparse.ArgumentParser(description="bit error rate of model/tracker.py in white noise")
    parser.add_argument("--esn0", type=float, nargs="+", default=[10.7, 12.0, 13.5, 15.0, 18.0])
    parser.add_argument("--bursts", type=int, default=100)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--seed-error", type=float, default=0.0, help="seed frequency error, bins")
    parser.add_argument("--drift", type=int, default=0, help="carrier drift, units a sample")
    parser.add_argument("--drift-error", type=int, default=0, help="seed drift error, units a sample")
    parser.add_argument("--gain", type=lambda text: int(text, 0), default=tracker.GAIN_RESET,
                        help="TRACK_GAIN")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    print(f"{arguments.bursts} bursts of {SYMBOLS} symbols a point, seed {arguments.seed}, "
          f"seed error {arguments.seed_error} bins (alternating sign), drift {arguments.drift}, "
          f"seed drift error {arguments.drift_error}, TRACK_GAIN 0x{arguments.gain:04X}")
    print(f"{'Es/N0 dB':>8} {'bits':>7} {'errors':>6} {'BER':>9} {'theory':>9} {'lost':>5}")
    with multiprocessing.Pool(arguments.jobs) as pool:
        for esn0_db in arguments.esn0:
            jobs = [(esn0_db, arguments.seed * 1_000_000 + burst,
                     arguments.seed_error if burst % 2 else -arguments.seed_error,
                     arguments.drift, arguments.drift_error, arguments.gain)
                    for burst in range(arguments.bursts)]
            results = pool.map(run_burst, jobs)
            errors = sum(result[0] for result in results)
            bits = sum(result[1] for result in results)
            lost = sum(1 for result in results if result[1] == 0 or result[0] > LOST_SHARE * result[1])
            print(f"{esn0_db:8.1f} {bits:7d} {errors:6d} {errors / max(bits, 1):9.2e} "
                  f"{theory(esn0_db):9.2e} {lost:5d}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
