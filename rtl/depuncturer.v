// Depuncturer that rebuilds rate-1/2 steps with erasures from one channel's symbols.
module depuncturer (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       test_mode,

    // BLOCK CONTROL
    input  wire       start,
    input  wire [3:0] channel,
    input  wire [2:0] rate,

    // DEINTERLEAVER READS
    output reg        read_request,
    output reg  [3:0] read_channel,
    output reg  [6:0] read_index,
    input  wire       read_valid,
    input  wire [7:0] read_data,        // {soft Q, soft I}

    // TRELLIS STEPS
    output reg        step_valid,
    output reg  [3:0] step_x,
    output reg  [3:0] step_y,
    output reg        step_keep_x,
    output reg        step_keep_y,
    input  wire       step_ready
);

    localparam DEPTH = 4;                // covers the read latency at one symbol every two cycles

    reg  [2:0]  block_rate;
    reg         requested_all;
    reg  [2:0]  reserved;                // requested and not yet consumed
    reg  [7:0]  fifo [0:DEPTH-1];
    reg  [1:0]  write_pointer;
    reg  [1:0]  read_pointer;
    reg  [2:0]  count;
    reg         on_q;                    // next stream bit is the Q of the head symbol
    reg  [2:0]  position;

    // PUNCTURING PATTERN
    reg         keep_x;
    reg         keep_y;
    reg         period_end;

    always @(*) begin
        case (block_rate)
            3'd0: begin
                keep_x     = 1'b1;
                keep_y     = 1'b1;
                period_end = 1'b1;
            end
            3'd1: begin
                keep_x     = (position == 3'd0);
                keep_y     = 1'b1;
                period_end = (position == 3'd1);
            end
            3'd2: begin
                keep_x     = (position != 3'd1);
                keep_y     = (position != 3'd2);
                period_end = (position == 3'd2);
            end
            3'd3: begin
                keep_x     = ~position[0];
                keep_y     = (position == 3'd0) | position[0];
                period_end = (position == 3'd4);
            end
            default: begin
                keep_x     = (position == 3'd0) | (position == 3'd4) | (position == 3'd6);
                keep_y     = (position != 3'd4) & (position != 3'd6);
                period_end = (position == 3'd6);
            end
        endcase
    end

    // STREAM WINDOW
    wire [7:0] head     = fifo[read_pointer];
    wire [3:0] next     = fifo[read_pointer + 2'd1][3:0];
    wire       two_bits = keep_x & keep_y;
    wire [3:0] first    = on_q ? head[7:4] : head[3:0];
    wire [3:0] second   = on_q ? next : head[7:4];
    wire       enough   = (count >= 3'd2) | ((count == 3'd1) & ~(on_q & two_bits));
    wire       advance  = enough & (~step_valid | step_ready);
    wire       pop      = advance & (on_q | two_bits);
    wire       issue    = ~start & ~requested_all & (reserved != DEPTH);

    // READ REQUESTS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            requested_all <= 1'b1;
            read_request  <= 1'b0;
            reserved      <= 3'd0;
        end else begin
            read_request <= issue;
            if (start) begin
                requested_all <= 1'b0;
                reserved      <= 3'd0;
            end else begin
                if (issue)
                    requested_all <= (read_index == 7'd126);
                reserved <= reserved + {2'd0, issue} - {2'd0, pop};
            end
        end
    end

    // The index register holds the last symbol requested, so it starts at 127.
    wire request_clk;

    clock_gate u_gate_request (
        .clk         (clk),
        .enable      (start | issue),
        .test_enable (test_mode),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        if (start) begin
            block_rate   <= rate;
            read_channel <= channel;
            read_index   <= 7'd127;
        end else if (issue)
            read_index <= read_index + 7'd1;
    end

    // SYMBOL FIFO
    wire fifo_clk;

    clock_gate u_gate_fifo (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (test_mode),
        .gated_clk   (fifo_clk)
    );

    always @(posedge fifo_clk) begin
        if (read_valid)
            fifo[write_pointer] <= read_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            count         <= 3'd0;
            on_q          <= 1'b0;
            position      <= 3'd0;
        end else if (start) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            count         <= 3'd0;
            on_q          <= 1'b0;
            position      <= 3'd0;
        end else begin
            if (read_valid)
                write_pointer <= write_pointer + 2'd1;
            if (pop)
                read_pointer <= read_pointer + 2'd1;
            count <= count + {2'd0, read_valid} - {2'd0, pop};
            if (advance) begin
                on_q     <= on_q ^ ~two_bits;
                position <= period_end ? 3'd0 : position + 3'd1;
            end
        end
    end

    // STEP OUTPUT
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            step_valid <= 1'b0;
        else if (start)
            step_valid <= 1'b0;
        else if (advance)
            step_valid <= 1'b1;
        else if (step_ready)
            step_valid <= 1'b0;
    end

    wire step_clk;

    clock_gate u_gate_step (
        .clk         (clk),
        .enable      (advance),
        .test_enable (test_mode),
        .gated_clk   (step_clk)
    );

    always @(posedge step_clk) begin
        if (advance) begin
            step_x      <= first;
            step_y      <= keep_x ? second : first;
            step_keep_x <= keep_x;
            step_keep_y <= keep_y;
        end
    end

endmodule
