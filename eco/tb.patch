--- a/tb/tb_wigeon_demod.sv
+++ b/tb/tb_wigeon_demod.sv
@@ -20,6 +20,11 @@
   localparam real CORE_MHZ       = 117.76;
   localparam real MIN_MBPS       = 12.6;
 
+  // Bounds of the weak run, counted from the first lock of each case. Release 1.2 decodes both cases
+  // whole and without a bit error (runs/weak_signal.rst, and its bench), so both bounds are zero.
+  localparam int WEAK_FRAMES_LOST = 0;
+  localparam int WEAK_BIT_ERRORS  = 0;
+
   // REGISTER MAP
   localparam logic [11:0] A_ID            = 12'h000;
   localparam logic [11:0] A_CONTROL       = 12'h004;
@@ -422,6 +427,7 @@
   int      last_packet_channel = 15;
   int      packets_total = 0;
   int      packets_with_gap = 0;
+  int      unconfirmed = 0;                 // packets of a frame that must be lost, or of no frame
   int      bytes_total = 0;
   int      sops_total = 0;
 
@@ -471,9 +477,31 @@
       if (k < rx_len && k < exp_len[f][rx_channel])
         text = {text, $sformatf(" (got %h, expected %h)", rx_data[k], packet_mem[exp_first[f][rx_channel] + k][7:0])};
     end
+    unconfirmed++;
     fail(text);
   endfunction
 
+  // A weak case can decode with bit errors. Its packets are taken at their channel's length and
+  // matched with the nearest expected packet, and the bit errors are counted against a bound.
+  bit loose = 1'b0;
+  int bit_errors = 0;
+  int weak_lost = 0;                         // frames lost in a case played earlier in the run
+
+  function automatic int bit_distance(input int f, input int c);
+    int bits;
+    bits = 0;
+    for (int k = 0; k < rx_len; k++)
+      bits += $countones(rx_data[k] ^ packet_mem[exp_first[f][c] + k][7:0]);
+    return bits;
+  endfunction
+
+  function automatic int loose_length(input int c);
+    for (int f = last_frame[c] + 1; f < frames_known; f++)
+      if (exp_len[f][c] > 0)
+        return exp_len[f][c];
+    return 63;
+  endfunction
+
   function automatic void judge_header(input int f, input bit truncated);
     int  c;
     bit  gap;
@@ -482,10 +510,12 @@
     c = int'(rx_channel);
     gap = rx_header[7];
     seq = int'(rx_header[6:0]);
-    skipped = (f != next_expected(c)) || chan_loss[c];
+    skipped = (f != next_expected(c) && !(loose && last_frame[c] < 0)) || chan_loss[c];
 
-    if (want_present[f] == 0)
+    if (want_present[f] == 0) begin
+      unconfirmed++;
       fail($sformatf("channel %0d: packet of frame %0d, which must be lost", c, f));
