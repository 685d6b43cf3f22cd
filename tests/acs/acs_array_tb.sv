// ACS array alone against the reference model's start metrics and trellis steps.
`timescale 1ns/1ps

module acs_array_tb #(
  parameter int ACS_UNITS = 8
);

  localparam real CORE_PERIOD  = 8.4918;
  localparam int  GROUPS       = 64 / ACS_UNITS;
  localparam int  HALF         = ACS_UNITS / 2;
  localparam int  BRANCH_MAX   = 30;
  localparam int  MAX_RECORDS  = 2048;
  localparam int  REPORT_LIMIT = 20;

  // CLOCK AND DESIGN
  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 init = 1'b0;
  logic                 enable = 1'b0;
  logic [GROUPS-1:0]    group = GROUPS'(1);
  logic [19:0]          branch_metrics = '0;
  wire  [ACS_UNITS-1:0] decisions;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  acs_array #(
    .ACS_UNITS (ACS_UNITS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .init           (init),
    .enable         (enable),
    .group          (group),
    .branch_metrics (branch_metrics),
    .decisions      (decisions)
  );

  // VECTORS
  // A block record holds the 64 start metrics. A step record holds the idle cycles before
  // the step, its branch metrics (bm00 first), the decisions as a word with state n in bit n,
  // and the 64 metrics after the step.
  bit          is_block  [MAX_RECORDS];
  int          gap       [MAX_RECORDS];
  logic [19:0] branch    [MAX_RECORDS];
  logic [63:0] survivor  [MAX_RECORDS];
  int          expected  [MAX_RECORDS][64];
  int          count = 0;
  int          blocks = 0;
  int          steps = 0;

  task automatic read_number(int file, string path, output int value);
    if ($fscanf(file, "%d", value) != 1)
      $fatal(1, "acs-check: %s: record %0d is cut short or cannot be parsed", path, count + 1);
  endtask

  task automatic load_vectors();
    string path;
    string kind;
    int    file;
    int    value;
    int    code;

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "acs-check: no vector file given (+vectors=FILE)");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "acs-check: cannot open %s", path);
    forever begin
      code = $fscanf(file, " %s", kind);
      if (code != 1) break;
      if (count == MAX_RECORDS) $fatal(1, "acs-check: %s holds more than %0d records", path, MAX_RECORDS);

      if (kind == "block") begin
        is_block[count] = 1'b1;
        blocks++;
      end else if (kind == "step") begin
        if (blocks == 0) $fatal(1, "acs-check: %s: step before the first block", path);
        is_block[count] = 1'b0;
        read_number(file, path, gap[count]);
        if (gap[count] < 0) $fatal(1, "acs-check: %s: record %0d has a negative gap", path, count + 1);
        for (int k = 0; k < 4; k++) begin
          read_number(file, path, value);
          if (value < 0 || value > BRANCH_MAX)
            $fatal(1, "acs-check: %s: record %0d has branch metric %0d", path, count + 1, value);
          branch[count][5*k +: 5] = 5'(value);
        end
        if ($fscanf(file, "%h", survivor[count]) != 1)
          $fatal(1, "acs-check: %s: record %0d has no decision word", path, count + 1);
        steps++;
      end else begin
        $fatal(1, "acs-check: %s: record %0d starts with '%s'", path, count + 1, kind);
      end

      for (int s = 0; s < 64; s++) begin
        read_number(file, path, expected[count][s]);
        if (expected[count][s] < 0 || expected[count][s] > 1023)
          $fatal(1, "acs-check: %s: record %0d has metric %0d", path, count + 1, expected[count][s]);
      end
      count++;
    end
    if (!$feof(file)) $fatal(1, "acs-check: %s: record %0d cannot be parsed", path, count + 1);
    $fclose(file);
    if (blocks == 0 || steps == 0) $fatal(1, "acs-check: %s holds %0d blocks and %0d steps", path, blocks, steps);
  endtask

  // COMPARE
  // Inputs change and results are read on the falling edge, away from the gated clocks.
  int errors = 0;
  int compared = 0;

  function automatic void mismatch(string message);
    errors++;
    if (errors <= REPORT_LIMIT) $display("acs-check: %s", message);
  endfunction

  task automatic compare_metrics(int record, string place);
    int found;

    for (int s = 0; s < 64; s++) begin
      found = int'(dut.metrics[10*s +: 10]);
      compared++;
      if (found != expected[record][s])
        mismatch($sformatf("%s, state %0d holds %0d, the model %0d", place, s, found, expected[record][s]));
    end
  endtask

  // Lane b of group g carries state g*HALF + b, and lane HALF + b carries state 32 + g*HALF + b.
  task automatic compare_decisions(int record, int g, string place);
    int state;

    for (int lane = 0; lane < ACS_UNITS; lane++) begin
      state = (lane < HALF) ? g * HALF + lane : 32 + g * HALF + lane - HALF;
      compared++;
      if (decisions[lane] !== survivor[record][state])
        mismatch($sformatf("%s, state %0d decides %b, the model %0d", place, state, decisions[lane],
                           survivor[record][state]));
    end
  endtask

  // STEPS
  initial begin
    int    block;
    int    step;
    string place;

    load_vectors();
    block = -1;
    step = 0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    for (int r = 0; r < count; r++) begin
      if (is_block[r]) begin
        block++;
        step = 0;
        init = 1'b1;
        @(negedge clk);
        init = 1'b0;
        compare_metrics(r, $sformatf("block %0d start", block));
        continue;
      end

      // The branch metrics are not read while the array is idle, so they are noise here.
      repeat (gap[r]) begin
        branch_metrics = 20'($urandom);
        @(negedge clk);
      end

      place = $sformatf("block %0d step %0d", block, step);
      branch_metrics = branch[r];
      enable = 1'b1;
      for (int g = 0; g < GROUPS; g++) begin
        group = GROUPS'(1) << g;
        @(negedge clk);
        compare_decisions(r, g, place);
      end
      enable = 1'b0;
      group = GROUPS'(1);
      compare_metrics(r, place);
      step++;
    end

    if (errors != 0) begin
      $display("acs-check: FAIL, %0d of %0d values differ from the model", errors, compared);
      $fatal(1, "acs-check: FAIL");
    end
    $display("acs-check: PASS, %0d steps in %0d blocks, %0d metrics and decisions equal the model", steps, blocks,
             compared);
    $finish;
  end

endmodule
