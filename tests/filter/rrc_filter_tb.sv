`timescale 1ns/1ps

module rrc_filter_tb;

  localparam real CORE_PERIOD   = 8.4918;
  localparam int  MAX_SAMPLES   = 4096;
  localparam int  LATENCY_LIMIT = 16;     // core cycles from a sample to its output
  localparam int  REPORT_LIMIT  = 10;

  // CLOCK AND DESIGN
  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               clear = 1'b0;
  logic               in_valid = 1'b0;
  logic signed [11:0] in_i = '0;
  logic signed [11:0] in_q = '0;
  wire                out_valid;
  wire signed [11:0]  out_i;
  wire signed [11:0]  out_q;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  rrc_filter dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .clear     (clear),
    .in_valid  (in_valid),
    .in_i      (in_i),
    .in_q      (in_q),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q)
  );

  // VECTORS
  int clear_before [MAX_SAMPLES];
  int gap          [MAX_SAMPLES];
  int sample_i     [MAX_SAMPLES];
  int sample_q     [MAX_SAMPLES];
  int expected_i   [MAX_SAMPLES];
  int expected_q   [MAX_SAMPLES];
  int count = 0;

  task automatic load_vectors();
    string path;
    string line;
    int    file;

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "filter-check: no vector file given (+vectors=FILE)");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "filter-check: cannot open %s", path);
    while ($fgets(line, file) != 0) begin
      if (count == MAX_SAMPLES) $fatal(1, "filter-check: %s holds more than %0d samples", path, MAX_SAMPLES);
      if ($sscanf(line, "%d %d %d %d %d %d", clear_before[count], gap[count], sample_i[count], sample_q[count],
                  expected_i[count], expected_q[count]) != 6)
        $fatal(1, "filter-check: %s:%0d: cannot parse '%s'", path, count + 1, line);
      if (gap[count] < 8) $fatal(1, "filter-check: %s:%0d: samples closer than 8 cycles", path, count + 1);
      count++;
    end
    $fclose(file);
    if (count == 0) $fatal(1, "filter-check: %s holds no samples", path);
  endtask

  // OUTPUT COMPARE
  // Inputs change and outputs are read on the falling edge, away from the gated clocks.
  int received = 0;
  int errors = 0;

  always @(negedge clk) begin
    if (out_valid) begin
      if (received >= count) begin
        errors++;
        $display("filter-check: output %0d has no sample", received);
      end else if (int'(out_i) != expected_i[received] || int'(out_q) != expected_q[received]) begin
        errors++;
        if (errors <= REPORT_LIMIT)
          $display("filter-check: sample %0d gives (%0d, %0d), the model (%0d, %0d)", received, out_i, out_q,
                   expected_i[received], expected_q[received]);
      end
      received++;
    end
  end

  // SAMPLES
  initial begin
    int waited;

    load_vectors();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int n = 0; n < count; n++) begin
      if (clear_before[n] != 0) begin
        waited = 0;
        while (received < n && waited < LATENCY_LIMIT) begin
          @(negedge clk);
          waited++;
        end
        clear = 1'b1;
        @(negedge clk);
        clear = 1'b0;
      end
      in_valid = 1'b1;
      in_i = 12'(sample_i[n]);
      in_q = 12'(sample_q[n]);
      @(negedge clk);
      in_valid = 1'b0;
      repeat (gap[n] - 1) @(negedge clk);
    end
    repeat (LATENCY_LIMIT) @(negedge clk);

    if (received != count) begin
      errors++;
      $display("filter-check: %0d outputs for %0d samples", received, count);
    end
    if (errors != 0) begin
      $display("filter-check: FAIL, %0d of %0d samples differ from the model", errors, count);
      $fatal(1, "filter-check: FAIL");
    end
    $display("filter-check: PASS, %0d samples equal the model", count);
    $finish;
  end

endmodule
