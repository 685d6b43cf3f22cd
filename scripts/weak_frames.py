import math

import numpy as np

BLOCK = 128                                 # symbols per alignment window
SEARCH_SPAN = 400                           # offsets tried when the alignment is unknown
TRACK_SPAN = 3                              # offsets tried from one window to the next
TRACK_LIMIT = 0.25                          # bit error ratio above which a window is not aligned
MISS_SCORE = 58
VERIFY_SCORE = 48


def ideal_error(es_n0_db):
    """Hard-decision error probability of one rail for an ideal QPSK demodulator."""
    return 0.5 * math.erfc(math.sqrt(10.0 ** (es_n0_db / 10.0)) / math.sqrt(2.0))


def below(score, p, bits=64):
    """Probability that a unique word of the given bits scores below score at error rate p."""
    errors = bits - score + 1
    return sum(math.comb(bits, k) * p ** k * (1 - p) ** (bits - k) for k in range(errors, bits + 1))


# HARD DECISIONS AND ROTATION
def rotate_bits(bits, rotation):
    """(I, Q) bit pairs rotated as the synchronizer does: +90 degrees takes (I, Q) to (-Q, I)."""
    i, q = bits[:, 0], bits[:, 1]
    for _ in range(rotation % 4):
        i, q = 1 - q, i
    return np.stack((i, q), axis=1)


def rotate_soft(soft, rotation):
    i, q = soft[:, 0], soft[:, 1]
    for _ in range(rotation % 4):
        i, q = 15 - q, i
    return np.stack((i, q), axis=1)


def uw_bits(model):
    return np.asarray(model.uw_bits(), dtype=np.int64)


def score_at(hard, end, uw):
    """Best-rotation score and its rotation for the 32 symbols that end at received index end."""
    if end < 31 or end >= len(hard):
        return None, None
    window = hard[end - 31:end + 1]
    scores = [int(64 - np.count_nonzero(rotate_bits(window, rotation) != uw)) for rotation in range(4)]
    best = max(scores)
    return best, scores.index(best)


# ALIGNMENT
def _window_errors(hard, sent, start, offset, rotation, length=BLOCK):
    first = start - offset
    if first < 0 or first + length > len(sent) or start + length > len(hard):
        return None
    return int(np.count_nonzero(rotate_bits(hard[start:start + length], rotation) != sent[first:first + length]))


def _best(hard, sent, start, offsets):
    best = None
    for offset in offsets:
        for rotation in range(4):
            errors = _window_errors(hard, sent, start, offset, rotation)
            if errors is not None and (best is None or errors < best[0]):
                best = (errors, offset, rotation)
    return best


def track(hard, sent):
    """Received index to sent index by windows: arrays offset and rotation (offset -10**6 where unknown),
    and the slips, each (received index, old offset, old rotation, new offset, new rotation)."""
    count = len(hard)
    offset = np.full(count, -10 ** 6, dtype=np.int64)
    rotation = np.zeros(count, dtype=np.int64)
    slips = []
    current = None
    last = None                             # last alignment seen, across unaligned windows
    gap = None
    for start in range(0, count - BLOCK + 1, BLOCK):
        if current is None:
            found = _best(hard, sent, start, range(-SEARCH_SPAN, SEARCH_SPAN + 1))
        else:
            found = _best(hard, sent, start, range(current[0] - TRACK_SPAN, current[0] + TRACK_SPAN + 1))
        if found is None or found[0] > TRACK_LIMIT * 2 * BLOCK:
            if current is not None:
                gap = start
            current = None
            continue
        aligned = (found[1], found[2])
        if current is not None and aligned != current:
            point = _change_point(hard, sent, start - BLOCK, current, aligned)
            slips.append((point,) + current + aligned)
            offset[point:start] = aligned[0]
            rotation[point:start] = aligned[1]
        elif current is None and last is not None and aligned != last:
            # The alignment changed while no window matched, so the slip is placed where matching stopped.
            slips.append((gap,) + last + aligned)
        current = aligned
        last = aligned
        offset[start:start + BLOCK] = aligned[0]
        rotation[start:start + BLOCK] = aligned[1]

    # the last part window
    tail = count - count % BLOCK
    if current is not None and tail < count:
        errors = _window_errors(hard, sent, count - BLOCK, current[0], current[1])
        if errors is not None and errors <= TRACK_LIMIT * 2 * BLOCK:
            offset[tail:] = current[0]
            rotation[tail:] = current[1]
    return offset, rotation, slips


