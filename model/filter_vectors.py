#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wigeon_model as model

DEROTATOR_PEAK = 1447
SAMPLE_LOW = -2048
SAMPLE_HIGH = 2047
SAMPLE_GAP = 8                              # core cycles, the closest the FIFO pops two samples


def stimulus(seed):
    """Rows of (clear before the sample, core cycles to the next sample, i, q)."""
    draw = random.Random(seed)
    rows = []

    # Full-scale random samples. The delay line has no reset, so a clear comes first.
    for index in range(1500):
        rows.append((int(index == 0), draw.randint(SAMPLE_GAP, SAMPLE_GAP + 3),
                     draw.randint(SAMPLE_LOW, SAMPLE_HIGH), draw.randint(SAMPLE_LOW, SAMPLE_HIGH)))

    # impulse after a clear
    rows.append((1, SAMPLE_GAP, DEROTATOR_PEAK, -DEROTATOR_PEAK))
    rows.extend((0, SAMPLE_GAP, 0, 0) for _ in range(model.RRC_TAPS))

    # Runs that follow the signs of the taps reach the largest sum. At the derotator's peak it
    # stays in range, and at full scale the accumulator wraps.
    for high, low in ((DEROTATOR_PEAK, -DEROTATOR_PEAK), (-DEROTATOR_PEAK, DEROTATOR_PEAK),
                      (SAMPLE_HIGH, SAMPLE_LOW), (SAMPLE_LOW, SAMPLE_HIGH)):
        for coefficient in model.RRC_COEFFICIENTS:
            positive = coefficient >= 0
            rows.append((0, SAMPLE_GAP, high if positive else low, low if positive else high))

    # samples in the derotator's range, back to back after a second clear
    for index in range(500):
        rows.append((int(index == 0), SAMPLE_GAP,
                     draw.randint(-DEROTATOR_PEAK, DEROTATOR_PEAK), draw.randint(-DEROTATOR_PEAK, DEROTATOR_PEAK)))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Samples for the RTL matched filter with the model's outputs.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    demodulator = model.Demodulator()
    lines = []
    for clear, gap, i, q in stimulus(arguments.seed):
        if clear:
            demodulator.clear()
        expected_i, expected_q = demodulator.matched_filter(i, q)
        lines.append("%d %d %d %d %d %d" % (clear, gap, i, q, expected_i, expected_q))

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("%d samples, %d taps, %s" % (len(lines), model.RRC_TAPS, arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
