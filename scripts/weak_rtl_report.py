#!/usr/bin/env python3
import os

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

import argparse
import collections
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import weak_draw
import weak_frames
import weak_model_stats


def read_case(model, directory, name):
    """The draw as simulated: samples, configurations, payloads by frame and channel, sent symbols."""
    case = model.read_case(directory, name)
    with open(os.path.join(directory, "%s.symbols.hex" % name)) as handle:
        lines = handle.read().split("\n")
    head = lines[0].split("UW starts ")
    if not lines[0].startswith("//") or len(head) != 2:
        raise ValueError("%s.symbols.hex: no UW starts in its first line" % name)
    case["uw_starts"] = [int(text) for text in head[1].split()]
    symbols = []
    for number, line in enumerate(lines[1:], start=2):
        if line == "":
            continue
        if line not in ("0", "1", "2", "3"):
            raise ValueError("%s.symbols.hex:%d: cannot parse '%s'" % (name, number, line))
        value = int(line)
        symbols.append((value & 1, value >> 1))
    case["symbols"] = np.array(symbols, dtype=np.int64)

    payloads = [[b""] * model.CHANNELS for _ in case["configs"]]
    frame = channel = None
    for entry in case["entries"]:
        if entry & 0x1000:
            frame, channel = entry & 0x7F, (entry >> 8) & 0xF
        else:
            payloads[frame][channel] += bytes([entry & 0xFF])
    case["payloads"] = payloads
    case["carrier_freq"] = 0
    case["name"] = name
    return case


def read_log(path, threshold, rule="1.2"):
    """The measurement bench's log as a run, with the faults of the log itself.

    By the 1.2 rule a frame starts at each lock (L), by the 1.3 rule at each frame_start (F).
    """
    soft = []
    locks = []
    decisions = []
    lost = []
    aborts = []
    ends = []
    data = {}
    packets = []
    closing = None
    faults = []
    current = None
    events = []
    starts = "F" if rule == "1.3" else "L"
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            try:
                kind, values = fields[0], [int(text) for text in fields[1:]] if fields[0] != "N" else []
                if kind == "S":
                    if values[0] != len(soft):
                        raise ValueError("symbol %d out of order" % values[0])
                    soft.append((values[1], values[2]))
                    if values[3]:
                        faults.append("symbol %d entered during a halt" % values[0])
                elif kind in ("D", "L", "F"):
                    if kind != "F":
                        decisions.append((values[0], values[1]))
                    if kind == starts:
                        locks.append((values[0], values[2], values[3]) if kind == "L"
                                     else (values[0], values[2], values[1]))
                        events.append((values[0], "start", locks[-1][1]))
                        current = values[0]
                        data[current] = np.zeros((2048, 2), dtype=np.int64)
                elif kind == "U":
                    lost.append(values[0])
                    events.append((values[0], "lost", None))
                    current = None
                elif kind == "A":
                    aborts.append(values[0])
                    events.append((values[0], "abort", None))
                    current = None
                elif kind == "E":
                    ends.append(current)
                    events.append((values[0], "end", None))
                elif kind == "H":
                    events.append((values[0], "halt", None))
                elif kind == "W":
                    if current is None:
                        raise ValueError("data symbol outside a frame")
                    data[current][values[0]] = values[1:3]
                elif kind == "B":
                    packets.append(values)
                elif kind == "C":
                    closing = values
                elif kind != "N":
                    raise ValueError("unknown line")
            except (ValueError, IndexError) as error:
                raise SystemExit("%s:%d: cannot parse '%s' (%s)" % (path, number, line.rstrip(), error))
    if closing is None:
        raise SystemExit("%s: the run did not close its log" % path)

    # rule of release 1.2 at each expected place
    lock_places = {lock[0] for lock in locks}
    for index, score in decisions if rule == "1.2" else ():
        if index in lock_places:
            continue
        if score >= threshold:
            faults.append("symbol %d: score %d at the expected place without a lock" % (index, score))
        elif index not in lost:
            faults.append("symbol %d: score %d at the expected place without UW_LOST" % (index, score))

    run = weak_frames.Run(soft)
    run.locks = locks
    run.lost = lost
    run.aborts = aborts
    run.decisions = decisions
    run.events = events
    run.data = {place: data[place] for place in ends if place is not None}

    # packets by sequence number
    seq_place = {lock[2]: lock[0] for lock in locks}
    header = None
    gaps = 0
    for sop, channel, value in packets:
        if sop:
            header = (channel, value & 0x7F)
            gaps += value >> 7
            place = seq_place.get(header[1])
            if place is None:
                faults.append("packet of channel %d with sequence number %d, which no lock carries" % header)
                continue
            if place not in run.data:
                faults.append("packet of channel %d from the frame locked at symbol %d, which did not end"
                              % (channel, place))
            run.payloads.setdefault(place, {})[channel] = b""
        elif header is None or header[0] != channel:
            faults.append("byte of channel %d outside its packet" % channel)
        elif header[1] in seq_place:
            place = seq_place[header[1]]
            run.payloads[place][channel] += bytes([value])
    if closing[0] != len(locks):
        faults.append("FRAME_COUNT %d, the log holds %d locks" % (closing[0], len(locks)))
    summary = {"packets": sum(1 for p in packets if p[0]), "bytes": len(packets), "gaps": gaps,
               "frame_count": closing[0], "ends": len(ends), "aborts": len(aborts), "lost": len(lost)}
    return run, faults, summary


