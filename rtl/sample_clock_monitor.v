// Sample clock loss detector in the core domain.
module sample_clock_monitor (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    input  wire sample_toggle,
    output wire sample_lost,
    output wire ev_sample_loss
);

    localparam [5:0] LOSS_CYCLES = 6'd40;

    wire       toggle_sync;
    reg        toggle_last;
    reg  [5:0] quiet_count;
    reg        lost_reg;
    reg        event_reg;

    sync_cell u_toggle_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (sample_toggle),
        .q     (toggle_sync)
    );

    // QUIET TIME COUNTER
    wire edge_seen  = toggle_sync ^ toggle_last;
    wire clear_loss = edge_seen | test_mode;
    wire declare    = ~clear_loss & (quiet_count == LOSS_CYCLES - 6'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_last <= 1'b0;
            quiet_count <= 6'd0;
            lost_reg    <= 1'b0;
            event_reg   <= 1'b0;
        end else begin
            toggle_last <= toggle_sync;
            if (clear_loss)
                quiet_count <= 6'd0;
            else if (!lost_reg)
                quiet_count <= quiet_count + 6'd1;
            lost_reg  <= declare | (lost_reg & ~clear_loss);
            event_reg <= declare;
        end
    end

    assign sample_lost    = lost_reg;
    assign ev_sample_loss = event_reg;

    // LOSS DETECTION BOUND
    // These registers serve the assertion only and have no load, so synthesis removes them.
    // They watch the raw toggle, so the bound includes the synchronizer delay.
    reg       checker_toggle;
    reg [6:0] checker_quiet;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            checker_toggle <= 1'b0;
            checker_quiet  <= 7'd0;
        end else begin
            checker_toggle <= sample_toggle;
            if (sample_toggle != checker_toggle)
                checker_quiet <= 7'd0;
            else if (checker_quiet != 7'd127)
                checker_quiet <= checker_quiet + 7'd1;
        end
    end

    loss_within_64_cycles : assert property (
        @(posedge clk) disable iff (test_mode || !rst_n)
        (checker_quiet >= 7'd64) |-> sample_lost
    );

endmodule
