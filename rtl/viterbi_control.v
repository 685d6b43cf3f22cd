// Frame and block sequencing of the Viterbi decoder with survivor bank ping-pong.
module viterbi_control #(
    parameter ACS_UNITS = 16
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    test_mode,

    // FRAMES
    input  wire                    frame_ready,
    input  wire [71:0]             frame_descriptor,
    output reg                     frame_done,

    // SYMBOL READS
    output wire                    symbols_start,
    output wire [3:0]              symbols_channel,
    output wire [2:0]              symbols_rate,

    // ACS ARRAY
    input  wire                    metrics_valid,
    output wire                    consume,
    output wire                    acs_init,
    output wire                    acs_enable,
    output reg  [64/ACS_UNITS-1:0] acs_group,

    // SURVIVOR WRITES
    output reg  [1:0]              survivor_write,     // one-hot bank
    output reg  [7:0]              survivor_address,
    output wire [64/ACS_UNITS-1:0] survivor_group,

    // TRACEBACK
    output wire                    traceback_start,
    output wire                    traceback_bank,
    output wire [7:0]              traceback_last_step,
    input  wire                    decoded_last,

    // PACKETIZER
    output reg                     frame_begin,
    output reg                     frame_parity,
    input  wire                    block_ready,
    output reg                     block_start,
    output reg  [3:0]              block_channel,
    output reg  [2:0]              block_rate,
    output reg  [6:0]              block_seq,
    output reg                     block_loss,
    output reg                     block_first,
    output reg                     block_last,
    output reg                     block_parity,

    // SELF-TEST
    output wire                    survivors_free
);

    localparam GROUPS  = 64 / ACS_UNITS;

    localparam IDLE    = 2'd0;
    localparam INIT    = 2'd1;
    localparam RUN     = 2'd2;

    localparam FREE    = 2'd0;
    localparam WRITING = 2'd1;
    localparam WRITTEN = 2'd2;
    localparam TRACING = 2'd3;

    function [7:0] last_step_of;
        input [2:0] rate;
        begin
            case (rate)
                3'd0:    last_step_of = 8'd127;
                3'd1:    last_step_of = 8'd169;
                3'd2:    last_step_of = 8'd191;
                3'd3:    last_step_of = 8'd212;
                default: last_step_of = 8'd223;
            endcase
        end
    endfunction

    function [3:0] lowest_channel;
        input [15:0] mask;
        integer c;
        begin
            lowest_channel = 4'd0;
            for (c = 15; c >= 0; c = c - 1)
                if (mask[c])
                    lowest_channel = c[3:0];
        end
    endfunction

    // FRAME STATE
    reg        frame_active;
    reg [15:0] remaining;                // enabled channels whose block has not started
    reg        first_block;
    reg        loss_pending;             // loss not yet taken by a first block

    // ACS STATE
    reg [1:0]  phase;
    reg [7:0]  step;
    reg        acs_bank;
    reg        trace_bank;               // next bank to trace
    reg [1:0]  bank_state [0:1];

    // BLOCK INFORMATION PER BANK
    // Block information of both survivor banks, one field a bank. The fields are flat
    // words, not arrays, because each bank's half is written under its own clock gate.
    reg [7:0]  info_channel;
    reg [5:0]  info_rate;
    reg [13:0] info_seq;
    reg [1:0]  info_first;
    reg [1:0]  info_loss;
    reg [1:0]  info_last;
    reg [1:0]  info_parity;

    wire [3:0]  channel        = lowest_channel(remaining);
    wire [15:0] remaining_next = remaining & (remaining - 16'd1);
    wire [2:0]  channel_rate   = frame_descriptor[3*channel +: 3];

    wire latch_frame  = ~frame_active & frame_ready;
    wire start_block  = frame_active & ~frame_done & (remaining != 16'd0) & (phase == IDLE)
                        & (bank_state[acs_bank] == FREE);
    wire finish_block = consume & (step == last_step_of(info_rate[3*acs_bank +: 3]));
    wire start_trace  = (bank_state[trace_bank] == WRITTEN) & (bank_state[~trace_bank] != TRACING)
                        & block_ready;

    assign survivors_free = (bank_state[0] == FREE) & (bank_state[1] == FREE);

    assign acs_init   = (phase == INIT);
    assign acs_enable = (phase == RUN) & (~acs_group[0] | metrics_valid);
    assign consume    = acs_enable & acs_group[GROUPS-1];

    // A survivor write follows its group by one cycle, when the group has moved on by one.
    assign survivor_group = {acs_group[0], acs_group[GROUPS-1:1]};

    assign symbols_start   = start_block;
    assign symbols_channel = channel;
    assign symbols_rate    = channel_rate;

    assign traceback_start     = start_trace;
    assign traceback_bank      = trace_bank;
    assign traceback_last_step = last_step_of(info_rate[3*trace_bank +: 3]);

    // FRAMES
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_active <= 1'b0;
            frame_done   <= 1'b0;
            frame_parity <= 1'b0;
            first_block  <= 1'b0;
            loss_pending <= 1'b0;
            frame_begin  <= 1'b0;
        end else begin
            frame_done  <= frame_active & ~frame_done & (remaining == 16'd0) & (phase == IDLE);
            frame_begin <= start_block & first_block;
            if (frame_done)
                frame_active <= 1'b0;
            else if (latch_frame) begin
                frame_active <= 1'b1;
                frame_parity <= ~frame_parity;
                first_block  <= 1'b1;
            end else if (start_block)
                first_block <= 1'b0;
            // A loss travels with the first block of its frame, so that the gap flag
            // never lands on packets of the frame before it. A frame with no enabled
            // channel passes its loss on to the next one.
            if (latch_frame & frame_descriptor[71])
                loss_pending <= 1'b1;
            else if (start_block & first_block)
                loss_pending <= 1'b0;
        end
    end

    // CHANNELS LEFT IN THE FRAME
    // The gate also opens during reset, so that a two-state simulator loads the reset value even
    // when the reset is low from time zero and never falls.
    wire remaining_clk;

    clock_gate u_gate_remaining (
        .clk         (clk),
        .enable      (latch_frame | start_block | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (remaining_clk)
    );

    always @(posedge remaining_clk or negedge rst_n) begin
        if (!rst_n)
            remaining <= 16'd0;
        else if (latch_frame & ~frame_done)
            remaining <= frame_descriptor[63:48];
        else if (start_block)
            remaining <= remaining_next;
    end

    // ACS SEQUENCE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase          <= IDLE;
            acs_group      <= {{(GROUPS-1){1'b0}}, 1'b1};
            acs_bank       <= 1'b0;
            survivor_write <= 2'b00;
        end else begin
            survivor_write <= {acs_enable & acs_bank, acs_enable & ~acs_bank};
            if (acs_enable)
                acs_group <= {acs_group[GROUPS-2:0], acs_group[GROUPS-1]};
            if (start_block)
                phase <= INIT;
            else if (phase == INIT)
                phase <= RUN;
            else if (finish_block) begin
                phase    <= IDLE;
                acs_bank <= ~acs_bank;
            end
        end
    end

    wire step_clk;
    wire address_clk;

    clock_gate u_gate_step (
        .clk         (clk),
        .enable      (start_block | consume),
        .test_enable (test_mode),
        .gated_clk   (step_clk)
    );

    always @(posedge step_clk) begin
        if (start_block)
            step <= 8'd0;
        else if (consume)
            step <= step + 8'd1;
    end

    clock_gate u_gate_address (
        .clk         (clk),
        .enable      (acs_enable),
        .test_enable (test_mode),
        .gated_clk   (address_clk)
    );

    always @(posedge address_clk) begin
        if (acs_enable)
            survivor_address <= step;
    end

    // BANKS AND TRACEBACK
    genvar i;
    generate
        for (i = 0; i < 2; i = i + 1) begin : bank
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    bank_state[i] <= FREE;
                else if (start_block & (acs_bank == i))
                    bank_state[i] <= WRITING;
                else if (finish_block & (acs_bank == i))
                    bank_state[i] <= WRITTEN;
                else if (start_trace & (trace_bank == i))
                    bank_state[i] <= TRACING;
                else if (decoded_last & (bank_state[i] == TRACING))
                    bank_state[i] <= FREE;
            end

            wire info_load = start_block & (acs_bank == i);
            wire info_clk;

            clock_gate u_gate_info (
                .clk         (clk),
                .enable      (info_load),
                .test_enable (test_mode),
                .gated_clk   (info_clk)
            );

            always @(posedge info_clk) begin
                if (info_load) begin
                    info_channel[4*i +: 4] <= channel;
                    info_rate[3*i +: 3]    <= channel_rate;
                    info_seq[7*i +: 7]     <= frame_descriptor[70:64];
                    info_first[i]   <= first_block;
                    info_loss[i]    <= first_block & loss_pending;
                    info_last[i]    <= (remaining_next == 16'd0);
                    info_parity[i]  <= frame_parity;
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trace_bank  <= 1'b0;
            block_start <= 1'b0;
        end else begin
            block_start <= start_trace;
            if (start_trace)
                trace_bank <= ~trace_bank;
        end
    end

    wire block_clk;

    clock_gate u_gate_block (
        .clk         (clk),
        .enable      (start_trace),
        .test_enable (test_mode),
        .gated_clk   (block_clk)
    );

    always @(posedge block_clk) begin
        if (start_trace) begin
            block_channel <= info_channel[4*trace_bank +: 4];
            block_rate    <= info_rate[3*trace_bank +: 3];
            block_seq     <= info_seq[7*trace_bank +: 7];
            block_loss    <= info_loss[trace_bank];
            block_first   <= info_first[trace_bank];
            block_last    <= info_last[trace_bank];
            block_parity  <= info_parity[trace_bank];
        end
    end

endmodule