FLYWHEEL_KEYS = ("coasted", "released", "aborted", "open", "relocks", "unconfirmed_packets")


def frame_text(row):
    text = "%d:%s" % (row["frame"], row["score"])
    if row["errors"] is not None:
        text += " p %.3f" % (row["errors"][0] / 4160.0)
    if not row["delivered"]:
        text += " lost (%s)" % row["cause"]
    elif row["byte_errors"]:
        text += " %d bytes, %d bits wrong (%s)" % (row["byte_errors"], row["bit_errors"], row["byte_cause"])
    return text


def hard_rate(rows):
    counted = [row for row in rows if row["errors"] is not None]
    bits = 2 * 2080 * len(counted)
    return (sum(row["errors"][0] for row in counted) / bits) if bits else float("nan")


def main():
    parser = argparse.ArgumentParser(description="Weak-signal figures of the RTL runs of the draws.")
    parser.add_argument("--model", required=True, help="folder of wigeon_model.py and make_cases.py")
    parser.add_argument("--draws", required=True, help="folder of the draw files")
    parser.add_argument("--logs", required=True, help="folder of the measurement bench logs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rule", choices=("1.2", "1.3"), default="1.2",
                        help="synchronizer rule that the decisions are judged by")
    parser.add_argument("names", nargs="+")
    arguments = parser.parse_args()

    model = weak_draw.load_model(arguments.model)
    faults = []
    lines = []
    totals = collections.Counter()
    pooled = {"rtl": [], "model": []}
    outcomes = collections.Counter()
    causes = collections.Counter()
    byte_causes = collections.Counter()
    causes_after = collections.Counter()
    for name in arguments.names:
        case = read_case(model, arguments.draws, name)
        run, log_faults, summary = read_log(os.path.join(arguments.logs, "%s.log" % name), model.UW_THRESHOLD,
                                            arguments.rule)
        result = weak_frames.analyse(model, case, run, arguments.rule)
        reference = weak_frames.analyse(model, case, weak_model_stats.receive(model, case), arguments.rule)
        frames = result["frames"]
        first = result["first_lock"]
        after = [row for row in frames if first is not None and row["place"] is not None and row["place"] > first]
        lost_after = [row for row in after if not row["delivered"]]
        wrong = [row for row in frames if row["delivered"] and row["byte_errors"]]
        faults.extend("%s: %s" % (name, fault) for fault in log_faults + result["faults"])

        lines.append("%s: hard bit error rate %.4f in frame 0, %.4f in frames 1 to 3; model on the same samples "
                     "%.4f and %.4f" % (name, hard_rate(frames[:1]), hard_rate(frames[1:]),
                                        hard_rate(reference["frames"][:1]), hard_rate(reference["frames"][1:])))
        lines.append("  RTL   UW scores and outcome: %s" % "; ".join(frame_text(row) for row in frames))
        lines.append("  model UW scores and outcome: %s" % "; ".join(frame_text(row) for row in reference["frames"]))
        lines.append("  RTL: first lock at symbol %s, frames lost after it %d of %d, slips %d, locks away from a UW %d, "
                     "packets %d (%d with the gap flag), bytes %d, FRAME_COUNT %d, frame ends %d, aborts %d, UW_LOST %d"
                     % (first, len(lost_after), len(after), len(result["slips"]), len(result["misaligned"]),
                        summary["packets"], summary["gaps"], summary["bytes"], summary["frame_count"],
                        summary["ends"], summary["aborts"], summary["lost"]))
        if arguments.rule == "1.3":
            coasting = result["flywheel"]
            lines.append("  RTL coasted frames %d: %d released, %d aborted, %d open at the end; relocks %d; "
                         "packets from unconfirmed frames %d"
                         % tuple(coasting[key] for key in FLYWHEEL_KEYS))
            for key in FLYWHEEL_KEYS:
                totals[key] += coasting[key]
        for row in lost_after:
            causes_after[row["cause"]] += 1
        pooled["rtl"].extend(frames)
        pooled["model"].extend(reference["frames"])
        totals["scores_after"] += len(after)
        totals["below_58_after"] += sum(1 for row in after if row["score"] < weak_frames.MISS_SCORE)
        totals["below_48_after"] += sum(1 for row in after if row["score"] < weak_frames.VERIFY_SCORE)
        totals["lowest_after"] = min([totals.get("lowest_after", 64)] + [row["score"] for row in after])
        for slip in result["slips"]:
            inside = [row["frame"] for row in frames if row.get("place") is not None
                      and row["place"] - 31 <= slip[0] <= row["place"] + 2048]
            late = first is not None and slip[0] > first
            if slip[1] != slip[3]:
                kind = "timing by %+d symbols" % (slip[3] - slip[1])
            else:
                kind = "carrier by %d quarter turns" % ((slip[4] - slip[2]) % 4)
            lines.append("  RTL slip at symbol %d: %s, %s%s"
                         % (slip[0], kind, "after the first lock" if late else "before the first lock",
                            ", inside frame %d" % inside[0] if inside else ""))
            totals["slips_after"] += late
        for row in frames:
            if not row["delivered"]:
                causes[row["cause"]] += 1
            if row["delivered"] and row["byte_errors"]:
                byte_causes[row["byte_cause"]] += 1
        totals["draws"] += 1
        totals["frames"] += len(frames)
        totals["after"] += len(after)
        totals["lost_after"] += len(lost_after)
        totals["lost"] += sum(1 for row in frames if not row["delivered"])
        totals["wrong_frames"] += len(wrong)
        totals["wrong_bytes"] += sum(row["byte_errors"] for row in wrong)
        totals["wrong_bits"] += sum(row["bit_errors"] for row in wrong)
        totals["delivered_bits"] += sum(weak_frames.payload_bits(case, row["frame"]) for row in frames
                                        if row["delivered"])
        totals["failing_draws"] += bool(wrong or any(not row["delivered"] for row in frames))
        for row in frames:
            row["payload_bits"] = weak_frames.payload_bits(case, row["frame"])
        flywheel = weak_frames.with_flywheel(frames, first)
        if arguments.rule == "1.2":
            lines.append("  RTL with a verify threshold of 48: %d of %d frames lost after the first lock, %d bit "
                         "errors in %d bits%s" % (flywheel[1], flywheel[0], flywheel[2], flywheel[3],
                                                  ", %d frames with unknown bits" % flywheel[4] if flywheel[4] else ""))
        keys = ("flywheel_after", "flywheel_lost", "flywheel_errors", "flywheel_bits", "flywheel_unknown")
        for key, value in zip(keys, flywheel):
            totals[key] += value
        outcomes[weak_frames.draw_outcome(frames)] += 1

    lines.append("total: %d draws, %d frames, %d lost (%s); after the first lock %d lost of %d; "
                 "%d frames with wrong bytes (%s), %d bytes and %d bits wrong in %d delivered bits; "
                 "%d draws with a lost frame or a wrong byte"
                 % (totals["draws"], totals["frames"], totals["lost"],
                    ", ".join("%s %d" % item for item in sorted(causes.items())) or "none",
                    totals["lost_after"], totals["after"], totals["wrong_frames"],
                    ", ".join("%s %d" % item for item in sorted(byte_causes.items())) or "none",
                    totals["wrong_bytes"], totals["wrong_bits"], totals["delivered_bits"], totals["failing_draws"]))
    for source in ("rtl", "model"):
        rows = pooled[source]
        scores = [row["score"] for row in rows if row["score"] is not None and row["frame"] > 0]
        lines.append("%s pooled: hard bit error rate %.4f in frame 0, %.4f in frames 1 to 3; frames 1 to 3 UW "
                     "scores %d of %d below 58, %d below 48, lowest %s"
                     % ("RTL" if source == "rtl" else "model", hard_rate([r for r in rows if r["frame"] == 0]),
                        hard_rate([r for r in rows if r["frame"] > 0]),
                        sum(1 for x in scores if x < weak_frames.MISS_SCORE), len(scores),
                        sum(1 for x in scores if x < weak_frames.VERIFY_SCORE), min(scores) if scores else None))
    lines.append("RTL after the first lock: %d UW scores, %d below 58, %d below 48, lowest %s; %d slips"
                 % (totals["scores_after"], totals["below_58_after"], totals["below_48_after"],
                    totals.get("lowest_after"), totals["slips_after"]))
    if arguments.rule == "1.2":
        lines.append("RTL with a verify threshold of 48: %d of %d frames lost after the first lock, %d bit errors "
                     "in %d bits, %d frames with unknown bits"
                     % (totals["flywheel_lost"], totals["flywheel_after"], totals["flywheel_errors"],
                        totals["flywheel_bits"], totals["flywheel_unknown"]))
    else:
        lines.append("RTL by the 1.3 rule: %d of %d frames lost after the first lock (%s); coasted frames %d: %d "
                     "released, %d aborted, %d open at the end; relocks %d; packets from unconfirmed frames %d"
                     % ((totals["lost_after"], totals["after"],
                         ", ".join("%s %d" % item for item in sorted(causes_after.items())) or "none")
                        + tuple(totals[key] for key in FLYWHEEL_KEYS)))
    lines.append("RTL draws: %s (flywheel: every loss a UW at 48 or more, no wrong byte)"
                 % ", ".join("%s %d" % item for item in sorted(outcomes.items())))
    lines.extend("weak-draws: FAULT %s" % fault for fault in faults)
    lines.append("weak-draws: %s" % ("FAILED, %d faults" % len(faults) if faults else "PASS"))
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
