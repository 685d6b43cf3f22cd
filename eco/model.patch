--- a/model/check_model.py
+++ b/model/check_model.py
@@ -149,24 +149,28 @@
     entries = model.decode_frame(model.case_frame_soft(case, 0), files["configs"][0], 0)
     check(entries == files["entries"][:len(entries)], "%s: frame 0 decodes from noise-free soft values" % name)
 
-    # The file is played twice, as a testbench does that repeats it, and the second pass must
-    # find frame 0 again after the tail and the lead-in.
+    # The file is played twice, as a testbench does that repeats it. The tail opens a coasted frame,
+    # which takes a sequence number, and the second pass finds frame 0 again after the lead-in.
     started = time.time()
     samples_i = np.concatenate((files["samples_i"], files["samples_i"]))
     samples_q = np.concatenate((files["samples_q"], files["samples_q"]))
     frame_count = len(files["configs"])
-    result = model.receive(samples_i, samples_q, files["configs"] * 2)
+    result = model.receive(samples_i, samples_q, files["configs"] + files["configs"][-1:] + files["configs"])
     elapsed = time.time() - started
 
     complete = [frame for frame in result["frames"] if frame["complete"]]
-    reference = files["entries"] + [entry + frame_count if entry >> 12 else entry for entry in files["entries"]]
+    reference = files["entries"] + [entry + frame_count + 1 if entry >> 12 else entry
+                                    for entry in files["entries"]]
     passes = []
     for first, last in ((0, len(files["entries"])), (len(files["entries"]), len(reference))):
         received = result["entries"][first:last]
         errors = sum(1 for got, want in zip(received, reference[first:last]) if got != want)
         passes.append(errors + abs(len(received) - (last - first)))
-    check([frame["seq"] for frame in complete] == list(range(2 * frame_count)),
-          "%s: %d frames found in order from seq 0 over two passes" % (name, len(complete)))
+    seqs = list(range(frame_count)) + list(range(frame_count + 1, 2 * frame_count + 1))
+    aborted = [frame["seq"] for frame in result["frames"] if frame["outcome"] == "aborted"]
+    check([frame["seq"] for frame in complete] == seqs and aborted == [frame_count],
+          "%s: %d frames found over two passes, seq %d coasted at the tail and aborted"
+          % (name, len(complete), frame_count))
     check(passes[0] == 0, "%s: %d output bytes, %d in error against %s.packets.hex"
           % (name, len(files["entries"]), passes[0], name))
     check(passes[1] == 0 and len(result["entries"]) == len(reference),
@@ -185,18 +189,120 @@
           % (name, lock, model.LEAD_IN_SYMBOLS, elapsed))
 
 
