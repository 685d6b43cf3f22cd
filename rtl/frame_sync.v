// Unique-word frame synchronizer with phase ambiguity resolution and a two-frame flywheel.
module frame_sync (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        clear,
    input  wire        input_gap,
    input  wire        stop_pending,
    input  wire        in_valid,
    input  wire [3:0]  in_i,
    input  wire [3:0]  in_q,
    input  wire [63:0] channel_config,
    input  wire [6:0]  uw_threshold,
    output reg         frame_start,
    output wire [71:0] descriptor,
    output reg         sym_valid,
    output reg  [10:0] sym_index,
    output reg  [7:0]  sym_data,
    output reg         frame_end,
    output reg         frame_abort,
    output reg         frame_lock,
    output reg  [31:0] frame_count,
    output reg         uw_lost
);

    localparam [31:0] UW_I = 32'h1ACFFC1D;
    localparam [31:0] UW_Q = 32'hB5E39A27;
    localparam [11:0] FRAME_SYMBOLS = 12'd2080;  // unique word and 2048 data symbols

    // Samples were lost, a stop is pending or the front end is being cleared.
    wire halt = input_gap | stop_pending | clear;

    // HARD DECISION HISTORY
    // Bit 0 holds the newest symbol, so bit 31 lines up with the first
    // symbol of the unique word.
    reg [31:0] history_i;
    reg [31:0] history_q;
    wire       history_clk;

    clock_gate u_gate_history (
        .clk         (clk),
        .enable      (halt | in_valid),
        .test_enable (test_mode),
        .gated_clk   (history_clk)
    );

    always @(posedge history_clk) begin
        if (halt) begin
            history_i <= 32'd0;
            history_q <= 32'd0;
        end else if (in_valid) begin
            history_i <= {history_i[30:0], in_i[3]};
            history_q <= {history_q[30:0], in_q[3]};
        end
    end

    // CORRELATOR
    // Rotations 2 and 3 are the complements of 0 and 1, so their scores are
    // 64 minus those of 0 and 1 and need no counters of their own.
    wire [31:0] match_0_i = ~(history_i ^ UW_I);
    wire [31:0] match_0_q = ~(history_q ^ UW_Q);
    wire [31:0] match_1_i = history_q ^ UW_I;
    wire [31:0] match_1_q = ~(history_i ^ UW_Q);

    function automatic [5:0] population;
        input [31:0] bits;
        integer b;
        begin
            population = 6'd0;
            for (b = 0; b < 32; b = b + 1) begin
                population = population + {5'd0, bits[b]};
            end
        end
    endfunction

    reg       count_valid;
    reg       score_valid;
    reg       decision_valid;
    reg [5:0] count_0_i;
    reg [5:0] count_0_q;
    reg [5:0] count_1_i;
    reg [5:0] count_1_q;
    reg [6:0] score_0;
    reg [6:0] score_1;
    wire      correlator_clk;

    clock_gate u_gate_correlator (
        .clk         (clk),
        .enable      (count_valid | score_valid),
        .test_enable (test_mode),
        .gated_clk   (correlator_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_valid    <= 1'b0;
            score_valid    <= 1'b0;
            decision_valid <= 1'b0;
        end else if (halt) begin
            count_valid    <= 1'b0;
            score_valid    <= 1'b0;
            decision_valid <= 1'b0;
        end else begin
            count_valid    <= in_valid;
            score_valid    <= count_valid;
            decision_valid <= score_valid;
        end
    end

    always @(posedge correlator_clk) begin
        if (count_valid) begin
            count_0_i <= population(match_0_i);
            count_0_q <= population(match_0_q);
            count_1_i <= population(match_1_i);
            count_1_q <= population(match_1_q);
        end
        if (score_valid) begin
            score_0 <= {1'b0, count_0_i} + {1'b0, count_0_q};
            score_1 <= {1'b0, count_1_i} + {1'b0, count_1_q};
        end
    end

    // Best of the four rotations
    wire [6:0] best_02     = score_0[6] | score_0[5] ? score_0 : 7'd64 - score_0;
    wire [6:0] best_13     = score_1[6] | score_1[5] ? score_1 : 7'd64 - score_1;
    wire       odd_better  = best_13 > best_02;
    wire [6:0] best_score  = odd_better ? best_13 : best_02;
    wire [1:0] best_rotation = odd_better ? {~(score_1[6] | score_1[5]), 1'b1} : {~(score_0[6] | score_0[5]), 1'b0};
    wire       found       = best_score >= uw_threshold;
    wire       verified    = best_score >= 7'd48;

    // FRAME CONTROL
    // Locked, the position counts data symbols 0 to 2047 and then the 32
    // symbols of the next unique word, which is checked at position 2080.
    reg  [11:0] position;
    reg  [1:0]  rotation;
    reg         loss;
    reg         any_frame;                   // a frame was found since reset
    reg  [1:0]  misses;                      // unique words missed in a row
    wire        coasting   = |misses;
    wire        frame_open = frame_lock & (~position[11] | coasting);
    wire        expecting  = ~frame_lock | (position == FRAME_SYMBOLS);
    wire        checked    = decision_valid & expecting;
    wire        relock     = decision_valid & ~expecting & coasting & found;
    wire        decide     = checked | relock;
    wire        accepted   = checked & (found | verified);
    wire        missed     = checked & frame_lock & ~(found | verified);

    // In lock a unique word is also accepted at the verify score of 48, and up
    // to two misses in a row open the next frame at the kept rotation.
    wire        continued  = found | (frame_lock & (verified | ~misses[1]));

    // A coasted frame is ended only when the next unique word is accepted. A
    // miss or a relock aborts it first, and the next frame then starts a cycle
    // later, so that the bank pair is freed and the loss marked ahead of it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_lock  <= 1'b0;
            position    <= 12'd0;
            loss        <= 1'b0;
            any_frame   <= 1'b0;
            frame_start <= 1'b0;
            frame_abort <= 1'b0;
            uw_lost     <= 1'b0;
            sym_valid   <= 1'b0;
            frame_end   <= 1'b0;
        end else begin
            frame_start <= ~halt & ((frame_abort & frame_lock) | (decide & continued & (~coasting | accepted)));
            frame_abort <= halt ? frame_open : coasting & (missed | relock);
            frame_end   <= (sym_valid & (&sym_index) & ~coasting) | (~halt & coasting & accepted);
            uw_lost     <= 1'b0;
            sym_valid   <= 1'b0;
            if (halt) begin
                frame_lock  <= 1'b0;
                loss        <= loss | any_frame;
            end else if (decide & continued) begin
                frame_lock  <= 1'b1;
                position    <= 12'd0;
                loss        <= 1'b0;
                any_frame   <= 1'b1;
            end else if (decide & frame_lock) begin
                frame_lock <= 1'b0;
                uw_lost    <= 1'b1;
                loss       <= 1'b1;
            end else if (in_valid & frame_lock) begin
                position  <= position + 12'd1;
                sym_valid <= ~position[11];
            end
        end
    end

    // MISS COUNT
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            misses <= 2'd0;
        else if (halt | decide)
            misses <= (~halt & frame_lock & ~misses[1] & ~(found | verified)) ? misses + 2'd1 : 2'd0;
    end

    // DESCRIPTOR
    // Loss, sequence number and frame count are status and are reset, the
    // channel settings are sampled at each unique word.
    wire [15:0] enables;
    wire [47:0] rates;
    genvar c;

    generate
        for (c = 0; c < 16; c = c + 1) begin : gen_channel
            assign enables[c]         = channel_config[4*c+3];
            assign rates[3*c+2:3*c]   = channel_config[4*c+2:4*c];
        end
    endgenerate

    reg [7:0]  descriptor_status;
    reg [63:0] descriptor_channels;
    wire       descriptor_clk;

    // The gate also opens during reset, so that a reset already low at time zero loads the
    // reset values from a clock edge in a two-state simulation.
    clock_gate u_gate_descriptor (
        .clk         (clk),
        .enable      (decision_valid | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (descriptor_clk)
    );

    always @(posedge descriptor_clk or negedge rst_n) begin
        if (!rst_n) begin
            descriptor_status <= 8'd0;
            frame_count       <= 32'd0;
        end else if (~halt & decide & continued) begin
            descriptor_status <= {loss, frame_count[6:0]};
            frame_count       <= frame_count + 32'd1;
        end
    end

    always @(posedge descriptor_clk) begin
        if (~halt & decide & continued) begin
            descriptor_channels <= {enables, rates};
            if (found | verified)
                rotation <= best_rotation;    // a coasted frame keeps its rotation
        end
    end

    assign descriptor = {descriptor_status, descriptor_channels};

    // ROTATED SOFT OUTPUT
    // Rotation by 90 degrees maps (I, Q) to (-Q, I), and a soft value is
    // negated by inverting its bits.
    wire [3:0] first_rail  = rotation[0] ? in_q : in_i;
    wire [3:0] second_rail = rotation[0] ? in_i : in_q;

    always @(posedge history_clk) begin
        if (in_valid & frame_lock) begin
            sym_index <= position[10:0];
            sym_data  <= {second_rail ^ {4{rotation[1]}}, first_rail ^ {4{rotation[1] ^ rotation[0]}}};
        end
    end

endmodule
