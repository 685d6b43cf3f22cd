#!/usr/bin/env python3
import os

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

import argparse
import collections
import json
import multiprocessing
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import weak_draw
import weak_frames

MODEL = None


def receive(model, case):
    """The model's front end, synchronizer and decoder on one case, as a record of what it did."""
    demodulator = model.Demodulator(case["carrier_freq"])
    soft = []
    for i, q in zip(case["samples_i"], case["samples_q"]):
        soft.extend(demodulator.push(int(i), int(q)))

    run = weak_frames.Run(soft)
    sync = model.FrameSync()
    current = None
    for index, (soft_i, soft_q) in enumerate(soft):
        for event in sync.push(soft_i, soft_q):
            kind = event[0]
            if kind == "start":
                current = {"place": index, "data": [], "number": len(run.locks)}
                run.locks.append((index, event[2], event[1]))
                run.events.append((index, kind, event[2]))
                if len(event) > 3 and event[3]:
                    run.coasted.add(index)
            elif kind == "data":
                current["data"].append(event[2:])
            elif kind == "end":
                config = case["configs"][min(current["number"], len(case["configs"]) - 1)]
                run.data[current["place"]] = current["data"]
                run.payloads[current["place"]] = weak_frames.decode_payloads(model, config, current["data"])
                run.events.append((index, kind, None))
            elif kind in ("lost", "abort"):
                (run.lost if kind == "lost" else run.aborts).append(index)
                run.events.append((index, kind, None))
                current = None
            else:
                raise RuntimeError("unknown synchronizer event %r" % (event,))
    return run


def draw_run(task):
    """One draw through the model's own receiver."""
    global MODEL
    model_dir, level, seed, rule = task
    if MODEL is None:
        MODEL = weak_draw.load_model(model_dir)
    model = MODEL
    case = weak_draw.generate(model, seed, es_n0_db=level)
    run = receive(model, case)

    result = weak_frames.analyse(model, case, run, rule)
    frames = []
    keys = ("frame", "place", "score", "state", "delivered", "cause", "errors", "bit_errors", "byte_errors",
            "byte_cause", "genie_bits") + (("coasted",) if rule == "1.3" else ())
    for row in result["frames"]:
        frames.append({key: row.get(key) for key in keys})
        frames[-1]["slips"] = len(row.get("slips") or [])
        frames[-1]["payload_bits"] = weak_frames.payload_bits(case, row["frame"])
    return {"level": level, "seed": seed, "frames": frames, "faults": result["faults"],
            "slips": [list(map(int, s)) for s in result["slips"]], "misaligned": len(result["misaligned"]),
            "first_lock": result["first_lock"], "symbols": len(run.soft), "flywheel": result.get("flywheel")}