+# FLYWHEEL RULES
+def sync_events(pieces, threshold=model.UW_THRESHOLD):
+    """Events of the frame synchronizer on noise-free symbols, each tagged with its symbol index.
+
+    pieces: ("random", count), ("uw", score, rotation), ("data", rotation) for one frame's data,
+    ("halt",), or ("threshold", value).
+    """
+    sync = model.FrameSync(threshold)
+    rng = model.Random(2000)
+    events = []
+    index = 0
+    for piece in pieces:
+        if piece[0] == "halt":
+            events.extend((index,) + event for event in sync.halt())
+            continue
+        if piece[0] == "threshold":
+            sync.threshold = piece[1]
+            continue
+        if piece[0] == "random":
+            bits = rng.bits(2 * piece[1]).reshape(piece[1], 2)
+        elif piece[0] == "uw":
+            bits = model.rotate_bits(model.scored_uw(piece[1], (2001, index)), piece[2])
+        else:
+            bits = model.rotate_bits(rng.bits(2 * model.FRAME_DATA_SYMBOLS).reshape(-1, 2), piece[1])
+        for bit_i, bit_q in bits:
+            events.extend((index,) + event for event in sync.push(15 * int(bit_i), 15 * int(bit_q))
+                          if event[0] != "data")
+            index += 1
+    return events
+
+
+def frames_of(scores, rotation=0):
+    pieces = []
+    for score in scores:
+        pieces += [("uw", score, rotation), ("data", rotation)]
+    return pieces
+
+
+def summary(events):
+    """Events as short words: s3 a frame seq 3 opened, c3 a coasted one, e end, a abort, l UW_LOST."""
+    words = []
+    for event in events:
+        if event[1] == "start":
+            words.append(("c%d" if event[4] else "s%d") % event[2])
+        else:
+            words.append(event[1][0])
+    return " ".join(words)
+
+
+def check_flywheel_rules():
+    lead = [("random", 100)]
+    check(summary(sync_events(lead + frames_of([64, 40, 64]))) == "s0 e c1 e s2 e",
+          "one miss: the next frame coasts and is released by the next UW")
+    check(summary(sync_events(lead + frames_of([64, 47, 36, 57]))) == "s0 e c1 a c2 e s3 e",
+          "two misses: the first coasted frame is aborted, the second is released at 57")
+    check(summary(sync_events(lead + frames_of([64, 47, 48]))) == "s0 e c1 e s2 e",
+          "a UW of 48 is accepted and one of 47 is a miss")
+    events = sync_events(lead + frames_of([64, 40, 40, 40, 64, 40, 64]))
+    check(summary(events) == "s0 e c1 a c2 a l s3 e c4 e s5 e",
+          "three misses report UW_LOST, and one miss after the relock coasts")
+
+    events = sync_events(lead + frames_of([64, 40]) + [("uw", 48, 2), ("data", 2)])
+    starts = [event for event in events if event[1] == "start"]
+    check(summary(events) == "s0 e c1 e s2 e" and starts[1][3] == starts[0][3]
+          and starts[2][3] == (starts[0][3] + 2) % 4,
+          "a coasted frame keeps the rotation, and a UW of 48 at a half turn moves it")
+
+    events = sync_events(lead + frames_of([64]) + [("uw", 40, 0), ("random", 700)] + frames_of([64, 64]))
+    opened = [event for event in events if event[1] == "start"]
+    check(summary(events) == "s0 e c1 a s2 e s3 e" and opened[2][0] == 100 + model.FRAME_SYMBOLS + 764 - 1,
+          "while coasting a UW at UW_THRESHOLD elsewhere aborts the coasted frame and locks there")
+
+    events = sync_events(lead + frames_of([64, 40, 40]) + [("halt",)] + lead + frames_of([64, 40, 64]))
+    check(summary(events) == "s0 e c1 a c2 a s3 e c4 e s5 e",
+          "a halt while coasting aborts the frame, and after the relock one miss coasts")
+
+    events = sync_events(lead + frames_of([64]) + [("threshold", 40)] + frames_of([44, 64]))
+    check(summary(events) == "s0 e s1 e s2 e", "with UW_THRESHOLD at 40 a UW of 44 is accepted")
+
+
+def check_flywheel_case(directory, name):
+    try:
+        files = model.read_case(directory, name)
+    except (OSError, ValueError) as error:
+        check(False, "%s: %s" % (name, error))
+        return
+    case = model.generate_case(name)
+    for suffix, text in make_cases.case_files(case).items():
+        with open(os.path.join(directory, "%s.%s.hex" % (name, suffix))) as handle:
+            check(handle.read() == text, "%s.%s.hex matches the generator" % (name, suffix))
+    case.update(files)
+    result = model.receive(files["samples_i"], files["samples_q"], files["configs"],
+                           threshold_changes=case["thresholds"])
+    problems = model.flywheel_outcome(case, result)
+    check(not problems, "%s: frames released, aborted and lost as the 1.3 rules give%s"
+          % (name, "".join("; " + problem for problem in problems)))
+
+
 def main():
     parser = argparse.ArgumentParser(description="Self-check of the reference model and its vector cases.")
     parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
-    parser.add_argument("names", nargs="*", default=list(model.CASE_NAMES))
+    parser.add_argument("names", nargs="*", default=list(model.CASE_NAMES) + list(model.FLYWHEEL_CASES))
     arguments = parser.parse_args()
 
     started = time.time()
     check_code_tables()
     check_acs_rules()
     check_round_trips()
+    check_flywheel_rules()
     for name in arguments.names:
-        check_case(arguments.cases, name)
+        if name in model.FLYWHEEL_CASES:
+            check_flywheel_case(arguments.cases, name)
+        else:
+            check_case(arguments.cases, name)
 
     print("%d checks failed, %.1f s" % (len(failures), time.time() - started))
     print("CHECK FAIL" if failures else "CHECK PASS")
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -20,6 +20,10 @@
     if channel["tone_lsb"]:
         setup += ", tone of %g LSB at %g MHz, CARRIER_FREQ %08x" % (channel["tone_lsb"], channel["tone_hz"] / 1e6,
                                                                      case["carrier_freq"])
