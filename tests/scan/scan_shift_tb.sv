`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS       = 8;
  localparam int CLOCKS       = 4;       // clk_core, clk_sample, clk_out, clk_reg
  localparam int MAX_LENGTH   = 16384;
  localparam int HEADER_BITS  = 8;       // marker one, three zeros, chain index
  localparam int TAIL_BITS    = 16;      // walking one, then zeros
  localparam int REPORT_LIMIT = 4;
  localparam real PERIOD      = 40.0;

  // SHIFT CLOCKS
  // Each running clock rises once in every 40 ns shift cycle, 4, 8, 12 and 16 ns into it.
  // Scan inputs change and outputs are sampled at the start of the cycle, clear of every edge.
  logic [CLOCKS-1:0] shift_clock;

  task automatic shift_cycle(logic [CLOCKS-1:0] running);
    #4.0;
    for (int clock = 0; clock < CLOCKS; clock++) begin
      shift_clock[clock] = running[clock];
      #4.0;
    end
    #4.0;
    for (int clock = 0; clock < CLOCKS; clock++) begin
      shift_clock[clock] = 1'b0;
      #4.0;
    end
  endtask

  // DESIGN
  logic                test_mode;
  logic                scan_en;
  logic [CHAINS-1:0]   scan_in;
  wire  [CHAINS-1:0]   scan_out;

  wigeon_demod dut (
    .clk_core     (shift_clock[0]),
    .clk_sample   (shift_clock[1]),
    .clk_out      (shift_clock[2]),
    .clk_reg      (shift_clock[3]),
    .rst_core_n   (1'b1),
    .rst_sample_n (1'b1),
    .rst_out_n    (1'b1),
    .rst_reg_n    (1'b1),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .sample_i     (10'd0),
    .sample_q     (10'd0),
    .sample_valid (1'b0),
    .out_data     (),
    .out_sop      (),
    .out_channel  (),
    .out_valid    (),
    .out_ready    (1'b1),
    .reg_addr     (12'd0),
    .reg_wdata    (32'd0),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_rdata    (),
    .reg_ack      ()
  );

  // MEMORY ENABLES
  // Shifting must neither read nor write an SRAM, so every memory enable and every self-test
  // enable stays low in shift mode. The names are those of the netlist's macros, which the
  // compact derivative's design file selects by its define.
`ifdef WIGEON_COMPACT
  wire [11:0] memory_enables = {
    dut.\u_deint.store.u_macro .A_MEN, dut.\u_deint.store.u_macro .A_BIST_EN, dut.\u_deint.store.u_macro .A_BIST_MEN,
    dut.\u_viterbi.survivors.u_macro .A_MEN, dut.\u_viterbi.survivors.u_macro .A_BIST_EN,
    dut.\u_viterbi.survivors.u_macro .A_BIST_MEN,
    dut.\u_outbuf.ram.u_macro .A_MEN, dut.\u_outbuf.ram.u_macro .A_BIST_EN, dut.\u_outbuf.ram.u_macro .A_BIST_MEN,
    dut.\u_outbuf.ram.u_macro .B_MEN, dut.\u_outbuf.ram.u_macro .B_BIST_EN, dut.\u_outbuf.ram.u_macro .B_BIST_MEN
  };