def summarize(level, draws, rule="1.2"):
    rows = [row for draw in draws for row in draw["frames"]]
    total = len(rows)
    placed = [row for row in rows if row["score"] is not None]
    ideal = weak_frames.ideal_error(level)

    # The first frame of a draw comes while the loops still settle, so it is counted apart.
    hard = {}
    for name, subset in (("first", [row for row in placed if row["frame"] == 0]),
                         ("later", [row for row in placed if row["frame"] > 0])):
        counted = [row for row in subset if row["errors"] is not None]
        bits = 2 * 2080 * len(counted)
        errors = sum(row["errors"][0] for row in counted)
        scores = [row["score"] for row in subset]
        hard[name] = {"frames": len(counted), "bits": bits, "bit_errors": errors,
                      "p": errors / bits if bits else float("nan"),
                      "symbol_error_rate": (sum(row["errors"][1] for row in counted) / len(counted) / 2080
                                            if counted else float("nan")),
                      "scores": len(scores), "score_min": min(scores) if scores else None,
                      "below_58": sum(1 for x in scores if x < weak_frames.MISS_SCORE),
                      "below_48": sum(1 for x in scores if x < weak_frames.VERIFY_SCORE)}
    p = hard["later"]["p"]
    bits = hard["later"]["bits"]

    after_first = []
    for draw in draws:
        first = draw["first_lock"]
        after_first.extend(row for row in draw["frames"]
                           if first is not None and row["place"] is not None and row["place"] > first)
    lost = [row for row in rows if not row["delivered"]]
    lost_after = [row for row in after_first if not row["delivered"]]

    delivered = [row for row in rows if row["delivered"]]
    delivered_bits = sum(row["payload_bits"] for row in delivered)
    delivered_errors = sum(row["bit_errors"] for row in delivered)
    genie = [row for row in rows if row["genie_bits"] is not None]
    genie_bits = sum(row["payload_bits"] for row in genie)
    genie_errors = sum(row["genie_bits"] for row in genie)
    genie_later = [row for row in genie if row["frame"] > 0]

    def locked(draw, slip):
        return draw["first_lock"] is not None and slip[0] > draw["first_lock"]

    timing_slips = sum(1 for draw in draws for s in draw["slips"] if s[1] != s[3])
    carrier_slips = sum(1 for draw in draws for s in draw["slips"] if s[1] == s[3])
    slips_after = sum(1 for draw in draws for s in draw["slips"] if locked(draw, s))
    first_frame = collections.Counter()
    for draw in draws:
        taken = [row["frame"] for row in draw["frames"] if row["delivered"]]
        first_frame[str(taken[0]) if taken else "none"] += 1
    return {
        "level": level, "draws": len(draws), "frames": total, "frames_placed": len(placed),
        "hard": hard, "p": p, "p_ideal": ideal,
        "below_58_at_p": weak_frames.below(weak_frames.MISS_SCORE, p) if bits else None,
        "below_48_at_p": weak_frames.below(weak_frames.VERIFY_SCORE, p) if bits else None,
        "below_58_ideal": weak_frames.below(weak_frames.MISS_SCORE, ideal),
        "lost": len(lost), "lost_by_cause": dict(collections.Counter(row["cause"] for row in lost)),
        "after_first": len(after_first), "lost_after_first": len(lost_after),
        "lost_after_by_cause": dict(collections.Counter(row["cause"] for row in lost_after)),
        "first_lock_frame0": sum(1 for draw in draws if draw["frames"][0]["delivered"]),
        "delivered": len(delivered), "delivered_bits": delivered_bits, "delivered_errors": delivered_errors,
        "delivered_frames_with_errors": sum(1 for row in delivered if row["bit_errors"]),
        "byte_causes": dict(collections.Counter(row["byte_cause"] for row in delivered if row["byte_errors"])),
        "genie_frames": len(genie), "genie_bits": genie_bits, "genie_errors": genie_errors,
        "genie_frames_with_errors": sum(1 for row in genie if row["genie_bits"]),
        "genie_later_frames": len(genie_later),
        "genie_later_bits": sum(row["payload_bits"] for row in genie_later),
        "genie_later_errors": sum(row["genie_bits"] for row in genie_later),
        "genie_later_frames_with_errors": sum(1 for row in genie_later if row["genie_bits"]),
        "timing_slips": timing_slips, "carrier_slips": carrier_slips, "slips_after_first": slips_after,
        "first_frame": dict(first_frame),
        "outcomes": dict(collections.Counter(weak_frames.draw_outcome(draw["frames"]) for draw in draws)),
        "flywheel": [sum(values) for values in zip(*(weak_frames.with_flywheel(draw["frames"], draw["first_lock"])
                                                     for draw in draws))],
        "misaligned_locks": sum(draw["misaligned"] for draw in draws),
        "rule": rule,
        "coasting": {key: sum(draw["flywheel"][key] for draw in draws)
                     for key in ("coasted", "released", "aborted", "open", "relocks", "unconfirmed_packets")}
                    if rule == "1.3" else None,
    }


