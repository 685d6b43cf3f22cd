#!/usr/bin/env python3
import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import make_cases
import wigeon_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
failures = []


def check(condition, text):
    print("%s  %s" % ("pass" if condition else "FAIL", text))
    if not condition:
        failures.append(text)
    return condition


# KNOWN ANSWERS
def check_code_tables():
    # an impulse through the encoder gives the generators, MSB first
    coded, _ = model.convolve([1, 0, 0, 0, 0, 0, 0])
    x_word = int("".join(str(x) for x, _ in coded), 2)
    y_word = int("".join(str(y) for _, y in coded), 2)
    check(x_word == 0o171 and y_word == 0o133, "encoder impulse response X %o Y %o" % (x_word, y_word))

    steps = [model.block_steps(rate) for rate in range(8)]
    payloads = [model.payload_bytes(rate) for rate in range(8)]
    bits = [len(model.stream_slots(rate)) for rate in range(5)]
    check(steps == [128, 170, 192, 213, 224, 224, 224, 224], "trellis steps per block %s" % steps)
    check(payloads == [15, 20, 23, 25, 27, 27, 27, 27], "payload bytes per block %s" % payloads)
    check(bits == [256, 255, 256, 256, 256], "transmitted coded bits per block %s" % bits)

    serial = ["XY"[branch] + str(step + 1) for step, branch in model.stream_slots(4)[:8]]
    check(serial == ["X1", "Y1", "Y2", "Y3", "Y4", "X5", "Y6", "X7"], "7/8 serial order %s" % " ".join(serial))

    uw = model.uw_bits()
    check(uw[0].tolist() == [0, 1] and uw[3].tolist() == [1, 1] and uw[31].tolist() == [1, 1],
          "unique word symbols 0, 3 and 31")


def check_acs_rules():
    # equal candidates keep p0, a smaller p1 is taken, and the compare wraps at 1024
    metrics = np.zeros(64, dtype=np.int64)
    _, decision = model.acs_step(metrics, (0, 0, 0, 0))
    check(not decision.any(), "tie keeps predecessor p0")

    metrics = np.zeros(64, dtype=np.int64)
    metrics[1::2] = 1023
    new, decision = model.acs_step(metrics, (0, 0, 0, 0))
    check(decision.all() and (new == 1023).all(), "p1 at 1023 is smaller than p0 at 0 after wrap")

    metrics = np.zeros(64, dtype=np.int64)
    metrics[0::2] = 1000
    metrics[1::2] = 10
    _, decision = model.acs_step(metrics, (0, 0, 0, 0))
    check(not decision.any(), "p1 at 10 is larger than p0 at 1000 after wrap")

    check(model.branch_metrics(0, 1, 15, 1) == (15, 0, 30, 15), "branch metrics for soft X 0, Y 15")
    check(model.branch_metrics(3, 0, 12, 1) == (12, 3, 12, 3), "branch metrics with X erased")


def unbounded_decisions(soft, rate):
    metrics = np.full(64, model.INITIAL_METRIC, dtype=np.int64)
    metrics[0] = 0
    words = []
    for a, a_valid, b, b_valid in model.depuncture(soft, rate):
        branch = np.array(model.branch_metrics(a, a_valid, b, b_valid))
        candidate0 = metrics[model.PREDECESSOR[0]] + branch[model.BRANCH_CODE[0]]
        candidate1 = metrics[model.PREDECESSOR[1]] + branch[model.BRANCH_CODE[1]]
        decision = candidate1 < candidate0
        metrics = np.where(decision, candidate1, candidate0)
        words.append(model.survivor_word(decision))
    return words


def noisy_soft(payload, rate, sigma, rng):
    bits = model.encode_block_bits(payload, rate)
    received = 1.0 - 2.0 * bits + sigma * rng.gaussian(bits.size).reshape(bits.shape)
    return np.clip(np.floor(7.5 - 7.5 * received + 0.5), 0, 15).astype(np.int64), bits


