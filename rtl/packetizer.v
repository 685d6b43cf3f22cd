// Packet framing of decoded blocks into the output buffer, whole packets only.
module packetizer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    // DECODER SIDE
    input  wire        frame_begin,
    input  wire        frame_parity,
    output wire        block_ready,
    input  wire        block_start,
    input  wire [3:0]  block_channel,
    input  wire [2:0]  block_rate,
    input  wire [6:0]  block_seq,
    input  wire        block_loss,
    input  wire        block_first,
    input  wire        block_last,
    input  wire        block_parity,
    input  wire        decoded_valid,
    input  wire        decoded_bit,
    input  wire        decoded_last,

    // CLOCK CONTROL
    input  wire        stop_pending,
    output wire        packet_busy,

    // OUTPUT BUFFER
    input  wire [9:0]  ob_room,
    output reg         ob_write,
    output reg  [12:0] ob_wdata,          // {channel, sop, data}
    output reg         ob_commit,
    input  wire        ob_flush,

    // STATUS
    output reg  [31:0] st_packet_count,
    output reg  [31:0] st_decode_cycles,
    output wire [8:0]  st_decode_bytes
);

    localparam IDLE    = 2'd0;
    localparam COLLECT = 2'd1;
    localparam WAIT    = 2'd2;
    localparam WRITE   = 2'd3;

    function [4:0] payload_of;
        input [2:0] rate;
        begin
            case (rate)
                3'd0:    payload_of = 5'd15;
                3'd1:    payload_of = 5'd20;
                3'd2:    payload_of = 5'd23;
                3'd3:    payload_of = 5'd25;
                default: payload_of = 5'd27;
            endcase
        end
    endfunction

    reg  [1:0]   state;
    reg  [3:0]   channel;
    reg  [6:0]   seq;
    reg  [4:0]   payload;
    reg          last;
    reg          parity;
    reg  [4:0]   remaining;               // payload bytes still to write
    reg  [215:0] bits;                    // u_t at bit t once the block is in
    reg  [15:0]  gap_pending;
    reg  [31:0]  frame_cycles [0:1];
    reg  [8:0]   frame_bytes;
    reg  [8:0]   decode_bytes;
    reg          packet_written;

    wire [4:0]  block_payload = payload_of(block_rate);
    wire        room          = (ob_room > {5'd0, payload});
    wire        open_packet   = (state == WAIT) & room & ~stop_pending & ~ob_flush;
    wire        closing       = (state == WRITE) & (remaining == 5'd0);
    wire        abandon       = (state == WRITE) & ob_flush;
    wire [7:0]  next_byte     = {bits[0], bits[1], bits[2], bits[3], bits[4], bits[5], bits[6], bits[7]};

    assign block_ready    = (state == IDLE);
    assign packet_busy    = (state == WRITE);
    assign st_decode_bytes = decode_bytes;

    // PACKET SEQUENCE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= IDLE;
            ob_write  <= 1'b0;
            ob_commit <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (block_start)
                        state <= COLLECT;
                end
                COLLECT: begin
                    if (decoded_last)
                        state <= WAIT;
                end
                WAIT: begin
                    if (open_packet) begin
                        state    <= WRITE;
                        ob_write <= 1'b1;
                    end
                end
                default: begin
                    if (abandon | closing) begin
                        state     <= IDLE;
                        ob_write  <= 1'b0;
                        ob_commit <= 1'b0;
                    end else
                        ob_commit <= (remaining == 5'd1);
                end
            endcase
        end
    end

    wire block_clk;
    wire byte_clk;

    clock_gate u_gate_block (
        .clk         (clk),
        .enable      (block_start),
        .test_enable (test_mode),
        .gated_clk   (block_clk)
    );

    always @(posedge block_clk) begin
        if (block_start) begin
            channel    <= block_channel;
            seq        <= block_seq;
            payload    <= block_payload;
            last       <= block_last;
            parity     <= block_parity;
            frame_bytes <= (block_first ? 9'd0 : frame_bytes) + {4'd0, block_payload};
        end
    end

    clock_gate u_gate_byte (
        .clk         (clk),
        .enable      (open_packet | packet_busy),
        .test_enable (test_mode),
        .gated_clk   (byte_clk)
    );

    always @(posedge byte_clk) begin
        if (open_packet) begin
            remaining <= payload;
            ob_wdata  <= {channel, 1'b1, gap_pending[channel], seq};
        end else if ((state == WRITE) & ~closing) begin
            remaining <= remaining - 5'd1;
            ob_wdata  <= {channel, 1'b0, next_byte};
        end
    end

    // DECODED BITS
    // Traceback delivers u_t last step first, so after a block u_t sits at bit t and
    // bytes leave from the bottom, first bit as MSB.
    wire bits_clk;

    clock_gate u_gate_bits (
        .clk         (clk),
        .enable      (decoded_valid | packet_busy),
        .test_enable (test_mode),
        .gated_clk   (bits_clk)
    );

    always @(posedge bits_clk) begin
        if (decoded_valid)
            bits <= {bits[214:0], decoded_bit};
        else if ((state == WRITE) & ~closing)
            bits <= {8'd0, bits[215:8]};
    end

    // GAP FLAGS
    // The header takes the channel's pending bit. A packet is only abandoned on a flush,
    // which sets every bit again.
    // Gates in front of reset registers also open during reset. A reset that is already low at
    // time zero gives no negedge in a two-state simulator, so the registers take their reset value
    // from a clock edge instead.
    wire gap_clk;

    clock_gate u_gate_gap (
        .clk         (clk),
        .enable      (ob_flush | block_start | open_packet | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (gap_clk)
    );

    always @(posedge gap_clk or negedge rst_n) begin
        if (!rst_n)
            gap_pending <= 16'd0;
        else if (ob_flush | (block_start & block_loss))
            gap_pending <= 16'hFFFF;
        else if (open_packet)
            gap_pending[channel] <= 1'b0;
    end

    // STATUS
    // Decoding of the next frame starts before the last packet of the current one is
    // written, so each frame parity has its own cycle count.
    always @(posedge clk) begin
        frame_cycles[0] <= (frame_begin & ~frame_parity) ? 32'd0 : frame_cycles[0] + 32'd1;
        frame_cycles[1] <= (frame_begin &  frame_parity) ? 32'd0 : frame_cycles[1] + 32'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            packet_written <= 1'b0;
        else
            packet_written <= closing & ~ob_flush;
    end

    wire frame_status_clk;
    wire packet_count_clk;

    clock_gate u_gate_frame_status (
        .clk         (clk),
        .enable      ((packet_busy & last) | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (frame_status_clk)
    );

    always @(posedge frame_status_clk or negedge rst_n) begin
        if (!rst_n) begin
            decode_bytes     <= 9'd0;
            st_decode_cycles <= 32'd0;
        end else if ((abandon | closing) & last) begin
            st_decode_cycles <= frame_cycles[parity];
            decode_bytes     <= frame_bytes;
        end
    end

    clock_gate u_gate_packet_count (
        .clk         (clk),
        .enable      (packet_written | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (packet_count_clk)
    );

    always @(posedge packet_count_clk or negedge rst_n) begin
        if (!rst_n)
            st_packet_count <= 32'd0;
        else if (packet_written)
            st_packet_count <= st_packet_count + 32'd1;
    end

endmodule