def _change_point(hard, sent, start, old, new):
    """Received index in the two windows from start at which the new alignment takes over."""
    length = 2 * BLOCK
    cost = []
    for offset, rotation in (old, new):
        first = start - offset
        mismatch = np.zeros(length)
        if first >= 0 and first + length <= len(sent):
            mismatch = np.count_nonzero(rotate_bits(hard[start:start + length], rotation)
                                        != sent[first:first + length], axis=1)
        cost.append(np.concatenate(([0], np.cumsum(mismatch))))
    total = [cost[0][k] + cost[1][-1] - cost[1][k] for k in range(length + 1)]
    return start + int(np.argmin(total))


# ONE RUN
class Run:
    """What a receiver did with one draw: soft symbols into the synchronizer (before rotation),
    locks as (received index of the last UW symbol, rotation, seq), UW_LOST and abort indices,
    and per lock the delivered soft data (2048 rotated pairs) and decoded payloads by channel."""

    def __init__(self, soft):
        self.soft = np.asarray(soft, dtype=np.int64).reshape(-1, 2)
        self.locks = []
        self.lost = []
        self.aborts = []
        self.data = {}
        self.payloads = {}
        self.decisions = []                 # (received index, score) read from the receiver
        self.events = []                    # (received index, kind, rotation) in the receiver's order
        self.coasted = set()                # starts that the receiver flagged as coasted