# ROUND TRIPS
def check_round_trips():
    blocks = 40
    sigma = (0.45, 0.42, 0.40, 0.38, 0.38)
    for rate in range(8):
        rng = model.Random(1000 + rate)
        clean_ok = noisy_ok = modulo_ok = True
        raw_errors = 0
        for _ in range(blocks):
            payload = rng.bytes(model.payload_bytes(rate))
            clean_ok &= model.decode_block(model.encode_block(payload, rate), rate) == payload
            soft, bits = noisy_soft(payload, rate, sigma[model.rate_index(rate)], rng)
            raw_errors += int(np.sum((soft >> 3) != bits))
            survivors = [step["survivor"] for step in model.viterbi_trace(soft, rate)]
            decoded = model.bits_to_bytes(model.traceback(survivors), model.payload_bytes(rate))
            noisy_ok &= decoded == payload and model.decode_block(soft, rate) == payload
            modulo_ok &= survivors == unbounded_decisions(soft, rate)
        name = model.RATE_NAMES[model.rate_index(rate)]
        check(clean_ok, "rate code %d (%s): %d blocks round trip without noise" % (rate, name, blocks))
        check(noisy_ok and raw_errors > 0, "rate code %d (%s): %d blocks round trip with %d hard-decision errors"
              % (rate, name, blocks, raw_errors))
        check(modulo_ok, "rate code %d (%s): 10-bit modulo decisions equal unbounded ones" % (rate, name))

    # the filler bit at 2/3 is ignored
    rng = model.Random(1100)
    payload = rng.bytes(model.payload_bytes(1))
    soft = model.encode_block(payload, 1)
    soft[127, 1] = 15 - soft[127, 1]
    check(model.decode_block(soft, 1) == payload, "rate 2/3 filler bit has no effect")


# VECTOR CASES
def lead_in_lock(case, result):
    """Symbols of the lead-in until the hard decisions stay right, and frame symbol errors."""
    first = result["frames"][0]
    offset = first["uw_end_symbol"] - (case["uw_starts"][0] + model.UW_SYMBOLS - 1)
    hard = np.array([[value >> 3 for value in model.rotate_soft(si, sq, first["rotation"])]
                     for si, sq in result["symbols"][max(offset, 0):]], dtype=np.int64)
    transmitted = case["symbols"]
    if offset < 0:
        transmitted = transmitted[-offset:]
    count = min(len(hard), len(transmitted))
    wrong = np.nonzero(np.any(hard[:count] != transmitted[:count], axis=1))[0] + max(-offset, 0)
    lead_in = wrong[wrong < case["uw_starts"][0]]
    frame_errors = int(np.sum((wrong >= case["uw_starts"][0]) & (wrong < case["frames_end"])))
    return (int(lead_in.max()) + 1 if len(lead_in) else 0), frame_errors, offset


