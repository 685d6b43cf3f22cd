`timescale 1ns/1ps

module tb_wigeon_demod;

  // SIZES AND LIMITS
  localparam int MAX_SAMPLES     = 262144;
  localparam int MAX_ENTRIES     = 32768;
  localparam int MAX_FRAMES      = 128;
  localparam int MAX_STOPS       = 64;
  localparam int FRAME_SAMPLES   = 4160;     // 2,080 symbols at two samples each
  localparam int UW_SAMPLES      = 64;
  localparam int ACK_CYCLES      = 4;        // reg_ack launched within 4 cycles of the edge that samples reg_req
  localparam int LOSS_CYCLES     = 64;
  localparam real STATUS_AGE_NS  = 1000.0;   // a status read may be this old
  localparam real CORE_ACK_NS    = 5000.0;   // core stop acknowledge after the request write
  localparam int FIFO_CYCLES     = 131;      // a core stop this long fills the sample FIFO
  localparam int MIN_STOPS       = 20;
  localparam int MIN_ACROSS      = 16;
  localparam int STOP_RUN_CYCLES = 100000;
  localparam real CORE_MHZ       = 117.76;
  localparam real MIN_MBPS       = 12.6;

  // Bounds of the weak run, counted from the first lock of each case. Release 1.2 decodes both cases
  // whole and without a bit error (runs/weak_signal.rst, and its bench), so both bounds are zero.
  localparam int WEAK_FRAMES_LOST = 0;
  localparam int WEAK_BIT_ERRORS  = 0;

  // REGISTER MAP
  localparam logic [11:0] A_ID            = 12'h000;
  localparam logic [11:0] A_CONTROL       = 12'h004;
  localparam logic [11:0] A_STOP_REQUEST  = 12'h008;
  localparam logic [11:0] A_STOP_STATUS   = 12'h00C;
  localparam logic [11:0] A_CHANNEL_CFG0  = 12'h010;
  localparam logic [11:0] A_CHANNEL_CFG1  = 12'h014;
  localparam logic [11:0] A_CARRIER_FREQ  = 12'h018;
  localparam logic [11:0] A_TIMING_STEP   = 12'h01C;
  localparam logic [11:0] A_LOOP_GAINS    = 12'h020;
  localparam logic [11:0] A_UW_THRESHOLD  = 12'h024;
  localparam logic [11:0] A_STATUS        = 12'h028;
  localparam logic [11:0] A_EVENTS        = 12'h02C;
  localparam logic [11:0] A_FRAME_COUNT   = 12'h030;
  localparam logic [11:0] A_PACKET_COUNT  = 12'h034;
  localparam logic [11:0] A_DECODE_CYCLES = 12'h038;
  localparam logic [11:0] A_DECODE_BITS   = 12'h03C;
  localparam logic [11:0] A_DECODE_MARGIN = 12'h040;
  localparam logic [11:0] A_MEMTEST_CONTROL = 12'h044;
  localparam logic [11:0] A_MEMTEST_STATUS  = 12'h048;
  localparam logic [11:0] A_MEMTEST_FAIL    = 12'h04C;

  localparam logic [31:0] ID_VALUE        = 32'h5744_0001;
  localparam logic [31:0] NO_MARGIN       = 32'h7FFF_FFFF;

  localparam int EV_FIFO_OVERRUN   = 0;
  localparam int EV_SAMPLE_LOSS    = 1;
  localparam int EV_FRAME_DROPPED  = 2;
  localparam int EV_UW_LOST        = 3;
  localparam int EV_OUTPUT_FLUSHED = 4;
  localparam int EV_CORE_RESTARTED = 5;

  localparam int MT_BUSY    = 0;
  localparam int MT_DONE    = 1;
  localparam int MT_REFUSED = 2;
  localparam int MT_ABORTED = 3;
  localparam int MT_SKIPPED = 11;

`ifdef WIGEON_COMPACT
  localparam int MEMTEST_OPS    = 46592;   // March operations, port-B pass included
  localparam int MEMTEST_PORT_B = 46080;   // operations ahead of the port-B pass
  localparam int MEMTEST_CYCLES = 47000;   // from the copy that carries START to the end of the test
