#!/usr/bin/env python3
# =============================================================================
# loop_study.py : tracker model outcomes burst by burst
# =============================================================================

import argparse
import json
import multiprocessing
import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import ber_curve  # noqa: E402
import seed_drift_far  # noqa: E402
import test_model_bursts  # noqa: E402

# Far draw of seed_drift_far.py
FAR_BURSTS = 400
FAR_SEED = 1_000_000

# Matrix seeds, as test_model_bursts.py
MATRIX_SEEDS = (1000, 5000)

# BER draws, as ber_curve.py: name, Es/N0, seed, seed error, drift, drift error
BER_DRAWS = (("b21", 12.0, 21, 0.0, 0, 0),
             ("b41", 12.0, 41, 0.0, 0, 0),
             ("b23", 12.0, 23, 0.5, 2048, 128),
             ("b31", 10.7, 31, 0.0, 0, 0),
             ("b33", 10.7, 33, 0.5, 2048, 128))
BER_BURSTS = 1000

# The harnesses' own burst functions run the loaded model: seed_drift_far
# reads its MODEL, ber_curve and test_model_bursts their module "tracker".
def load(path):
    seed_drift_far.load(path)
    ber_curve.tracker = seed_drift_far.MODEL
    test_model_bursts.tracker = seed_drift_far.MODEL


def far(seed):
    return seed, int(seed_drift_far.run_burst(seed)[1])


def matrix(case):
    _, received, errors, _, first_record, _ = test_model_bursts.run_case(case)
    decoded = errors == 0 and len(received) >= 16
    in_time = decoded and first_record is not None and first_record <= test_model_bursts.FIRST_RECORD_SYMBOLS
    return case[-1], int(decoded) + int(in_time)


def ber(job):
    return job[1], list(ber_curve.run_burst((*job, ber_curve.tracker.GAIN_RESET)))


def ber_kept(outcome):
    errors, bits = outcome
    return bits > 0 and errors <= ber_curve.LOST_SHARE * bits


def run(arguments):
    results = {}
    with multiprocessing.Pool(arguments.jobs, initializer=load, initargs=(arguments.model,)) as pool:
        outcomes = pool.map(far, [FAR_SEED + burst for burst in range(FAR_BURSTS)], chunksize=4)
        results["far"] = {str(seed): value for seed, value in outcomes}
        lost = sum(1 for value in results["far"].values() if not value)
        print(f"far: {lost} of {FAR_BURSTS} lost", flush=True)

        for matrix_seed in MATRIX_SEEDS:
            outcomes = pool.map(matrix, test_model_bursts.matrix(matrix_seed), chunksize=4)
            name = f"mx{matrix_seed}"
            results[name] = {str(seed): value for seed, value in outcomes}
            decoded = sum(1 for value in results[name].values() if value)
            in_time = sum(1 for value in results[name].values() if value == 2)
            print(f"matrix {matrix_seed}: {decoded} of {len(outcomes)} decoded, {in_time} in time", flush=True)

        for name, esn0_db, seed, seed_error, drift, drift_error in BER_DRAWS:
            jobs = [(esn0_db, seed * 1_000_000 + burst, seed_error if burst % 2 else -seed_error, drift, drift_error)
                    for burst in range(BER_BURSTS)]
            outcomes = pool.map(ber, jobs, chunksize=4)
            results[name] = {str(seed): value for seed, value in outcomes}
            errors = sum(value[0] for value in results[name].values())
            bits = sum(value[1] for value in results[name].values())
            lost = sum(1 for value in results[name].values() if not ber_kept(value))
            print(f"{name} {esn0_db} dB: {errors} errors in {bits} bits ({errors / max(bits, 1):.2e}), {lost} lost",
                  flush=True)
    return results


def compare(results, reference, label):
    for name in results:
        if name not in reference:
            continue
        if name.startswith("b"):
            lost = [seed for seed, value in results[name].items()
                    if ber_kept(reference[name][seed]) and not ber_kept(value)]
            worse = [seed for seed, value in results[name].items() if value[0] > reference[name][seed][0]]
            print(f"{name} against {label}: {len(lost)} lost that it keeps {lost[:8]}, "
                  f"{len(worse)} with more errors")
        else:
            lost = [seed for seed, value in results[name].items() if reference[name][seed] and not value]
            print(f"{name} against {label}: {len(lost)} lost that it decodes {lost[:12]}")


def main():
    parser = argparse.ArgumentParser(description="outcome of every burst of the far, matrix and BER draws")
    parser.add_argument("model", help="tracker model file")
    parser.add_argument("--out", help="JSON file for the outcomes")
    parser.add_argument("--reference", nargs="*", default=[], help="JSON files of earlier outcomes to compare with")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    results = run(arguments)
    if arguments.out:
        pathlib.Path(arguments.out).write_text(json.dumps(results))
    for path in arguments.reference:
        compare(results, json.loads(pathlib.Path(path).read_text()), path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