def report(summary):
    s = summary
    lines = ["Es/N0 %.1f dB: %d draws, %d frames (%d with a UW place), ideal demodulator p = %.4f"
             % (s["level"], s["draws"], s["frames"], s["frames_placed"], s["p_ideal"])]
    for name, title in (("first", "frame 0"), ("later", "frames 1 to 3")):
        h = s["hard"][name]
        lines.append("  %s: hard bit error rate %.4f (%d of %d bits in %d frames), symbol error rate %.4f; "
                     "UW scores %d of %d below 58 (%.2f%%), %d below 48, lowest %s"
                     % (title, h["p"], h["bit_errors"], h["bits"], h["frames"], h["symbol_error_rate"],
                        h["below_58"], h["scores"], 100.0 * h["below_58"] / max(h["scores"], 1), h["below_48"],
                        h["score_min"]))
    lines += ["  binomial at the frames 1 to 3 rate: %.2f%% below 58, %.1e below 48; ideal %.2f%% below 58"
              % (100.0 * s["below_58_at_p"], s["below_48_at_p"], 100.0 * s["below_58_ideal"]),
             "  frames lost under the %s rule: %d of %d (%s); after the first lock %d of %d (%s)"
             % (s.get("rule", "1.2"), s["lost"], s["frames"], causes(s["lost_by_cause"]), s["lost_after_first"],
                s["after_first"], causes(s["lost_after_by_cause"])),
             "  first frame delivered, draws by frame: %s; slips: %d timing, %d carrier, %d of them after the "
             "first lock; misaligned locks %d"
             % (causes(s["first_frame"]), s["timing_slips"], s["carrier_slips"], s["slips_after_first"],
                s["misaligned_locks"]),
             "  draws: %s (flywheel: every loss a UW at 48 or more, no wrong byte)"
             % causes(s["outcomes"]),
             "  the same runs with a verify threshold of 48: %d of %d frames lost after the first lock, %d bit "
             "errors in %d bits (%s), %d frames with unknown bits" % (s["flywheel"][1], s["flywheel"][0],
                                                                     s["flywheel"][2], s["flywheel"][3],
                                                                     ratio(s["flywheel"][2], s["flywheel"][3]),
                                                                     s["flywheel"][4]),
             "  decoded, delivered frames: %d bit errors in %d bits (%s), %d of %d frames with errors (%s)"
             % (s["delivered_errors"], s["delivered_bits"], ratio(s["delivered_errors"], s["delivered_bits"]),
                s["delivered_frames_with_errors"], s["delivered"], causes(s["byte_causes"])),
             "  decoded, every aligned frame: %d bit errors in %d bits (%s), %d of %d frames with errors"
             % (s["genie_errors"], s["genie_bits"], ratio(s["genie_errors"], s["genie_bits"]),
                s["genie_frames_with_errors"], s["genie_frames"]),
             "  decoded, aligned frames 1 to 3: %d bit errors in %d bits (%s), %d of %d frames with errors"
             % (s["genie_later_errors"], s["genie_later_bits"], ratio(s["genie_later_errors"], s["genie_later_bits"]),
                s["genie_later_frames_with_errors"], s["genie_later_frames"])]
    if s.get("coasting"):
        # The projection is the run itself by the 1.3 rule.
        del lines[7]
        c = s["coasting"]
        lines.append("  coasted frames %d: %d released, %d aborted, %d open at the end of the run; relocks %d; "
                     "packets from unconfirmed frames %d"
                     % (c["coasted"], c["released"], c["aborted"], c["open"], c["relocks"], c["unconfirmed_packets"]))
    return "\n".join(lines)


def causes(counter):
    return ", ".join("%s %d" % item for item in sorted(counter.items())) or "none"


def ratio(errors, bits):
    if not bits:
        return "no bits"
    if errors:
        return "%.1e" % (errors / bits)
    return "0, below %.1e at 95%%" % (3.0 / bits)


def main():
    parser = argparse.ArgumentParser(description="Weak-signal figures of the model over many draws.")
    parser.add_argument("--model", required=True, help="folder of wigeon_model.py and make_cases.py")
    parser.add_argument("--out", required=True)
    parser.add_argument("--levels", default="4.1,4.5", help="Es/N0 in dB, comma separated")
    parser.add_argument("--draws", type=int, default=520, help="draws of 4 frames a level")
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--rule", choices=("1.2", "1.3", "none"), default="1.2",
                        help="synchronizer rule that the decisions are judged by")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    levels = [float(text) for text in arguments.levels.split(",")]
    seeds = range(arguments.first_seed, arguments.first_seed + arguments.draws)
    tasks = [(arguments.model, level, seed, arguments.rule) for level in levels for seed in seeds]
    started = time.time()
    with multiprocessing.Pool(arguments.jobs) as pool:
        draws = pool.map(draw_run, tasks, chunksize=4)

    faults = []
    text = ["model %s, rule %s, seeds %d to %d, %.0f s on %d processes"
            % (arguments.model, arguments.rule, seeds[0], seeds[-1], time.time() - started, arguments.jobs)]
    summaries = []
    for level in levels:
        these = [draw for draw in draws if draw["level"] == level]
        summaries.append(summarize(level, these, arguments.rule))
        text.append(report(summaries[-1]))
        for draw in these:
            faults.extend("Es/N0 %.1f seed %d: %s" % (level, draw["seed"], fault) for fault in draw["faults"])
    with open(os.path.join(arguments.out, "draws.json"), "w") as handle:
        json.dump(draws, handle)
    with open(os.path.join(arguments.out, "summary.json"), "w") as handle:
        json.dump(summaries, handle, indent=1)
    text.extend("weak-model: FAULT %s" % fault for fault in faults)
    text.append("weak-model: %s" % ("FAILED, %d faults" % len(faults) if faults else "PASS"))
    with open(os.path.join(arguments.out, "report.txt"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