+    variant = model.FLYWHEEL_CASES.get(name, {})
+    for field in ("base", "scores", "rotations", "fades", "tail", "thresholds"):
+        if field in variant:
+            setup += ", %s %s" % (field, variant[field])
     files = {
         "samples": ["// generated by model/make_cases.py: case %s, {q[9:0], i[9:0]} a sample, %s"
                     % (name, setup)]
@@ -37,7 +41,8 @@
 def main():
     parser = argparse.ArgumentParser(description="Write the vector cases.")
     parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
-    parser.add_argument("names", nargs="*", default=list(model.CASE_NAMES) + list(model.WEAK_CASES))
+    parser.add_argument("names", nargs="*",
+                        default=list(model.CASE_NAMES) + list(model.WEAK_CASES) + list(model.FLYWHEEL_CASES))
     arguments = parser.parse_args()
 
     os.makedirs(arguments.out, exist_ok=True)
@@ -51,6 +56,12 @@
             errors += abs(len(received) - len(case["entries"]))
             if errors:
                 raise SystemExit("%s: the model decodes %d output bytes in error" % (name, errors))
+        if name in model.FLYWHEEL_CASES:
+            result = model.receive(case["samples_i"], case["samples_q"], case["configs"],
+                                   threshold_changes=case["thresholds"])
+            problems = model.flywheel_outcome(case, result)
+            if problems:
+                raise SystemExit("%s: %s" % (name, "; ".join(problems)))
         for suffix, text in case_files(case).items():
             if len(text) > FILE_LIMIT_BYTES:
                 raise SystemExit("%s.%s.hex is %d bytes" % (name, suffix, len(text)))
--- a/model/wigeon_model.py
+++ b/model/wigeon_model.py
@@ -12,6 +12,8 @@
 UW_I = 0x1ACFFC1D
 UW_Q = 0xB5E39A27
 UW_THRESHOLD = 58
+VERIFY_SCORE = 48                           # accepts a UW at the expected position
+FLYWHEEL_FRAMES = 2                         # coasted frames in a row before UW_LOST
 
 G1 = 0o171                                  # gives X
 G2 = 0o133                                  # gives Y
@@ -300,14 +302,17 @@
     return int(round((symbol + delay) * SAMPLES_PER_SYMBOL / (1.0 + rate_offset_ppm * 1e-6)))
 
 
-def transmit(symbol_bits, channel, rng):
+def transmit(symbol_bits, channel, rng, gain=None):
     """10-bit I and Q samples of a symbol stream through the channel.
 
     channel: delay (symbols), rate_offset_ppm, frequency_hz, phase (rad), es_n0_db, scale
     (LSB per unit symbol amplitude), and optionally a tone of tone_lsb at tone_hz added after scaling.
+    gain scales each symbol before the pulse shaping (0 in a fade), and the noise stays as it is.
     """
     symbols = 1.0 - 2.0 * np.asarray(symbol_bits, dtype=np.float64)
     amplitude = symbols[:, 0] + 1j * symbols[:, 1]
+    if gain is not None:
+        amplitude = amplitude * np.asarray(gain, dtype=np.float64)
     count = SAMPLES_PER_SYMBOL * len(amplitude)
     times = sample_times(count, channel["delay"], channel["rate_offset_ppm"])
 
@@ -556,21 +561,20 @@
 
 
 class FrameSync:
-    """Unique-word search over four rotations, then 2048 data symbols a frame.
+    """Unique-word search over four rotations, then 2048 data symbols a frame, with a flywheel of two
+    coasted frames.
 
-    push(soft_i, soft_q) returns events: ("start", seq, rotation), ("data", index, soft_i, soft_q),
-    ("end",) and ("lost",).
+    push(soft_i, soft_q) returns events: ("start", seq, rotation, coasted), ("data", index, soft_i,
+    soft_q), ("end",) when the open or held frame is released for decoding, ("abort",) when it is
+    dropped, and ("lost",) for UW_LOST. halt() stands for an input gap, a stop or a clear.
     """
 
     def __init__(self, threshold=UW_THRESHOLD):
         self.threshold = threshold
-        self.history_i = 0
-        self.history_q = 0
-        self.seen = 0
-        self.state = "search"
-        self.rotation = 0
-        self.count = 0
         self.seq = 0
+        self.rotation = 0
+        self.open = False
+        self.halt()
 
     def push(self, soft_i, soft_q):
         self.history_i = ((self.history_i << 1) | (soft_i >> 3)) & 0xFFFFFFFF
@@ -580,73 +584,140 @@
         if self.state == "search":
             if self.seen >= UW_SYMBOLS:
                 scores = uw_scores(self.history_i, self.history_q)
-                best = max(scores)
-                if best >= self.threshold:
-                    self.start(scores.index(best), events)
-        elif self.state == "data":
+                if max(scores) >= self.threshold:
+                    self.lock(scores, events)
+            return events
+
+        # While a coasted frame is open, every position but the expected one is searched as well.
+        if self.coasting and not (self.state == "check" and self.count == UW_SYMBOLS - 1):
+            scores = uw_scores(self.history_i, self.history_q)
+            if max(scores) >= self.threshold:
+                self.lock(scores, events)
+                return events
+
+        if self.state == "data":
             events.append(("data", self.count) + rotate_soft(soft_i, soft_q, self.rotation))
             self.count += 1
             if self.count == FRAME_DATA_SYMBOLS:
-                events.append(("end",))
+                # A coasted frame is held until the next UW is judged.
+                if not self.coasting:
+                    events.append(("end",))
+                    self.open = False
                 self.state = "check"
                 self.count = 0
         else:
             self.count += 1
             if self.count == UW_SYMBOLS:
-                scores = uw_scores(self.history_i, self.history_q)
-                if scores[self.rotation] >= self.threshold:
-                    self.start(self.rotation, events)
-                elif max(scores) >= self.threshold:
-                    self.start(scores.index(max(scores)), events)
-                else:
-                    self.state = "search"
-                    events.append(("lost",))
+                self.decide(events)
         return events
 
-    def start(self, rotation, events):
+    def decide(self, events):
+        scores = uw_scores(self.history_i, self.history_q)
+        best = max(scores)
+        if best >= self.threshold or best >= VERIFY_SCORE:
+            if self.open:
+                events.append(("end",))
+            self.misses = 0
+            self.start(self.best_rotation(scores), False, events)
+        elif self.misses < FLYWHEEL_FRAMES:
+            self.drop(events)
+            self.misses += 1
+            self.start(self.rotation, True, events)
+        else:
+            self.drop(events)
+            events.append(("lost",))
+            self.misses = 0
+            self.state = "search"
+            self.coasting = False
+
+    def best_rotation(self, scores):
+        best = max(scores)
+        return self.rotation if scores[self.rotation] == best else scores.index(best)
+
+    def lock(self, scores, events):
+        self.drop(events)
+        self.misses = 0
+        self.start(self.best_rotation(scores), False, events)
+
+    def drop(self, events):
+        if self.open:
+            events.append(("abort",))
+            self.open = False
+
+    def start(self, rotation, coasted, events):
         self.rotation = rotation
         self.state = "data"
         self.count = 0
-        events.append(("start", self.seq, rotation))
+        self.coasting = coasted
+        self.open = True
+        events.append(("start", self.seq, rotation, coasted))
         self.seq = (self.seq + 1) & 0x7F
 
+    def halt(self):
+        events = []
+        self.drop(events)
+        self.history_i = 0
+        self.history_q = 0
+        self.seen = 0
+        self.state = "search"
+        self.count = 0
+        self.misses = 0
+        self.coasting = False
+        self.open = False
+        return events
+
 
 # RECEIVER
 def receive(samples_i, samples_q, frame_configs, carrier_freq=0, timing_step=TIMING_STEP_RESET,
-            loop_gains=MODEL_LOOP_GAINS, threshold=UW_THRESHOLD, record=False):
+            loop_gains=MODEL_LOOP_GAINS, threshold=UW_THRESHOLD, threshold_changes=(), record=False):
     """Demodulate, synchronize and decode a sample stream.
 
-    Frame k found uses frame_configs[k]. Returns a dict with the output entries, the frames
-    (found and complete), every soft symbol and the sample index at which each was produced.
+    Frame k opened uses frame_configs[k]. threshold_changes holds (sample index, UW_THRESHOLD) pairs,
+    each taking effect from its sample. Returns a dict with the output entries, the frames opened
+    (with their outcome and whether a loss comes before them), the sample indices of each UW_LOST,
+    every soft symbol and the sample index at which each was produced.
     """
     demodulator = Demodulator(carrier_freq, timing_step, loop_gains, record)
     sync = FrameSync(threshold)
+    changes = sorted(threshold_changes)
     symbols = []
     symbol_samples = []
     frames = []
     entries = []
+    lost = []
     current = None
+    loss = False
     for index in range(len(samples_i)):
+        while changes and changes[0][0] <= index:
+            sync.threshold = changes.pop(0)[1]
         for soft in demodulator.push(int(samples_i[index]), int(samples_q[index])):
             symbols.append(soft)
             symbol_samples.append(index)
             for event in sync.push(*soft):
                 if event[0] == "start":
-                    current = {"seq": event[1], "rotation": event[2], "uw_end_symbol": len(symbols) - 1,
-                               "uw_end_sample": index, "data": [], "complete": False}
+                    current = {"seq": event[1], "rotation": event[2], "coasted": event[3],
+                               "uw_end_symbol": len(symbols) - 1, "uw_end_sample": index, "data": [],
+                               "complete": False, "outcome": None, "loss_before": loss and bool(frames)}
                     frames.append(current)
+                    loss = False
                 elif event[0] == "data":
                     current["data"].append(event[2:])
                 elif event[0] == "end":
                     current["complete"] = True
+                    current["outcome"] = "released"
                     number = len(frames) - 1
                     if number < len(frame_configs):
                         current["config"] = frame_configs[number]
                         entries.extend(decode_frame(current["data"], frame_configs[number], current["seq"]))
+                elif event[0] == "abort":
+                    current["outcome"] = "aborted"
+                    loss = True
                 elif event[0] == "lost":
-                    current = None
-    return {"entries": entries, "frames": frames, "symbols": symbols, "symbol_samples": symbol_samples,
-            "trace": demodulator.trace, "sample_trace": demodulator.sample_trace}
+                    lost.append(index)
+                    loss = True
+    return {"entries": entries, "frames": frames, "lost": lost, "symbols": symbols,
+            "symbol_samples": symbol_samples, "trace": demodulator.trace,
+            "sample_trace": demodulator.sample_trace}
 
 
 # TEST CASES
@@ -695,18 +766,87 @@
                           "frequency_hz": 300.5e3, "tone_hz": 5.7e6, "tone_lsb": 490.0}}
 
 
+# Cases of the flywheel. A case with a base takes that case's channel, payloads and noise, and differs
+# from it only as given. A case without one has "frames" frames of its own, at the rates of the rates
+# case when "rates" is set. "scores" sets the best-rotation score of a frame's UW by inverting some of its
+# bits, "rotations" turns the transmitted symbols by quarter turns from a frame's UW on, "fades" takes
+# the signal away (the noise stays) from a symbol to another, each given as (frame, offset from its UW),
+# and "tail" is the number of random symbols after the last frame. "thresholds" gives the host's
+# UW_THRESHOLD writes as (frame, samples after the end of its UW, value). "expect" is the outcome that
+# the 1.3 rules give: the sequence number of every frame that is decoded, None for one that is lost,
+# and "lost" the number of UW_LOST reports.
+#
+# reset_coast: frame 1 coasts and is released by frame 2.
+# config_coast: frame 2, the first with the new configuration, coasts. After the last frame the tail
+#   coasts twice and reports UW_LOST on its third check.
+# flywheel: frame 1 at 47 and frame 2 at 36 miss, frame 3 at 57 is accepted and releases frame 2. A fade
+#   takes the UWs of frames 4 to 6 (UW_LOST on the third), search finds frame 7, frame 8 at 40 coasts
+#   after that lock, and frame 9 at 48, turned by half a turn, releases it. With UW_THRESHOLD at 40
+#   frame 10 is accepted at 44, and the tail coasts.
+FLYWHEEL_CASES = {
+    "reset_coast": {"base": "reset", "scores": {1: 40},
+                    "expect": {0: 0, 1: 1, 2: 2, 3: 3}, "lost": 0},
+    "config_coast": {"base": "config", "scores": {2: 40}, "tail": 2 * FRAME_SYMBOLS + 96,
+                     "expect": {0: 0, 1: 1, 2: 2, 3: 3}, "lost": 1},
+    "flywheel": {"frames": 11, "rates": True, "scores": {1: 47, 2: 36, 3: 57, 8: 40, 9: 48, 10: 44},
+                 "rotations": {9: 2}, "fades": [((4, 0), (7, -400))],
+                 "thresholds": [(9, 300, 40), (10, 300, UW_THRESHOLD)],
+                 "expect": {0: 0, 1: None, 2: 2, 3: 3, 4: None, 5: None, 6: None, 7: 6, 8: 7, 9: 8, 10: 9},
+                 "lost": 1},
+}
+
+
+def _uw_words(bits):
+    """Hard-decision words of 32 symbols, the first symbol in bit 31."""
+    word_i = word_q = 0
+    for bit_i, bit_q in bits:
+        word_i = (word_i << 1) | int(bit_i)
+        word_q = (word_q << 1) | int(bit_q)
+    return word_i, word_q
+
+
+def scored_uw(score, key):
+    """UW symbols with bits inverted so that the unrotated score is the best of the four."""
+    if score == 2 * UW_SYMBOLS:
+        return uw_bits()
+    for attempt in range(256):
+        order = np.argsort(Random(*key, attempt).raw(2 * UW_SYMBOLS))
+        flat = uw_bits().reshape(-1)
+        flat[order[:2 * UW_SYMBOLS - score]] ^= 1
+        bits = flat.reshape(UW_SYMBOLS, 2)
+        scores = uw_scores(*_uw_words(bits))
+        if scores[0] == score and max(scores[1:]) < score:
+            return bits
+    raise ValueError("no UW of score %d" % score)
+
+
+def rotate_bits(bits, rotation):
+    """Symbol bits turned by rotation quarter turns, as rotate_hard turns words."""
+    bits = np.array(bits)
+    for _ in range(rotation % 4):
+        bits = np.stack((1 - bits[:, 1], bits[:, 0]), axis=1)
+    return bits
+
+
 def generate_case(name):
     """Transmitted stream, samples and expected output of one vector case.
 
     The stream is a random lead-in (320 symbols, or the weak case's own), the case's frames and 48
     random tail symbols that flush the filters. The tail holds no unique word, so a testbench that
-    replays the file sees the synchronizer lose the frame at the end and find frame 0 again after
-    the lead-in.
+    replays the file sees the synchronizer coast at the end and find frame 0 again after the
+    lead-in.
     """
-    key = (CASE_NAMES + tuple(WEAK_CASES)).index(name) + 1
-    setting = {"es_n0_db": ES_N0_DB, "scale": SAMPLE_SCALE, "lead_in": LEAD_IN_SYMBOLS}
-    setting.update(WEAK_CASES.get(name, {}))
-    configs = _case_configs(name)
+    variant = FLYWHEEL_CASES.get(name, {})
+    base = variant.get("base", name)
+    key = (CASE_NAMES + tuple(WEAK_CASES) + tuple(FLYWHEEL_CASES)).index(base) + 1
+    setting = {"es_n0_db": ES_N0_DB, "scale": SAMPLE_SCALE, "lead_in": LEAD_IN_SYMBOLS, "tail": TAIL_SYMBOLS}
+    setting.update(WEAK_CASES.get(base, {}))
+    setting.update(variant)
+    if "frames" in variant:
+        nibble_rates = channel_config([(1, c % 5) for c in range(CHANNELS)])
+        configs = [nibble_rates if variant.get("rates") else _uniform_config(0x8)] * variant["frames"]
+    else:
+        configs = _case_configs(base)
     draw = Random(key, 0).uniform(2)
     channel = {
         "delay": 0.1 + 0.3 * float(draw[0]),
@@ -721,6 +861,8 @@
     carrier_freq = int(round(setting.get("carrier_hz", 0.0) / SAMPLE_RATE_HZ * PHASE_MODULUS)) % PHASE_MODULUS
 
     lead_in = setting["lead_in"]
+    tail = setting["tail"]
+    scores = setting.get("scores", {})
     pieces = [Random(key, 1).bits(2 * lead_in).reshape(lead_in, 2)]
     payloads = []
     for frame in range(len(configs)):
@@ -732,18 +874,28 @@
             frame_payloads.append(payload)
             blocks.append(encode_block_bits(payload, rate))
         payloads.append(frame_payloads)
-        pieces.append(uw_bits())
+        pieces.append(scored_uw(scores.get(frame, 2 * UW_SYMBOLS), (key, 5, frame)))
         pieces.append(interleave(blocks))
-    pieces.append(Random(key, 3).bits(2 * TAIL_SYMBOLS).reshape(TAIL_SYMBOLS, 2))
+    pieces.append(Random(key, 3).bits(2 * tail).reshape(tail, 2))
     symbols = np.concatenate(pieces)
 
     uw_starts = [lead_in + frame * FRAME_SYMBOLS for frame in range(len(configs))]
     frames_end = lead_in + len(configs) * FRAME_SYMBOLS
+    rotation = 0
+    for frame in range(len(configs)):
+        rotation += setting.get("rotations", {}).get(frame, 0)
+        end = uw_starts[frame + 1] if frame + 1 < len(configs) else len(symbols)
+        symbols[uw_starts[frame]:end] = rotate_bits(symbols[uw_starts[frame]:end], rotation)
     _check_no_false_uw(symbols, uw_starts)
+    gain = np.ones(len(symbols))
+    for (first_frame, first_offset), (last_frame, last_offset) in setting.get("fades", []):
+        gain[uw_starts[first_frame] + first_offset:uw_starts[last_frame] + last_offset] = 0.0
 
-    samples_i, samples_q, peak = transmit(symbols, channel, Random(key, 4))
+    samples_i, samples_q, peak = transmit(symbols, channel, Random(key, 4), gain)
     uw_samples = [sample_of_symbol(start, channel["delay"], channel["rate_offset_ppm"])
                   for start in uw_starts]
+    thresholds = [(uw_samples[frame] + 2 * UW_SYMBOLS + offset, value)
+                  for frame, offset, value in setting.get("thresholds", [])]
 
     entries = []
     for frame, config in enumerate(configs):
@@ -755,7 +907,46 @@
     return {"name": name, "configs": configs, "channel": channel, "symbols": symbols,
             "uw_starts": uw_starts, "frames_end": frames_end, "uw_samples": uw_samples, "samples_i": samples_i,
             "samples_q": samples_q, "peak": peak, "entries": entries, "payloads": payloads,
-            "carrier_freq": carrier_freq}
+            "carrier_freq": carrier_freq, "thresholds": thresholds, "gain": gain}
+
+
+def flywheel_outcome(case, result):
+    """Differences between a receive() result and a flywheel case's expected outcome."""
+    variant = FLYWHEEL_CASES[case["name"]]
+    problems = []
+    released = {}
+    for frame in result["frames"]:
+        if frame["outcome"] != "released":
+            continue
+        matches = [k for k, start in enumerate(case["uw_samples"])
+                   if 0 <= frame["uw_end_sample"] - start - 2 * UW_SYMBOLS + 2 <= 40]
+        if len(matches) != 1:
+            problems.append("frame seq %d released at sample %d, at no UW of the case"
+                            % (frame["seq"], frame["uw_end_sample"]))
+        else:
+            released[matches[0]] = frame["seq"]
+    for frame, seq in sorted(variant["expect"].items()):
+        if released.get(frame) != seq:
+            problems.append("frame %d: expected %s, the model gives %s"
+                            % (frame, "seq %d" % seq if seq is not None else "lost",
+                               "seq %d" % released[frame] if frame in released else "lost"))
+    if len(result["lost"]) != variant["lost"]:
+        problems.append("%d UW_LOST reports, expected %d" % (len(result["lost"]), variant["lost"]))
+
+    # Released frames decode exactly, with their own sequence numbers.
+    expected = []
+    for frame, config in enumerate(case["configs"]):
+        if released.get(frame) is None:
+            continue
+        for c in range(CHANNELS):
+            enable, rate = channel_setting(config, c)
+            if enable:
+                expected.extend(packet_entries(c, released[frame], 0, case["payloads"][frame][c]))
+    errors = sum(1 for got, want in zip(result["entries"], expected) if got != want)
+    errors += abs(len(result["entries"]) - len(expected))
+    if errors:
+        problems.append("%d output bytes differ from the released frames' packets" % errors)
+    return problems
 
 
 def case_frame_soft(case, frame):