`else
  wire [23:0] memory_enables = {
    dut.\u_deint.bank0.u_macro .A_MEN, dut.\u_deint.bank0.u_macro .A_BIST_EN, dut.\u_deint.bank0.u_macro .A_BIST_MEN,
    dut.\u_deint.bank1.u_macro .A_MEN, dut.\u_deint.bank1.u_macro .A_BIST_EN, dut.\u_deint.bank1.u_macro .A_BIST_MEN,
    dut.\u_deint.bank2.u_macro .A_MEN, dut.\u_deint.bank2.u_macro .A_BIST_EN, dut.\u_deint.bank2.u_macro .A_BIST_MEN,
    dut.\u_deint.bank3.u_macro .A_MEN, dut.\u_deint.bank3.u_macro .A_BIST_EN, dut.\u_deint.bank3.u_macro .A_BIST_MEN,
    dut.\u_viterbi.survivor0.u_macro .A_MEN, dut.\u_viterbi.survivor0.u_macro .A_BIST_EN,
    dut.\u_viterbi.survivor0.u_macro .A_BIST_MEN,
    dut.\u_viterbi.survivor1.u_macro .A_MEN, dut.\u_viterbi.survivor1.u_macro .A_BIST_EN,
    dut.\u_viterbi.survivor1.u_macro .A_BIST_MEN,
    dut.\u_outbuf.ram.u_macro .A_MEN, dut.\u_outbuf.ram.u_macro .A_BIST_EN, dut.\u_outbuf.ram.u_macro .A_BIST_MEN,
    dut.\u_outbuf.ram.u_macro .B_MEN, dut.\u_outbuf.ram.u_macro .B_BIST_EN, dut.\u_outbuf.ram.u_macro .B_BIST_MEN
  };
`endif
  int enable_faults;

  // CHAIN LIST
  string clock_names [CLOCKS] = '{"clk_core", "clk_sample", "clk_out", "clk_reg"};
  int    chain_clock  [CHAINS];
  int    chain_length [CHAINS];
  int    pattern_bits [CHAINS];
  int    stream_bits  [CHAINS];

  task automatic read_chain_list();
    string path;
    int    file;
    int    index;
    int    clock;
    int    length;
    int    extra;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan-check: no chain list given (+chains=FILE)");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan-check: cannot open %s", path);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d %d\n", index, clock, length) != 3)
        $fatal(1, "scan-check: %s has no line for chain %0d", path, chain);
      if (index != chain || clock < 0 || clock >= CLOCKS || length < 1 || length > MAX_LENGTH)
        $fatal(1, "scan-check: %s: bad line for chain %0d (%0d %0d %0d)", path, chain, index, clock, length);
      chain_clock[chain]  = clock;
      chain_length[chain] = length;
      pattern_bits[chain] = 4 * ((length + 3) / 4);
      stream_bits[chain]  = HEADER_BITS + pattern_bits[chain] + TAIL_BITS;
    end
    if ($fscanf(file, "%d", extra) == 1) $fatal(1, "scan-check: %s lists more than %0d chains", path, CHAINS);
    $fclose(file);
  endtask

  // SHIFT PATTERN
  // The marker one comes first, so that the shift count at which it leaves the chain is
  // the chain's length while the flops behind it still hold X. The chain index follows,
  // so that two crossed chains cannot pass.
  function automatic logic stream_bit(int chain, int bit_index);
    if (bit_index == 0) return 1'b1;
    if (bit_index < 4) return 1'b0;
    if (bit_index < HEADER_BITS) return 1'((chain >> (HEADER_BITS - 1 - bit_index)) & 1);
    bit_index -= HEADER_BITS;
    if (bit_index < pattern_bits[chain]) return 1'(bit_index % 4 >= 2);
    bit_index -= pattern_bits[chain];
    return 1'(bit_index == 0);
  endfunction

  // SHIFT AND COMPARE
  string pass_label;
  int    failed;
  int    measured   [CHAINS];
  int    mismatches [CHAINS];
  int    compared   [CHAINS];

  task automatic observe(int chain, int shifts, logic value);
    int   expected_index = shifts - chain_length[chain];
    logic expected;

    if (measured[chain] < 0 && value === 1'b1) measured[chain] = shifts;
    if (expected_index < 0 || expected_index >= stream_bits[chain]) return;

    expected = stream_bit(chain, expected_index);
    compared[chain]++;
    if (value !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= REPORT_LIMIT)
        $display("scan-check: %s, chain %0d after %0d shift clocks: scan_out[%0d] = %b, expected %b (pattern bit %0d)",
                 pass_label, chain, shifts, chain, value, expected, expected_index);
    end
  endtask

  // Only the clocks in running toggle, so a flop on a foreign clock breaks its chain. Every
  // chain starts a pass holding X or zeros, so its marker is the first one out.
  task automatic shift_pass(string label, logic [CLOCKS-1:0] running);
    int cycles = 0;

    pass_label = label;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain]   = -1;
      mismatches[chain] = 0;
      compared[chain]   = 0;
      if (running[chain_clock[chain]] && chain_length[chain] + stream_bits[chain] > cycles)
        cycles = chain_length[chain] + stream_bits[chain];
    end

    for (int shifts = 0; shifts <= cycles; shifts++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (running[chain_clock[chain]]) begin
          observe(chain, shifts, scan_out[chain]);
          scan_in[chain] = (shifts < stream_bits[chain]) ? stream_bit(chain, shifts) : 1'b0;
        end
      end
      shift_cycle(running);
      if (memory_enables !== '0) begin
        enable_faults++;
        if (enable_faults <= REPORT_LIMIT)
          $display("scan-check: %s, after %0d shift clocks: memory enables %b, expected all low",
                   label, shifts, memory_enables);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!running[chain_clock[chain]]) continue;
      if (measured[chain] < 0) begin
        $display("scan-check: %s, chain %0d (%s) FAILED: no marker at scan_out[%0d] within %0d shift clocks, the chain is broken",
                 label, chain, clock_names[chain_clock[chain]], chain, cycles);
        failed++;
      end else if (measured[chain] != chain_length[chain]) begin
        $display("scan-check: %s, chain %0d (%s) FAILED: %0d flops from scan_in[%0d] to scan_out[%0d], the chain list has %0d (%s)",
                 label, chain, clock_names[chain_clock[chain]], measured[chain], chain, chain, chain_length[chain],
                 measured[chain] < chain_length[chain] ? "too short" : "too long");
        failed++;
      end else if (mismatches[chain] != 0) begin
        $display("scan-check: %s, chain %0d (%s) FAILED: %0d flops, %0d of %0d pattern bits wrong",
                 label, chain, clock_names[chain_clock[chain]], chain_length[chain], mismatches[chain], compared[chain]);
        failed++;
      end else begin
        $display("scan-check: %s, chain %0d (%s) passed: %0d flops, %0d pattern bits out intact",
                 label, chain, clock_names[chain_clock[chain]], chain_length[chain], compared[chain]);
      end
    end
  endtask

  // SHIFT MODE
  // All four clocks shift together first. Each clock then shifts its own chains alone.
  initial begin
    shift_clock = '0;
    test_mode   = 1'b1;
    scan_en     = 1'b1;
    scan_in     = '0;
    failed      = 0;
    enable_faults = 0;
    read_chain_list();

    #(PERIOD);
    shift_pass("all clocks", '1);
    for (int clock = 0; clock < CLOCKS; clock++)
      shift_pass($sformatf("%s alone", clock_names[clock]), CLOCKS'(1) << clock);

    if (enable_faults != 0) begin
      $display("scan-check: FAILED: a memory or self-test enable was high in %0d shift clocks", enable_faults);
      failed++;
    end else begin
      $display("scan-check: every memory and self-test enable stayed low in every shift clock");
    end
    if (failed != 0) $error("scan-check: FAIL, %0d chain checks failed", failed);
    else $display("scan-check: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