def analyse(model, case, run, rule="1.2"):
    """Per-frame record, totals and the list of faults (losses or errors with no cause)."""
    sent = np.asarray(case["symbols"], dtype=np.int64)
    hard = run.soft >> 3
    uw = uw_bits(model)
    offset, rotation, slips = track(hard, sent)
    faults = []
    frame_symbols = model.FRAME_SYMBOLS
    threshold = model.UW_THRESHOLD

    # receiver's own decisions against the symbols it logged
    for index, score in run.decisions:
        computed, _ = score_at(hard, index, uw)
        if computed != score:
            faults.append("decision at symbol %d: receiver scored %s, its symbols give %s" % (index, score, computed))

    flywheel = None
    if rule == "1.3":
        flywheel = judge_flywheel(run, hard, uw, threshold, frame_symbols, model.FRAME_DATA_SYMBOLS)
        faults.extend(flywheel["faults"])

    lock_at = {lock[0]: lock for lock in run.locks}
    frames = []
    first_lock = min((lock[0] for lock in run.locks), default=None)
    for k, start in enumerate(case["uw_starts"]):
        sent_end = start + model.UW_SYMBOLS - 1
        place = np.nonzero((offset > -10 ** 6) & (np.arange(len(offset)) - offset == sent_end))[0]
        row = {"frame": k, "place": int(place[0]) if len(place) else None}
        frames.append(row)
        if row["place"] is None:
            row.update(score=None, delivered=False, state="unaligned", errors=None, slips=[])
            if any(other.get("place") in lock_at for other in frames[:-1]):
                row["cause"] = "no cause found"
                faults.append("frame %d: the receiver's symbols do not align with the sent ones after a lock" % k)
            else:
                row["cause"] = "before the first lock"
                row["state"] = "loops not settled"
            continue
        r = row["place"]
        row["score"], _ = score_at(hard, r, uw)
        row["rotation"] = int(rotation[r])
        span = (r - model.UW_SYMBOLS + 1, r + model.FRAME_DATA_SYMBOLS)
        row["slips"] = [s for s in slips if span[0] <= s[0] <= span[1]]
        row["unaligned"] = int(np.count_nonzero(offset[span[0]:span[1] + 1] == -10 ** 6))

        # hard errors over the frame, unless the alignment moves inside it
        row["errors"] = None
        if not row["slips"] and not row["unaligned"] and span[1] < len(hard):
            window = rotate_bits(hard[span[0]:span[1] + 1], row["rotation"])
            expected = sent[start:start + frame_symbols]
            wrong = window != expected
            row["errors"] = (int(np.count_nonzero(wrong)), int(np.count_nonzero(wrong.any(axis=1))))

        # synchronizer state at this UW
        earlier = [lock for lock in run.locks if lock[0] < r]
        lock = lock_at.get(r)
        row["delivered"] = lock is not None and lock[1] == row["rotation"] and r in run.payloads
        if not earlier:
            state = "search before the first lock"
        else:
            last = max(earlier)[0]
            lost_between = [x for x in run.lost if last < x < r]
            moved = [s for s in slips if last - model.UW_SYMBOLS < s[0] <= r]
            if lost_between:
                state = "search after a loss"
            elif rule == "1.3" and lock is None and last + frame_symbols == r and r in run.lost:
                state = "third miss"
            elif last + frame_symbols == r:
                state = "expected"
            else:
                state = "misaligned lock"
            if moved:
                state += ", slip since the last lock"
        row["state"] = state

        # cause of a lost frame
        cause = ""
        if not row["delivered"]:
            if state.startswith("search before"):
                cause = "before the first lock"
            elif "slip" in state:
                cause = "loop slip"
            elif rule == "1.3" and lock is not None and r in flywheel["aborted"]:
                cause = "coasted, aborted at the next miss"
            elif rule == "1.3" and lock is not None and r in flywheel["open"]:
                cause = "coasted, open at the end of the run"
            elif state == "third miss":
                cause = "third miss, UW_LOST"
            elif rule != "1.3" and state == "expected" and row["score"] < threshold:
                cause = "missed unique word"
            elif state == "search after a loss" and row["score"] < threshold:
                cause = "missed in search after an earlier loss"
            elif any(abort for abort in run.aborts if r < abort <= r + model.FRAME_DATA_SYMBOLS + 8):
                cause = "frame aborted"
            elif lock is not None and lock[1] != row["rotation"]:
                cause = "locked at the wrong rotation"
            else:
                cause = "no cause found"
                faults.append("frame %d lost with UW score %d at place %d (%s)" % (k, row["score"], r, state))
        elif rule == "1.2" and row["score"] < threshold:
            faults.append("frame %d delivered with UW score %d below %d" % (k, row["score"], threshold))
        elif rule == "1.3" and r not in flywheel["confirmed"]:
            faults.append("frame %d delivered from a start at symbol %d that no accepted UW confirmed" % (k, r))
        row["cause"] = cause
        if rule == "1.3":
            row["coasted"] = lock is not None and r in flywheel["coasted"]

    # misaligned locks
    aligned_places = {row["place"] for row in frames}
    misaligned = [lock for lock in run.locks if lock[0] not in aligned_places
                  and not (flywheel and lock[0] in flywheel["coasted"])]

    # payload errors of delivered frames
    for row in frames:
        row["bit_errors"] = None
        row["byte_errors"] = None
        row["byte_cause"] = ""
        if not row["delivered"]:
            continue
        k = row["frame"]
        bits = 0
        wrong_bytes = 0
        for channel, want in enumerate(case["payloads"][k]):
            got = run.payloads[row["place"]].get(channel)
            if got is None:
                faults.append("frame %d channel %d: no packet from a delivered frame" % (k, channel))
                continue
            for a, b in zip(got, want):
                bits += bin(a ^ b).count("1")
                wrong_bytes += a != b
        row["bit_errors"] = bits
        row["byte_errors"] = wrong_bytes
        if wrong_bytes:
            if row["slips"]:
                row["byte_cause"] = "loop slip"
            elif row["unaligned"]:
                row["byte_cause"] = "loops out of lock inside the frame"
            else:
                row["byte_cause"] = "decoder error event"
                check = decoded_again(model, case, run, row)
                if check:
                    row["byte_cause"] = "no cause found"
                    faults.append("frame %d: %s" % (k, check))

    # decoder on the aligned soft symbols, whatever the synchronizer did
    for row in frames:
        row["genie_bits"] = None
        if row["place"] is None or row["slips"] or row["unaligned"] \
                or row["place"] + model.FRAME_DATA_SYMBOLS >= len(hard):
            continue
        r = row["place"]
        data = rotate_soft(run.soft[r + 1:r + 1 + model.FRAME_DATA_SYMBOLS], row["rotation"])
        row["genie_bits"] = payload_bit_errors(model, case, row["frame"], data)

    result = {"frames": frames, "slips": slips, "misaligned": misaligned, "faults": faults,
              "first_lock": first_lock}
    if flywheel is not None:
        unconfirmed = sum(len(run.payloads[place]) for place in run.payloads
                          if place not in flywheel["confirmed"])
        if unconfirmed:
            faults.append("%d packets from frames that no accepted UW confirmed" % unconfirmed)
        result["flywheel"] = {"coasted": len(flywheel["coasted"]), "released": len(flywheel["released"]),
                              "aborted": len(flywheel["aborted"]), "open": len(flywheel["open"]),
                              "relocks": flywheel["relocks"], "unconfirmed_packets": unconfirmed}
    return result