`else
  localparam int MEMTEST_OPS    = 23552;   // March operations, port-B pass included
  localparam int MEMTEST_PORT_B = 23040;   // operations ahead of the port-B pass
  localparam int MEMTEST_CYCLES = 24000;   // from the copy that carries START to the end of the test
`endif
  localparam real COPY_NS       = 1000.0;  // a completed write reaches the core within this
  localparam real ABORT_NS      = 2000.0;  // ABORT ends a test within this of its write

  localparam int CORE = 0;
  localparam int SAMPLE = 1;
  localparam int OUT = 2;
  localparam int REG = 3;

  // CLOCKS
  real core_period   = 8.4918;
  real sample_period = 69.444;
  real out_period    = 37.037;
  real reg_period    = 20.0;

  logic clk_core   = 1'b0;
  logic clk_sample = 1'b0;
  logic clk_out    = 1'b0;
  logic clk_reg    = 1'b0;

  logic core_run   = 1'b1;
  logic sample_run = 1'b1;
  logic out_run    = 1'b1;
  logic reg_run    = 1'b1;

  realtime sample_edge = 0.0;   // last rising edge of clk_sample

  // A clock only stops at the top of its cycle, so it always stops low
  // and restarts with a full high phase.
  initial begin
    #1.37;
    forever begin
      if (!core_run) wait (core_run);
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #7.77;
    forever begin
      if (!sample_run) wait (sample_run);
      clk_sample = 1'b1;
      sample_edge = $realtime;
      #(sample_period / 2.0);
      clk_sample = 1'b0;
      #(sample_period / 2.0);
    end
  end

  initial begin
    #3.11;
    forever begin
      if (!out_run) wait (out_run);
      clk_out = 1'b1;
      #(out_period / 2.0);
      clk_out = 1'b0;
      #(out_period / 2.0);
    end
  end

  initial begin
    #11.53;
    forever begin
      if (!reg_run) wait (reg_run);
      clk_reg = 1'b1;
      #(reg_period / 2.0);
      clk_reg = 1'b0;
      #(reg_period / 2.0);
    end
  end

  // DESIGN
  logic        rst_core_n   = 1'b0;
  logic        rst_sample_n = 1'b0;
  logic        rst_out_n    = 1'b0;
  logic        rst_reg_n    = 1'b0;
  logic        test_mode    = 1'b0;
  logic        scan_en      = 1'b0;
  logic [7:0]  scan_in      = 8'h00;
  wire  [7:0]  scan_out;
  logic [9:0]  sample_i     = 10'd0;
  logic [9:0]  sample_q     = 10'd0;
  logic        sample_valid = 1'b0;
  wire  [7:0]  out_data;
  wire         out_sop;
  wire  [3:0]  out_channel;
  wire         out_valid;
  logic        out_ready    = 1'b0;
  logic [11:0] reg_addr     = 12'd0;
  logic [31:0] reg_wdata    = 32'd0;
  logic        reg_req      = 1'b0;
  logic        reg_write    = 1'b0;
  wire  [31:0] reg_rdata;
  wire         reg_ack;

  wigeon_demod dut (
    .clk_core     (clk_core),
    .clk_sample   (clk_sample),
    .clk_out      (clk_out),
    .clk_reg      (clk_reg),
    .rst_core_n   (rst_core_n),
    .rst_sample_n (rst_sample_n),
    .rst_out_n    (rst_out_n),
    .rst_reg_n    (rst_reg_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_valid (sample_valid),
    .out_data     (out_data),
    .out_sop      (out_sop),
    .out_channel  (out_channel),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_rdata    (reg_rdata),
    .reg_ack      (reg_ack)
  );

  // ERRORS
  int  errors = 0;
  bit  checks_on = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // CASE DATA
  logic [23:0] sample_mem [0:MAX_SAMPLES-1];
  logic [15:0] packet_mem [0:MAX_ENTRIES-1];
  logic [63:0] frame_mem  [0:2*MAX_FRAMES-1];

  int    sample_count = 0;
  int    frame_total = 0;      // frames in the case files
  int    frames_known = 0;     // frames the stream carries, with repeats of the case
  int    frame_uw  [0:MAX_FRAMES-1];
  logic [63:0] frame_cfg [0:MAX_FRAMES-1];
  int    exp_first [0:MAX_FRAMES-1][0:15];
  int    exp_len   [0:MAX_FRAMES-1][0:15];

  int payload_bytes [0:7] = '{15, 20, 23, 25, 27, 27, 27, 27};   // by rate code

  function automatic int frame_bits(input int f);
    int bits;
    bits = 0;
    for (int c = 0; c < 16; c++)
      bits += 8 * exp_len[f][c];
    return bits;
  endfunction

  task automatic load_case(input string name);
    int f;
    int ch;
    logic [15:0] entry;
    logic [3:0] nibble;

    for (int i = 0; i < MAX_SAMPLES; i++)
      sample_mem[i] = '1;
    for (int i = 0; i < MAX_ENTRIES; i++)
      packet_mem[i] = '1;
    for (int i = 0; i < 2 * MAX_FRAMES; i++)
      frame_mem[i] = '1;
    for (int i = 0; i < MAX_FRAMES; i++)
      for (int c = 0; c < 16; c++) begin
        exp_first[i][c] = -1;
        exp_len[i][c] = 0;
      end

    $readmemh({"tests/cases/", name, ".samples.hex"}, sample_mem);
    $readmemh({"tests/cases/", name, ".packets.hex"}, packet_mem);
    $readmemh({"tests/cases/", name, ".frames.hex"}, frame_mem);

    sample_count = 0;
    while (sample_count < MAX_SAMPLES && sample_mem[sample_count] !== '1)
      sample_count++;

    frame_total = 0;
    while (frame_total < MAX_FRAMES && frame_mem[2 * frame_total] !== '1) begin
      frame_uw[frame_total] = int'(frame_mem[2 * frame_total][31:0]);
      frame_cfg[frame_total] = frame_mem[2 * frame_total + 1];
      frame_total++;
    end

    // expected packets by frame and channel
    f = -1;
    ch = 0;
    for (int i = 0; i < MAX_ENTRIES && packet_mem[i] !== '1; i++) begin
      entry = packet_mem[i];
      if (entry[15:13] != 3'd0) begin
        fail($sformatf("%s.packets.hex line %0d: bad entry %h", name, i, entry));
      end else if (entry[12]) begin
        f = int'(entry[6:0]);
        ch = int'(entry[11:8]);
        if (entry[7])
          fail($sformatf("%s.packets.hex line %0d: header with the gap flag", name, i));
        if (f >= frame_total)
          fail($sformatf("%s.packets.hex line %0d: frame %0d is not in %s.frames.hex", name, i, f, name));
        else if (exp_first[f][ch] >= 0)
          fail($sformatf("%s.packets.hex line %0d: second packet of channel %0d in frame %0d", name, i, ch, f));
        else
          exp_first[f][ch] = i + 1;
      end else if (f < 0 || int'(entry[11:8]) != ch) begin
        fail($sformatf("%s.packets.hex line %0d: payload byte outside its packet", name, i));
      end else begin
        exp_len[f][ch]++;
      end
    end

    // every packet length follows its frame's rate and enable
    for (int g = 0; g < frame_total; g++)
      for (int c = 0; c < 16; c++) begin
        nibble = frame_cfg[g][4*c +: 4];
        if (exp_len[g][c] != (nibble[3] ? payload_bytes[nibble[2:0]] : 0))
          fail($sformatf("%s: frame %0d channel %0d has %0d payload bytes, its configuration %h gives %0d",
                         name, g, c, exp_len[g][c], nibble, nibble[3] ? payload_bytes[nibble[2:0]] : 0));
      end

    for (int g = 0; g < frame_total; g++)
      if (frame_uw[g] + FRAME_SAMPLES > sample_count)
        fail($sformatf("%s: frame %0d ends past the last sample", name, g));

    frames_known = frame_total;
    note($sformatf("case %s: %0d samples, %0d frames", name, sample_count, frame_total));
    if (sample_count == 0 || frame_total == 0)
      fail($sformatf("case %s is empty", name));
  endtask

  // Repeats the case after its last sample, so a run can see frames past the
  // end of the file. The repeat starts with the case's own lead-in.
  bit stream_repeat = 1'b0;

  task automatic repeat_case(input int frames);
    int source;
    if (frames > MAX_FRAMES)
      frames = MAX_FRAMES;
    for (int f = frame_total; f < frames; f++) begin
      source = f % frame_total;
      frame_uw[f] = frame_uw[source] + (f / frame_total) * sample_count;
      frame_cfg[f] = frame_cfg[source];
    end
    for (int i = frame_total * 16; i < frames * 16; i++) begin
      exp_first[i / 16][i % 16] = exp_first[(i / 16) % frame_total][i % 16];
      exp_len[i / 16][i % 16] = exp_len[(i / 16) % frame_total][i % 16];
    end
    if (frames > frames_known) begin
      frames_known = frames;
      stream_repeat = 1'b1;
    end
  endtask

  // SAMPLE SOURCE
  bit      stream_on = 1'b0;
  int      sample_pos = 0;
  int      frames_ended = 0;
  int      uws_ended = 0;
  realtime frame_end_time [0:MAX_FRAMES-1];
  realtime uw_end_time [0:MAX_FRAMES-1];

  always @(posedge clk_sample) begin
    logic [23:0] word;
    if (stream_on && (stream_repeat || sample_pos < sample_count)) begin
      word = sample_mem[sample_pos % sample_count];
      sample_i <= word[9:0];
      sample_q <= word[19:10];
      sample_valid <= 1'b1;
      while (uws_ended < frames_known && sample_pos >= frame_uw[uws_ended] + UW_SAMPLES - 1) begin
        uw_end_time[uws_ended] = $realtime;
        uws_ended++;
      end
      while (frames_ended < frames_known && sample_pos >= frame_uw[frames_ended] + FRAME_SAMPLES - 1) begin
        frame_end_time[frames_ended] = $realtime;
        frames_ended++;
      end
      sample_pos = sample_pos + 1;
    end else begin
      sample_valid <= 1'b0;
      sample_i <= 10'd0;
      sample_q <= 10'd0;
    end
  end

  // RUN EXPECTATIONS
  int want_present [0:MAX_FRAMES-1];   // 0 never, 1 always, 2 either
  int want_gap     [0:MAX_FRAMES-1];   // 0 clear, 1 set, 2 set only after a loss or a disturbance
  int want_seq     [0:MAX_FRAMES-1];   // -1 unchecked

  task automatic expect_frames(input int first, input int last, input int present, input int gap, input bit seq_is_frame);
    for (int f = first; f <= last && f < MAX_FRAMES; f++) begin
      want_present[f] = present;
      want_gap[f] = gap;
      want_seq[f] = seq_is_frame ? f % 128 : -1;
    end
  endtask

  // DISTURBANCES
  int      disturbances = 0;           // stops, resets and losses injected so far
  int      flushes = 0;
  realtime flush_time [0:15];
  realtime flush_grace = 0.0;          // a packet may still start this long after a flush
  bit      must_gap [0:15];
  realtime must_gap_from = 0.0;

  function automatic void mark_flush();
    if (flushes < 16)
      flush_time[flushes] = $realtime;
    flushes++;
  endfunction

  function automatic bit flush_covers(input realtime start, input realtime finish);
    for (int i = 0; i < flushes && i < 16; i++)
      if (start <= flush_time[i] + flush_grace && flush_time[i] <= finish)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void gap_on_every_channel(input realtime from);
    for (int c = 0; c < 16; c++)
      must_gap[c] = 1'b1;
    must_gap_from = from;
  endfunction

  int      stops [0:3];
  realtime stop_at [0:3][0:MAX_STOPS-1];
  int      core_short = 0;
  int      core_long = 0;
  int      across [0:3];

  // PACKET CHECKER
  bit          rx_open = 1'b0;
  logic [3:0]  rx_channel = 4'd0;
  logic [7:0]  rx_header = 8'd0;
  logic [7:0]  rx_data [0:63];
  int          rx_len = 0;
  realtime     rx_start = 0.0;
  realtime     rx_last = 0.0;

  int      last_frame [0:15];
  bit      chan_loss [0:15];
  int      chan_mark [0:15];
  int      got [0:MAX_FRAMES-1][0:15];   // 0 none, 1 whole, 2 truncated
  realtime got_time [0:MAX_FRAMES-1][0:15];
  int      seq_seen [0:MAX_FRAMES-1];
  int      frame_packets [0:MAX_FRAMES-1];
  int      frame_gaps [0:MAX_FRAMES-1];     // packets of the frame that carry the gap flag
  int      last_packet_frame = -1;
  int      last_packet_channel = 15;
  int      packets_total = 0;
  int      packets_with_gap = 0;
  int      unconfirmed = 0;                 // packets of a frame that must be lost, or of no frame
  int      bytes_total = 0;
  int      sops_total = 0;

  function automatic bit payload_equal(input int f, input int c, input int count);
    for (int k = 0; k < count; k++)
      if (rx_data[k] !== packet_mem[exp_first[f][c] + k][7:0])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int find_whole();
    for (int f = last_frame[rx_channel] + 1; f < frames_known; f++)
      if (exp_len[f][rx_channel] == rx_len && payload_equal(f, int'(rx_channel), rx_len))
        return f;
    return -1;
  endfunction

  function automatic int find_prefix();
    if (rx_len == 0)
      return -1;
    for (int f = last_frame[rx_channel] + 1; f < frames_known; f++)
      if (exp_len[f][rx_channel] > rx_len && payload_equal(f, int'(rx_channel), rx_len))
        return f;
    return -1;
  endfunction

  function automatic int next_expected(input int c);
    for (int f = last_frame[c] + 1; f < frames_known; f++)
      if (exp_len[f][c] > 0)
        return f;
    return frames_known;
  endfunction

  function automatic void report_mismatch();
    int f;
    int k;
    string text;
    f = next_expected(int'(rx_channel));
    text = $sformatf("channel %0d packet (header %h, %0d payload bytes) matches no expected packet",
                     rx_channel, rx_header, rx_len);
    if (f < frames_known) begin
      k = 0;
      while (k < rx_len && k < exp_len[f][rx_channel] && rx_data[k] === packet_mem[exp_first[f][rx_channel] + k][7:0])
        k++;
      text = {text, $sformatf("; next expected is frame %0d with %0d bytes, first difference at byte %0d",
                              f, exp_len[f][rx_channel], k)};
      if (k < rx_len && k < exp_len[f][rx_channel])
        text = {text, $sformatf(" (got %h, expected %h)", rx_data[k], packet_mem[exp_first[f][rx_channel] + k][7:0])};
    end
    unconfirmed++;
    fail(text);
  endfunction

  // A weak case can decode with bit errors. Its packets are taken at their channel's length and
  // matched with the nearest expected packet, and the bit errors are counted against a bound.
  bit loose = 1'b0;
  int bit_errors = 0;
  int weak_lost = 0;                         // frames lost in a case played earlier in the run

  function automatic int bit_distance(input int f, input int c);
    int bits;
    bits = 0;
    for (int k = 0; k < rx_len; k++)
      bits += $countones(rx_data[k] ^ packet_mem[exp_first[f][c] + k][7:0]);
    return bits;
  endfunction

  function automatic int loose_length(input int c);
    for (int f = last_frame[c] + 1; f < frames_known; f++)
      if (exp_len[f][c] > 0)
        return exp_len[f][c];
    return 63;
  endfunction

  function automatic void judge_header(input int f, input bit truncated);
    int  c;
    bit  gap;
    int  seq;
    bit  skipped;
    c = int'(rx_channel);
    gap = rx_header[7];
    seq = int'(rx_header[6:0]);
    skipped = (f != next_expected(c) && !(loose && last_frame[c] < 0)) || chan_loss[c];

    if (want_present[f] == 0) begin
      unconfirmed++;
      fail($sformatf("channel %0d: packet of frame %0d, which must be lost", c, f));
    end

    if (!gap && skipped)
      fail($sformatf("channel %0d frame %0d: packets were lost after frame %0d but the gap flag is clear",
                     c, f, last_frame[c]));
    else if (!gap && want_gap[f] == 1)
      fail($sformatf("channel %0d frame %0d: gap flag clear, the loss before this frame is not marked", c, f));
    else if (!gap && must_gap[c] && rx_start >= must_gap_from)
      fail($sformatf("channel %0d frame %0d: first packet after the flush has the gap flag clear", c, f));
    else if (gap && !skipped && want_gap[f] == 0)
      fail($sformatf("channel %0d frame %0d: gap flag set with nothing lost", c, f));
    else if (gap && !skipped && want_gap[f] == 2 && chan_mark[c] == disturbances)
      fail($sformatf("channel %0d frame %0d: gap flag set with no loss since its previous packet", c, f));
    if (rx_start >= must_gap_from)
      must_gap[c] = 1'b0;

    if (want_seq[f] >= 0 && seq != want_seq[f])
      fail($sformatf("channel %0d frame %0d: sequence number %0d, expected %0d", c, f, seq, want_seq[f]));
    if (seq_seen[f] >= 0 && seq != seq_seen[f])
      fail($sformatf("channel %0d frame %0d: sequence number %0d, other channels of the frame carry %0d",
                     c, f, seq, seq_seen[f]));
    seq_seen[f] = seq;

    if (f < last_packet_frame || (f == last_packet_frame && c <= last_packet_channel))
      fail($sformatf("channel %0d frame %0d: out of order after channel %0d frame %0d",
                     c, f, last_packet_channel, last_packet_frame));
    last_packet_frame = f;
    last_packet_channel = c;

    if (gap) begin
      packets_with_gap++;
      frame_gaps[f]++;
    end
    last_frame[c] = f;
    chan_loss[c] = truncated;
    chan_mark[c] = disturbances;
  endfunction

  function automatic void close_packet(input bit whole);
    int f;
    int c;
    int least;
    int distance;
    c = int'(rx_channel);
    rx_open = 1'b0;
    if (loose && whole) begin
      f = -1;
      least = 8 * rx_len / 4 + 1;
      for (int g = last_frame[c] + 1; g < frames_known; g++)
        if (exp_len[g][c] == rx_len) begin
          distance = bit_distance(g, c);
          if (distance < least) begin
            least = distance;
            f = g;
          end
        end
      if (f < 0) begin
        report_mismatch();
        return;
      end
      bit_errors += least;
    end else if (whole) begin
      f = find_whole();
    end
    if (whole) begin
      judge_header(f, 1'b0);
      got[f][c] = 1;
      got_time[f][c] = rx_last;
      frame_packets[f]++;
      packets_total++;
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < stops[k] && i < MAX_STOPS; i++)
          if (stop_at[k][i] >= frame_end_time[f] && stop_at[k][i] <= rx_last) begin
            across[k]++;
            break;
          end
      return;
    end

    f = find_prefix();
    if (!flush_covers(rx_start, $realtime)) begin
      if (f >= 0)
        fail($sformatf("channel %0d frame %0d: packet truncated after %0d of %0d payload bytes",
                       c, f, rx_len, exp_len[f][c]));
      else
        report_mismatch();
      return;
    end
    if (f >= 0) begin
      note($sformatf("channel %0d frame %0d: packet cut by the flush after %0d of %0d bytes", c, f, rx_len, exp_len[f][c]));
      judge_header(f, 1'b1);
      got[f][c] = 2;
    end else if (rx_len == 0) begin
      note($sformatf("channel %0d: header alone cut by the flush", c));
      chan_loss[c] = 1'b1;
    end else begin
      report_mismatch();
    end
  endfunction

  // After a core reset only the byte then on the port may still leave.
  int core_cut = -1;             // bytes still allowed, -1 when no core reset is pending

  function automatic void accept_byte(input bit sop, input logic [3:0] channel, input logic [7:0] data);
    bytes_total++;
    if (core_cut == 0 && !sop)
      fail($sformatf("byte %h of channel %0d sent after the core reset, beyond the byte on the port", data, channel));
    if (core_cut > 0)
      core_cut--;
    else if (core_cut == 0 && sop)
      core_cut = -1;
    if (sop) begin
      if (rx_open)
        close_packet(1'b0);
      sops_total++;
      rx_open = 1'b1;
      rx_channel = channel;
      rx_header = data;
      rx_len = 0;
      rx_start = $realtime;
      rx_last = rx_start;
      return;
    end
    if (!rx_open) begin
      fail($sformatf("byte %h of channel %0d outside a packet", data, channel));
      return;
    end
    if (channel != rx_channel)
      fail($sformatf("byte of channel %0d inside a packet of channel %0d", channel, rx_channel));
    rx_data[rx_len] = data;
    rx_len++;
    rx_last = $realtime;
    if (loose ? rx_len >= loose_length(int'(rx_channel)) : find_whole() >= 0)
      close_packet(1'b1);
    else if (rx_len >= 63)
      close_packet(1'b0);
  endfunction

  function automatic void reset_checker();
    rx_open = 1'b0;
    for (int c = 0; c < 16; c++) begin
      last_frame[c] = -1;
      chan_loss[c] = 1'b0;
      chan_mark[c] = 0;
      must_gap[c] = 1'b0;
    end
    for (int f = 0; f < MAX_FRAMES; f++) begin
      seq_seen[f] = -1;
      frame_packets[f] = 0;
      frame_gaps[f] = 0;
      frame_end_time[f] = 1.0e18;
      uw_end_time[f] = 1.0e18;
      want_present[f] = 2;
      want_gap[f] = 2;
      want_seq[f] = -1;
      for (int c = 0; c < 16; c++) begin
        got[f][c] = 0;
        got_time[f][c] = 0.0;
      end
    end
    for (int k = 0; k < 4; k++) begin
      stops[k] = 0;
      across[k] = 0;
    end
  endfunction

  function automatic bit required_done();
    for (int f = 0; f < frames_known; f++)
      if (want_present[f] == 1)
        for (int c = 0; c < 16; c++)
          if (exp_len[f][c] > 0 && got[f][c] != 1)
            return 1'b0;
    return 1'b1;
  endfunction

  function automatic int required_missing();
    int count;
    count = 0;
    for (int f = 0; f < frames_known; f++)
      if (want_present[f] == 1)
        for (int c = 0; c < 16; c++)
          if (exp_len[f][c] > 0 && got[f][c] != 1) begin
            if (count < 8)
              fail($sformatf("frame %0d channel %0d: packet never arrived", f, c));
            count++;
          end
    return count;
  endfunction

  // Frames lost after the first frame received, other than those that the run gives up itself.
  // In a weak case every frame counts.
  function automatic int frames_lost(input int last);
    int first;
    int count;
    first = -1;
    count = 0;
    for (int f = 0; f <= last && f < frames_known; f++)
      if (first < 0) begin
        if (frame_packets[f] > 0)
          first = f;
      end else if (frame_packets[f] == 0 && frame_packet_count(f) > 0 && (loose || want_present[f] == 1)) begin
        count++;
      end
    return count;
  endfunction

  // OUTPUT PORT
  int   ready_percent = 100;
  bit   ready_hold_low = 1'b0;
  int   hold_after_frame = -1;      // out_ready falls once this packet has been taken
  int   hold_after_channel = 0;
  bit   ready_force_high = 1'b0;
  bit   out_quiet = 1'b0;           // an output stop is acknowledged
  int   out_release_edges = 0;
  int   out_resets = 0;
  int   out_resets_seen = 0;
  bit   held = 1'b0;
  logic [12:0] held_word = 13'd0;
  int   burst = 0;
  int   burst_best = 0;

  always @(negedge rst_out_n)
    out_resets++;

  // PRESENTATION RATE
  // Inside a packet the next byte is on the port in the cycle after a transfer. Only an
  // output stop request, which may take effect a few clk_out cycles after the write, or a
  // reset of the core or output domain may leave a gap there.
  bit      rate_armed = 1'b0;
  bit      packet_cut = 1'b0;
  bit      out_stop_asked = 1'b0;
  realtime out_stop_mark = -1.0e18;
  int      rate_checks = 0;

  always @(negedge rst_core_n or negedge rst_out_n)
    packet_cut = 1'b1;

  always @(negedge rst_reg_n) begin
    out_stop_asked = 1'b0;
    out_stop_mark = $realtime;
  end

  always @(posedge clk_reg)
    if (rst_reg_n && reg_req === 1'b1 && reg_write === 1'b1 && reg_addr[11:2] == A_STOP_REQUEST[11:2]) begin
      out_stop_asked = reg_wdata[1];
      out_stop_mark = $realtime;
    end

  function automatic bit rate_exempt();
    return out_stop_asked || $realtime - out_stop_mark < 20.0 * out_period || packet_cut || core_cut >= 0;
  endfunction

  always @(posedge clk_out) begin
    if (!rst_out_n)
      out_release_edges = 0;
    else if (out_release_edges < 1000)
      out_release_edges++;

    if (checks_on) begin
      if ($isunknown(out_valid))
        fail("out_valid is unknown");
      else if (out_valid && $isunknown({out_sop, out_channel, out_data}))
        fail("out_data, out_sop or out_channel unknown while out_valid is high");
      if (out_valid === 1'b1 && (!rst_out_n || out_release_edges <= 2))
        fail("out_valid high while the output domain is in reset");
      if (out_valid === 1'b1 && out_quiet)
        fail("out_valid high while the output stop is acknowledged");
      if (held && rst_out_n && out_resets == out_resets_seen) begin
        if (out_valid !== 1'b1)
          fail("out_valid dropped before the presented byte was accepted");
        else if ({out_channel, out_sop, out_data} !== held_word)
          fail($sformatf("presented byte changed from %h to %h before it was accepted",
                         held_word, {out_channel, out_sop, out_data}));
      end
    end

    if (checks_on && rate_armed && rst_out_n && !rate_exempt()) begin
      rate_checks++;
      if (out_valid !== 1'b1)
        fail($sformatf("out_valid low inside a packet of channel %0d after byte %0d, with no stop or reset",
                       rx_channel, rx_len));
    end

    held = rst_out_n && out_valid === 1'b1 && out_ready !== 1'b1;
    held_word = {out_channel, out_sop, out_data};
    out_resets_seen = out_resets;

    if (rst_out_n && out_valid === 1'b1 && out_ready === 1'b1) begin
      if (out_sop === 1'b1)
        packet_cut = 1'b0;
      accept_byte(out_sop, out_channel, out_data);
      rate_armed = rx_open && !rate_exempt();
      burst++;
      if (burst > burst_best)
        burst_best = burst;
    end else begin
      rate_armed = 1'b0;
      burst = 0;
    end

    if (hold_after_frame >= 0 && got[hold_after_frame][hold_after_channel] != 0) begin
      ready_hold_low = 1'b1;
      hold_after_frame = -1;
    end

    if (ready_force_high)
      out_ready <= 1'b1;
    else if (ready_hold_low)
      out_ready <= 1'b0;
    else
      out_ready <= ($urandom_range(99) < ready_percent);
  end

  // REGISTER PORT
  int   reg_release_edges = 0;
  int   ack_slowest = 0;
  // The host sees the acknowledge one edge after it is launched, and the
  // first edge after the request is the one that samples it.
  int   ack_allowance = ACK_CYCLES + 2;

  // The host acts on values taken at the edge and drives a little after it,
  // like a synchronous host, whatever order a simulator resumes processes in.
  localparam real DRIVE_DELAY = 1.0;
  logic        ack_sampled = 1'b0;
  logic [31:0] rdata_sampled = 32'd0;

  always @(posedge clk_reg) begin
    ack_sampled = reg_ack;
    rdata_sampled = reg_rdata;
    if (!rst_reg_n)
      reg_release_edges = 0;
    else if (reg_release_edges < 1000)
      reg_release_edges++;
    if (checks_on) begin
      if ($isunknown(reg_ack))
        fail("reg_ack is unknown");
      if (reg_ack === 1'b1) begin
        if (!rst_reg_n || reg_release_edges <= 2)
          fail("reg_ack while the register domain is in reset");
        if (!reg_req)
          fail("reg_ack without a request, or longer than one cycle");
        if (!reg_write && $isunknown(reg_rdata))
          fail($sformatf("read data of address %h unknown", reg_addr));
      end
    end
  end

  // Every access goes through this one process, which also compares the
  // data and polls, so that a call is only a few assignments. With host_now
  // set the request goes out in the cycle after the current clk_reg edge.
  event        host_start;
  event        host_done;
  bit          host_now = 1'b0;
  bit          host_write = 1'b0;
  int          host_mode = 0;            // 0 access, 1 compare, 2 poll until equal
  logic [11:0] host_addr = 12'd0;
  logic [31:0] host_wdata = 32'd0;
  logic [31:0] host_mask = 32'd0;
  logic [31:0] host_value = 32'd0;
  real         host_limit = 0.0;
  string       host_what = "";
  logic [31:0] host_rdata = 32'd0;
  bit          host_seen = 1'b0;
  realtime     host_when = 0.0;

  initial begin
    int cycles;
    realtime start;
    forever begin
      @(host_start);
      start = $realtime;
      host_seen = 1'b0;
      do begin
        if (!host_now)
          @(posedge clk_reg);
        #(DRIVE_DELAY);
        host_now = 1'b0;
        reg_req = 1'b1;
        reg_write = host_write;
        reg_addr = host_addr;
        reg_wdata = host_wdata;
        cycles = 0;
        do begin
          @(posedge clk_reg);
          #(DRIVE_DELAY);
          cycles++;
        end while (ack_sampled !== 1'b1 && cycles < 200);
        host_rdata = rdata_sampled;
        reg_req = 1'b0;
        reg_write = 1'b0;
        if (!host_write && host_addr == A_DECODE_MARGIN && ack_sampled === 1'b1)
          check_margin_kept(host_rdata);
        if (cycles > ack_slowest)
          ack_slowest = cycles;
        if (ack_sampled !== 1'b1)
          fail($sformatf("no reg_ack for %s of address %h", host_write ? "write" : "read", host_addr));
        else if (cycles > ack_allowance)
          fail($sformatf("reg_ack for %s of address %h after %0d clk_reg cycles, limit %0d",
                         host_write ? "write" : "read", host_addr, cycles, ack_allowance));
        if ((host_rdata & host_mask) === host_value) begin
          host_seen = 1'b1;
          host_when = $realtime;
        end
      end while (host_mode == 2 && !host_seen && $realtime - start < host_limit);
      if (host_mode != 0 && !host_seen)
        fail($sformatf("%s: address %h reads %h, expected %h under mask %h%s", host_what, host_addr,
                       host_rdata, host_value, host_mask,
                       host_mode == 2 ? $sformatf(" within %0.0f ns", host_limit) : ""));
      -> host_done;
    end
  end

  // DECODE_MARGIN keeps the least margin measured since the core reset, so it never rises
  // between two reads. A reset of the core or register domain starts the comparison again.
  // Until a status copy has followed the reset, a read may still give the old value.
  logic [31:0] margin_last = 32'h7FFF_FFFF;
  realtime     margin_quiet_until = 0.0;
  int          margin_reads = 0;

  always @(negedge rst_core_n or negedge rst_reg_n) begin
    margin_last = 32'h7FFF_FFFF;
    margin_quiet_until = 1.0e18;
  end

  always @(posedge rst_core_n or posedge rst_reg_n)
    if (rst_core_n && rst_reg_n)
      margin_quiet_until = $realtime + STATUS_AGE_NS + 1000.0;

  function automatic void check_margin_kept(input logic [31:0] value);
    if ($realtime < margin_quiet_until)
      return;
    margin_reads++;
    if ($isunknown(value))
      fail("DECODE_MARGIN reads unknown");
    else if (margin_last != 32'h7FFF_FFFF && $signed(value) > $signed(margin_last))
      fail($sformatf("DECODE_MARGIN rose from %0d to %0d core cycles with no reset", $signed(margin_last),
                     $signed(value)));
    else begin
      if (value != margin_last)
        note($sformatf("DECODE_MARGIN %0d core cycles", $signed(value)));
      margin_last = value;
    end
  endfunction

  task automatic reg_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    host_mode = 0;
    host_now = 1'b1;
    host_write = write;
    host_addr = addr;
    host_wdata = wdata;
    -> host_start;
    @(host_done);
    rdata = host_rdata;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    host_mode = 0;
    host_write = 1'b0;
    host_addr = addr;
    -> host_start;
    @(host_done);
    data = host_rdata;
  endtask

  task automatic reg_write32(input logic [11:0] addr, input logic [31:0] data);
    host_mode = 0;
    host_write = 1'b1;
    host_addr = addr;
    host_wdata = data;
    -> host_start;
    @(host_done);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    host_mode = 1;
    host_write = 1'b0;
    host_addr = addr;
    host_mask = mask;
    host_value = value & mask;
    host_what = what;
    -> host_start;
    @(host_done);
  endtask

  // Polls until (register & mask) == value; host_seen and host_when tell
  // whether and when the read that saw it ended.
  task automatic reg_wait(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                          input real limit_ns, input string what);
    host_mode = 2;
    host_write = 1'b0;
    host_addr = addr;
    host_mask = mask;
    host_value = value & mask;
    host_limit = limit_ns;
    host_what = what;
    -> host_start;
    @(host_done);
  endtask

  task automatic write_channels(input logic [63:0] config_word);
    reg_write32(A_CHANNEL_CFG0, config_word[31:0]);
    reg_write32(A_CHANNEL_CFG1, config_word[63:32]);
  endtask

  // CORE CYCLES
  longint core_cycles = 0;
  always @(posedge clk_core)
    core_cycles++;

  // CLOCK STOPS
  logic [1:0] stop_request = 2'b00;

  task automatic set_run(input int k, input logic value);
    case (k)
      CORE:    core_run = value;
      SAMPLE:  sample_run = value;
      OUT:     out_run = value;
      default: reg_run = value;
    endcase
  endtask

  // A stop counts from its request, or from the clock stopping where there
  // is no request.
  function automatic void count_stop(input int k);
    if (stops[k] < MAX_STOPS)
      stop_at[k][stops[k]] = $realtime;
    stops[k]++;
    disturbances++;
  endfunction

  task automatic pause_clock(input int k, input real hold_ns, input bit counted);
    set_run(k, 1'b0);
    if (!counted)
      count_stop(k);
    #(hold_ns);
    set_run(k, 1'b1);
  endtask

  // The SoC stops clk_core only after the acknowledge and restarts it
  // before it clears the request.
  task automatic core_stop(input int hold_cycles);
    stop_request[0] = 1'b1;
    count_stop(CORE);
    reg_write32(A_STOP_REQUEST, {30'd0, stop_request});
    reg_wait(A_STOP_STATUS, 32'h1, 32'h1, CORE_ACK_NS, "core stop acknowledge");
    if (!host_seen)
      finish_run();
    #($urandom_range(3000) / 100.0);
    if (hold_cycles > FIFO_CYCLES)
      core_long++;
    else
      core_short++;
    if (hold_cycles > FIFO_CYCLES) begin
      core_run = 1'b0;
      reg_expect(A_STATUS, 32'h4, 32'h0, "STATUS.CORE_ACTIVE while clk_core is stopped");
      pause_clock(CORE, (hold_cycles - 15) * core_period + $urandom_range(999) / 1000.0 * core_period, 1'b1);
    end else begin
      pause_clock(CORE, hold_cycles * core_period + $urandom_range(999) / 1000.0 * core_period, 1'b1);
    end
    #($urandom_range(10000) / 100.0);
    stop_request[0] = 1'b0;
    reg_write32(A_STOP_REQUEST, {30'd0, stop_request});
    reg_wait(A_STOP_STATUS, 32'h1, 32'h0, 40000.0, "core restart");
  endtask

  // The transport side keeps out_ready high from the request until the
  // acknowledge, so that the byte on the port can leave.
  int out_stops_in_packet = 0;

  task automatic out_stop(input int hold_cycles, input bit in_packet);
    realtime limit;
    if (in_packet) begin
      limit = $realtime + 8000.0;
      while (!(rx_open && rx_len < 8) && $realtime < limit)
        #(10.0);
    end
    ready_force_high = 1'b1;
    stop_request[1] = 1'b1;
    count_stop(OUT);
    reg_write32(A_STOP_REQUEST, {30'd0, stop_request});
    reg_wait(A_STOP_STATUS, 32'h2, 32'h2, 40000.0, "output stop acknowledge");
    ready_force_high = 1'b0;
    if (!host_seen)
      finish_run();
    if (rx_open)
      out_stops_in_packet++;
    out_quiet = 1'b1;
    #($urandom_range(3000) / 100.0);
    pause_clock(OUT, hold_cycles * out_period + $urandom_range(999) / 1000.0 * out_period, 1'b1);
    #($urandom_range(10000) / 100.0);
    stop_request[1] = 1'b0;
    reg_write32(A_STOP_REQUEST, {30'd0, stop_request});
    out_quiet = 1'b0;
    reg_wait(A_STOP_STATUS, 32'h2, 32'h0, 40000.0, "output restart");
  endtask

  // Between transfers only: the previous access has ended and the port has
  // seen reg_req low for a cycle.
  task automatic reg_stop(input int hold_cycles);
    @(posedge clk_reg);
    #($urandom_range(1500) / 100.0);
    pause_clock(REG, hold_cycles * reg_period + $urandom_range(999) / 1000.0 * reg_period, 1'b0);
  endtask

  // MEMORY TEST
  string memory_names [0:6] = '{"deinterleaver bank 0", "deinterleaver bank 1", "deinterleaver bank 2",
                                "deinterleaver bank 3", "survivor bank 0", "survivor bank 1", "output buffer"};
  string pass_names [0:3] = '{"solid", "masks", "checkerboard", "port B"};

  int          memtest_starts = 0;       // starts written since the register reset, modulo 16
  realtime     memtest_ack = 0.0;        // end of the last START write
  bit          memtest_core_reset = 1'b0; // a core reset since the last START
  logic [6:0]  memtest_fail_seen = 7'd0;
  string       memtest_report = "";      // first failing memory test, printed again at the end
  int          memtest_taken = 0;         // tests that ran, done or aborted

  always @(negedge rst_reg_n)
    memtest_starts = 0;

  always @(negedge rst_core_n)
    memtest_core_reset = 1'b1;

  function automatic string memtest_fail_text(input logic [6:0] bits);
    string text;
    string separator;
    text = $sformatf("memory test FAIL = %b:", bits);
    separator = " ";
    for (int m = 0; m < 7; m++)
      if (bits[m]) begin
        text = {text, separator, memory_names[m]};
        separator = ", ";
      end
    return text;
  endfunction

  function automatic string memtest_first_text(input logic [31:0] first);
    return $sformatf("MEMTEST_FAIL = %h: first failure in %s at address 0x%03h, pass %0d (%s), element %0d",
                     first, first[14:12] < 3'd7 ? memory_names[first[14:12]] : "no memory (MEMORY = 7)",
                     first[8:0], first[17:16], pass_names[first[17:16]], first[22:20]);
  endfunction

  // Until the echo matches the last start written, MEMTEST_STATUS reads BUSY alone, so that no
  // poll shows an earlier result. The one exception is a core reset that meets an unechoed start,
  // which reads ABORTED. BUSY never comes with an outcome, and at most one outcome is set.
  function automatic void memtest_judge(input logic [31:0] value, input string what);
    if ($isunknown(value)) begin
      fail($sformatf("%s: MEMTEST_STATUS reads %h", what, value));
      return;
    end
    if (value[31:16] != 16'd0)
      fail($sformatf("%s: MEMTEST_STATUS %h sets unused bits", what, value));
    if (int'(value[15:12]) != memtest_starts) begin
      if (value[11:0] != 12'h001 && !(memtest_core_reset && value[11:0] == 12'h008))
        fail($sformatf("%s: MEMTEST_STATUS %h before the echo of start %0d, only BUSY may be set",
                       what, value, memtest_starts));
      return;
    end
    if (value[MT_BUSY] && value[3:1] != 3'd0)
      fail($sformatf("%s: MEMTEST_STATUS %h shows BUSY with an outcome", what, value));
    else if (int'(value[MT_DONE]) + int'(value[MT_REFUSED]) + int'(value[MT_ABORTED]) > 1)
      fail($sformatf("%s: MEMTEST_STATUS %h shows more than one outcome", what, value));
    memtest_fail_seen |= value[10:4];
  endfunction

  function automatic bit memtest_over(input logic [31:0] value);
    return !$isunknown(value) && !value[MT_BUSY] && int'(value[15:12]) == memtest_starts && value[3:1] != 3'd0;
  endfunction

  // Reads MEMTEST_STATUS until it shows the outcome of the last start. The reads follow each
  // other at once for the first microseconds, then every spacing_ns.
  task automatic memtest_poll(input real limit_ns, input real spacing_ns, input string what,
                              output logic [31:0] value);
    realtime start;
    start = $realtime;
    forever begin
      reg_read(A_MEMTEST_STATUS, value);
      memtest_judge(value, what);
      if (memtest_over(value))
        break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: no outcome within %0.0f ns, MEMTEST_STATUS %h", what, limit_ns, value));
        break;
      end
      if ($realtime - start > 3000.0)
        #(spacing_ns);
    end
  endtask

  // Writes START and polls at once until the core's echo shows, which must come within one copy
  // each way. Returns the first status with the echo: a running test or an outcome.
  task automatic memtest_start(input string what, output logic [31:0] value);
    reg_write32(A_MEMTEST_CONTROL, 32'h1);
    memtest_starts = (memtest_starts + 1) % 16;
    memtest_ack = $realtime;
    memtest_core_reset = 1'b0;
    memtest_fail_seen = 7'd0;
    forever begin
      reg_read(A_MEMTEST_STATUS, value);
      memtest_judge(value, what);
      if (int'(value[15:12]) == memtest_starts)
        break;
      if ($realtime - memtest_ack > 2.0 * COPY_NS + 500.0) begin
        fail($sformatf("%s: start %0d not echoed %0.0f ns after its write, MEMTEST_STATUS %h",
                       what, memtest_starts, $realtime - memtest_ack, value));
        break;
      end
    end
  endtask

  // Checks a finished test's outcome and MEMTEST_FAIL. skipped is 0, 1 or 2 for either. Every
  // memory whose fail bit is set is named, and the first failure is decoded.
  task automatic memtest_outcome(input logic [31:0] value, input int outcome, input int skipped, input string what);
    logic [31:0] first;
    string text;
    note($sformatf("%s: MEMTEST_STATUS %h", what, value));
    if (value[MT_DONE] || value[MT_ABORTED])
      memtest_taken++;
    if (!memtest_over(value) || !value[outcome])
      fail($sformatf("%s: MEMTEST_STATUS %h, expected %s with start number %0d", what, value,
                     outcome == MT_DONE ? "DONE" : outcome == MT_REFUSED ? "REFUSED" : "ABORTED", memtest_starts));
    if (skipped != 2 && value[MT_SKIPPED] != skipped[0])
      fail($sformatf("%s: MEMTEST_STATUS %h, expected PORT_B_SKIPPED = %0d", what, value, skipped));
    reg_read(A_MEMTEST_FAIL, first);
    if ($isunknown(first) || (first & 32'h7F8C_0E00) != 32'd0)
      fail($sformatf("%s: MEMTEST_FAIL reads %h", what, first));
    if (value[10:4] != 7'd0) begin
      text = {memtest_fail_text(value[10:4]), " (", what, ")"};
      fail(text);
      if (memtest_report == "")
        memtest_report = text;
      note(memtest_first_text(first));
      if (!first[31])
        fail($sformatf("%s: fail bits set but MEMTEST_FAIL %h is not valid", what, first));
      else if (first[14:12] == 3'd7 || !value[4 + first[14:12]])
        fail($sformatf("%s: MEMTEST_FAIL %h names a memory whose fail bit is clear", what, first));
      else if (first[22:20] > 3'd5 || (first[17:16] == 2'd3 && first[14:12] != 3'd6) ||
               (first[14:12] != 3'd6 && first[8]))
        fail($sformatf("%s: MEMTEST_FAIL %h has no such pass, element or address", what, first));
    end else if (first[31]) begin
      fail($sformatf("%s: FAIL is clear but MEMTEST_FAIL %h is valid", what, first));
    end
    if ((memtest_fail_seen & ~value[10:4]) != 7'd0)
      fail($sformatf("%s: fail bits %b seen while the test ran are clear at its end", what, memtest_fail_seen));
  endtask

  // The SoC stops clk_out only after the acknowledge and restarts it before clearing the request.
  task automatic memtest_out_stop(input bit stop_clock);
    ready_force_high = 1'b1;
    stop_request[1] = 1'b1;
    reg_write32(A_STOP_REQUEST, {30'd0, stop_request});
    reg_wait(A_STOP_STATUS, 32'h2, 32'h2, 40000.0, "output stop acknowledge before the memory test");
    ready_force_high = 1'b0;
    out_quiet = 1'b1;
    if (stop_clock) begin
      #($urandom_range(3000) / 100.0);
      out_run = 1'b0;
    end
  endtask

  task automatic memtest_out_restart();
    if (!out_run) begin
      out_run = 1'b1;
      #((3.0 + $urandom_range(300) / 100.0) * out_period);
    end
    stop_request[1] = 1'b0;
    reg_write32(A_STOP_REQUEST, {30'd0, stop_request});
    out_quiet = 1'b0;
    reg_wait(A_STOP_STATUS, 32'h2, 32'h0, 40000.0, "output restart after the memory test");
  endtask

  // Reception off: frames that are not yet whole are lost, and one that ends close to the
  // write may go either way.
  task automatic memtest_rx_off();
    int position;
    reg_write32(A_CONTROL, 32'h0);
    position = sample_pos;
    disturbances++;
    for (int f = 0; f < frames_known; f++)
      if (frame_uw[f] + FRAME_SAMPLES > position + 200) begin
        want_present[f] = 0;
      end else if (frame_uw[f] + FRAME_SAMPLES > position - 200) begin
        want_present[f] = 2;
        want_gap[f] = 2;
      end
  endtask

  // Reception on after a test: a frame whose UW starts well after the write is found and
  // carries the gap flag on every channel. Its sequence number is left unchecked, because a
  // test may or may not restart the count.
  task automatic memtest_rx_on(input int first_found);
    int position;
    reg_write32(A_CONTROL, 32'h1);
    position = sample_pos;
    for (int f = 0; f < frames_known; f++)
      if (frame_uw[f] > position + 200) begin
        want_present[f] = (f < first_found + 2) ? 1 : 2;
        want_gap[f] = f == first_found ? 1 : 2;
        want_seq[f] = -1;
      end else if (frame_uw[f] > position - 200 && want_present[f] == 0) begin
        want_present[f] = 2;
      end
    if (first_found >= 0 && frame_uw[first_found] <= position + 200)
      fail($sformatf("bench: reception turned on too late for frame %0d", first_found));
  endtask

  // Waits until every stored frame has left: no byte for 20 us outside a packet.
  task automatic memtest_drain(input real limit_ns);
    realtime limit;
    int seen;
    limit = $realtime + limit_ns;
    do begin
      seen = bytes_total;
      #(20000.0);
    end while ((bytes_total != seen || rx_open) && $realtime < limit);
  endtask

  // The host's sequence: the output drained, the output stopped when port B is to be read,
  // START, and again after a refusal. Returns once a test runs.
  task automatic memtest_launch(input bit port_b, input bit stop_clock, input string what,
                                output logic [31:0] value);
    for (int attempt = 0; attempt < 8; attempt++) begin
      memtest_drain(400000.0);
      if (port_b)
        memtest_out_stop(stop_clock);
      memtest_start(what, value);
      if (value[MT_BUSY] && int'(value[15:12]) == memtest_starts) begin
        disturbances++;
        gap_on_every_channel($realtime);
        note($sformatf("%s: start %0d taken", what, memtest_starts));
        return;
      end
      memtest_outcome(value, MT_REFUSED, 2, {what, ", a start before the output drained"});
      note($sformatf("%s: start %0d refused, waiting for the output to drain", what, memtest_starts));
      if (port_b)
        memtest_out_restart();
    end
    fail($sformatf("%s: every start was refused", what));
    finish_run();
  endtask

  task automatic wait_core_cycles(input realtime from, input int cycles);
    if (from + cycles * core_period > $realtime)
      #(from + cycles * core_period - $realtime);
  endtask

  // REGISTERS: the host's whole sequence, then the datapath as after a core reset
  task automatic memtest_registers();
    logic [31:0] value;
    realtime ended;
    real cycles;
    real most;
    int first_found;

    reg_expect(A_MEMTEST_STATUS, 32'hFFFF_FFFF, 32'h0, "MEMTEST_STATUS before any start");
    reg_write32(A_MEMTEST_CONTROL, 32'hFFFF_FFFF);
    #(2.0 * COPY_NS + 500.0);
    reg_expect(A_MEMTEST_STATUS, 32'hFFFF_FFFF, 32'h0, "MEMTEST_STATUS after a write with START and ABORT, an ABORT alone");
    reg_expect(A_MEMTEST_CONTROL, 32'hFFFF_FFFF, 32'h0, "MEMTEST_CONTROL reads 0");

    // START while CORE_STOP_REQ is set: held, BUSY reads 1 through the stop, and after the
    // restart the start is taken or refused. A test that runs is aborted at once.
    reg_write32(A_CONTROL, 32'h0);
    stop_request[0] = 1'b1;
    reg_write32(A_STOP_REQUEST, {30'd0, stop_request});
    reg_wait(A_STOP_STATUS, 32'h1, 32'h1, CORE_ACK_NS, "core stop acknowledge before START");
    core_run = 1'b0;
    reg_write32(A_MEMTEST_CONTROL, 32'h1);
    memtest_starts = (memtest_starts + 1) % 16;
    memtest_ack = $realtime;
    memtest_fail_seen = 7'd0;
    for (int i = 0; i < 12; i++) begin
      reg_read(A_MEMTEST_STATUS, value);
      memtest_judge(value, "START while the core is stopped");
      if (value !== 32'h1)
        fail($sformatf("MEMTEST_STATUS %h with START held over a core stop, expected BUSY alone with start number 0", value));
      #(i * 100.0);
    end
    core_run = 1'b1;
    #(10.0 * core_period);
    stop_request[0] = 1'b0;
    reg_write32(A_STOP_REQUEST, {30'd0, stop_request});
    reg_wait(A_STOP_STATUS, 32'h1, 32'h0, 20000.0, "core restart with START held");
    memtest_ack = $realtime;
    do begin
      reg_read(A_MEMTEST_STATUS, value);
      memtest_judge(value, "START held over a core stop");
    end while (int'(value[15:12]) != memtest_starts && $realtime - memtest_ack < 2.0 * COPY_NS + 500.0);
    if (int'(value[15:12]) != memtest_starts)
      fail($sformatf("START held over a core stop is lost: MEMTEST_STATUS %h %0.0f ns after the restart",
                     value, $realtime - memtest_ack));
    else if (value[MT_BUSY]) begin
      reg_write32(A_MEMTEST_CONTROL, 32'h2);
      memtest_poll(ABORT_NS + COPY_NS + 500.0, 0.0, "START held over a core stop, then ABORT", value);
      memtest_outcome(value, MT_ABORTED, 2, "START held over a core stop, then ABORT");
    end else begin
      memtest_outcome(value, MT_REFUSED, 2, "START held over a core stop");
    end

    // The stream: a start while reception runs is refused and touches nothing
    reg_write32(A_CONTROL, 32'h1);
    expect_frames(0, frames_known - 1, 1, 0, 1'b0);
    want_gap[0] = 1;
    write_channels(frame_cfg[0]);
    @(posedge clk_sample);
    stream_on = 1'b1;
    wait_samples(frame_uw[0] + 2000);
    memtest_start("START while reception runs", value);
    memtest_poll(2.0 * COPY_NS + 500.0, 0.0, "START while reception runs", value);
    memtest_outcome(value, MT_REFUSED, 2, "START while reception runs");

    // Reception off while frame 0 decodes and frame 1 coasts: the halt aborts frame 1, and the start
    // is refused while data is held
    wait_samples(frame_uw[1] + 600);
    sync_state(2, 1, 1'b1, 1'b0, "while frame 1 coasts");
    memtest_rx_off();
    memtest_start("START while frame 0 decodes", value);
    memtest_poll(2.0 * COPY_NS + 500.0, 0.0, "START while frame 0 decodes", value);
    memtest_outcome(value, MT_REFUSED, 2, "START while frame 0 decodes");

    // The full test with port B, clk_out stopped at its source. RX_ENABLE = 1 written in
    // mid-test must wait for the end of the test, so the UW that falls inside it is not found.
    memtest_launch(1'b1, 1'b1, "full memory test", value);
    #(20.0 * core_period);
    reg_write32(A_CONTROL, 32'h1);
    memtest_poll(2.0 * COPY_NS + 1000.0 + MEMTEST_CYCLES * core_period, 0.0, "full memory test", value);
    ended = $realtime;
    memtest_outcome(value, MT_DONE, 0, "full memory test");
    // Window for power and IR drop at the memory test's activity: 60 us inside the first
    // 7,680 cycles (65 us), when the six 256-word memories run together
    $display("FIGURE power_from_ns %0.0f", memtest_ack + 2.0 * COPY_NS);
    $display("FIGURE power_to_ns %0.0f", memtest_ack + 2.0 * COPY_NS + 60000.0);
    cycles = (ended - memtest_ack) / core_period;
    most = MEMTEST_CYCLES + (2.0 * COPY_NS + 12.0 * reg_period) / core_period;
    note($sformatf("full memory test seen done %0.0f core cycles after the START write", cycles));
    if (cycles < MEMTEST_OPS || cycles > most)
      fail($sformatf("full memory test seen done %0.0f core cycles after the START write, expected %0d to %0.0f",
                     cycles, MEMTEST_OPS, most));
    reg_expect(A_STOP_STATUS, 32'h3, 32'h2, "STOP_STATUS at the end of the memory test");

    // START at once after the CONTROL write that clears RX_ENABLE, with polls at once, while the
    // full test's DONE is the last result. The copy that carries START carries RX_ENABLE = 0, so
    // the idle datapath takes it. It is then aborted.
    reg_write32(A_CONTROL, 32'h0);
    memtest_start("START after a CONTROL write", value);
    if (!value[MT_BUSY])
      memtest_outcome(value, MT_DONE, 2, "START after a CONTROL write, expected a running test");
    #(1500.0 * core_period);
    reg_write32(A_MEMTEST_CONTROL, 32'h2);
    memtest_poll(ABORT_NS + COPY_NS + 500.0, 0.0, "ABORT in mid-test", value);
    memtest_outcome(value, MT_ABORTED, 2, "ABORT in mid-test");

    // Output and reception again: the next UW is found and every channel carries the gap. The
    // case is repeated only up to that frame, since where the test ends follows the decoder's
    // speed and the frame after the repeat's seam can carry a gap of its own.
    if (sample_pos >= sample_count && !stream_repeat)
      fail("bench: the case ended before reception restarted after the memory test");
    first_found = -1;
    for (int f = 0; f < MAX_FRAMES && first_found < 0; f++) begin
      if (f == frames_known)
        repeat_case(f + 1);
      if (frame_uw[f] > sample_pos + 400)
        first_found = f;
    end
    if (first_found < 0)
      fail("bench: no frame is left after the memory test");
    memtest_out_restart();
    memtest_rx_on(first_found);
    note($sformatf("reception on after the memory test, frame %0d is the first to be found", first_found));
    wait_required();
  endtask

  // STOP AND RESTART: a core stop and an output stop that meet a test
  task automatic memtest_stop_restart();
    logic [31:0] value;
    realtime asked;

    memtest_rx_off();
    memtest_launch(1'b0, 1'b0, "core stop in mid-test", value);
    wait_core_cycles(memtest_ack, 4000 + $urandom_range(4000));
    note("core stop requested in mid-test");
    disturbances++;
    stop_request[0] = 1'b1;
    reg_write32(A_STOP_REQUEST, {30'd0, stop_request});
    asked = $realtime;
    reg_wait(A_STOP_STATUS, 32'h1, 32'h1, CORE_ACK_NS, "core stop acknowledge with a memory test running");
    if (!host_seen)
      finish_run();
    note($sformatf("core stop acknowledge seen %0.0f ns after the request", host_when - asked));
    core_run = 1'b0;
    for (int i = 0; i < 4; i++) begin
      #(300.0);
      reg_read(A_MEMTEST_STATUS, value);
      memtest_judge(value, "MEMTEST_STATUS while the core is stopped");
      if (value[11:0] !== 12'h001 && value[11:0] !== 12'h008)
        fail($sformatf("MEMTEST_STATUS %h while the core is stopped, expected BUSY or ABORTED", value));
    end
    core_run = 1'b1;
    #((5.0 + $urandom_range(20)) * core_period);
    stop_request[0] = 1'b0;
    reg_write32(A_STOP_REQUEST, {30'd0, stop_request});
    reg_wait(A_STOP_STATUS, 32'h1, 32'h0, 20000.0, "core restart after a stop in mid-test");
    memtest_poll(2.0 * COPY_NS + 1000.0, 0.0, "core stop in mid-test", value);
    memtest_outcome(value, MT_ABORTED, 2, "core stop in mid-test");

    // OUT_STOP_REQ cleared when the port-B pass has begun, or is about to: either way the pass
    // is skipped, and the clear lands at least 300 cycles before the earliest end of the test.
    memtest_launch(1'b1, 1'b1, "output stop cleared in the port-B pass", value);
    wait_core_cycles(memtest_ack, MEMTEST_PORT_B + 100);
    out_run = 1'b1;
    wait_core_cycles(memtest_ack, MEMTEST_PORT_B + 200);
    note("OUT_STOP_REQ cleared in the port-B pass");
    stop_request[1] = 1'b0;
    reg_write32(A_STOP_REQUEST, {30'd0, stop_request});
    out_quiet = 1'b0;
    memtest_poll(2.0 * COPY_NS + 1000.0 + 1000.0 * core_period, 0.0, "output stop cleared in the port-B pass", value);
    memtest_outcome(value, MT_DONE, 1, "output stop cleared in the port-B pass");
    reg_wait(A_STOP_STATUS, 32'h2, 32'h0, 40000.0, "output restart in the port-B pass");
    memtest_rx_on(-1);
  endtask

  // RESETS OF ONE DOMAIN IN MID-TEST
  task automatic memtest_reset_core();
    logic [31:0] value;

    memtest_rx_off();
    memtest_launch(1'b0, 1'b0, "core reset in mid-test", value);
    wait_core_cycles(memtest_ack, 3000 + $urandom_range(6000));
    note("rst_core_n asserted in mid-test");
    disturbances++;
    mark_flush();
    core_cut = out_valid === 1'b1 ? 1 : 0;
    rst_core_n = 1'b0;
    #((20.0 + $urandom_range(4000) / 100.0) * core_period);
    rst_core_n = 1'b1;
    memtest_poll(2.0 * COPY_NS + 2000.0, 0.0, "core reset in mid-test", value);
    memtest_outcome(value, MT_ABORTED, 2, "core reset in mid-test");

    // The core adopts the start number without starting, and ABORTED stays until the next START.
    #(2.0 * COPY_NS + 1000.0);
    for (int i = 0; i < 3; i++) begin
      reg_read(A_MEMTEST_STATUS, value);
      memtest_judge(value, "MEMTEST_STATUS after the core reset");
      if (value[10:0] !== 11'h008 || int'(value[15:12]) != memtest_starts)
        fail($sformatf("MEMTEST_STATUS %h after the core reset, expected ABORTED alone with start number %0d",
                       value, memtest_starts));
      #(1500.0);
    end
    memtest_rx_on(-1);
  endtask

  task automatic memtest_reset_out();
    logic [31:0] value;

    memtest_rx_off();
    memtest_launch(1'b1, 1'b0, "output resets in mid-test", value);
    wait_core_cycles(memtest_ack, 2000 + $urandom_range(3000));
    out_reset_pulse((3.0 + $urandom_range(700) / 100.0) * out_period, "early in the test");

    // Held from the earliest start of the port-B pass to past the latest end of the test, so
    // that the reset meets the pass wherever it lies.
    wait_core_cycles(memtest_ack, MEMTEST_PORT_B + 160);
    out_reset_pulse((MEMTEST_CYCLES - MEMTEST_PORT_B + 140) * core_period + COPY_NS, "across the port-B pass");
    memtest_poll(2.0 * COPY_NS + 2000.0, 0.0, "output resets in mid-test", value);
    memtest_outcome(value, MT_DONE, 1, "output resets in mid-test");
    memtest_out_restart();
    memtest_rx_on(-1);
  endtask

  task automatic out_reset_pulse(input real hold_ns, input string when);
    note($sformatf("rst_out_n asserted %s", when));
    disturbances++;
    mark_flush();
    gap_on_every_channel($realtime);
    ready_force_high = 1'b1;
    rst_out_n = 1'b0;
    if (rx_open)
      close_packet(1'b0);
    #(hold_ns);
    rst_out_n = 1'b1;
    #(20.0 * out_period);
    ready_force_high = 1'b0;
  endtask

  task automatic memtest_reset_sample();
    logic [31:0] value;

    memtest_rx_off();
    memtest_launch(1'b1, 1'b1, "sample reset in mid-test", value);
    wait_core_cycles(memtest_ack, 5000 + $urandom_range(10000));
    note("rst_sample_n asserted in mid-test");
    disturbances++;
    rst_sample_n = 1'b0;
    #((3.0 + $urandom_range(900) / 100.0) * sample_period);
    rst_sample_n = 1'b1;
    memtest_poll(2.0 * COPY_NS + 1000.0 + MEMTEST_CYCLES * core_period, 2000.0, "sample reset in mid-test", value);
    memtest_outcome(value, MT_DONE, 0, "sample reset in mid-test");
    memtest_out_restart();
    memtest_rx_on(-1);
  endtask

  // The register reset clears both stop requests, so the port-B pass is skipped. The host
  // writes its configuration again and reads the result once the core has adopted start 0.
  task automatic memtest_reset_reg();
    logic [31:0] value;

    memtest_rx_off();
    memtest_launch(1'b1, 1'b0, "register reset in mid-test", value);
    wait_core_cycles(memtest_ack, 5000 + $urandom_range(10000));
    @(posedge clk_reg);
    #(1.0 + $urandom_range(1500) / 100.0);
    note("rst_reg_n asserted in mid-test");
    disturbances++;
    rst_reg_n = 1'b0;
    #((3.0 + $urandom_range(700) / 100.0) * reg_period);
    rst_reg_n = 1'b1;
    stop_request = 2'b00;
    out_quiet = 1'b0;
    repeat (4)
      @(posedge clk_reg);
    write_channels(frame_cfg[frames_known - 1]);
    reg_write32(A_CONTROL, 32'h0);
    memtest_poll(2.0 * COPY_NS + 1000.0 + MEMTEST_CYCLES * core_period, 2000.0, "register reset in mid-test", value);
    memtest_outcome(value, MT_DONE, 1, "register reset in mid-test");
    memtest_rx_on(-1);
  endtask

  // BRING-UP
  realtime run_start = 0.0;

  task automatic bring_up();
    #(300.0 + $urandom_range(5000) / 100.0);
    rst_reg_n = 1'b1;
    #(3.0 + $urandom_range(2000) / 100.0);
    rst_out_n = 1'b1;
    #(3.0 + $urandom_range(2000) / 100.0);
    rst_core_n = 1'b1;
    #(3.0 + $urandom_range(2000) / 100.0);
    rst_sample_n = 1'b1;
    run_start = $realtime;
    #(200.0);
    checks_on = 1'b1;
    reg_expect(A_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after reset");
  endtask

  // At 64 of 64 every UW must arrive without a single hard-decision error,
  // which shows front-end faults that the decoder would otherwise correct.
  int uw_threshold = 58;

  task automatic start_stream(input int frames);
    repeat_case(frames);
    expect_frames(0, frames - 1, 1, 0, 1'b1);
    bring_up();
    write_channels(frame_cfg[0]);
    if (uw_threshold != 58)
      reg_write32(A_UW_THRESHOLD, uw_threshold);
    @(posedge clk_sample);
    stream_on = 1'b1;
  endtask

  task automatic wait_samples(input int position);
    while (sample_pos < position)
      #(500.0);
  endtask

  // Returns just after the clk_sample edge that takes sample number position.
  task automatic wait_sample_edge(input int position);
    while (sample_pos <= position) begin
      @(posedge clk_sample);
      #(1.0);
    end
  endtask

  task automatic wait_packets(input int f, input int count);
    while (frame_packets[f] < count)
      #(50.0);
  endtask

  task automatic wait_required();
    while (!required_done())
      #(1000.0);
  endtask

  task automatic check_events_clear(input string what);
    reg_expect(A_EVENTS, 32'h3F, 32'h0, what);
  endtask

  // FRAME SYNCHRONIZER STATE
  // FRAME_COUNT, STATUS.FRAME_LOCK with the last sequence number, and EVENTS.UW_LOST, read once a
  // status copy has followed the decision at a UW position. Checks that pass are counted.
  int flywheel_passed = 0;

  task automatic sync_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    reg_expect(addr, mask, value, what);
    if (host_seen)
      flywheel_passed++;
  endtask

  task automatic sync_state(input int count, input int seq, input bit lock, input bit lost, input string what);
    sync_expect(A_FRAME_COUNT, 32'hFFFF_FFFF, 32'(count), {"FRAME_COUNT ", what});
    sync_expect(A_STATUS, 32'h7F01, (32'(seq) << 8) | 32'(lock), {"STATUS.FRAME_LOCK and SEQ ", what});
    sync_expect(A_EVENTS, 32'h1 << EV_UW_LOST, 32'(lost) << EV_UW_LOST, {"EVENTS.UW_LOST ", what});
  endtask

  // The decision at frame f's UW position comes a few symbols after its last sample.
  task automatic after_uw(input int f);
    wait_samples(frame_uw[f] + UW_SAMPLES + 300);
    #(STATUS_AGE_NS + 500.0);
  endtask

  // WORKLOAD
  // DECODE_CYCLES and DECODE_BITS are read once the frame's last packet has
  // left and a status copy has surely followed. The next frame cannot finish
  // decoding for another 34,000 cycles, so the pair belongs to this frame.
  localparam int MAX_REPORTS = 16;
  int     steps_per_rate [0:7] = '{128, 170, 192, 213, 224, 224, 224, 224};
  real    worst_mbps = 1.0e9;
  longint least_margin = 64'h7FFF_FFFF;
  int     decode_reports = 0;
  int     report_frame [0:MAX_REPORTS-1];
  int     report_cycles [0:MAX_REPORTS-1];
  int     report_bits [0:MAX_REPORTS-1];

  function automatic int frame_steps(input int f);
    int steps;
    logic [3:0] nibble;
    steps = 0;
    for (int c = 0; c < 16; c++) begin
      nibble = frame_cfg[f][4*c +: 4];
      if (nibble[3])
        steps += steps_per_rate[nibble[2:0]];
    end
    return steps;
  endfunction

  function automatic realtime frame_last_byte(input int f);
    realtime last;
    last = 0.0;
    for (int c = 0; c < 16; c++)
      if (got[f][c] == 1 && got_time[f][c] > last)
        last = got_time[f][c];
    return last;
  endfunction

  function automatic int frame_packet_count(input int f);
    int count;
    count = 0;
    for (int c = 0; c < 16; c++)
      if (exp_len[f][c] > 0)
        count++;
    return count;
  endfunction

  task automatic read_decode(input int f);
    logic [31:0] cycles;
    logic [31:0] bits;
    logic [31:0] margin;
    while (frame_packets[f] < frame_packet_count(f))
      #(1000.0);
    #(STATUS_AGE_NS + 500.0);
    reg_read(A_DECODE_CYCLES, cycles);
    reg_read(A_DECODE_BITS, bits);
    if (decode_reports < MAX_REPORTS) begin
      report_frame[decode_reports] = f;
      report_cycles[decode_reports] = int'(cycles);
      report_bits[decode_reports] = int'(bits);
      decode_reports++;
    end
    reg_read(A_DECODE_MARGIN, margin);
    if (margin != NO_MARGIN)
      least_margin = longint'($signed(margin));
  endtask

  // Each report lies between the ACS work at 32 units and the time from the
  // frame's last sample to its last byte at the port.
  task automatic check_decode_reports();
    int f;
    real span;
    real mbps;
    for (int i = 0; i < decode_reports && i < MAX_REPORTS; i++) begin
      f = report_frame[i];
      if (report_cycles[i] == 0) begin
        fail($sformatf("frame %0d: DECODE_CYCLES reads 0 after the frame was decoded", f));
        continue;
      end
      span = (frame_last_byte(f) - frame_end_time[f]) / core_period;
      mbps = real'(report_bits[i]) / real'(report_cycles[i]) * CORE_MHZ;
      note($sformatf("frame %0d: %0d bits in %0d core cycles, %0.2f Mbit/s; %0.0f cycles from its last sample to its last byte",
                     f, report_bits[i], report_cycles[i], mbps, span));
      if (report_bits[i] != frame_bits(f))
        fail($sformatf("frame %0d: DECODE_BITS %0d, its packets carry %0d", f, report_bits[i], frame_bits(f)));
      if (report_cycles[i] < 2 * frame_steps(f))
        fail($sformatf("frame %0d: DECODE_CYCLES %0d is less than 2 cycles for each of its %0d steps",
                       f, report_cycles[i], frame_steps(f)));
      if (real'(report_cycles[i]) > span)
        fail($sformatf("frame %0d: DECODE_CYCLES %0d exceeds the %0.0f cycles from its last sample to its last byte",
                       f, report_cycles[i], span));
      if (mbps < worst_mbps)
        worst_mbps = mbps;
    end
  endtask

  // The margin of frame f ends at the UW of frame f + 2. It is at least the
  // time from the frame's last byte at the port to that UW's last sample,
  // less one UW, and at most the time from the frame's last sample to that
  // UW plus the front end's latency. Any frame whose UW has passed may set
  // the least margin, but only those surely measured bound it from above.
  task automatic check_margin(input realtime read_time);
    real low;
    real high;
    real lowest;
    real highest;
    int measured;
    lowest = 1.0e9;
    highest = 1.0e9;
    measured = 0;
    for (int f = 0; f + 2 < frames_known; f++) begin
      if (frame_last_byte(f) == 0.0 || uw_end_time[f + 2] > read_time)
        continue;
      low = (uw_end_time[f + 2] - frame_last_byte(f) - UW_SAMPLES * sample_period) / core_period;
      high = (uw_end_time[f + 2] - frame_end_time[f]) / core_period + 3000.0;
      if (low < lowest)
        lowest = low;
      if (uw_end_time[f + 2] + STATUS_AGE_NS + 3000.0 * core_period < read_time) begin
        measured++;
        if (high < highest)
          highest = high;
      end
    end
    if (measured == 0)
      fail("no frame's bank pair was needed again before the end of the run");
    else if (real'(least_margin) < lowest || real'(least_margin) > highest)
      fail($sformatf("DECODE_MARGIN %0d core cycles lies outside %0.0f to %0.0f, the range seen at the ports",
                     least_margin, lowest, highest));
  endtask

  task automatic run_workload();
    logic [31:0] data;
    int received;

    start_stream(3);
    ready_percent = 100;
    read_decode(0);
    read_decode(1);
    read_decode(2);

    check_decode_reports();
    // Window for power and IR drop: the whole run
    $display("FIGURE power_from_ns 0");
    $display("FIGURE power_to_ns %0.0f", $realtime);
    $display("FIGURE decode_mbps %0.3f", worst_mbps);
    if (worst_mbps < MIN_MBPS)
      fail($sformatf("decoder rate %0.3f Mbit/s, below %0.1f", worst_mbps, MIN_MBPS));
    if (least_margin == 64'h7FFF_FFFF) begin
      fail("DECODE_MARGIN never measured a margin");
    end else begin
      $display("FIGURE decode_margin_cycles %0d", least_margin);
      if (least_margin < 0)
        fail($sformatf("decode margin %0d core cycles is negative", least_margin));
      check_margin($realtime);
    end

    received = packets_total;
    reg_wait(A_PACKET_COUNT, 32'hFFFF_FFFF, received, 5000.0, "PACKET_COUNT against packets received");
    reg_read(A_FRAME_COUNT, data);
    if (data < 3 || data > frame_total)
      fail($sformatf("FRAME_COUNT reads %0d after three frames", data));
    reg_read(A_STATUS, data);
    if (!data[0])
      fail("STATUS.FRAME_LOCK clear during the stream");
    check_events_clear("EVENTS after a clean stream");
  endtask

  // RATES
  task automatic run_rates();
    uw_threshold = 64;
    sample_period = 68.2;       // close to the 14.72 Msample/s that the core can take
    start_stream(2);
    ready_percent = 70;
    wait_required();
    check_events_clear("EVENTS after a clean stream");
  endtask

  // CONFIGURATION DURING A FRAME
  task automatic run_config_midframe();
    logic [63:0] middle;
    logic [2:0] rate;

    start_stream(4);
    ready_percent = 85;
    if (frame_cfg[1] !== frame_cfg[0] || frame_cfg[2] === frame_cfg[1])
      fail("config case: frames 0 and 1 must share a configuration and frame 2 must change it");

    // a configuration that neither frame uses, written while frame 0 decodes
    // and frame 1 is received
    for (int c = 0; c < 16; c++) begin
      rate = (frame_cfg[2][4*c +: 3] + 3'd1 + 3'($urandom_range(2))) % 3'd5;
      if (rate == frame_cfg[1][4*c +: 3])
        rate = (rate + 3'd1) % 3'd5;
      middle[4*c +: 4] = {1'($urandom_range(3) != 0), rate};
    end
    wait_packets(0, 3);
    note("writing a configuration that no frame uses");
    reg_write32(A_CHANNEL_CFG0, middle[31:0]);
    #($urandom_range(20000) / 10.0);
    reg_write32(A_CHANNEL_CFG1, middle[63:32]);

    wait_packets(0, 8);
    note("writing frame 2's configuration, second word first");
    reg_write32(A_CHANNEL_CFG1, frame_cfg[2][63:32]);
    wait_packets(0, 12);
    reg_write32(A_CHANNEL_CFG0, frame_cfg[2][31:0]);
    if (sample_pos > frame_uw[2] - 2 * UW_SAMPLES)
      fail("config case: the writes ended too close to frame 2's unique word");
    if (frame_packets[1] != 0)
      fail("config case: frame 1 was decoded before the writes");

    // Channels 0 and 15 off from frame 3, written while frame 1 decodes, so
    // that the frame's first and last blocks are not channels 0 and 15. The
    // enable does not change what is sent, so frame 3 keeps its vectors.
    wait_packets(1, 4);
    sync_state(3, 2, 1'b1, 1'b0, "while frame 2, the first with the new configuration, coasts");
    note("disabling channels 0 and 15 from frame 3");
    frame_cfg[3][3] = 1'b0;
    frame_cfg[3][63] = 1'b0;
    exp_len[3][0] = 0;
    exp_len[3][15] = 0;
    reg_write32(A_CHANNEL_CFG0, frame_cfg[3][31:0]);
    reg_write32(A_CHANNEL_CFG1, frame_cfg[3][63:32]);
    if (sample_pos > frame_uw[3] - 2 * UW_SAMPLES)
      fail("config case: the writes ended too close to frame 3's unique word");

    // Frame 3 is the case's last. The tail after it holds no UW for two frames, so it coasts twice
    // and the third miss reports UW_LOST.
    wait_samples(frame_uw[3] + FRAME_SAMPLES + UW_SAMPLES + 300);
    #(STATUS_AGE_NS + 500.0);
    sync_state(5, 4, 1'b1, 1'b0, "at the first miss after the last frame");
    wait_samples(frame_uw[3] + 2 * FRAME_SAMPLES + UW_SAMPLES + 300);
    #(STATUS_AGE_NS + 500.0);
    sync_state(6, 5, 1'b1, 1'b0, "at the second miss after the last frame");
    wait_samples(frame_uw[3] + 3 * FRAME_SAMPLES + UW_SAMPLES - 40);
    sync_expect(A_EVENTS, 32'h3F, 32'h0, "EVENTS before the third miss after the last frame");
    reg_wait(A_EVENTS, 32'h3F, 32'h1 << EV_UW_LOST, 20000.0, "EVENTS at the third miss after the last frame");
    #(STATUS_AGE_NS + 500.0);
    sync_state(6, 5, 1'b0, 1'b1, "after UW_LOST");
    wait_required();
  endtask

  // OUTPUT BACK-PRESSURE
  task automatic run_backpressure();
    int dropped;
    realtime release_time;
    logic [31:0] value;
    real late_least;
    real late_most;
    logic [31:0] stalled;

    // Frame 3 finds both bank pairs busy, so the loss shows on the frame
    // after it. The frame is dropped whole and none of its packets may leave.
    start_stream(6);
    dropped = 3;
    want_present[dropped] = 0;
    want_gap[dropped] = 2;
    want_gap[dropped + 1] = 1;

    // The case's tail opens a coasted frame, which takes sequence number 4 and is aborted when
    // frame 4's UW is found at a position that the flywheel did not expect.
    want_seq[dropped + 1] = dropped + 2;
    want_seq[dropped + 2] = dropped + 3;
    ready_percent = 100;

    while (sops_total == 0)
      #(20.0);
    ready_hold_low = 1'b1;
    note("out_ready held low");

    // Across the dropped frame's UW the decoder has written all of frame 0
    // and part of frame 1, and it writes nothing more while frame 2 waits.
    wait_samples(frame_uw[dropped] - 300);
    reg_read(A_PACKET_COUNT, stalled);
    wait_samples(frame_uw[dropped] + UW_SAMPLES + 600);
    reg_expect(A_PACKET_COUNT, 32'hFFFF_FFFF, stalled, "PACKET_COUNT while the decoder is stalled");
    note($sformatf("PACKET_COUNT %0d across the dropped frame's UW", stalled));
    if (int'(stalled) <= frame_packet_count(0) || int'(stalled) >= frame_packet_count(0) + frame_packet_count(1))
      fail($sformatf("PACKET_COUNT %0d at the dropped frame's UW, frame 1 should be partly decoded", stalled));
    reg_expect(A_FRAME_COUNT, 32'hFFFF_FFFF, dropped + 1, "FRAME_COUNT counts the dropped frame's UW");
    #($urandom_range(20000) / 10.0);
    burst_best = 0;
    ready_hold_low = 1'b0;
    release_time = $realtime;
    note("out_ready released");

    // A second hold starts once channel 10 of frame 2 has left, while the
    // port keeps up with the decoder. The 18 packets that the buffer then
    // takes end with channel 12 of frame 4, so frame 4 finishes its ACS work
    // with its last blocks waiting, and frame 5 is stored before the hold
    // ends. Frame 5's first block then cannot start at once.
    hold_after_frame = 2;
    hold_after_channel = 10;

    #(30000.0);
    note($sformatf("longest run of back-to-back bytes after the release: %0d", burst_best));
    reg_wait(A_EVENTS, 32'h1 << EV_FRAME_DROPPED, 32'h1 << EV_FRAME_DROPPED, 5000.0,
             "EVENTS.FRAME_DROPPED after the hold");

    after_uw(dropped + 1);
    sync_state(dropped + 3, dropped + 2, 1'b1, 1'b0, "after the first UW of the restarted stream");

    while (!ready_hold_low)
      #(100.0);
    note("out_ready held low after channel 10 of frame 2");

    // No UW follows frame 5, so it is the last frame decoded.
    wait_samples(frame_uw[dropped + 2] + FRAME_SAMPLES + 200);
    stream_on = 1'b0;
    #($urandom_range(20000) / 10.0);
    ready_hold_low = 1'b0;
    note("out_ready released after frame 5 was stored");
    wait_required();

    #(STATUS_AGE_NS + 500.0);
    report_frame[0] = dropped + 2;
    reg_read(A_DECODE_CYCLES, value);
    report_cycles[0] = int'(value);
    reg_read(A_DECODE_BITS, value);
    report_bits[0] = int'(value);
    decode_reports = 1;
    check_decode_reports();

    // The dropped frame's UW found no free pair. The pair came free when
    // frame 1's decoding ended, after the first release and before frame 1's
    // last byte, so the least margin is that negative wait.
    late_least = (release_time - uw_end_time[dropped]) / core_period - 3000.0;
    late_most = (frame_last_byte(1) - uw_end_time[dropped]) / core_period;
    reg_read(A_DECODE_MARGIN, value);
    note($sformatf("DECODE_MARGIN %0d core cycles after the dropped frame", $signed(value)));
    if (real'($signed(value)) > -late_least || real'($signed(value)) < -late_most)
      fail($sformatf("DECODE_MARGIN %0d core cycles, the dropped frame's wait seen at the ports gives %0.0f to %0.0f",
                     $signed(value), -late_most, -late_least));
  endtask

  // STOP AND RESTART
  bit window_b = 1'b0;
  bit sample_stops_done = 1'b0;

  task automatic sample_stop_series();
    int n;
    real hold;
    while (!window_b)
      #(20.0);
    n = 0;
    while (n < MIN_STOPS + 2) begin
      if (n > 0)
        #($urandom_range(150) * 10.0);
      if (n % 2 == 0)
        hold = (1.2 + $urandom_range(200) / 100.0) * sample_period;    // too short to be declared
      else
        hold = (8.0 + $urandom_range(3000) / 100.0) * sample_period;
      pause_clock(SAMPLE, hold, 1'b0);
      n++;
    end
    sample_stops_done = 1'b1;
  endtask

  task automatic run_stop_restart();
    logic [31:0] data;
    realtime limit;
    int pick;
    int core_done;

    start_stream(2);
    ready_percent = 90;
    fork
      sample_stop_series();
    join_none

    // output and register stops while frame 0 is decoded and sent
    wait_samples(frame_uw[0] + FRAME_SAMPLES);
    while (stops[OUT] < 12 || stops[REG] < 12) begin
      if (stops[REG] >= 12 || (stops[OUT] < 12 && $urandom_range(1) == 1))
        out_stop(4 + $urandom_range(26), 1'b1);
      else
        reg_stop(2 + $urandom_range(40));
      #($urandom_range(50) * 10.0);
    end

    // Core and sample stops wait until frame 1 has left the frame
    // synchronizer: a core stop request halts the input and would discard it.
    wait_samples(frame_uw[1] + FRAME_SAMPLES);
    limit = $realtime + 40000.0;
    data = 32'd0;
    while (data < 3 && sops_total <= frame_packets[0] && $realtime < limit)
      reg_read(A_FRAME_COUNT, data);
    window_b = 1'b1;
    note("stops of every clock while frame 1 is decoded and sent");

    core_stop(5 + $urandom_range(FIFO_CYCLES - 20));
    core_done = 1;
    while (core_done < MIN_STOPS + 2 || stops[OUT] < MIN_STOPS + 2 || stops[REG] < MIN_STOPS + 2) begin
      pick = $urandom_range(2);
      if (core_done < MIN_STOPS + 2 && (pick == 0 || (stops[OUT] >= MIN_STOPS + 2 && stops[REG] >= MIN_STOPS + 2))) begin
        if (core_done % 2 == 0)
          core_stop(5 + $urandom_range(FIFO_CYCLES - 20));
        else
          core_stop(FIFO_CYCLES + 10 + $urandom_range(300));
        core_done++;
      end else if (stops[OUT] < MIN_STOPS + 2 && (pick == 1 || stops[REG] >= MIN_STOPS + 2)) begin
        out_stop(4 + $urandom_range(26), 1'b1);
      end else begin
        reg_stop(2 + $urandom_range(40));
      end
      #($urandom_range(20) * 10.0);
    end
    while (!sample_stops_done)
      #(100.0);
    wait_required();

    $display("stops: core %0d (%0d up to %0d cycles, %0d longer), sample %0d, output %0d, register %0d",
             stops[CORE], core_short, FIFO_CYCLES, core_long, stops[SAMPLE], stops[OUT], stops[REG]);
    $display("packets compared across stops: core %0d, sample %0d, output %0d, register %0d",
             across[CORE], across[SAMPLE], across[OUT], across[REG]);
    $display("output stops inside a packet: %0d", out_stops_in_packet);
    note($sformatf("first core and sample stops %0.0f and %0.0f ns before the first packet of frame 1 ended",
                   got_time[1][0] - stop_at[CORE][0], got_time[1][0] - stop_at[SAMPLE][0]));
    for (int k = 0; k < 4; k++) begin
      if (stops[k] < MIN_STOPS)
        fail($sformatf("clock %0d stopped %0d times, fewer than %0d", k, stops[k], MIN_STOPS));
      if (across[k] < MIN_ACROSS)
        fail($sformatf("clock %0d: %0d packets compared across its stops, fewer than %0d", k, across[k], MIN_ACROSS));
    end
    if (out_stops_in_packet < 5)
      fail($sformatf("only %0d output stops fell inside a packet", out_stops_in_packet));
    if (core_short == 0 || core_long == 0)
      fail("core stops must be both shorter and longer than the FIFO's 131 cycles");
    if (($realtime - run_start) / core_period > STOP_RUN_CYCLES)
      fail($sformatf("run took %0.0f core cycles, more than %0d", ($realtime - run_start) / core_period, STOP_RUN_CYCLES));
  endtask

  // RESETS OF ONE DOMAIN
  task automatic run_reset_sample();
    start_stream(3);
    ready_percent = 80;
    want_present[1] = 0;
    want_gap[1] = 2;
    want_gap[2] = 1;

    wait_packets(0, 4);
    sync_state(2, 1, 1'b1, 1'b0, "while frame 1 coasts");
    #($urandom_range(50000) / 100.0);
    note("rst_sample_n asserted while frame 0 is sent and frame 1 coasts");
    disturbances++;
    rst_sample_n = 1'b0;
    #((3.0 + $urandom_range(900) / 100.0) * sample_period);
    rst_sample_n = 1'b1;
    note("rst_sample_n released; samples continue from the first clk_sample edge");
    wait_required();
  endtask

  // A core reset inside a stop of clk_reg, in the lead-in, once the copy of the last write has
  // surely arrived. The register side cannot see this reset until its clock returns, and the core
  // must wait for it: the copy that starts the front end then comes only from the link restart.
  task automatic core_reset_host_stopped();
    #(STATUS_AGE_NS + $urandom_range(500));
    @(posedge clk_reg);
    #($urandom_range(1500) / 100.0);
    set_run(REG, 1'b0);
    count_stop(REG);
    #($urandom_range(2000) / 100.0);
    note("rst_core_n pulsed with clk_reg stopped");
    gap_on_every_channel($realtime);
    core_cut = out_valid === 1'b1 ? 1 : 0;
    rst_core_n = 1'b0;
    #((3.0 + $urandom_range(2000) / 100.0) * core_period);
    rst_core_n = 1'b1;
    #((20.0 + $urandom_range(2000) / 100.0) * core_period);
    set_run(REG, 1'b1);

    wait_samples(frame_uw[0] + UW_SAMPLES + 200);
    #(STATUS_AGE_NS + 500.0);
    reg_expect(A_FRAME_COUNT, 32'hFFFF_FFFF, 32'd1, "FRAME_COUNT after a core reset inside a clk_reg stop");
    if (!host_seen)
      finish_run();
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    logic [31:0] packets_before;

    start_stream(3);
    core_reset_host_stopped();
    ready_percent = 80;
    expect_frames(0, 1, 2, 2, 1'b1);
    want_present[1] = 0;
    want_gap[2] = 1;
    want_seq[2] = 0;          // the sequence restarts with the first frame after the reset
    flush_grace = 10.0 * out_period;

    wait_packets(0, 6);
    sync_state(2, 1, 1'b1, 1'b0, "while frame 1 coasts");
    reg_read(A_PACKET_COUNT, packets_before);
    #($urandom_range(50000) / 100.0);
    note("rst_core_n asserted while frame 0 is decoded and sent and frame 1 coasts");
    disturbances++;
    mark_flush();
    gap_on_every_channel($realtime);
    core_cut = out_valid === 1'b1 ? 1 : 0;
    rst_core_n = 1'b0;
    fork
      begin
        #((90.0 + $urandom_range(4000) / 100.0) * core_period);
        rst_core_n = 1'b1;
      end
    join_none

    // The register port keeps answering while the core is in reset, and
    // status reads return the last copy taken before it.
    reg_expect(A_CHANNEL_CFG0, 32'hFFFF_FFFF, frame_cfg[0][31:0], "CHANNEL_CFG0 during the core reset");
    #(200.0);
    reg_expect(A_STATUS, 32'h4, 32'h0, "STATUS.CORE_ACTIVE during the core reset");
    reg_read(A_PACKET_COUNT, data);
    if (data < packets_before || data > packets_before + 2)
      fail($sformatf("PACKET_COUNT reads %0d during the core reset, the last copy before it held at least %0d",
                     data, packets_before));
    if (rst_core_n)
      fail("bench: the core reset ended before the reads inside it");
    while (rst_core_n !== 1'b1)
      @(posedge clk_reg);
    reg_transfer(1'b1, A_CHANNEL_CFG1, frame_cfg[0][63:32], data);
    reg_expect(A_CHANNEL_CFG1, 32'hFFFF_FFFF, frame_cfg[0][63:32], "CHANNEL_CFG1 after the core reset");

    // the counters restart from their reset values, and no UW comes for a while
    #(STATUS_AGE_NS + 2000.0);
    reg_expect(A_STATUS, 32'h4, 32'h4, "STATUS.CORE_ACTIVE after the core reset");
    reg_expect(A_FRAME_COUNT, 32'hFFFF_FFFF, 32'h0, "FRAME_COUNT after the core reset");
    reg_expect(A_PACKET_COUNT, 32'hFFFF_FFFF, 32'h0, "PACKET_COUNT after the core reset");
    reg_expect(A_DECODE_CYCLES, 32'hFFFF_FFFF, 32'h0, "DECODE_CYCLES after the core reset");
    reg_expect(A_DECODE_BITS, 32'hFFFF_FFFF, 32'h0, "DECODE_BITS after the core reset");
    reg_expect(A_DECODE_MARGIN, 32'hFFFF_FFFF, NO_MARGIN, "DECODE_MARGIN after the core reset");
    wait_required();

    // Frames 2 and 3 took one pair each, and no UW has needed a pair again.
    #(STATUS_AGE_NS + 500.0);
    reg_expect(A_DECODE_MARGIN, 32'hFFFF_FFFF, NO_MARGIN, "DECODE_MARGIN after two frames stored since the core reset");
  endtask

  task automatic out_reset_in_packet(input int f);
    wait_packets(f, 5);
    while (!(rx_open && rx_len >= 3))
      @(posedge clk_out);
    #($urandom_range(3000) / 100.0);
    note($sformatf("rst_out_n asserted inside a packet of channel %0d", rx_channel));
    disturbances++;
    mark_flush();
    gap_on_every_channel($realtime);
    ready_force_high = 1'b1;
    rst_out_n = 1'b0;
    if (rx_open)
      close_packet(1'b0);
    #((3.0 + $urandom_range(700) / 100.0) * out_period);
    rst_out_n = 1'b1;
    note("rst_out_n released with out_ready high from the first clk_out edge");
    #(20.0 * out_period);
    ready_force_high = 1'b0;
    reg_wait(A_EVENTS, 32'h1 << EV_OUTPUT_FLUSHED, 32'h1 << EV_OUTPUT_FLUSHED, 5000.0,
             "EVENTS.OUTPUT_FLUSHED after the output reset");
  endtask

  // A read raised just before rst_reg_n falls stands in the first cycle
  // after the reset and is answered once the reset synchronizer lets go.
  task automatic read_across_reg_reset(input logic [11:0] addr, output logic [31:0] data, output bit answered);
    int cycles;
    note($sformatf("read of address %h started, rst_reg_n asserted before its acknowledge", addr));
    @(posedge clk_reg);
    #(DRIVE_DELAY);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = addr;
    #(1.0 + $urandom_range(1500) / 100.0);
    disturbances++;
    rst_reg_n = 1'b0;
    #((3.0 + $urandom_range(700) / 100.0) * reg_period);
    rst_reg_n = 1'b1;

    cycles = 0;
    do begin
      @(posedge clk_reg);
      #(DRIVE_DELAY);
      cycles++;
    end while (ack_sampled !== 1'b1 && cycles < 50);
    data = rdata_sampled;
    answered = ack_sampled === 1'b1;
    reg_req = 1'b0;
    note($sformatf("read of address %h answered %0d clk_reg cycles after rst_reg_n rose", addr, cycles));
    if (ack_sampled !== 1'b1)
      fail("no reg_ack for the request standing after the register reset");
    else if (cycles > ACK_CYCLES + 4)
      fail($sformatf("reg_ack seen %0d cycles after rst_reg_n rose, limit %0d (release on the third edge, then %0d cycles)",
                     cycles, ACK_CYCLES + 4, ACK_CYCLES));
  endtask

  task automatic run_reset_reg();
    logic [31:0] data;
    logic [31:0] packets_before;
    bit answered;

    start_stream(3);
    ready_percent = 80;

    // Frame 1 coasts through both register resets and is released by frame 2's UW.
    wait_packets(0, 4);
    sync_state(2, 1, 1'b1, 1'b0, "while frame 1 coasts");
    reg_read(A_PACKET_COUNT, packets_before);
    read_across_reg_reset(A_ID, data, answered);
    if (answered && data !== ID_VALUE)
      fail($sformatf("ID read after the register reset gives %h", data));

    reg_expect(A_CHANNEL_CFG0, 32'hFFFF_FFFF, 32'h8888_8888, "CHANNEL_CFG0 after the register reset");
    reg_expect(A_STOP_REQUEST, 32'hFFFF_FFFF, 32'h0, "STOP_REQUEST after the register reset");
    write_channels(frame_cfg[1]);
    if (sample_pos > frame_uw[2] - 2 * UW_SAMPLES)
      fail("the register reset came too late to restore frame 2's configuration");

    // A second reset once frame 0 is decoded, with a read of DECODE_BITS
    // standing: no status copy can have arrived by the acknowledge, so the
    // read gives the reset value.
    wait_packets(0, frame_packet_count(0));
    #(STATUS_AGE_NS + 500.0);
    reg_expect(A_DECODE_BITS, 32'hFFFF_FFFF, frame_bits(0), "DECODE_BITS after frame 0");
    read_across_reg_reset(A_DECODE_BITS, data, answered);
    if (answered && data !== 32'd0)
      fail($sformatf("DECODE_BITS read standing over the register reset gives %0d, not its reset value", data));
    write_channels(frame_cfg[1]);
    if (sample_pos > frame_uw[2] - 2 * UW_SAMPLES)
      fail("the second register reset came too late to restore frame 2's configuration");

    // the next status copy shows the core's counts again
    #(STATUS_AGE_NS + 500.0);
    reg_read(A_PACKET_COUNT, data);
    if (data < packets_before)
      fail($sformatf("PACKET_COUNT reads %0d after the register reset, the core had written %0d before it",
                     data, packets_before));
    wait_required();
  endtask

  // REGISTER MAP
  task automatic check_rw(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] reset_value);
    logic [31:0] patterns [0:4];
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'hA5C3_5A3C;
    patterns[3] = 32'h5A3C_A5C3;
    patterns[4] = $urandom;
    for (int i = 0; i < 5; i++) begin
      reg_write32(addr, patterns[i]);
      reg_expect(addr, 32'hFFFF_FFFF, patterns[i] & mask, "read back");
    end
    reg_write32(addr, reset_value);
    reg_expect(addr, 32'hFFFF_FFFF, reset_value, "restored value");
  endtask

  task automatic check_ro(input logic [11:0] addr, input logic [31:0] value);
    reg_write32(addr, 32'hFFFF_FFFF);
    reg_expect(addr, 32'hFFFF_FFFF, value, "read-only register after a write");
    reg_write32(addr, 32'h0000_0000);
    reg_expect(addr, 32'hFFFF_FFFF, value, "read-only register after a write");
  endtask

  task automatic run_registers();
    logic [31:0] gains;
    logic [31:0] data;
    logic [11:0] unused [0:13];

    bring_up();

    // reset values
    reg_expect(A_CONTROL,       32'hFFFF_FFFF, 32'h0000_0001, "CONTROL reset value");
    reg_expect(A_STOP_REQUEST,  32'hFFFF_FFFF, 32'h0,         "STOP_REQUEST reset value");
    reg_expect(A_STOP_STATUS,   32'hFFFF_FFFF, 32'h0,         "STOP_STATUS reset value");
    reg_expect(A_CHANNEL_CFG0,  32'hFFFF_FFFF, 32'h8888_8888, "CHANNEL_CFG0 reset value");
    reg_expect(A_CHANNEL_CFG1,  32'hFFFF_FFFF, 32'h8888_8888, "CHANNEL_CFG1 reset value");
    reg_expect(A_CARRIER_FREQ,  32'hFFFF_FFFF, 32'h0,         "CARRIER_FREQ reset value");
    reg_expect(A_TIMING_STEP,   32'hFFFF_FFFF, 32'h8000_0000, "TIMING_STEP reset value");
    reg_expect(A_LOOP_GAINS,    32'hFFFF_FFFF, 32'h0000_C3C6, "LOOP_GAINS reset value");
    reg_expect(A_UW_THRESHOLD,  32'hFFFF_FFFF, 32'd58,        "UW_THRESHOLD reset value");
    reg_expect(A_STATUS,        32'hFFFF_FFF1, 32'h0,         "STATUS after reset");
    reg_expect(A_EVENTS,        32'hFFFF_FFFF, 32'h0,         "EVENTS reset value");
    reg_expect(A_FRAME_COUNT,   32'hFFFF_FFFF, 32'h0,         "FRAME_COUNT reset value");
    reg_expect(A_PACKET_COUNT,  32'hFFFF_FFFF, 32'h0,         "PACKET_COUNT reset value");
    reg_expect(A_DECODE_CYCLES, 32'hFFFF_FFFF, 32'h0,         "DECODE_CYCLES reset value");
    reg_expect(A_DECODE_BITS,   32'hFFFF_FFFF, 32'h0,         "DECODE_BITS reset value");
    reg_expect(A_DECODE_MARGIN, 32'hFFFF_FFFF, NO_MARGIN,     "DECODE_MARGIN reset value");
    reg_expect(A_MEMTEST_CONTROL, 32'hFFFF_FFFF, 32'h0,       "MEMTEST_CONTROL reset value");
    reg_expect(A_MEMTEST_STATUS, 32'hFFFF_FFFF, 32'h0,        "MEMTEST_STATUS reset value");
    reg_expect(A_MEMTEST_FAIL,  32'hFFFF_FFFF, 32'h0,         "MEMTEST_FAIL reset value");
    reg_wait(A_STATUS, 32'hE, 32'hE, 3000.0, "STATUS with every clock running");

    // read and write
    gains = 32'h0000_C3C6;
    check_rw(A_CONTROL,      32'h0000_0001, 32'h0000_0001);
    check_rw(A_CHANNEL_CFG0, 32'hFFFF_FFFF, 32'h8888_8888);
    check_rw(A_CHANNEL_CFG1, 32'hFFFF_FFFF, 32'h8888_8888);
    check_rw(A_CARRIER_FREQ, 32'hFFFF_FFFF, 32'h0);
    check_rw(A_TIMING_STEP,  32'hFFFF_FFFF, 32'h8000_0000);
    check_rw(A_LOOP_GAINS,   32'h0000_FFFF, gains);
    check_rw(A_UW_THRESHOLD, 32'h0000_007F, 32'd58);

    check_ro(A_ID, ID_VALUE);
    check_ro(A_STOP_STATUS, 32'h0);
    check_ro(A_FRAME_COUNT, 32'h0);
    check_ro(A_PACKET_COUNT, 32'h0);
    check_ro(A_DECODE_CYCLES, 32'h0);
    check_ro(A_DECODE_BITS, 32'h0);
    check_ro(A_DECODE_MARGIN, NO_MARGIN);
    check_ro(A_MEMTEST_STATUS, 32'h0);
    check_ro(A_MEMTEST_FAIL, 32'h0);

    // unused addresses read 0 and alias nothing
    unused[0] = 12'h054;  unused[1] = 12'h058;  unused[2] = 12'h07C;  unused[3] = 12'h080;
    unused[4] = 12'h0FC;  unused[5] = 12'h100;  unused[6] = 12'h200;  unused[7] = 12'h410;
    unused[8] = 12'h414;  unused[9] = 12'h808;  unused[10] = 12'hC24; unused[11] = 12'h7FC;
    unused[12] = 12'hFFC; unused[13] = 12'h050;
    for (int i = 0; i < 14; i++) begin
      reg_write32(unused[i], 32'h1234_5678);
      reg_expect(unused[i], 32'hFFFF_FFFF, 32'h0, "unused address");
    end
    reg_expect(A_CHANNEL_CFG0, 32'hFFFF_FFFF, 32'h8888_8888, "CHANNEL_CFG0 after writes to unused addresses");
    reg_expect(A_CHANNEL_CFG1, 32'hFFFF_FFFF, 32'h8888_8888, "CHANNEL_CFG1 after writes to unused addresses");
    reg_expect(A_STOP_REQUEST, 32'hFFFF_FFFF, 32'h0, "STOP_REQUEST after writes to unused addresses");
    reg_expect(A_UW_THRESHOLD, 32'hFFFF_FFFF, 32'd58, "UW_THRESHOLD after writes to unused addresses");

    // core stop handshake, with register traffic while clk_core is stopped
    reg_write32(A_STOP_REQUEST, 32'h1);
    reg_expect(A_STOP_REQUEST, 32'hFFFF_FFFF, 32'h1, "STOP_REQUEST read back");
    reg_wait(A_STOP_STATUS, 32'h3, 32'h1, CORE_ACK_NS, "core stop acknowledge");
    core_run = 1'b0;
    stops[CORE]++;
    #(300.0 * core_period);
    reg_expect(A_STATUS, 32'hC, 32'h8, "STATUS.CORE_ACTIVE while clk_core is stopped");
    reg_write32(A_CHANNEL_CFG0, 32'h1357_9BDF);
    reg_expect(A_CHANNEL_CFG0, 32'hFFFF_FFFF, 32'h1357_9BDF, "CHANNEL_CFG0 written while clk_core is stopped");
    reg_expect(A_STOP_STATUS, 32'hFFFF_FFFF, 32'h1, "STOP_STATUS while clk_core is stopped");
    reg_write32(A_CHANNEL_CFG0, 32'h8888_8888);
    core_run = 1'b1;
    #(50.0 * core_period);
    reg_expect(A_STOP_STATUS, 32'hFFFF_FFFF, 32'h1, "STOP_STATUS after clk_core restarts, request still set");
    reg_write32(A_STOP_REQUEST, 32'h0);
    reg_wait(A_STOP_STATUS, 32'h3, 32'h0, 20000.0, "core restart");
    reg_wait(A_STATUS, 32'hC, 32'hC, 3000.0, "STATUS.CORE_ACTIVE after the restart");
    reg_wait(A_EVENTS, 32'h1 << EV_CORE_RESTARTED, 32'h1 << EV_CORE_RESTARTED, 5000.0,
             "EVENTS.CORE_RESTARTED after a core stop");

    // output stop handshake
    ready_force_high = 1'b1;
    reg_write32(A_STOP_REQUEST, 32'h2);
    reg_wait(A_STOP_STATUS, 32'h3, 32'h2, 20000.0, "output stop acknowledge");
    ready_force_high = 1'b0;
    out_quiet = 1'b1;
    out_run = 1'b0;
    stops[OUT]++;
    #(40.0 * out_period);
    reg_expect(A_STOP_STATUS, 32'hFFFF_FFFF, 32'h2, "STOP_STATUS while clk_out is stopped");
    reg_expect(A_STATUS, 32'hC, 32'h4, "STATUS.OUT_ACTIVE while clk_out is stopped");
    out_run = 1'b1;
    #(5.0 * out_period);
    reg_write32(A_STOP_REQUEST, 32'h0);
    out_quiet = 1'b0;
    reg_wait(A_STOP_STATUS, 32'h3, 32'h0, 20000.0, "output restart");

    // both at once, released in the other order
    ready_force_high = 1'b1;
    reg_write32(A_STOP_REQUEST, 32'h3);
    reg_wait(A_STOP_STATUS, 32'h3, 32'h3, 20000.0, "core and output stop acknowledge");
    ready_force_high = 1'b0;
    out_quiet = 1'b1;
    core_run = 1'b0;
    out_run = 1'b0;
    #(1000.0);
    reg_expect(A_STOP_STATUS, 32'hFFFF_FFFF, 32'h3, "STOP_STATUS with both clocks stopped");
    out_run = 1'b1;
    #(2.0 * out_period);
    reg_write32(A_STOP_REQUEST, 32'h1);
    out_quiet = 1'b0;
    reg_wait(A_STOP_STATUS, 32'h3, 32'h1, 20000.0, "output restart with the core still stopped");
    core_run = 1'b1;
    #(7.0 * core_period);
    reg_write32(A_STOP_REQUEST, 32'h0);
    reg_wait(A_STOP_STATUS, 32'h3, 32'h0, 20000.0, "core restart");

    // a request withdrawn after its acknowledge, with the clock never stopped
    reg_write32(A_STOP_REQUEST, 32'h1);
    reg_wait(A_STOP_STATUS, 32'h3, 32'h1, 20000.0, "core stop acknowledge");
    reg_write32(A_STOP_REQUEST, 32'h0);
    reg_wait(A_STOP_STATUS, 32'h3, 32'h0, 20000.0, "withdrawn core stop");

    // STATUS_CLEAR clears EVENTS and reads back 0. The restart event comes
    // with the status copy, so the clear waits until the copy is surely in.
    reg_wait(A_EVENTS, 32'h1 << EV_CORE_RESTARTED, 32'h1 << EV_CORE_RESTARTED, 5000.0,
             "EVENTS.CORE_RESTARTED after a withdrawn core stop");
    #(STATUS_AGE_NS + 500.0);
    reg_write32(A_CONTROL, 32'h3);
    reg_expect(A_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL after STATUS_CLEAR");
    reg_expect(A_EVENTS, 32'h3F, 32'h0, "EVENTS after STATUS_CLEAR");
    #(STATUS_AGE_NS + 500.0);
    reg_expect(A_EVENTS, 32'h3F, 32'h0, "EVENTS after STATUS_CLEAR and one status age");

    // Test mode opens every clock gate and holds the stop controllers and the
    // sample clock monitor idle. The register map works as before.
    test_mode = 1'b1;
    note("test_mode high with scan_en low and every clock running");
    reg_write32(A_CHANNEL_CFG1, 32'h2468_ACE1);
    reg_expect(A_CHANNEL_CFG1, 32'hFFFF_FFFF, 32'h2468_ACE1, "CHANNEL_CFG1 written in test mode");
    reg_write32(A_CHANNEL_CFG1, 32'h8888_8888);
    reg_write32(A_STOP_REQUEST, 32'h3);
    #(CORE_ACK_NS);
    reg_expect(A_STOP_STATUS, 32'h3, 32'h0, "STOP_STATUS after both stop requests in test mode");
    reg_write32(A_STOP_REQUEST, 32'h0);
    sample_run = 1'b0;
    #(LOSS_CYCLES * core_period + STATUS_AGE_NS + 500.0);
    reg_expect(A_STATUS, 32'h2, 32'h2, "STATUS.SAMPLE_CLOCK_PRESENT with clk_sample stopped in test mode");
    sample_run = 1'b1;
    #(500.0);
    test_mode = 1'b0;
    #(STATUS_AGE_NS + 500.0);
    reg_expect(A_EVENTS, 32'h3F, 32'h0, "EVENTS after the test mode phase");
    reg_expect(A_STOP_STATUS, 32'h3, 32'h0, "STOP_STATUS after the test mode phase");

    reg_read(A_STATUS, data);
    note($sformatf("STATUS %h, slowest acknowledge %0d clk_reg cycles", data, ack_slowest));
  endtask

  // SAMPLE CLOCK LOSS AND FIFO OVERRUN
  task automatic run_sample_loss();
    int lost;
    int overrun;
    realtime last_edge;
    realtime first_edge;
    real declared;
    real returned;
    real least_declared;
    real least_returned;
    real limit;
    int losses;
    int first_repeat;      // found by search after the case's last frame
    int clean;             // stored whole before the second clock loss
    int cut;               // loses its samples
    int marked;            // carries that loss
    int stale;             // its unique word is split by a core stop
    int next_found;
    int packets_per_buffer;
    int hold_channel;
    int written_at_release;
    int written_before;
    logic [31:0] data;

    least_declared = 1.0e9;
    least_returned = 1.0e9;
    lost = frame_total >= 5 ? 1 : 0;
    overrun = lost + 2;
    first_repeat = frame_total;
    clean = first_repeat + 1;
    cut = clean + 1;
    marked = clean + 2;
    stale = 2 * frame_total;
    next_found = stale + 1;
    repeat_case(next_found + 2);
    expect_frames(0, next_found, 1, 0, 1'b1);
    want_present[lost] = 2;
    want_gap[lost] = 2;
    want_gap[lost + 1] = 1;
    want_present[overrun] = 2;
    want_gap[overrun] = 2;
    want_gap[overrun + 1] = 1;
    want_gap[first_repeat] = 1;
    want_present[cut] = 0;
    want_gap[marked] = 1;
    want_present[stale] = 0;
    want_gap[next_found] = 1;

    // The tail of each pass opens a coasted frame, which takes a sequence number.
    for (int f = first_repeat; f <= next_found; f++)
      want_seq[f] = f + 1;

    // The repeats must leave a stretch without a UW ahead of the first
    // repeated frame and ahead of the split UW.
    if (frame_uw[first_repeat] - frame_uw[first_repeat - 1] < FRAME_SAMPLES + 2 * UW_SAMPLES ||
        frame_uw[stale] - frame_uw[stale - 1] < FRAME_SAMPLES + 2 * UW_SAMPLES)
      fail("sample_loss: the case leaves no gap between its last frame and its repeat");
    for (int c = 0; c < 16; c++)
      if (exp_len[clean][c] != exp_len[clean][0] || exp_len[clean][c] == 0)
        fail("sample_loss: the held-output step needs every channel enabled at one rate");
    bring_up();
    write_channels(frame_cfg[0]);
    ready_percent = 90;
    @(posedge clk_sample);
    stream_on = 1'b1;

    // Clock losses in the middle of a frame. A status read may be up to
    // STATUS_AGE_NS old, so the loss is only bounded to 64 core cycles plus
    // that age and one read. The time for the return of edges to show goes
    // through the same copy, and the difference of the two is printed as the
    // estimate of the declaration time.
    limit = LOSS_CYCLES + (STATUS_AGE_NS + (ACK_CYCLES + 3) * reg_period) / core_period;
    wait_samples(frame_uw[lost] + FRAME_SAMPLES / 4);
    losses = 0;
    while (losses < 3) begin
      #($urandom_range(6944) / 100.0);
      sample_run = 1'b0;
      disturbances++;
      #(0.1);
      last_edge = sample_edge;
      reg_wait(A_STATUS, 32'h2, 32'h0, 5000.0, "STATUS.SAMPLE_CLOCK_PRESENT after the clock stops");
      if (!host_seen)
        finish_run();
      declared = (host_when - last_edge) / core_period;
      if (losses == 0)
        reg_expect(A_EVENTS, 32'h1 << EV_SAMPLE_LOSS, 32'h1 << EV_SAMPLE_LOSS, "EVENTS.SAMPLE_CLOCK_LOSS");
      #(1200.0 + $urandom_range(10000) / 10.0);
      sample_run = 1'b1;
      #(0.1);
      first_edge = sample_edge;
      reg_wait(A_STATUS, 32'h2, 32'h2, 5000.0, "STATUS.SAMPLE_CLOCK_PRESENT after the clock returns");
      if (!host_seen)
        finish_run();
      returned = (host_when - first_edge) / core_period;
      note($sformatf("clk_sample loss seen %0.1f core cycles after its last edge, return seen %0.1f cycles after its first",
                     declared, returned));
      if (declared > limit)
        fail($sformatf("sample clock loss seen after %0.1f core cycles, limit %0d plus %0.1f for the status age and a read",
                       declared, LOSS_CYCLES, limit - LOSS_CYCLES));
      if (declared < least_declared)
        least_declared = declared;
      if (returned < least_returned)
        least_returned = returned;
      losses++;
      #(2000.0 + $urandom_range(10000) / 10.0);
    end
    $display("FIGURE sample_loss_seen_cycles %0.1f", least_declared);
    note($sformatf("loss declared about %0.1f core cycles after the last edge (least loss time less least return time)",
                   least_declared - least_returned));
    reg_write32(A_CONTROL, 32'h3);

    // FIFO overrun: the tuner's clock runs fast for 200 samples
    wait_samples(frame_uw[overrun] + 300);
    reg_expect(A_EVENTS, 32'h3, 32'h0, "EVENTS after STATUS_CLEAR, before the overrun");
    note("clk_sample at 20 MHz for 200 samples");
    disturbances++;
    sample_period = 50.0;
    wait_samples(sample_pos + 200);
    sample_period = 69.444;
    reg_wait(A_EVENTS, 32'h1 << EV_FIFO_OVERRUN, 32'h1 << EV_FIFO_OVERRUN, 20000.0, "EVENTS.FIFO_OVERRUN");
    reg_expect(A_EVENTS, 32'h1 << EV_SAMPLE_LOSS, 32'h0, "EVENTS.SAMPLE_CLOCK_LOSS after an overrun with the clock running");

    // OUTPUT HELD ACROSS TWO FRAMES
    // out_ready falls once channel hold_channel of the frame before the
    // first repeat has left. The buffer then takes the rest of that frame,
    // the whole first repeat and all but the last three blocks of the clean
    // frame, so those three blocks still wait when the marked frame is
    // stored. The hold ends before the split UW, which is far enough ahead
    // for the three blocks to finish.
    packets_per_buffer = 512 / (exp_len[clean][0] + 1);
    hold_channel = 15 - (packets_per_buffer - 16 - 13);
    if (hold_channel < 0 || hold_channel > 15)
      fail($sformatf("sample_loss: %0d packets fill the output buffer, too many to hold three blocks back",
                     packets_per_buffer));
    hold_after_frame = first_repeat - 1;
    hold_after_channel = hold_channel;

    // SAMPLE CLOCK LOSS BEHIND A STORED FRAME
    // The clean frame is whole and decoding when the clock stops 64 data
    // symbols into the next frame. The clean frame keeps gap = 0, the cut
    // frame is lost after its UW was counted, and the marked frame carries
    // the flag on every channel.
    wait_samples(frame_uw[cut] - 400);
    reg_write32(A_CONTROL, 32'h3);
    reg_expect(A_EVENTS, 32'h1 << EV_SAMPLE_LOSS, 32'h0, "EVENTS.SAMPLE_CLOCK_LOSS after STATUS_CLEAR");
    wait_sample_edge(frame_uw[cut] + UW_SAMPLES + 128);
    sample_run = 1'b0;
    disturbances++;
    note($sformatf("clk_sample stopped after data symbol 63 of frame %0d; frame %0d ended %0.0f core cycles ago with %0d packets out",
                   cut, clean, ($realtime - frame_end_time[clean]) / core_period, frame_packets[clean]));
    if (frames_ended <= clean)
      fail($sformatf("sample_loss: frame %0d was not whole when the clock stopped", clean));
    reg_wait(A_STATUS, 32'h2, 32'h0, 5000.0, "STATUS.SAMPLE_CLOCK_PRESENT after the clock stops behind a stored frame");
    #(1000.0);
    sample_run = 1'b1;
    reg_wait(A_STATUS, 32'h2, 32'h2, 5000.0, "STATUS.SAMPLE_CLOCK_PRESENT after the clock returns");
    reg_expect(A_EVENTS, 32'h1 << EV_SAMPLE_LOSS, 32'h1 << EV_SAMPLE_LOSS, "EVENTS.SAMPLE_CLOCK_LOSS behind a stored frame");

    wait_samples(frame_uw[marked] + UW_SAMPLES + 200);
    #(STATUS_AGE_NS + 500.0);
    reg_expect(A_FRAME_COUNT, 32'hFFFF_FFFF, marked + 2, "FRAME_COUNT counts the UW of the frame lost after it");

    // The marked frame is stored whole while the clean frame's last blocks
    // wait. PACKET_COUNT now tells how many of the clean frame's packets are
    // written, once the earlier frames' packets are known at the end.
    wait_samples(frame_uw[marked] + FRAME_SAMPLES + 100);
    if (hold_after_frame >= 0)
      fail("sample_loss: out_ready was never held low");
    reg_read(A_PACKET_COUNT, data);
    written_at_release = int'(data);
    ready_hold_low = 1'b0;
    note($sformatf("out_ready released with frame %0d stored; PACKET_COUNT %0d", marked, written_at_release));

    // CORE STOP INSIDE A UNIQUE WORD
    // The request reaches the core with about 24 of the 32 UW symbols at
    // the port, and the clock stays stopped well past the 131 cycles in
    // which the sample FIFO fills. Neither the held samples nor the
    // correlator history may complete the UW after the restart, so no frame
    // is counted until the next true UW. The stop comes while the frame that
    // the tail opened coasts, and the halt aborts it.
    wait_samples(frame_uw[stale] - 200);
    reg_write32(A_CONTROL, 32'h3);
    wait_sample_edge(frame_uw[stale] + 46);
    note($sformatf("core stop requested inside the UW of frame %0d", stale));
    core_stop(FIFO_CYCLES + 60);
    #(STATUS_AGE_NS + 2000.0);
    reg_expect(A_FRAME_COUNT, 32'hFFFF_FFFF, stale + 2, "FRAME_COUNT after a core restart inside a UW");
    reg_expect(A_EVENTS, 32'h1 << EV_CORE_RESTARTED, 32'h1 << EV_CORE_RESTARTED, "EVENTS.CORE_RESTARTED");
    wait_samples(frame_uw[next_found] + UW_SAMPLES + 200);
    #(STATUS_AGE_NS + 500.0);
    reg_expect(A_FRAME_COUNT, 32'hFFFF_FFFF, stale + 3, "FRAME_COUNT after the first UW past the core stop");

    wait_required();

    written_before = 0;
    for (int f = 0; f < clean; f++)
      written_before += frame_packets[f];
    note($sformatf("frame %0d had %0d of its %0d packets written when frame %0d was stored",
                   clean, written_at_release - written_before, frame_packet_count(clean), marked));
    if (written_at_release - written_before >= frame_packet_count(clean))
      fail($sformatf("sample_loss: frame %0d was decoded whole before frame %0d was stored, the gap placement went untested",
                     clean, marked));
    for (int f = clean; f <= next_found; f++)
      note($sformatf("frame %0d: %0d packets, %0d with the gap flag, sequence number %0d",
                     f, frame_packets[f], frame_gaps[f], seq_seen[f]));
  endtask

  // WEAK SIGNAL
  // The case is a weak, noisy signal that the reference model decodes without
  // error. A front-end fault that spoils the soft decisions, or that only
  // shows at a low input level, turns into bit errors and lost frames here,
  // which are held to their bounds.
  task automatic run_weak_signal();
    int last;
    int seq_next;
    int lost;

    start_stream(frame_total);
    loose = 1'b1;
    expect_frames(0, frame_total - 1, 2, 0, 1'b0);
    ready_percent = 100;
    wait_case_end();

    // The tail after the last frame holds no UW and opens a coasted frame, which waits for symbols.
    last = frame_total - 1;
    weak_lost = frames_lost(last);
    seq_next = -1;
    if (frame_packets[last] > 0 && weak_lost == 0) begin
      sync_state(seq_seen[last] + 2, seq_seen[last] + 1, 1'b1, 1'b0, "while the weak case's tail coasts");
      check_events_clear("EVENTS after the weak case");
      seq_next = seq_seen[last] + 2;
    end
    note($sformatf("weak case: %0d frames lost after the first lock, %0d bit errors", weak_lost, bit_errors));

    play_blocker(seq_next);
    lost = weak_lost + frames_lost(frame_total - 1);
    note($sformatf("weak run: %0d frames lost after the first lock of each case, %0d bit errors", lost, bit_errors));
    if (lost > WEAK_FRAMES_LOST)
      fail($sformatf("weak run: %0d frames lost after the first lock, bound %0d", lost, WEAK_FRAMES_LOST));
    if (bit_errors > WEAK_BIT_ERRORS)
      fail($sformatf("weak run: %0d bit errors, bound %0d", bit_errors, WEAK_BIT_ERRORS));
  endtask

  // Waits for the last sample of the case, a status copy, and the last frame's packets.
  task automatic wait_case_end();
    realtime limit;
    wait_samples(sample_count);
    #(STATUS_AGE_NS + 500.0);
    limit = $realtime + 400000.0;
    while (frame_packets[frame_total - 1] < frame_packet_count(frame_total - 1) && $realtime < limit)
      #(1000.0);
  endtask

  // BLOCKER
  // The blocker case is a weak rate-1/2 signal 300 kHz off the nominal carrier, beside a tone 37 dB
  // stronger that the derotator moves to 5.4 MHz, in the stop band of the matched filter. The tone
  // reaches the soft decisions through a filter that is short of taps, and through phase noise of
  // the carrier NCO, which spreads it into the band.
  localparam logic [31:0] BLOCKER_CARRIER = 32'h0555_5555;   // 300 kHz, as the case was generated

  task automatic play_blocker(input int seq_first);
    stream_on = 1'b0;
    @(posedge clk_sample);
    load_case("blocker");
    reset_checker();
    last_packet_frame = -1;
    last_packet_channel = 15;
    sample_pos = 0;
    uws_ended = 0;
    frames_ended = 0;

    // The coasted frame of the last case's tail is aborted when the first UW is found, so the first
    // frame carries the gap. A sequence number below 0 leaves the numbers unchecked.
    expect_frames(0, frame_total - 1, loose ? 2 : 1, 0, 1'b0);
    want_gap[0] = 1;
    if (seq_first >= 0)
      for (int f = 0; f < frame_total; f++)
        want_seq[f] = (seq_first + f) % 128;

    note("blocker case, CARRIER_FREQ set to 300 kHz");
    write_channels(frame_cfg[0]);
    reg_write32(A_CARRIER_FREQ, BLOCKER_CARRIER);
    @(posedge clk_sample);
    stream_on = 1'b1;

    wait_samples(frame_uw[0] + UW_SAMPLES + 200);
    #(STATUS_AGE_NS + 500.0);
    if (seq_first >= 0) begin
      reg_expect(A_FRAME_COUNT, 32'hFFFF_FFFF, seq_first + 1, "FRAME_COUNT after the first UW beside the blocker");
      if (!host_seen)
        finish_run();
    end
    if (loose)
      wait_case_end();
    else
      wait_required();
  endtask

  // FLYWHEEL
  // The flywheel case sets the UW of each frame (FLYWHEEL_CASES in the model). Frame 1 at 47 and
  // frame 2 at 36 miss, and frame 3 at 57 releases frame 2. A fade takes the UWs of frames 4, 5 and
  // 6, the third miss reports UW_LOST, and search finds frame 7. Frame 8 at 40 coasts after that
  // lock, and frame 9 at 48 and half a turn releases it. With UW_THRESHOLD at 40 frame 10 is
  // accepted at 44, and the tail opens one more coasted frame. Every frame opened takes a
  // sequence number, and -1 marks a frame that must be lost.
  int flywheel_seq [0:10] = '{0, -1, 2, 3, -1, -1, -1, 6, 7, 8, 9};

  task automatic run_flywheel();
    start_stream(frame_total);
    ready_percent = 90;
    if (frame_total != 11)
      fail($sformatf("flywheel case has %0d frames, the run expects 11", frame_total));
    for (int f = 0; f < frame_total && f < 11; f++)
      if (flywheel_seq[f] < 0)
        want_present[f] = 0;
      else
        want_seq[f] = flywheel_seq[f];
    want_gap[2] = 1;
    want_gap[7] = 1;

    after_uw(0);
    sync_state(1, 0, 1'b1, 1'b0, "after frame 0");
    after_uw(1);
    sync_state(2, 1, 1'b1, 1'b0, "after the miss at frame 1");
    after_uw(2);
    sync_state(3, 2, 1'b1, 1'b0, "after the second miss in a row at frame 2");
    after_uw(3);
    sync_state(4, 3, 1'b1, 1'b0, "after frame 3 at 57");
    after_uw(4);
    sync_state(5, 4, 1'b1, 1'b0, "after the first UW in the fade");
    after_uw(5);
    sync_state(6, 5, 1'b1, 1'b0, "after the second UW in the fade");

    // UW_LOST with the third miss in a row, and not before
    wait_samples(frame_uw[6] + UW_SAMPLES - 40);
    sync_expect(A_EVENTS, 32'h1 << EV_UW_LOST, 32'h0, "EVENTS.UW_LOST before the third UW in the fade");
    reg_wait(A_EVENTS, 32'h1 << EV_UW_LOST, 32'h1 << EV_UW_LOST, 20000.0, "EVENTS.UW_LOST at the third UW in the fade");
    if (host_seen)
      flywheel_passed++;
    #(STATUS_AGE_NS + 500.0);
    sync_state(6, 5, 1'b0, 1'b1, "after UW_LOST");
    reg_write32(A_CONTROL, 32'h3);

    after_uw(7);
    sync_state(7, 6, 1'b1, 1'b0, "after the relock at frame 7");
    after_uw(8);
    sync_state(8, 7, 1'b1, 1'b0, "after the miss at frame 8, the first since the relock");

    // output reset inside a packet of frame 7 while frame 8 coasts
    want_present[7] = 2;
    want_gap[8] = 2;
    out_reset_in_packet(7);

    // UW_THRESHOLD at 40 from frame 9's decision to frame 10's
    after_uw(9);
    sync_state(9, 8, 1'b1, 1'b0, "after frame 9 at 48 and half a turn");
    reg_write32(A_UW_THRESHOLD, 32'd40);
    after_uw(10);
    sync_state(10, 9, 1'b1, 1'b0, "after frame 10 at 44 with UW_THRESHOLD at 40");
    reg_write32(A_UW_THRESHOLD, 32'd58);

    wait_case_end();
    sync_state(11, 10, 1'b1, 1'b0, "while the tail coasts");
    wait_required();
  endtask

  // RUN
  localparam int RUNS = 12;
  string  run_names [0:RUNS-1] = '{"workload", "rates", "stop_restart", "reset_core", "reset_sample", "flywheel",
                                   "reset_reg", "config_midframe", "backpressure", "registers", "sample_loss",
                                   "weak_signal"};
  string  run_cases [0:RUNS-1] = '{"workload", "rates", "stop", "reset_coast", "reset_coast", "flywheel",
                                   "reset_coast", "config_coast", "workload", "reset_coast", "stop", "weak"};
  int     run_id = -1;
  bit     go = 1'b0;
  string  test_name = "workload";
  realtime watchdog_ns = 2.0e6;
  bit     needs_packets = 1'b1;

  event run_over;

  // Ends the run from any process: the closing checks run once, below.
  task automatic finish_run();
    -> run_over;
    forever
      #(1.0e6);
  endtask

  initial begin
    @(run_over);
    if (!loose && rx_open && find_prefix() < 0 && rx_len > 0)
      report_mismatch();
    if (needs_packets) begin
      void'(required_missing());
      if (packets_total == 0)
        fail("no packet was received");
      else if (rate_checks == 0)
        fail("the presentation rate was never checked inside a packet");
    end
    $display("packets %0d (%0d with the gap flag), bytes %0d, slowest acknowledge %0d clk_reg cycles",
             packets_total, packets_with_gap, bytes_total, ack_slowest);
    $display("presentation rate checked after %0d transfers inside packets", rate_checks);
    $display("DECODE_MARGIN compared with the previous read %0d times", margin_reads);
    $display("FIGURE cycles %0d", core_cycles);
    if (needs_packets && packets_total > 0) begin
      $display("FIGURE uw_frames_lost %0d", weak_lost + frames_lost(frames_known - 1));
      $display("FIGURE unconfirmed_packets %0d", unconfirmed);
    end
    if (test_name == "weak_signal")
      $display("FIGURE weak_bit_errors %0d", bit_errors);
    if (test_name == "flywheel")
      $display("FIGURE flywheel_checks %0d", flywheel_passed);
    if (memtest_taken > 0)
      $display("memory tests run: %0d", memtest_taken);
    if (memtest_report != "")
      $display("%s", memtest_report);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      $error("BENCH FAIL");
    end
    $finish;
  end

  initial begin : main
    real period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    reset_checker();

    case (test_name)
      "workload":        watchdog_ns = 2.0e6;
      "backpressure":    watchdog_ns = 3.0e6;
      "sample_loss":     watchdog_ns = 4.0e6;
      "registers":       watchdog_ns = 3.0e6;
      "weak_signal":     watchdog_ns = 3.0e6;
      "config_midframe": watchdog_ns = 3.0e6;
      "flywheel":        watchdog_ns = 6.0e6;
      default:           watchdog_ns = 2.0e6;
    endcase
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    note($sformatf("run %s, clk_core period %0.4f ns", test_name, core_period));
    run_id = 0;
    for (int i = 0; i < RUNS; i++)
      if (test_name == run_names[i])
        run_id = i + 1;
    if (run_id == 0) begin
      fail($sformatf("unknown run %s", test_name));
      finish_run();
    end
    needs_packets = run_cases[run_id - 1] != "";
    if (needs_packets)
      load_case(run_cases[run_id - 1]);
    go = 1'b1;
  end

  // Each run is a process of its own, which keeps the simulator's code for
  // any one process small.
  initial begin
    wait (go);
    if (run_id == 1) begin
      run_workload();
      #(2000.0);
      finish_run();
    end
  end

  initial begin
    wait (go);
    if (run_id == 2) begin
      run_rates();
      #(2000.0);
      finish_run();
    end
  end

  initial begin
    wait (go);
    if (run_id == 3) begin
      run_stop_restart();
      memtest_stop_restart();
      #(2000.0);
      finish_run();
    end
  end

  initial begin
    wait (go);
    if (run_id == 4) begin
      run_reset_core();
      memtest_reset_core();
      #(2000.0);
      finish_run();
    end
  end

  initial begin
    wait (go);
    if (run_id == 5) begin
      run_reset_sample();
      memtest_reset_sample();
      #(2000.0);
      finish_run();
    end
  end

  initial begin
    wait (go);
    if (run_id == 6) begin
      run_flywheel();
      memtest_reset_out();
      #(2000.0);
      finish_run();
    end
  end

  initial begin
    wait (go);
    if (run_id == 7) begin
      run_reset_reg();
      memtest_reset_reg();
      #(2000.0);
      finish_run();
    end
  end

  initial begin
    wait (go);
    if (run_id == 8) begin
      run_config_midframe();
      #(2000.0);
      finish_run();
    end
  end

  initial begin
    wait (go);
    if (run_id == 9) begin
      run_backpressure();
      #(2000.0);
      finish_run();
    end
  end

  initial begin
    wait (go);
    if (run_id == 10) begin
      run_registers();
      memtest_registers();
      #(2000.0);
      finish_run();
    end
  end

  initial begin
    wait (go);
    if (run_id == 11) begin
      run_sample_loss();
      #(2000.0);
      finish_run();
    end
  end

  initial begin
    wait (go);
    if (run_id == 12) begin
      run_weak_signal();
      #(2000.0);
      finish_run();
    end
  end

endmodule
