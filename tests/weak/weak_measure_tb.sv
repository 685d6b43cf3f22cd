`timescale 1ns/1ps

module weak_measure_tb;

  localparam int MAX_SAMPLES = 262144;
  localparam int MAX_FRAMES  = 64;
  localparam real DRAIN_NS   = 800000.0;   // decoding runs a frame behind, 289 us a frame

  localparam logic [11:0] A_CHANNEL_CFG0 = 12'h010;
  localparam logic [11:0] A_CHANNEL_CFG1 = 12'h014;

  // CLOCKS
  logic clk_core   = 1'b0;
  logic clk_sample = 1'b0;
  logic clk_out    = 1'b0;
  logic clk_reg    = 1'b0;

  initial begin
    #1.37;
    forever begin
      clk_core = 1'b1;
      #4.2459;
      clk_core = 1'b0;
      #4.2459;
    end
  end

  initial begin
    #7.77;
    forever begin
      clk_sample = 1'b1;
      #34.722;
      clk_sample = 1'b0;
      #34.722;
    end
  end

  initial begin
    #3.11;
    forever begin
      clk_out = 1'b1;
      #18.5185;
      clk_out = 1'b0;
      #18.5185;
    end
  end

  initial begin
    #11.53;
    forever begin
      clk_reg = 1'b1;
      #10.0;
      clk_reg = 1'b0;
      #10.0;
    end
  end

  // DESIGN
  logic        rst_core_n   = 1'b0;
  logic        rst_sample_n = 1'b0;
  logic        rst_out_n    = 1'b0;
  logic        rst_reg_n    = 1'b0;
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
  wire  [7:0]  scan_out;

  wigeon_demod dut (
    .clk_core     (clk_core),
    .clk_sample   (clk_sample),
    .clk_out      (clk_out),
    .clk_reg      (clk_reg),
    .rst_core_n   (rst_core_n),
    .rst_sample_n (rst_sample_n),
    .rst_out_n    (rst_out_n),
    .rst_reg_n    (rst_reg_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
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

  // CASE FILES
  logic [23:0] sample_mem [0:MAX_SAMPLES-1];
  logic [63:0] frame_mem  [0:2*MAX_FRAMES-1];
  int          sample_count = 0;
  string       samples_path;
  string       frames_path;
  string       log_path;
  int          log_file;

  // SAMPLE SOURCE
  bit stream_on = 1'b0;
  int sample_pos = 0;

  always @(posedge clk_sample) begin
    if (stream_on && sample_pos < sample_count) begin
      sample_i <= sample_mem[sample_pos][9:0];
      sample_q <= sample_mem[sample_pos][19:10];
      sample_valid <= 1'b1;
      sample_pos = sample_pos + 1;
    end else begin
      sample_valid <= 1'b0;
      sample_i <= 10'd0;
      sample_q <= 10'd0;
    end
  end

  // SYNCHRONIZER LOG
  // Every line carries the index of the newest symbol that has entered the correlator. A
  // decision is taken three cycles after its symbol, and symbols come at least eight cycles
  // apart, so the index at a decision is that of the last symbol of the scored word. Frame
  // starts are logged from frame_start, because in release 1.3 a frame also opens on a unique
  // word below the threshold. A start after an abort comes two cycles after its decision.
  int symbol = -1;
  bit halt_before = 1'b0;

  always @(posedge clk_core) begin
    if (log_file != 0) begin
      if (dut.u_demod.u_frame_sync.in_valid) begin
        symbol++;
        $fdisplay(log_file, "S %0d %0d %0d %0d", symbol, dut.u_demod.u_frame_sync.in_i,
                  dut.u_demod.u_frame_sync.in_q, dut.u_demod.u_frame_sync.halt);
      end
      if (dut.u_demod.u_frame_sync.decide && !dut.u_demod.u_frame_sync.halt) begin
        if (dut.u_demod.u_frame_sync.frame_lock)
          $fdisplay(log_file, "D %0d %0d %0d %0d %0d", symbol, dut.u_demod.u_frame_sync.best_score,
                    dut.u_demod.u_frame_sync.best_rotation, dut.u_demod.u_frame_sync.score_0,
                    dut.u_demod.u_frame_sync.score_1);
        if (dut.u_demod.u_frame_sync.found)
          $fdisplay(log_file, "L %0d %0d %0d %0d", symbol, dut.u_demod.u_frame_sync.best_score,
                    dut.u_demod.u_frame_sync.best_rotation, dut.u_demod.u_frame_sync.frame_count[6:0]);
      end
      if (dut.u_demod.u_frame_sync.uw_lost)
        $fdisplay(log_file, "U %0d", symbol);
      if (dut.u_demod.u_frame_sync.frame_end)
        $fdisplay(log_file, "E %0d", symbol);
      if (dut.u_demod.u_frame_sync.frame_abort)
        $fdisplay(log_file, "A %0d", symbol);
      if (dut.u_demod.u_frame_sync.frame_start)
        $fdisplay(log_file, "F %0d %0d %0d", symbol, dut.u_demod.u_frame_sync.descriptor_status[6:0],
                  dut.u_demod.u_frame_sync.rotation);
      if (dut.u_demod.u_frame_sync.halt && !halt_before)
        $fdisplay(log_file, "H %0d", symbol);
      halt_before = dut.u_demod.u_frame_sync.halt;
      if (dut.u_demod.u_frame_sync.sym_valid)
        $fdisplay(log_file, "W %0d %0d %0d", dut.u_demod.u_frame_sync.sym_index,
                  dut.u_demod.u_frame_sync.sym_data[3:0], dut.u_demod.u_frame_sync.sym_data[7:4]);
    end
  end

  // OUTPUT PORT
  int bytes_seen = 0;

  always @(posedge clk_out) begin
    if (rst_out_n && out_valid === 1'b1 && out_ready === 1'b1) begin
      $fdisplay(log_file, "B %0d %0d %0d", out_sop, out_channel, out_data);
      bytes_seen++;
    end
  end

  // REGISTER PORT
  task automatic reg_write32(input logic [11:0] addr, input logic [31:0] data);
    int cycles;
    @(posedge clk_reg);
    #1.0;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = addr;
    reg_wdata = data;
    cycles = 0;
    do begin
      @(posedge clk_reg);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 200);
    #1.0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    if (cycles >= 200)
      $fatal(1, "weak-measure: no acknowledge for the write of address %h", addr);
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("samples=%s", samples_path) || !$value$plusargs("frames=%s", frames_path)
        || !$value$plusargs("log=%s", log_path))
      $fatal(1, "weak-measure: +samples, +frames and +log are needed");
    for (int i = 0; i < MAX_SAMPLES; i++)
      sample_mem[i] = '1;
    for (int i = 0; i < 2 * MAX_FRAMES; i++)
      frame_mem[i] = '1;
    $readmemh(samples_path, sample_mem);
    $readmemh(frames_path, frame_mem);
    while (sample_count < MAX_SAMPLES && sample_mem[sample_count] !== '1)
      sample_count++;
    if (sample_count == 0 || frame_mem[1] === '1)
      $fatal(1, "weak-measure: %s or %s is empty", samples_path, frames_path);
    log_file = $fopen(log_path, "w");
    if (log_file == 0)
      $fatal(1, "weak-measure: cannot write %s", log_path);
    $fdisplay(log_file, "N %s %0d", samples_path, sample_count);

    #(320.0);
    rst_reg_n = 1'b1;
    #(13.0);
    rst_out_n = 1'b1;
    #(13.0);
    rst_core_n = 1'b1;
    #(13.0);
    rst_sample_n = 1'b1;
    #(200.0);
    out_ready = 1'b1;
    reg_write32(A_CHANNEL_CFG0, frame_mem[1][31:0]);
    reg_write32(A_CHANNEL_CFG1, frame_mem[1][63:32]);
    #(2000.0);
    @(posedge clk_sample);
    stream_on = 1'b1;

    wait (sample_pos == sample_count);
    #(DRAIN_NS);
    $fdisplay(log_file, "C %0d %0d %0d", dut.u_demod.u_frame_sync.frame_count, bytes_seen, symbol + 1);
    $fclose(log_file);
    $display("weak-measure: %0d samples, %0d symbols, %0d output bytes, FRAME_COUNT %0d", sample_count,
             symbol + 1, bytes_seen, dut.u_demod.u_frame_sync.frame_count);
    $finish;
  end

endmodule
