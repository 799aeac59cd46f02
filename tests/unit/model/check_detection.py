#!/usr/bin/env python3
# =============================================================================
# check_detection.py : bursts reach the model's reports in time
# =============================================================================

import argparse
import math
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import cotopaxi_model as model    # noqa: E402
import generate_cases as cases    # noqa: E402

DETECT = 90
RECENT = 30
HOPS = 16
SEED = 7

# At 6 dB over the noise a burst saturates its codes at 15 on its line even
# in a frame that it fills in part, so its best sum grows by 15 a row from the
# first frame that holds it. Row 0 is all zeros because M is 0 after enable.
LATE_START = 6 * model.HOP + 100

# A late burst sent this much later than expected is found two hops outside
# the tolerance of the check.
DELAY = 3 * model.HOP


def bursts(delay=0):
    count = cases.samples_for_hops(HOPS)
    late = LATE_START + delay
    return [
        cases.Burst(0, cases.symbols_until(0, count), cases.bin_frequency(100.0), 0),
        cases.Burst(0, cases.symbols_until(0, count), cases.bin_frequency(400.5), 16 * 128),
        cases.Burst(late, cases.symbols_until(late, count), cases.bin_frequency(800.3), -15 * 128),
    ]


def expected_hop(burst):
    """First hop whose best sum reaches DETECT."""
    first_row = max(1, math.ceil((burst.start - (model.FRAME - 1)) / model.HOP))
    return first_row + math.ceil(DETECT / 15) - 1


def carrier_bin(burst, sample):
    return ((burst.carrier(sample) + (1 << 21)) >> 22) % model.BINS


def main():
    parser = argparse.ArgumentParser(description="Check that bursts reach the model's reports in time.")
    parser.add_argument("--late-burst", action="store_true",
                        help="send the late burst three hops after the start that the check "
                             "expects, so that the check must fail")
    arguments = parser.parse_args()

    passed = 0
    failed = 0

    def check(condition, text):
        nonlocal passed, failed
        if condition:
            passed += 1
            print(f"pass  {text}")
        else:
            failed += 1
            print(f"FAIL  {text}")

    # coefficient tables
    cosine, sine, window = model.default_cosine(), model.default_sine(), model.default_window()
    check(cosine[0] == 32767 and sine[0] == 0, "C[0] = 32767 and S[0] = 0")
    check(cosine[128] == 23170 and sine[128] == -23170, "C[128] = 23170 and S[128] = -23170")
    check(window[0] == 0 and window[511] == 32767, "w[0] = 0 and w[511] = 32767")
    check(all(window[m] == window[1023 - m] for m in range(512)), "window symmetric")

    # detection
    nominal = bursts()
    signal = bursts(DELAY if arguments.late_burst else 0)
    stimulus = cases.Stimulus()
    stimulus.prologue(DETECT, RECENT)
    stimulus.sample_list(cases.synthesize(cases.samples_for_hops(HOPS), signal, SEED))
    result = model.CotopaxiModel().run(stimulus.words)
    check(len(result.hops) == HOPS, f"{HOPS} hop status records")

    print()
    print("burst  start  expected hop  found hop  carrier bin  found bin")
    for number, burst in enumerate(signal):
        found = None
        for hop in result.hops:
            middle = hop["hop"] * model.HOP + model.FRAME - 1 - model.HOP
            place = carrier_bin(burst, max(middle, burst.start))
            for record in hop.get("reports", []):
                peak_bin = (record[0] >> 14) & 0x3FF
                if model.CotopaxiModel.distance(peak_bin, place) <= 2:
                    found = (hop["hop"], place, peak_bin)
                    break
            if found:
                break
        expected = expected_hop(nominal[number])
        if found:
            print(f"{number:5d}  {burst.start:5d}  {expected:12d}  {found[0]:9d}  {found[1]:11d}  {found[2]:9d}")
        else:
            print(f"{number:5d}  {burst.start:5d}  {expected:12d}  {'none':>9s}")
        check(found is not None and abs(found[0] - expected) <= 1,
              f"burst {number} reported within a hop of hop {expected}")
    print()

    early = [hop for hop in result.hops if hop["hop"] < min(expected_hop(burst) for burst in nominal) - 1]
    check(all(not hop["peaks"] for hop in early), "no peak before the first burst can be found")

    # timing taken from records
    words = [word for _, record in result.records for word in record]
    following = model.CotopaxiModel(model.DesignTiming(words)).run(stimulus.words)
    check(following.records == result.records, "timing taken from the model's own records gives the same records")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