def check_case(directory, name):
    try:
        files = model.read_case(directory, name)
    except (OSError, ValueError) as error:
        check(False, "%s: %s" % (name, error))
        return
    case = model.generate_case(name)

    expected = make_cases.case_files(case)
    for suffix, text in expected.items():
        with open(os.path.join(directory, "%s.%s.hex" % (name, suffix))) as handle:
            check(handle.read() == text, "%s.%s.hex matches the generator" % (name, suffix))

    entries = model.decode_frame(model.case_frame_soft(case, 0), files["configs"][0], 0)
    check(entries == files["entries"][:len(entries)], "%s: frame 0 decodes from noise-free soft values" % name)

    # The file is played twice, as a testbench does that repeats it. The tail opens a coasted frame,
    # which takes a sequence number, and the second pass finds frame 0 again after the lead-in.
    started = time.time()
    samples_i = np.concatenate((files["samples_i"], files["samples_i"]))
    samples_q = np.concatenate((files["samples_q"], files["samples_q"]))
    frame_count = len(files["configs"])
    result = model.receive(samples_i, samples_q, files["configs"] + files["configs"][-1:] + files["configs"])
    elapsed = time.time() - started

    complete = [frame for frame in result["frames"] if frame["complete"]]
    reference = files["entries"] + [entry + frame_count + 1 if entry >> 12 else entry
                                    for entry in files["entries"]]
    passes = []
    for first, last in ((0, len(files["entries"])), (len(files["entries"]), len(reference))):
        received = result["entries"][first:last]
        errors = sum(1 for got, want in zip(received, reference[first:last]) if got != want)
        passes.append(errors + abs(len(received) - (last - first)))
    seqs = list(range(frame_count)) + list(range(frame_count + 1, 2 * frame_count + 1))
    aborted = [frame["seq"] for frame in result["frames"] if frame["outcome"] == "aborted"]
    check([frame["seq"] for frame in complete] == seqs and aborted == [frame_count],
          "%s: %d frames found over two passes, seq %d coasted at the tail and aborted"
          % (name, len(complete), frame_count))
    check(passes[0] == 0, "%s: %d output bytes, %d in error against %s.packets.hex"
          % (name, len(files["entries"]), passes[0], name))
    check(passes[1] == 0 and len(result["entries"]) == len(reference),
          "%s: replayed file, %d output bytes in error" % (name, passes[1]))

    # The UW ends 62 samples after its first sample; the front end adds its own delay.
    starts = files["uw_samples"] + [start + len(files["samples_i"]) for start in files["uw_samples"]]
    delays = [frame["uw_end_sample"] - start - 62 for frame, start in zip(complete, starts)]
    check(len(delays) == len(starts) and all(0 <= delay <= 40 for delay in delays),
          "%s: UW found %s samples after its end in the frames file" % (name, delays))

    lock, frame_errors, _ = lead_in_lock(case, result)
    check(frame_errors == 0, "%s: %d symbol errors over %d frame symbols"
          % (name, frame_errors, case["frames_end"] - case["uw_starts"][0]))
    check(lock < model.LEAD_IN_SYMBOLS, "%s: hard decisions right from lead-in symbol %d of %d (%.1f s)"
          % (name, lock, model.LEAD_IN_SYMBOLS, elapsed))


# FLYWHEEL RULES
def sync_events(pieces, threshold=model.UW_THRESHOLD):
    """Events of the frame synchronizer on noise-free symbols, each tagged with its symbol index.

    pieces: ("random", count), ("uw", score, rotation), ("data", rotation) for one frame's data,
    ("halt",), or ("threshold", value).
    """
    sync = model.FrameSync(threshold)
    rng = model.Random(2000)
    events = []
    index = 0
    for piece in pieces:
        if piece[0] == "halt":
            events.extend((index,) + event for event in sync.halt())
            continue
        if piece[0] == "threshold":
            sync.threshold = piece[1]
            continue
        if piece[0] == "random":
            bits = rng.bits(2 * piece[1]).reshape(piece[1], 2)
        elif piece[0] == "uw":
            bits = model.rotate_bits(model.scored_uw(piece[1], (2001, index)), piece[2])
        else:
            bits = model.rotate_bits(rng.bits(2 * model.FRAME_DATA_SYMBOLS).reshape(-1, 2), piece[1])
        for bit_i, bit_q in bits:
            events.extend((index,) + event for event in sync.push(15 * int(bit_i), 15 * int(bit_q))
                          if event[0] != "data")
            index += 1
    return events


def frames_of(scores, rotation=0):
    pieces = []
    for score in scores:
        pieces += [("uw", score, rotation), ("data", rotation)]
    return pieces


def summary(events):
    """Events as short words: s3 a frame seq 3 opened, c3 a coasted one, e end, a abort, l UW_LOST."""
    words = []
    for event in events:
        if event[1] == "start":
            words.append(("c%d" if event[4] else "s%d") % event[2])
        else:
            words.append(event[1][0])
    return " ".join(words)