# RULE OF RELEASE 1.3
def all_scores(hard, uw):
    """Score of every rotation for the 32 symbols that end at each received index (zero before 31)."""
    count = len(hard)
    scores = np.zeros((count, 4), dtype=np.int64)
    if count < 32:
        return scores
    windows = np.lib.stride_tricks.sliding_window_view(hard, (32, 2))[:, 0]
    for rotation in range(4):
        i, q = windows[..., 0], windows[..., 1]
        for _ in range(rotation):
            i, q = 1 - q, i
        scores[31:, rotation] = 64 - (np.count_nonzero(i != uw[:, 0], axis=1)
                                      + np.count_nonzero(q != uw[:, 1], axis=1))
    return scores


EVENT_ORDER = {"lost": 0, "end": 1, "abort": 2, "start": 3}


def judge_flywheel(run, hard, uw, threshold, frame_symbols, data_symbols, verify=VERIFY_SCORE, coasts=2):
    """The receiver's starts, ends, aborts and UW_LOST against the 1.3 rule replayed on its own symbols.

    A start is (index, "start", allowed rotations, coasted). Halts come from the events of kind
    "halt". Returns the faults and the places of coasted, released, aborted and still open starts.
    """
    scores = all_scores(hard, uw)
    halts = sorted(index for index, kind, _ in run.events if kind == "halt")
    expected = []
    locked = False
    misses = 0
    place = rotation = None
    open_frame = None                       # (place, coasted) of the frame not yet ended or aborted
    coasted, confirmed, aborted, relocks = set(), set(), set(), 0
    taken = {index: rotation for index, kind, rotation in run.events if kind == "start"}

    def start(index, rotations, coast):
        nonlocal place, rotation, open_frame, locked
        place, locked = index, True
        # Between tied rotations the receiver's own choice is kept.
        rotation = taken[index] if taken.get(index) in rotations else rotations[0]
        expected.append((index, "start", tuple(rotations), coast))
        open_frame = (index, coast)
        if coast:
            coasted.add(index)
        else:
            confirmed.add(index)

    def best(index):
        row = scores[index]
        top = int(row.max())
        return top, [r for r in range(4) if row[r] == top]

    def abort(index):
        expected.append((index, "abort", None, None))
        if open_frame[1]:
            aborted.add(open_frame[0])

    index = 31
    while index <= len(hard):
        if halts and halts[0] < index:
            if open_frame is not None:
                abort(halts[0])
            open_frame, locked, misses = None, False, 0
            halts.pop(0)
            continue
        if index == len(hard):
            break
        top, rotations = best(index)
        if not locked:
            if top >= threshold:
                misses = 0
                start(index, rotations, False)
        elif index == place + frame_symbols:
            if top >= threshold or top >= verify:
                if open_frame is not None and open_frame[1]:
                    expected.append((index, "end", None, None))
                    confirmed.add(open_frame[0])
                misses = 0
                start(index, rotations, False)
            else:
                if open_frame is not None and open_frame[1]:
                    abort(index)
                if misses < coasts:
                    misses += 1
                    start(index, [rotation], True)
                else:
                    expected.append((index, "lost", None, None))
                    open_frame, locked, misses = None, False, 0
        else:
            if index == place + data_symbols and open_frame is not None and not open_frame[1]:
                expected.append((index, "end", None, None))
                open_frame = None
            if misses and top >= threshold:
                abort(index)
                relocks += 1
                misses = 0
                start(index, rotations, False)
        index += 1

    seen = [(index, kind, rotation, index in run.coasted if kind == "start" else None)
            for index, kind, rotation in run.events if kind != "halt"]
    faults = []
    expected.sort(key=lambda event: (event[0], EVENT_ORDER[event[1]]))
    seen.sort(key=lambda event: (event[0], EVENT_ORDER[event[1]]))
    flagged = bool(run.coasted)
    for want, got in zip(expected, seen):
        same = want[:2] == got[:2] and (want[1] != "start" or got[2] in want[2])
        if same and want[1] == "start" and flagged and want[3] != got[3]:
            same = False
        if not same:
            faults.append("rule 1.3 at symbol %d: expected %s, found %s at symbol %d"
                          % (want[0], describe(want), describe(got), got[0]))
            break
    else:
        if len(expected) > len(seen):
            want = expected[len(seen)]
            faults.append("rule 1.3 at symbol %d: expected %s, found nothing" % (want[0], describe(want)))
        elif len(seen) > len(expected):
            got = seen[len(expected)]
            faults.append("rule 1.3 at symbol %d: expected nothing, found %s" % (got[0], describe(got)))

    released = coasted & confirmed
    still_open = coasted - released - aborted
    return {"faults": faults, "coasted": coasted, "released": released, "aborted": aborted,
            "open": still_open, "confirmed": confirmed, "relocks": relocks}


