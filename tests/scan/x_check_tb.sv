`timescale 1ns/1ps

module x_check_tb;

  localparam real CORE_PERIOD   = 8.4918;
  localparam real SAMPLE_PERIOD = 69.444;
  localparam real OUT_PERIOD    = 37.037;
  localparam real REG_PERIOD    = 20.0;
  localparam real RESET_NS      = 700.0;    // ten sample periods
  localparam real QUIET_NS      = 5000.0;
  localparam int  SETTLE_CYCLES = 4;        // own-domain cycles from reset release to the first check
  localparam int  ACK_CYCLES    = 16;
  localparam int  REPORT_LIMIT  = 10;

  // CLOCKS
  // The four clocks start at unrelated phases, as the asynchronous sources would.
  logic clk_core;
  logic clk_sample;
  logic clk_out;
  logic clk_reg;

  initial begin
    clk_core = 1'b0;
    #1.37;
    forever begin
      clk_core = 1'b1;
      #(CORE_PERIOD / 2.0);
      clk_core = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    clk_sample = 1'b0;
    #7.77;
    forever begin
      clk_sample = 1'b1;
      #(SAMPLE_PERIOD / 2.0);
      clk_sample = 1'b0;
      #(SAMPLE_PERIOD / 2.0);
    end
  end

  initial begin
    clk_out = 1'b0;
    #3.11;
    forever begin
      clk_out = 1'b1;
      #(OUT_PERIOD / 2.0);
      clk_out = 1'b0;
      #(OUT_PERIOD / 2.0);
    end
  end

  initial begin
    clk_reg = 1'b0;
    #11.53;
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  // DESIGN
  logic        resets_n;
  logic [11:0] reg_addr;
  logic        reg_req;
  wire  [7:0]  scan_out;
  wire  [7:0]  out_data;
  wire         out_sop;
  wire  [3:0]  out_channel;
  wire         out_valid;
  wire  [31:0] reg_rdata;
  wire         reg_ack;

  wigeon_demod dut (
    .clk_core     (clk_core),
    .clk_sample   (clk_sample),
    .clk_out      (clk_out),
    .clk_reg      (clk_reg),
    .rst_core_n   (resets_n),
    .rst_sample_n (resets_n),
    .rst_out_n    (resets_n),
    .rst_reg_n    (resets_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out),
    .sample_i     (10'd0),
    .sample_q     (10'd0),
    .sample_valid (1'b0),
    .out_data     (out_data),
    .out_sop      (out_sop),
    .out_channel  (out_channel),
    .out_valid    (out_valid),
    .out_ready    (1'b1),
    .reg_addr     (reg_addr),
    .reg_wdata    (32'd0),
    .reg_req      (reg_req),
    .reg_write    (1'b0),
    .reg_rdata    (reg_rdata),
    .reg_ack      (reg_ack)
  );

  // CHECKS
  // out_sop marks a packet's first byte and has a reset, so it is checked at all times.
  // out_data and out_channel are payload, held with the byte, so they are checked only
  // while out_valid is 1. reg_rdata is checked while reg_ack is 1.
  logic released = 1'b0;
  int   out_cycles = 0;
  int   reg_cycles = 0;
  int   out_samples = 0;
  int   reg_samples = 0;
  int   bytes_seen = 0;
  int   acks_seen = 0;
  int   errors = 0;

  function automatic void unknown(string signal, logic [31:0] value, string clock, int cycles);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("x-check: %s = %0h at %0.3f ns, %0d %s cycles after reset release", signal, value, $realtime, cycles,
               clock);
  endfunction

  always @(posedge clk_out) if (released) out_cycles <= out_cycles + 1;
  always @(posedge clk_reg) if (released) reg_cycles <= reg_cycles + 1;

  always @(clk_out or out_valid or out_data or out_sop or out_channel) begin
    if (out_cycles >= SETTLE_CYCLES) begin
      out_samples++;
      if ($isunknown(out_valid)) unknown("out_valid", 32'(out_valid), "clk_out", out_cycles);
      if ($isunknown(out_sop)) unknown("out_sop", 32'(out_sop), "clk_out", out_cycles);
      if (out_valid === 1'b1) begin
        bytes_seen++;
        if ($isunknown(out_data)) unknown("out_data", 32'(out_data), "clk_out", out_cycles);
        if ($isunknown(out_channel)) unknown("out_channel", 32'(out_channel), "clk_out", out_cycles);
      end
    end
  end

  always @(clk_reg or reg_ack or reg_rdata) begin
    if (reg_cycles >= SETTLE_CYCLES) begin
      reg_samples++;
      if ($isunknown(reg_ack)) unknown("reg_ack", 32'(reg_ack), "clk_reg", reg_cycles);
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) unknown("reg_rdata", reg_rdata, "clk_reg", reg_cycles);
    end
  end

  // REGISTER READS
  // The host holds reg_req until reg_ack and then drops it for a cycle.
  task automatic read_register(logic [11:0] address);
    int waited = 0;

    @(negedge clk_reg);
    reg_addr = address;
    reg_req  = 1'b1;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_CYCLES);
    if (reg_ack === 1'b1) begin
      acks_seen++;
      $display("x-check: read 0x%03h = %h", address, reg_rdata);
    end else begin
      errors++;
      $display("x-check: no reg_ack within %0d clk_reg cycles of a read of 0x%03h", ACK_CYCLES, address);
    end
    reg_req = 1'b0;
    @(negedge clk_reg);
  endtask

  // SEQUENCE
  initial begin
    resets_n = 1'b0;
    reg_addr = 12'd0;
    reg_req  = 1'b0;

    #(RESET_NS);
    resets_n = 1'b1;
    released = 1'b1;

    #(QUIET_NS);
    for (int address = 'h000; address <= 'h044; address += 4) read_register(12'(address));

    $display("x-check: out_valid sampled %0d times from %0d clk_out cycles after reset release, %0d bytes",
             out_samples, SETTLE_CYCLES, bytes_seen);
    $display("x-check: reg_ack sampled %0d times from %0d clk_reg cycles after reset release, %0d reads acknowledged",
             reg_samples, SETTLE_CYCLES, acks_seen);
    if (out_samples == 0 || reg_samples == 0) begin
      errors++;
      $display("x-check: an output was never sampled");
    end
    if (errors != 0) $error("x-check: FAIL, %0d errors", errors);
    else $display("x-check: PASS");
    $finish;
  end

endmodule
