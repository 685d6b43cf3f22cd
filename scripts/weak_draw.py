#!/usr/bin/env python3
import argparse
import contextlib
import importlib
import os
import sys

import numpy as np

CASE = "weak"


def load_model(directory):
    """The model module from the given folder, so that a patched copy can stand in."""
    sys.path.insert(0, os.path.abspath(directory))
    model = importlib.import_module("wigeon_model")
    sys.path.pop(0)
    return model


@contextlib.contextmanager
def reseeded(model, seed, frames, es_n0_db):
    """The case generator's weak case with every random source keyed by seed first.

    Seed None leaves the sources as they are, which gives the committed weak case.
    """
    original_random = model.Random
    original_frames = model.CASE_FRAMES
    original_setting = dict(model.WEAK_CASES[CASE])

    class Reseeded(original_random):
        def __init__(self, *key):
            super().__init__(seed, *key)

    if seed is not None:
        model.Random = Reseeded
    if frames is not None:
        model.CASE_FRAMES = frames
    if es_n0_db is not None:
        model.WEAK_CASES[CASE]["es_n0_db"] = es_n0_db
    try:
        yield
    finally:
        model.Random = original_random
        model.CASE_FRAMES = original_frames
        model.WEAK_CASES[CASE].clear()
        model.WEAK_CASES[CASE].update(original_setting)


def generate(model, seed, frames=None, es_n0_db=None):
    with reseeded(model, seed, frames, es_n0_db):
        return model.generate_case(CASE)


def draw_name(seed, es_n0_db):
    if seed is None:
        return CASE
    return "weak_%s_s%d" % (("%.1f" % es_n0_db).replace(".", "p"), seed)


def symbols_lines(case):
    """Transmitted symbols as {q, i} bits, one hex digit a line."""
    bits = np.asarray(case["symbols"])
    return ["%x" % ((int(q) << 1) | int(i)) for i, q in bits]


def write_draw(model, case, directory, name):
    import make_cases
    channel = case["channel"]
    files = make_cases.case_files(dict(case, name=name))
    files["symbols"] = ("// case %s, transmitted symbols {q, i}, UW starts %s\n"
                        % (name, " ".join(str(s) for s in case["uw_starts"]))
                        + "\n".join(symbols_lines(case)) + "\n")
    for suffix, text in files.items():
        with open(os.path.join(directory, "%s.%s.hex" % (name, suffix)), "w") as handle:
            handle.write(text)
    return ("%-16s delay %.3f, phase %.3f rad, %+.0f ppm, %+.0f Hz, Es/N0 %g dB, peak %d"
            % (name, channel["delay"], channel["phase"], channel["rate_offset_ppm"], channel["frequency_hz"],
               channel["es_n0_db"], case["peak"]))


def main():
    parser = argparse.ArgumentParser(description="Write noise draws of the weak case.")
    parser.add_argument("--model", required=True, help="folder of wigeon_model.py and make_cases.py")
    parser.add_argument("--out", required=True)
    parser.add_argument("--es-n0", type=float, default=None, help="dB, the case's own level if left out")
    parser.add_argument("--committed", help="folder of the committed weak case, compared with its regeneration")
    parser.add_argument("seeds", nargs="*", type=int)
    arguments = parser.parse_args()

    model = load_model(arguments.model)
    sys.path.insert(0, os.path.abspath(arguments.model))
    os.makedirs(arguments.out, exist_ok=True)

    if arguments.committed:
        case = generate(model, None)
        written = {}
        for suffix in ("samples", "packets", "frames"):
            with open(os.path.join(arguments.committed, "%s.%s.hex" % (CASE, suffix))) as handle:
                written[suffix] = handle.read()
        import make_cases
        for suffix, text in make_cases.case_files(case).items():
            if text != written[suffix]:
                raise SystemExit("weak-draw: %s.%s.hex differs from its regeneration" % (CASE, suffix))
        print(write_draw(model, case, arguments.out, CASE))

    for seed in arguments.seeds:
        case = generate(model, seed, es_n0_db=arguments.es_n0)
        level = case["channel"]["es_n0_db"]
        print(write_draw(model, case, arguments.out, draw_name(seed, level)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