def describe(event):
    if event[1] != "start":
        return event[1]
    return "start (coasted)" if event[3] else "start"


def decode_payloads(model, config, data):
    blocks = model.deinterleave(np.asarray(data))
    payloads = {}
    for channel in range(model.CHANNELS):
        enable, rate = model.channel_setting(config, channel)
        if enable:
            payloads[channel] = model.decode_block(blocks[channel], rate)
    return payloads


def payload_bit_errors(model, case, k, data):
    payloads = decode_payloads(model, case["configs"][k], data)
    return sum(bin(a ^ b).count("1") for channel, want in enumerate(case["payloads"][k])
               for a, b in zip(payloads.get(channel, b""), want))


def decoded_again(model, case, run, row):
    """Empty when the receiver's bytes equal the reference decoder on the soft data it stored."""
    data = run.data.get(row["place"])
    if data is None:
        return "the soft data of the frame was not logged"
    again = decode_payloads(model, case["configs"][row["frame"]], data)
    for channel, got in run.payloads[row["place"]].items():
        if again.get(channel) != got:
            return ("channel %d decoded %s, the reference decoder gives %s from the same soft data"
                    % (channel, got.hex(), again.get(channel, b"").hex()))
    return ""


def payload_bits(case, k):
    return 8 * sum(len(p) for p in case["payloads"][k])


FLYWHEEL_CAUSES = ("missed unique word", "missed in search after an earlier loss")


def draw_outcome(rows):
    """clean, flywheel (every loss a UW that a verify threshold of 48 takes, no wrong byte) or other."""
    lost = [row for row in rows if not row["delivered"]]
    wrong = [row for row in rows if row["delivered"] and row["byte_errors"]]
    if not lost and not wrong:
        return "clean"
    if not wrong and all(row["cause"] in FLYWHEEL_CAUSES and row["score"] >= VERIFY_SCORE for row in lost):
        return "flywheel"
    return "other"


def with_flywheel(rows, first_lock):
    """What a verify threshold of 48 would make of the same run, from the same soft symbols.

    A frame lost to a UW that scored 48 or more, locked or in search after such a loss, is taken
    with the bits that the reference decoder gives from its aligned soft symbols. Every other
    frame keeps its outcome. Returns frames after the first lock, those lost, bit errors and bits
    of the frames taken, and frames whose decoded bits are unknown.
    """
    after = lost = errors = bits = unknown = 0
    for row in rows:
        counted = first_lock is not None and row["place"] is not None and row["place"] > first_lock
        if row["delivered"]:
            taken, wrong = True, row["bit_errors"]
        elif row["cause"] in FLYWHEEL_CAUSES and row["score"] >= VERIFY_SCORE:
            taken, wrong = True, row["genie_bits"]
        else:
            taken, wrong = False, 0
        if taken and wrong is None:
            unknown += 1
            wrong = 0
        if taken:
            errors += wrong
            bits += row["payload_bits"]
        if counted:
            after += 1
            lost += not taken
    return after, lost, errors, bits, unknown