+    end
 
     if (!gap && skipped)
       fail($sformatf("channel %0d frame %0d: packets were lost after frame %0d but the gap flag is clear",
@@ -526,10 +556,30 @@
   function automatic void close_packet(input bit whole);
     int f;
     int c;
+    int least;
+    int distance;
     c = int'(rx_channel);
     rx_open = 1'b0;
-    if (whole) begin
+    if (loose && whole) begin
+      f = -1;
+      least = 8 * rx_len / 4 + 1;
+      for (int g = last_frame[c] + 1; g < frames_known; g++)
+        if (exp_len[g][c] == rx_len) begin
+          distance = bit_distance(g, c);
+          if (distance < least) begin
+            least = distance;
+            f = g;
+          end
+        end
+      if (f < 0) begin
+        report_mismatch();
+        return;
+      end
+      bit_errors += least;
+    end else if (whole) begin
       f = find_whole();
+    end
+    if (whole) begin
       judge_header(f, 1'b0);
       got[f][c] = 1;
       got_time[f][c] = rx_last;
@@ -597,7 +647,7 @@
     rx_data[rx_len] = data;
     rx_len++;
     rx_last = $realtime;
-    if (find_whole() >= 0)
+    if (loose ? rx_len >= loose_length(int'(rx_channel)) : find_whole() >= 0)
       close_packet(1'b1);
     else if (rx_len >= 63)
       close_packet(1'b0);
@@ -654,6 +704,23 @@
     return count;
   endfunction
 
+  // Frames lost after the first frame received, other than those that the run gives up itself.
+  // In a weak case every frame counts.
+  function automatic int frames_lost(input int last);
+    int first;
+    int count;
+    first = -1;
+    count = 0;
+    for (int f = 0; f <= last && f < frames_known; f++)
+      if (first < 0) begin
+        if (frame_packets[f] > 0)
+          first = f;
+      end else if (frame_packets[f] == 0 && frame_packet_count(f) > 0 && (loose || want_present[f] == 1)) begin
+        count++;
+      end
+    return count;
+  endfunction
+
   // OUTPUT PORT
   int   ready_percent = 100;
   bit   ready_hold_low = 1'b0;
@@ -1360,8 +1427,10 @@
     memtest_poll(2.0 * COPY_NS + 500.0, 0.0, "START while reception runs", value);
     memtest_outcome(value, MT_REFUSED, 2, "START while reception runs");
 
-    // Reception off while frame 0 decodes: the start is refused while data is held
+    // Reception off while frame 0 decodes and frame 1 coasts: the halt aborts frame 1, and the start
+    // is refused while data is held
     wait_samples(frame_uw[1] + 600);
+    sync_state(2, 1, 1'b1, 1'b0, "while frame 1 coasts");
     memtest_rx_off();
     memtest_start("START while frame 0 decodes", value);
     memtest_poll(2.0 * COPY_NS + 500.0, 0.0, "START while frame 0 decodes", value);
@@ -1629,6 +1698,30 @@
     reg_expect(A_EVENTS, 32'h3F, 32'h0, what);
   endtask
 
+  // FRAME SYNCHRONIZER STATE
+  // FRAME_COUNT, STATUS.FRAME_LOCK with the last sequence number, and EVENTS.UW_LOST, read once a
+  // status copy has followed the decision at a UW position. Checks that pass are counted.
+  int flywheel_passed = 0;
+
+  task automatic sync_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
+                             input string what);
+    reg_expect(addr, mask, value, what);
+    if (host_seen)
+      flywheel_passed++;
+  endtask
+
+  task automatic sync_state(input int count, input int seq, input bit lock, input bit lost, input string what);
+    sync_expect(A_FRAME_COUNT, 32'hFFFF_FFFF, 32'(count), {"FRAME_COUNT ", what});
+    sync_expect(A_STATUS, 32'h7F01, (32'(seq) << 8) | 32'(lock), {"STATUS.FRAME_LOCK and SEQ ", what});
+    sync_expect(A_EVENTS, 32'h1 << EV_UW_LOST, 32'(lost) << EV_UW_LOST, {"EVENTS.UW_LOST ", what});
+  endtask
+
+  // The decision at frame f's UW position comes a few symbols after its last sample.
+  task automatic after_uw(input int f);
+    wait_samples(frame_uw[f] + UW_SAMPLES + 300);
+    #(STATUS_AGE_NS + 500.0);
+  endtask
+
   // WORKLOAD
   // DECODE_CYCLES and DECODE_BITS are read once the frame's last packet has
   // left and a status copy has surely followed. The next frame cannot finish
@@ -1840,6 +1933,7 @@
     // that the frame's first and last blocks are not channels 0 and 15. The
     // enable does not change what is sent, so frame 3 keeps its vectors.
     wait_packets(1, 4);
+    sync_state(3, 2, 1'b1, 1'b0, "while frame 2, the first with the new configuration, coasts");
     note("disabling channels 0 and 15 from frame 3");
     frame_cfg[3][3] = 1'b0;
     frame_cfg[3][63] = 1'b0;
@@ -1849,10 +1943,21 @@
     reg_write32(A_CHANNEL_CFG1, frame_cfg[3][63:32]);
     if (sample_pos > frame_uw[3] - 2 * UW_SAMPLES)
       fail("config case: the writes ended too close to frame 3's unique word");
-    wait_required();
 
-    // frame 3 is the case's last, and the tail after it holds no UW
-    reg_wait(A_EVENTS, 32'h3F, 32'h1 << EV_UW_LOST, 5000.0, "EVENTS after the last frame of the case");
+    // Frame 3 is the case's last. The tail after it holds no UW for two frames, so it coasts twice
+    // and the third miss reports UW_LOST.
+    wait_samples(frame_uw[3] + FRAME_SAMPLES + UW_SAMPLES + 300);
+    #(STATUS_AGE_NS + 500.0);
+    sync_state(5, 4, 1'b1, 1'b0, "at the first miss after the last frame");
+    wait_samples(frame_uw[3] + 2 * FRAME_SAMPLES + UW_SAMPLES + 300);
+    #(STATUS_AGE_NS + 500.0);
+    sync_state(6, 5, 1'b1, 1'b0, "at the second miss after the last frame");
+    wait_samples(frame_uw[3] + 3 * FRAME_SAMPLES + UW_SAMPLES - 40);
+    sync_expect(A_EVENTS, 32'h3F, 32'h0, "EVENTS before the third miss after the last frame");
+    reg_wait(A_EVENTS, 32'h3F, 32'h1 << EV_UW_LOST, 20000.0, "EVENTS at the third miss after the last frame");
+    #(STATUS_AGE_NS + 500.0);
+    sync_state(6, 5, 1'b0, 1'b1, "after UW_LOST");
+    wait_required();
   endtask
 
   // OUTPUT BACK-PRESSURE
@@ -1871,6 +1976,11 @@
     want_present[dropped] = 0;
     want_gap[dropped] = 2;
     want_gap[dropped + 1] = 1;
+
+    // The case's tail opens a coasted frame, which takes sequence number 4 and is aborted when
+    // frame 4's UW is found at a position that the flywheel did not expect.
+    want_seq[dropped + 1] = dropped + 2;
+    want_seq[dropped + 2] = dropped + 3;
     ready_percent = 100;
 
     while (sops_total == 0)
@@ -1907,6 +2017,9 @@
     reg_wait(A_EVENTS, 32'h1 << EV_FRAME_DROPPED, 32'h1 << EV_FRAME_DROPPED, 5000.0,
              "EVENTS.FRAME_DROPPED after the hold");
 
+    after_uw(dropped + 1);
+    sync_state(dropped + 3, dropped + 2, 1'b1, 1'b0, "after the first UW of the restarted stream");
+
     while (!ready_hold_low)
       #(100.0);
     note("out_ready held low after channel 10 of frame 2");
@@ -2041,13 +2154,14 @@
   task automatic run_reset_sample();
     start_stream(3);
     ready_percent = 80;
-    want_present[1] = 2;
+    want_present[1] = 0;
     want_gap[1] = 2;
     want_gap[2] = 1;
 
     wait_packets(0, 4);
+    sync_state(2, 1, 1'b1, 1'b0, "while frame 1 coasts");
     #($urandom_range(50000) / 100.0);
-    note("rst_sample_n asserted while frame 0 is sent and frame 1 received");
+    note("rst_sample_n asserted while frame 0 is sent and frame 1 coasts");
     disturbances++;
     rst_sample_n = 1'b0;
     #((3.0 + $urandom_range(900) / 100.0) * sample_period);
@@ -2090,14 +2204,16 @@
     core_reset_host_stopped();
     ready_percent = 80;
     expect_frames(0, 1, 2, 2, 1'b1);
+    want_present[1] = 0;
     want_gap[2] = 1;
     want_seq[2] = 0;          // the sequence restarts with the first frame after the reset
     flush_grace = 10.0 * out_period;
 
     wait_packets(0, 6);
+    sync_state(2, 1, 1'b1, 1'b0, "while frame 1 coasts");
     reg_read(A_PACKET_COUNT, packets_before);
     #($urandom_range(50000) / 100.0);
-    note("rst_core_n asserted while frame 0 is decoded and sent");
+    note("rst_core_n asserted while frame 0 is decoded and sent and frame 1 coasts");
     disturbances++;
     mark_flush();
     gap_on_every_channel($realtime);
@@ -2141,14 +2257,8 @@
     reg_expect(A_DECODE_MARGIN, 32'hFFFF_FFFF, NO_MARGIN, "DECODE_MARGIN after two frames stored since the core reset");
   endtask
 
-  task automatic run_reset_out();
-    start_stream(2);
-    ready_percent = 100;
-    want_present[0] = 2;
-    want_gap[0] = 2;
-    want_gap[1] = 2;
-
-    wait_packets(0, 5);
+  task automatic out_reset_in_packet(input int f);
+    wait_packets(f, 5);
     while (!(rx_open && rx_len >= 3))
       @(posedge clk_out);
     #($urandom_range(3000) / 100.0);
@@ -2167,7 +2277,6 @@
     ready_force_high = 1'b0;
     reg_wait(A_EVENTS, 32'h1 << EV_OUTPUT_FLUSHED, 32'h1 << EV_OUTPUT_FLUSHED, 5000.0,
              "EVENTS.OUTPUT_FLUSHED after the output reset");
-    wait_required();
   endtask
 
   // A read raised just before rst_reg_n falls stands in the first cycle
@@ -2211,7 +2320,9 @@
     start_stream(3);
     ready_percent = 80;
 
+    // Frame 1 coasts through both register resets and is released by frame 2's UW.
     wait_packets(0, 4);
+    sync_state(2, 1, 1'b1, 1'b0, "while frame 1 coasts");
     reg_read(A_PACKET_COUNT, packets_before);
     read_across_reg_reset(A_ID, data, answered);
     if (answered && data !== ID_VALUE)
@@ -2478,7 +2589,10 @@
     want_gap[marked] = 1;
     want_present[stale] = 0;
     want_gap[next_found] = 1;
-    want_seq[next_found] = stale;
+
+    // The tail of each pass opens a coasted frame, which takes a sequence number.
+    for (int f = first_repeat; f <= next_found; f++)
+      want_seq[f] = f + 1;
 
     // The repeats must leave a stretch without a UW ahead of the first
     // repeated frame and ahead of the split UW.
@@ -2588,7 +2702,7 @@
 
     wait_samples(frame_uw[marked] + UW_SAMPLES + 200);
     #(STATUS_AGE_NS + 500.0);
-    reg_expect(A_FRAME_COUNT, 32'hFFFF_FFFF, marked + 1, "FRAME_COUNT counts the UW of the frame lost after it");
+    reg_expect(A_FRAME_COUNT, 32'hFFFF_FFFF, marked + 2, "FRAME_COUNT counts the UW of the frame lost after it");
 
     // The marked frame is stored whole while the clean frame's last blocks
     // wait. PACKET_COUNT now tells how many of the clean frame's packets are
@@ -2606,18 +2720,19 @@
     // the port, and the clock stays stopped well past the 131 cycles in
     // which the sample FIFO fills. Neither the held samples nor the
     // correlator history may complete the UW after the restart, so no frame
-    // is counted until the next true UW.
+    // is counted until the next true UW. The stop comes while the frame that
+    // the tail opened coasts, and the halt aborts it.
     wait_samples(frame_uw[stale] - 200);
     reg_write32(A_CONTROL, 32'h3);
     wait_sample_edge(frame_uw[stale] + 46);
     note($sformatf("core stop requested inside the UW of frame %0d", stale));
     core_stop(FIFO_CYCLES + 60);
     #(STATUS_AGE_NS + 2000.0);
-    reg_expect(A_FRAME_COUNT, 32'hFFFF_FFFF, stale, "FRAME_COUNT after a core restart inside a UW");
+    reg_expect(A_FRAME_COUNT, 32'hFFFF_FFFF, stale + 2, "FRAME_COUNT after a core restart inside a UW");
     reg_expect(A_EVENTS, 32'h1 << EV_CORE_RESTARTED, 32'h1 << EV_CORE_RESTARTED, "EVENTS.CORE_RESTARTED");
     wait_samples(frame_uw[next_found] + UW_SAMPLES + 200);
     #(STATUS_AGE_NS + 500.0);
-    reg_expect(A_FRAME_COUNT, 32'hFFFF_FFFF, stale + 1, "FRAME_COUNT after the first UW past the core stop");
+    reg_expect(A_FRAME_COUNT, 32'hFFFF_FFFF, stale + 3, "FRAME_COUNT after the first UW past the core stop");
 
     wait_required();
 
@@ -2637,17 +2752,47 @@
   // WEAK SIGNAL
   // The case is a weak, noisy signal that the reference model decodes without
   // error. A front-end fault that spoils the soft decisions, or that only
-  // shows at a low input level, turns into byte errors here.
+  // shows at a low input level, turns into bit errors and lost frames here,
+  // which are held to their bounds.
   task automatic run_weak_signal();
+    int last;
+    int seq_next;
+    int lost;
+
     start_stream(frame_total);
+    loose = 1'b1;
+    expect_frames(0, frame_total - 1, 2, 0, 1'b0);
     ready_percent = 100;
-    wait_required();
+    wait_case_end();
 
-    // the tail after the last frame holds no UW
-    reg_wait(A_EVENTS, 32'h3F, 32'h1 << EV_UW_LOST, 5000.0, "EVENTS after the last frame of the case");
-    reg_expect(A_FRAME_COUNT, 32'hFFFF_FFFF, frame_total, "FRAME_COUNT after the weak signal");
+    // The tail after the last frame holds no UW and opens a coasted frame, which waits for symbols.
+    last = frame_total - 1;
+    weak_lost = frames_lost(last);
+    seq_next = -1;
+    if (frame_packets[last] > 0 && weak_lost == 0) begin
+      sync_state(seq_seen[last] + 2, seq_seen[last] + 1, 1'b1, 1'b0, "while the weak case's tail coasts");
+      check_events_clear("EVENTS after the weak case");
+      seq_next = seq_seen[last] + 2;
+    end
+    note($sformatf("weak case: %0d frames lost after the first lock, %0d bit errors", weak_lost, bit_errors));
+
+    play_blocker(seq_next);
+    lost = weak_lost + frames_lost(frame_total - 1);
+    note($sformatf("weak run: %0d frames lost after the first lock of each case, %0d bit errors", lost, bit_errors));
+    if (lost > WEAK_FRAMES_LOST)
+      fail($sformatf("weak run: %0d frames lost after the first lock, bound %0d", lost, WEAK_FRAMES_LOST));
+    if (bit_errors > WEAK_BIT_ERRORS)
+      fail($sformatf("weak run: %0d bit errors, bound %0d", bit_errors, WEAK_BIT_ERRORS));
+  endtask
 
-    play_blocker(frame_total);
+  // Waits for the last sample of the case, a status copy, and the last frame's packets.
+  task automatic wait_case_end();
+    realtime limit;
+    wait_samples(sample_count);
+    #(STATUS_AGE_NS + 500.0);
+    limit = $realtime + 400000.0;
+    while (frame_packets[frame_total - 1] < frame_packet_count(frame_total - 1) && $realtime < limit)
+      #(1000.0);
   endtask
 
   // BLOCKER
@@ -2668,11 +2813,13 @@
     uws_ended = 0;
     frames_ended = 0;
 
-    // The synchronizer has searched since the last case, so the first frame carries the gap.
-    expect_frames(0, frame_total - 1, 1, 0, 1'b0);
+    // The coasted frame of the last case's tail is aborted when the first UW is found, so the first
+    // frame carries the gap. A sequence number below 0 leaves the numbers unchecked.
+    expect_frames(0, frame_total - 1, loose ? 2 : 1, 0, 1'b0);
     want_gap[0] = 1;
-    for (int f = 0; f < frame_total; f++)
-      want_seq[f] = (seq_first + f) % 128;
+    if (seq_first >= 0)
+      for (int f = 0; f < frame_total; f++)
+        want_seq[f] = (seq_first + f) % 128;
 
     note("blocker case, CARRIER_FREQ set to 300 kHz");
     write_channels(frame_cfg[0]);
@@ -2682,19 +2829,92 @@
 
     wait_samples(frame_uw[0] + UW_SAMPLES + 200);
     #(STATUS_AGE_NS + 500.0);
-    reg_expect(A_FRAME_COUNT, 32'hFFFF_FFFF, seq_first + 1, "FRAME_COUNT after the first UW beside the blocker");
-    if (!host_seen)
-      finish_run();
+    if (seq_first >= 0) begin
+      reg_expect(A_FRAME_COUNT, 32'hFFFF_FFFF, seq_first + 1, "FRAME_COUNT after the first UW beside the blocker");
+      if (!host_seen)
+        finish_run();
+    end
+    if (loose)
+      wait_case_end();
+    else
+      wait_required();
+  endtask
+
+  // FLYWHEEL
+  // The flywheel case sets the UW of each frame (FLYWHEEL_CASES in the model). Frame 1 at 47 and
+  // frame 2 at 36 miss, and frame 3 at 57 releases frame 2. A fade takes the UWs of frames 4, 5 and
+  // 6, the third miss reports UW_LOST, and search finds frame 7. Frame 8 at 40 coasts after that
+  // lock, and frame 9 at 48 and half a turn releases it. With UW_THRESHOLD at 40 frame 10 is
+  // accepted at 44, and the tail opens one more coasted frame. Every frame opened takes a
+  // sequence number, and -1 marks a frame that must be lost.
+  int flywheel_seq [0:10] = '{0, -1, 2, 3, -1, -1, -1, 6, 7, 8, 9};
+
+  task automatic run_flywheel();
+    start_stream(frame_total);
+    ready_percent = 90;
+    if (frame_total != 11)
+      fail($sformatf("flywheel case has %0d frames, the run expects 11", frame_total));
+    for (int f = 0; f < frame_total && f < 11; f++)
+      if (flywheel_seq[f] < 0)
+        want_present[f] = 0;
+      else
+        want_seq[f] = flywheel_seq[f];
+    want_gap[2] = 1;
+    want_gap[7] = 1;
+
+    after_uw(0);
+    sync_state(1, 0, 1'b1, 1'b0, "after frame 0");
+    after_uw(1);
+    sync_state(2, 1, 1'b1, 1'b0, "after the miss at frame 1");
+    after_uw(2);
+    sync_state(3, 2, 1'b1, 1'b0, "after the second miss in a row at frame 2");
+    after_uw(3);
+    sync_state(4, 3, 1'b1, 1'b0, "after frame 3 at 57");
+    after_uw(4);
+    sync_state(5, 4, 1'b1, 1'b0, "after the first UW in the fade");
+    after_uw(5);
+    sync_state(6, 5, 1'b1, 1'b0, "after the second UW in the fade");
+
+    // UW_LOST with the third miss in a row, and not before
+    wait_samples(frame_uw[6] + UW_SAMPLES - 40);
+    sync_expect(A_EVENTS, 32'h1 << EV_UW_LOST, 32'h0, "EVENTS.UW_LOST before the third UW in the fade");
+    reg_wait(A_EVENTS, 32'h1 << EV_UW_LOST, 32'h1 << EV_UW_LOST, 20000.0, "EVENTS.UW_LOST at the third UW in the fade");
+    if (host_seen)
+      flywheel_passed++;
+    #(STATUS_AGE_NS + 500.0);
+    sync_state(6, 5, 1'b0, 1'b1, "after UW_LOST");
+    reg_write32(A_CONTROL, 32'h3);
+
+    after_uw(7);
+    sync_state(7, 6, 1'b1, 1'b0, "after the relock at frame 7");
+    after_uw(8);
+    sync_state(8, 7, 1'b1, 1'b0, "after the miss at frame 8, the first since the relock");
+
+    // output reset inside a packet of frame 7 while frame 8 coasts
+    want_present[7] = 2;
+    want_gap[8] = 2;
+    out_reset_in_packet(7);
+
+    // UW_THRESHOLD at 40 from frame 9's decision to frame 10's
+    after_uw(9);
+    sync_state(9, 8, 1'b1, 1'b0, "after frame 9 at 48 and half a turn");
+    reg_write32(A_UW_THRESHOLD, 32'd40);
+    after_uw(10);
+    sync_state(10, 9, 1'b1, 1'b0, "after frame 10 at 44 with UW_THRESHOLD at 40");
+    reg_write32(A_UW_THRESHOLD, 32'd58);
+
+    wait_case_end();
+    sync_state(11, 10, 1'b1, 1'b0, "while the tail coasts");
     wait_required();
   endtask
 
   // RUN
   localparam int RUNS = 12;
-  string  run_names [0:RUNS-1] = '{"workload", "rates", "stop_restart", "reset_core", "reset_sample", "reset_out",
+  string  run_names [0:RUNS-1] = '{"workload", "rates", "stop_restart", "reset_core", "reset_sample", "flywheel",
                                    "reset_reg", "config_midframe", "backpressure", "registers", "sample_loss",
                                    "weak_signal"};
-  string  run_cases [0:RUNS-1] = '{"workload", "rates", "stop", "reset", "reset", "reset",
-                                   "reset", "config", "workload", "reset", "stop", "weak"};
+  string  run_cases [0:RUNS-1] = '{"workload", "rates", "stop", "reset_coast", "reset_coast", "flywheel",
+                                   "reset_coast", "config_coast", "workload", "reset_coast", "stop", "weak"};
   int     run_id = -1;
   bit     go = 1'b0;
   string  test_name = "workload";
@@ -2712,7 +2932,7 @@
 
   initial begin
     @(run_over);
-    if (rx_open && find_prefix() < 0 && rx_len > 0)
+    if (!loose && rx_open && find_prefix() < 0 && rx_len > 0)
       report_mismatch();
     if (needs_packets) begin
       void'(required_missing());
@@ -2726,6 +2946,14 @@
     $display("presentation rate checked after %0d transfers inside packets", rate_checks);
     $display("DECODE_MARGIN compared with the previous read %0d times", margin_reads);
     $display("FIGURE cycles %0d", core_cycles);
+    if (needs_packets && packets_total > 0) begin
+      $display("FIGURE uw_frames_lost %0d", weak_lost + frames_lost(frames_known - 1));
+      $display("FIGURE unconfirmed_packets %0d", unconfirmed);
+    end
+    if (test_name == "weak_signal")
+      $display("FIGURE weak_bit_errors %0d", bit_errors);
+    if (test_name == "flywheel")
+      $display("FIGURE flywheel_checks %0d", flywheel_passed);
     if (memtest_taken > 0)
       $display("memory tests run: %0d", memtest_taken);
     if (memtest_report != "")
@@ -2753,6 +2981,8 @@
       "sample_loss":     watchdog_ns = 4.0e6;
       "registers":       watchdog_ns = 3.0e6;
       "weak_signal":     watchdog_ns = 3.0e6;
+      "config_midframe": watchdog_ns = 3.0e6;
+      "flywheel":        watchdog_ns = 6.0e6;
       default:           watchdog_ns = 2.0e6;
     endcase
     fork
@@ -2831,7 +3061,7 @@
   initial begin
     wait (go);
     if (run_id == 6) begin
-      run_reset_out();
+      run_flywheel();
       memtest_reset_out();
       #(2000.0);
       finish_run();
