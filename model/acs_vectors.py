#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wigeon_model as model

BRANCH_MAX = 30
SOFT_MAX = 15
MAX_GAP = 3                                 # idle cycles before a step, as when the branch metrics are late

# Uniform metrics cover the whole 0 to 30 range of every hypothesis, soft ones the
# metrics that the branch metric unit gives, and extreme ones the widest spread.
BLOCKS = (("uniform", 224), ("soft", 128), ("extreme", 96))


def branch_draws(kind, draw, steps):
    """Branch metrics (bm00, bm01, bm10, bm11) of each step of one block."""
    if kind == "uniform":
        return [tuple(draw.randint(0, BRANCH_MAX) for _ in range(4)) for _ in range(steps)]
    if kind == "soft":
        # soft values with about one bit in five erased, as after depuncturing
        return [model.branch_metrics(draw.randint(0, SOFT_MAX), int(draw.random() > 0.2),
                                     draw.randint(0, SOFT_MAX), int(draw.random() > 0.2))
                for _ in range(steps)]
    if kind == "extreme":
        return [tuple(draw.choice((0, BRANCH_MAX)) for _ in range(4)) for _ in range(steps)]
    raise ValueError("unknown kind of branch metrics: %s" % kind)


def wraps(metrics, branch, decision):
    """States whose chosen candidate passed the modulus in this step."""
    count = 0
    for state in range(64):
        d = int(decision[state])
        total = metrics[model.PREDECESSOR[d, state]] + branch[model.BRANCH_CODE[d, state]]
        count += int(total >= model.METRIC_MODULUS)
    return count


def main():
    parser = argparse.ArgumentParser(description="Trellis steps for the RTL ACS array with the model's results.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    draw = random.Random(arguments.seed)
    lines = []
    total_steps = 0
    total_wraps = 0

    for kind, steps in BLOCKS:
        metrics = model.initial_metrics()
        lines.append("block " + " ".join(str(int(value)) for value in metrics))
        for branch in branch_draws(kind, draw, steps):
            new_metrics, decision = model.acs_step(metrics, branch)
            total_wraps += wraps(metrics, branch, decision)
            metrics = new_metrics
            lines.append("step %d %s %016x %s" % (draw.randint(0, MAX_GAP), " ".join(str(value) for value in branch),
                                                  model.survivor_word(decision),
                                                  " ".join(str(int(value)) for value in metrics)))
        total_steps += steps

    # The modulo compare is the point of the check, so vectors that never wrap are refused.
    if total_wraps == 0:
        print("acs_vectors: no metric passes %d, pick another seed" % model.METRIC_MODULUS, file=sys.stderr)
        return 1

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("%d blocks, %d steps, %d metric wraps, %s" % (len(BLOCKS), total_steps, total_wraps, arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