def check_flywheel_rules():
    lead = [("random", 100)]
    check(summary(sync_events(lead + frames_of([64, 40, 64]))) == "s0 e c1 e s2 e",
          "one miss: the next frame coasts and is released by the next UW")
    check(summary(sync_events(lead + frames_of([64, 47, 36, 57]))) == "s0 e c1 a c2 e s3 e",
          "two misses: the first coasted frame is aborted, the second is released at 57")
    check(summary(sync_events(lead + frames_of([64, 47, 48]))) == "s0 e c1 e s2 e",
          "a UW of 48 is accepted and one of 47 is a miss")
    events = sync_events(lead + frames_of([64, 40, 40, 40, 64, 40, 64]))
    check(summary(events) == "s0 e c1 a c2 a l s3 e c4 e s5 e",
          "three misses report UW_LOST, and one miss after the relock coasts")

    events = sync_events(lead + frames_of([64, 40]) + [("uw", 48, 2), ("data", 2)])
    starts = [event for event in events if event[1] == "start"]
    check(summary(events) == "s0 e c1 e s2 e" and starts[1][3] == starts[0][3]
          and starts[2][3] == (starts[0][3] + 2) % 4,
          "a coasted frame keeps the rotation, and a UW of 48 at a half turn moves it")

    events = sync_events(lead + frames_of([64]) + [("uw", 40, 0), ("random", 700)] + frames_of([64, 64]))
    opened = [event for event in events if event[1] == "start"]
    check(summary(events) == "s0 e c1 a s2 e s3 e" and opened[2][0] == 100 + model.FRAME_SYMBOLS + 764 - 1,
          "while coasting a UW at UW_THRESHOLD elsewhere aborts the coasted frame and locks there")

    events = sync_events(lead + frames_of([64, 40, 40]) + [("halt",)] + lead + frames_of([64, 40, 64]))
    check(summary(events) == "s0 e c1 a c2 a s3 e c4 e s5 e",
          "a halt while coasting aborts the frame, and after the relock one miss coasts")

    events = sync_events(lead + frames_of([64]) + [("threshold", 40)] + frames_of([44, 64]))
    check(summary(events) == "s0 e s1 e s2 e", "with UW_THRESHOLD at 40 a UW of 44 is accepted")


def check_flywheel_case(directory, name):
    try:
        files = model.read_case(directory, name)
    except (OSError, ValueError) as error:
        check(False, "%s: %s" % (name, error))
        return
    case = model.generate_case(name)
    for suffix, text in make_cases.case_files(case).items():
        with open(os.path.join(directory, "%s.%s.hex" % (name, suffix))) as handle:
            check(handle.read() == text, "%s.%s.hex matches the generator" % (name, suffix))
    case.update(files)
    result = model.receive(files["samples_i"], files["samples_q"], files["configs"],
                           threshold_changes=case["thresholds"])
    problems = model.flywheel_outcome(case, result)
    check(not problems, "%s: frames released, aborted and lost as the 1.3 rules give%s"
          % (name, "".join("; " + problem for problem in problems)))


def main():
    parser = argparse.ArgumentParser(description="Self-check of the reference model and its vector cases.")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("names", nargs="*", default=list(model.CASE_NAMES) + list(model.FLYWHEEL_CASES))
    arguments = parser.parse_args()

    started = time.time()
    check_code_tables()
    check_acs_rules()
    check_round_trips()
    check_flywheel_rules()
    for name in arguments.names:
        if name in model.FLYWHEEL_CASES:
            check_flywheel_case(arguments.cases, name)
        else:
            check_case(arguments.cases, name)

    print("%d checks failed, %.1f s" % (len(failures), time.time() - started))
    print("CHECK FAIL" if failures else "CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
