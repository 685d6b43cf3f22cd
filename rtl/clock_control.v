// Root clock gates, reset synchronizers, clock stop controllers and front-end gap control.
module clock_control (
    // CLOCK AND RESET PINS
    input  wire clk_core,
    input  wire clk_sample,
    input  wire clk_out,
    input  wire clk_reg,
    input  wire rst_core_n,
    input  wire rst_sample_n,
    input  wire rst_out_n,
    input  wire rst_reg_n,
    input  wire test_mode,

    // DOMAIN CLOCKS AND RESETS
    output wire core_clk,
    output wire core_rst_n,
    output wire sample_clk,
    output wire sample_rst_n,
    output wire sample_toggle_rst_n,
    output wire out_clk,
    output wire out_rst_n,
    output wire reg_clk,
    output wire reg_rst_n,

    // STOP HANDSHAKE (reg_clk)
    input  wire core_stop_request,
    input  wire out_stop_request,
    output wire core_stop_ack,
    output wire out_stop_ack,
    output wire core_active,
    output wire out_active,

    // CORE CONTROL (core_clk)
    input  wire cfg_valid,
    input  wire cfg_rx_enable,
    input  wire sample_lost,
    input  wire pop_valid,
    input  wire pop_discontinuity,
    input  wire packet_busy,
    input  wire ob_busy,
    input  wire reg_handshake_busy,
    input  wire test_active,
    output wire stop_pending,
    output wire out_stopped,
    output wire input_gap,
    output wire front_hold,
    output wire front_clear,
    output wire fifo_flush,
    output wire ev_core_restarted,

    // OUTPUT CONTROL (out_clk)
    input  wire out_idle,
    input  wire out_fetched,
    output wire out_hold
);

    localparam [4:0] DRAIN_CYCLES = 5'd24;  // 16 entries at one a cycle, plus pointer synchronizer delay

    // ROOT AND TWIN GATES
    // The stop controllers run on twins of the core and output root gates that are never
    // closed, so their registers are ordinary leaves of the same clock trees.
    wire core_twin_clk;
    wire out_twin_clk;
    reg  core_enable;
    reg  out_enable;

    clock_gate u_core_gate (
        .clk         (clk_core),
        .enable      (core_enable),
        .test_enable (test_mode),
        .gated_clk   (core_clk)
    );

    clock_gate u_core_twin (
        .clk         (clk_core),
        .enable      (1'b1),
        .test_enable (test_mode),
        .gated_clk   (core_twin_clk)
    );

    clock_gate u_sample_gate (
        .clk         (clk_sample),
        .enable      (1'b1),
        .test_enable (test_mode),
        .gated_clk   (sample_clk)
    );

    clock_gate u_out_gate (
        .clk         (clk_out),
        .enable      (out_enable),
        .test_enable (test_mode),
        .gated_clk   (out_clk)
    );

    clock_gate u_out_twin (
        .clk         (clk_out),
        .enable      (1'b1),
        .test_enable (test_mode),
        .gated_clk   (out_twin_clk)
    );

    clock_gate u_reg_gate (
        .clk         (clk_reg),
        .enable      (1'b1),
        .test_enable (test_mode),
        .gated_clk   (reg_clk)
    );

    // RESET SYNCHRONIZERS
    reset_sync u_core_reset (
        .clk       (core_twin_clk),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_sample_pin_reset (
        .clk       (sample_clk),
        .rst_in_n  (rst_sample_n),
        .test_mode (test_mode),
        .rst_out_n (sample_toggle_rst_n)
    );

    // The core resets the sample domain while its clock is lost. The reset is asserted
    // asynchronously, since no sample clock runs, and released on the returning clock.
    // The activity toggle keeps its own synchronizer, so the returning edges are seen.
    wire sample_reset_in_n = rst_sample_n & (test_mode | ~sample_lost);

    reset_sync u_sample_reset (
        .clk       (sample_clk),
        .rst_in_n  (sample_reset_in_n),
        .test_mode (test_mode),
        .rst_out_n (sample_rst_n)
    );

    reset_sync u_out_reset (
        .clk       (out_twin_clk),
        .rst_in_n  (rst_out_n),
        .test_mode (test_mode),
        .rst_out_n (out_rst_n)
    );

    reset_sync u_reg_reset (
        .clk       (reg_clk),
        .rst_in_n  (rst_reg_n),
        .test_mode (test_mode),
        .rst_out_n (reg_rst_n)
    );

    // CORE STOP CONTROLLER
    // The gate closes on an idle cycle with the halt already in force, so no unit can start a
    // packet, a buffer write or a status transfer at the edge on which the enable falls. The
    // halt also ends a memory test, which is then part of the idle state.
    wire core_request_sync;
    reg  core_halt;
    reg  core_alive;

    sync_cell u_core_request_sync (
        .clk   (core_twin_clk),
        .rst_n (core_rst_n),
        .d     (core_stop_request),
        .q     (core_request_sync)
    );

    wire core_stop_wanted = core_request_sync & ~test_mode;
    wire core_idle        = ~packet_busy & ~ob_busy & ~reg_handshake_busy & ~test_active;
    wire core_close       = core_halt & core_idle;

    always @(posedge core_twin_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_enable <= 1'b1;
            core_halt   <= 1'b0;
            core_alive  <= 1'b0;
        end else begin
            core_enable <= ~core_stop_wanted | (core_enable & ~core_close);
            core_halt   <= core_stop_wanted;
            core_alive  <= core_enable;
        end
    end

    assign stop_pending = core_halt;

    // OUTPUT STOP CONTROLLER
    // No byte is loaded once the hold is in force, so one idle cycle under the hold is enough:
    // the port cannot become busy again before the gate closes.
    wire out_request_sync;
    reg  out_hold_reg;
    reg  out_alive;

    sync_cell u_out_request_sync (
        .clk   (out_twin_clk),
        .rst_n (out_rst_n),
        .d     (out_stop_request),
        .q     (out_request_sync)
    );

    wire out_stop_wanted = out_request_sync & ~test_mode;
    wire out_close       = out_hold_reg & out_idle;
    wire out_enable_next = ~out_stop_wanted | (out_enable & ~out_close);

    // Port B is free for the memory test once the gate is closed and no entry waits in the
    // SRAM's port B output latch, where the test would overwrite an entry fetched ahead of the
    // stop. It is set with the closing edge, since the source clock may stop right after it.
    reg port_b_free;

    always @(posedge out_twin_clk or negedge out_rst_n) begin
        if (!out_rst_n) begin
            out_enable   <= 1'b1;
            out_hold_reg <= 1'b0;
            out_alive    <= 1'b0;
            port_b_free  <= 1'b0;
        end else begin
            out_enable   <= out_enable_next;
            out_hold_reg <= out_stop_wanted;
            out_alive    <= out_enable;
            port_b_free  <= ~out_enable_next & ~out_fetched;
        end
    end

    assign out_hold = out_hold_reg;

    // STOP STATUS TO THE REGISTER DOMAIN
    wire core_enable_sync;
    wire out_enable_sync;

    sync_cell #(.RESET_VALUE(1'b1)) u_core_enable_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (core_enable),
        .q     (core_enable_sync)
    );

    sync_cell #(.RESET_VALUE(1'b1)) u_out_enable_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (out_enable),
        .q     (out_enable_sync)
    );

    sync_cell u_core_alive_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (core_alive),
        .q     (core_active)
    );

    sync_cell u_out_alive_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (out_alive),
        .q     (out_active)
    );

    assign core_stop_ack = ~core_enable_sync;
    assign out_stop_ack  = ~out_enable_sync;

    // PORT B STATE TO THE CORE
    sync_cell u_port_b_free_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (port_b_free),
        .q     (out_stopped)
    );

    // FRONT-END GAP CONTROL
    // The front end holds while configuration is missing, the receiver is disabled, the
    // sample clock is lost, a stop is pending or a memory test runs. Every change of that
    // state is a gap. The end of a test restarts the front end as a core restart does,
    // without CORE_RESTARTED.
    reg       started;
    reg       halt_seen;
    reg       test_seen;
    reg       gap_cause_seen;
    reg [4:0] drain_count;
    reg       input_gap_reg;
    reg       front_clear_reg;
    reg       front_hold_reg;
    reg       fifo_flush_reg;
    reg       restarted_reg;

    wire gap_cause     = ~started | core_halt | sample_lost | ~cfg_rx_enable | test_active;
    wire restart       = halt_seen & ~core_halt;
    wire front_restart = restart | (test_seen & ~test_active);
    wire draining      = front_restart | (drain_count != 5'd0);

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            started         <= 1'b0;
            halt_seen       <= 1'b0;
            test_seen       <= 1'b0;
            gap_cause_seen  <= 1'b1;
            drain_count     <= 5'd0;
            input_gap_reg   <= 1'b0;
            front_clear_reg <= 1'b0;
            front_hold_reg  <= 1'b1;
            fifo_flush_reg  <= 1'b1;
            restarted_reg   <= 1'b0;
        end else begin
            started        <= started | cfg_valid;
            halt_seen      <= core_halt;
            test_seen      <= test_active;
            gap_cause_seen <= gap_cause;
            if (front_restart)
                drain_count <= DRAIN_CYCLES;
            else if (drain_count != 5'd0)
                drain_count <= drain_count - 5'd1;
            input_gap_reg   <= (gap_cause ^ gap_cause_seen) | (pop_valid & pop_discontinuity);
            front_clear_reg <= front_restart | (cfg_valid & ~started);
            front_hold_reg  <= gap_cause | draining;
            fifo_flush_reg  <= ~started | ~cfg_rx_enable | test_active | draining;
            restarted_reg   <= restart;
        end
    end

    assign input_gap         = input_gap_reg;
    assign front_clear       = front_clear_reg;
    assign front_hold        = front_hold_reg;
    assign fifo_flush        = fifo_flush_reg;
    assign ev_core_restarted = restarted_reg;

endmodule
