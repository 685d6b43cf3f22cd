// Host register map with configuration and status shadows into the core domain.
module register_file (
    // REGISTER PORT (reg_clk)
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    input  wire        reg_req,
    input  wire        reg_write,
    output wire [31:0] reg_rdata,
    output wire        reg_ack,

    // TEST
    input  wire        test_mode,

    // CLOCK STOP (reg_clk)
    output wire        core_stop_request,
    output wire        out_stop_request,
    input  wire        core_stop_ack,
    input  wire        out_stop_ack,
    input  wire        core_active,
    input  wire        out_active,

    // CORE SIDE (core_clk)
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        stop_pending,
    output wire        reg_handshake_busy,

    // CONFIGURATION SHADOW (core_clk)
    output wire        cfg_valid,
    output wire        cfg_rx_enable,
    output wire [63:0] cfg_channel,
    output wire [31:0] cfg_carrier_freq,
    output wire [31:0] cfg_timing_step,
    output wire [15:0] cfg_loop_gains,
    output wire [6:0]  cfg_uw_threshold,
    output wire        cfg_loaded,
    output wire        cfg_memtest_first,
    output wire        cfg_memtest_start,
    output wire        cfg_memtest_abort,
    output wire [3:0]  cfg_memtest_number,

    // STATUS AND EVENTS (core_clk)
    input  wire        sample_lost,
    input  wire        st_frame_lock,
    input  wire [6:0]  st_seq,
    input  wire [31:0] st_frame_count,
    input  wire [31:0] st_packet_count,
    input  wire [31:0] st_decode_cycles,
    input  wire [8:0]  st_decode_bytes,
    input  wire [31:0] st_decode_margin,
    input  wire        ev_fifo_overrun,
    input  wire        ev_sample_loss,
    input  wire        ev_frame_dropped,
    input  wire        ev_uw_lost,
    input  wire        ev_output_flushed,
    input  wire        ev_core_restarted,
    input  wire [15:0] st_memtest_status,
    input  wire [17:0] st_memtest_fail
);

    // WORD ADDRESSES
    localparam [9:0] WORD_ID              = 10'h000;
    localparam [9:0] WORD_CONTROL         = 10'h001;
    localparam [9:0] WORD_STOP_REQUEST    = 10'h002;
    localparam [9:0] WORD_STOP_STATUS     = 10'h003;
    localparam [9:0] WORD_CHANNEL_CFG0    = 10'h004;
    localparam [9:0] WORD_CHANNEL_CFG1    = 10'h005;
    localparam [9:0] WORD_CARRIER_FREQ    = 10'h006;
    localparam [9:0] WORD_TIMING_STEP     = 10'h007;
    localparam [9:0] WORD_LOOP_GAINS      = 10'h008;
    localparam [9:0] WORD_UW_THRESHOLD    = 10'h009;
    localparam [9:0] WORD_STATUS          = 10'h00A;
    localparam [9:0] WORD_EVENTS          = 10'h00B;
    localparam [9:0] WORD_FRAME_COUNT     = 10'h00C;
    localparam [9:0] WORD_PACKET_COUNT    = 10'h00D;
    localparam [9:0] WORD_DECODE_CYCLES   = 10'h00E;
    localparam [9:0] WORD_DECODE_BITS     = 10'h00F;
    localparam [9:0] WORD_DECODE_MARGIN   = 10'h010;
    localparam [9:0] WORD_MEMTEST_CONTROL = 10'h011;
    localparam [9:0] WORD_MEMTEST_STATUS  = 10'h012;
    localparam [9:0] WORD_MEMTEST_FAIL    = 10'h013;

    // RESET VALUES
    localparam [31:0] ID_VALUE             = 32'h57440001;
    localparam [31:0] CHANNEL_CFG_RESET    = 32'h88888888;
    localparam [31:0] CARRIER_FREQ_RESET   = 32'h00000000;
    localparam [31:0] TIMING_STEP_RESET    = 32'h80000000;
    localparam [15:0] LOOP_GAINS_RESET     = 16'hC3C6;
    localparam [6:0]  UW_THRESHOLD_RESET   = 7'd58;
    localparam [31:0] DECODE_MARGIN_RESET  = 32'h7FFFFFFF;

    localparam CONFIG_WIDTH = 159;
    localparam STATUS_WIDTH = 186;

    // Both handshakes run over a link with the same states as the crossings of the sample FIFO
    // and output buffer: (0,0) after a reset, (1,0) flushed and waiting, (1,1) running.

    reg                     reg_link_ready;
    reg                     reg_link_run;
    reg                     core_link_ready;
    reg                     core_link_run;
    reg                     config_request;
    reg                     config_ack;
    reg                     status_request;
    reg                     status_ack;
    reg  [CONFIG_WIDTH-1:0] config_transfer;
    reg  [STATUS_WIDTH-1:0] status_snapshot;

    // REGISTER PORT INPUTS
    reg        req_reg;
    reg        req_seen;
    reg        write_reg;
    reg [9:0]  word_reg;
    reg [31:0] wdata_reg;

    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            req_reg  <= 1'b0;
            req_seen <= 1'b0;
        end else begin
            req_reg  <= reg_req;
            req_seen <= req_reg;
        end
    end

    always @(posedge reg_clk) begin
        write_reg <= reg_write;
        word_reg  <= reg_addr[11:2];
        wdata_reg <= reg_wdata;
    end

    // One access for each request, taken on its first registered cycle
    wire access       = req_reg & ~req_seen;
    wire write_access = access & write_reg;

    wire write_control       = write_access & (word_reg == WORD_CONTROL);
    wire write_stop_request  = write_access & (word_reg == WORD_STOP_REQUEST);
    wire write_channel_cfg0  = write_access & (word_reg == WORD_CHANNEL_CFG0);
    wire write_channel_cfg1  = write_access & (word_reg == WORD_CHANNEL_CFG1);
    wire write_carrier_freq  = write_access & (word_reg == WORD_CARRIER_FREQ);
    wire write_timing_step   = write_access & (word_reg == WORD_TIMING_STEP);
    wire write_loop_gains    = write_access & (word_reg == WORD_LOOP_GAINS);
    wire write_uw_threshold  = write_access & (word_reg == WORD_UW_THRESHOLD);
    wire write_memtest       = write_access & (word_reg == WORD_MEMTEST_CONTROL);
    wire config_write        = write_control | write_channel_cfg0 | write_channel_cfg1 | write_carrier_freq |
                               write_timing_step | write_loop_gains | write_uw_threshold | write_memtest;
    wire status_clear        = write_control & wdata_reg[1];
    wire memtest_start       = write_memtest & wdata_reg[0] & ~wdata_reg[1];
    wire memtest_abort       = write_memtest & wdata_reg[1];

    // CONFIGURATION REGISTERS
    reg        rx_enable_reg;
    reg [1:0]  stop_request_reg;
    reg [31:0] channel_cfg0_reg;
    reg [31:0] channel_cfg1_reg;
    reg [31:0] carrier_freq_reg;
    reg [31:0] timing_step_reg;
    reg [15:0] loop_gains_reg;
    reg [6:0]  uw_threshold_reg;

    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            rx_enable_reg    <= 1'b1;
            stop_request_reg <= 2'b00;
            uw_threshold_reg <= UW_THRESHOLD_RESET;
        end else begin
            if (write_control)
                rx_enable_reg <= wdata_reg[0];
            if (write_stop_request)
                stop_request_reg <= wdata_reg[1:0];
            if (write_uw_threshold)
                uw_threshold_reg <= wdata_reg[6:0];
        end
    end

    // Gated registers keep their own load enable, so the function never rests on a gate.
    // Gates in front of reset registers also open during reset. A reset that is already low at
    // time zero gives no negedge in a two-state simulator, so the registers take their reset value
    // from a clock edge instead.
    wire channel_cfg0_clk;
    wire channel_cfg1_clk;
    wire carrier_freq_clk;
    wire timing_step_clk;
    wire loop_gains_clk;

    clock_gate u_gate_channel_cfg0 (
        .clk         (reg_clk),
        .enable      (write_channel_cfg0 | ~reg_rst_n),
        .test_enable (test_mode),
        .gated_clk   (channel_cfg0_clk)
    );

    clock_gate u_gate_channel_cfg1 (
        .clk         (reg_clk),
        .enable      (write_channel_cfg1 | ~reg_rst_n),
        .test_enable (test_mode),
        .gated_clk   (channel_cfg1_clk)
    );

    clock_gate u_gate_carrier_freq (
        .clk         (reg_clk),
        .enable      (write_carrier_freq | ~reg_rst_n),
        .test_enable (test_mode),
        .gated_clk   (carrier_freq_clk)
    );

    clock_gate u_gate_timing_step (
        .clk         (reg_clk),
        .enable      (write_timing_step | ~reg_rst_n),
        .test_enable (test_mode),
        .gated_clk   (timing_step_clk)
    );

    clock_gate u_gate_loop_gains (
        .clk         (reg_clk),
        .enable      (write_loop_gains | ~reg_rst_n),
        .test_enable (test_mode),
        .gated_clk   (loop_gains_clk)
    );

    always @(posedge channel_cfg0_clk or negedge reg_rst_n) begin
        if (!reg_rst_n)
            channel_cfg0_reg <= CHANNEL_CFG_RESET;
        else if (write_channel_cfg0)
            channel_cfg0_reg <= wdata_reg;
    end

    always @(posedge channel_cfg1_clk or negedge reg_rst_n) begin
        if (!reg_rst_n)
            channel_cfg1_reg <= CHANNEL_CFG_RESET;
        else if (write_channel_cfg1)
            channel_cfg1_reg <= wdata_reg;
    end

    always @(posedge carrier_freq_clk or negedge reg_rst_n) begin
        if (!reg_rst_n)
            carrier_freq_reg <= CARRIER_FREQ_RESET;
        else if (write_carrier_freq)
            carrier_freq_reg <= wdata_reg;
    end

    always @(posedge timing_step_clk or negedge reg_rst_n) begin
        if (!reg_rst_n)
            timing_step_reg <= TIMING_STEP_RESET;
        else if (write_timing_step)
            timing_step_reg <= wdata_reg;
    end

    always @(posedge loop_gains_clk or negedge reg_rst_n) begin
        if (!reg_rst_n)
            loop_gains_reg <= LOOP_GAINS_RESET;
        else if (write_loop_gains)
            loop_gains_reg <= wdata_reg[15:0];
    end

    assign core_stop_request = stop_request_reg[0];
    assign out_stop_request  = stop_request_reg[1];

    // REGISTER SIDE LINK
    reg  core_ready_seen;
    wire core_ready_sync;
    wire core_run_sync;

    sync_cell #(.RESET_VALUE(1'b1)) u_core_ready_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (core_link_ready),
        .q     (core_ready_sync)
    );

    sync_cell #(.RESET_VALUE(1'b1)) u_core_run_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (core_link_run),
        .q     (core_run_sync)
    );

    wire reg_enter_ready = ~reg_link_ready & ~core_run_sync;
    wire reg_enter_run   = reg_link_ready & ~reg_link_run & core_ready_sync & core_ready_seen;
    wire reg_leave_run   = reg_link_run & ~core_ready_sync;

    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            reg_link_ready  <= 1'b0;
            reg_link_run    <= 1'b0;
            core_ready_seen <= 1'b0;
        end else begin
            reg_link_ready  <= reg_link_ready | reg_enter_ready;
            reg_link_run    <= (reg_link_run | reg_enter_run) & ~reg_leave_run;
            core_ready_seen <= core_ready_sync;
        end
    end

    // CONFIGURATION TRANSFER, REGISTER SIDE
    // A transfer is owed after every write to a configuration register and after every link
    // restart, so the core always ends up with the current register contents. None is started
    // while a core stop is requested, so the core can reach its idle state for the stop.
    reg  config_owed;
    wire config_ack_sync;

    sync_cell u_config_ack_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (config_ack),
        .q     (config_ack_sync)
    );

    wire config_start = reg_link_run & config_owed & ~stop_request_reg[0] & ~config_request & ~config_ack_sync;

    // MEMORY TEST REQUESTS
    // START and ABORT are held until a copy carries them. A start counts modulo 16, and the
    // core echoes the count, so a read can tell whether the status belongs to the last start.
    // An ABORT after a START in the same copy interval travels with it and ends it.
    reg       start_pending;
    reg       abort_pending;
    reg [3:0] start_count;
    reg       copy_sent;                    // a copy was sent since the register reset

    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            start_pending <= 1'b0;
            abort_pending <= 1'b0;
            start_count   <= 4'd0;
            copy_sent     <= 1'b0;
        end else begin
            start_pending <= memtest_start | (start_pending & ~config_start);
            abort_pending <= memtest_abort | (abort_pending & ~config_start & ~memtest_start);
            if (memtest_start)
                start_count <= start_count + 4'd1;
            if (config_start)
                copy_sent <= 1'b1;
        end
    end

    always @(posedge reg_clk) begin
        if (reg_enter_ready | reg_leave_run)
            config_owed <= 1'b1;
        else
            config_owed <= (config_owed & ~config_start) | config_write;
    end

    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n)
            config_request <= 1'b0;
        else
            config_request <= reg_link_run & (config_start | (config_request & ~config_ack_sync));
    end

    wire transfer_clk;

    clock_gate u_gate_transfer (
        .clk         (reg_clk),
        .enable      (config_start),
        .test_enable (test_mode),
        .gated_clk   (transfer_clk)
    );

    always @(posedge transfer_clk) begin
        if (config_start)
            config_transfer <= {~copy_sent, start_pending, abort_pending, start_count, rx_enable_reg,
                                channel_cfg1_reg, channel_cfg0_reg, carrier_freq_reg, timing_step_reg,
                                loop_gains_reg, uw_threshold_reg};
    end

    // STATUS TRANSFER, REGISTER SIDE
    wire status_request_sync;

    sync_cell u_status_request_sync (
        .clk   (reg_clk),
        .rst_n (reg_rst_n),
        .d     (status_request),
        .q     (status_request_sync)
    );

    wire status_capture = reg_link_run & status_request_sync & ~status_ack;

    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n)
            status_ack <= 1'b0;
        else
            status_ack <= reg_link_run & status_request_sync;
    end

    reg        frame_lock_reg;
    reg        sample_present_reg;
    reg [6:0]  seq_reg;
    reg [31:0] frame_count_reg;
    reg [31:0] packet_count_reg;
    reg [31:0] decode_cycles_reg;
    reg [8:0]  decode_bytes_reg;
    reg [31:0] decode_margin_reg;
    reg [5:0]  events_reg;
    reg [15:0] memtest_status_reg;
    reg [17:0] memtest_fail_reg;
    wire       status_clk;

    clock_gate u_gate_status (
        .clk         (reg_clk),
        .enable      (status_capture | ~reg_rst_n),
        .test_enable (test_mode),
        .gated_clk   (status_clk)
    );

    always @(posedge status_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            frame_lock_reg     <= 1'b0;
            sample_present_reg <= 1'b0;
            seq_reg            <= 7'd0;
            frame_count_reg    <= 32'd0;
            packet_count_reg   <= 32'd0;
            decode_cycles_reg  <= 32'd0;
            decode_bytes_reg   <= 9'd0;
            decode_margin_reg  <= DECODE_MARGIN_RESET;
            memtest_status_reg <= 16'd0;
            memtest_fail_reg   <= 18'd0;
        end else if (status_capture) begin
            {memtest_fail_reg, memtest_status_reg, frame_lock_reg, sample_present_reg, seq_reg, frame_count_reg,
             packet_count_reg, decode_cycles_reg, decode_bytes_reg, decode_margin_reg}
                <= status_snapshot[STATUS_WIDTH-1:6];
        end
    end

    // MEMORY TEST STATUS
    // Until the core echoes the last start, the status reads busy with no result. A core
    // reset that ends a test, or loses a start, leaves the status aborted until the next start.
    reg        memtest_lost;
    wire [3:0] memtest_echo    = memtest_status_reg[15:12];
    wire       memtest_waiting = (memtest_echo != start_count);

    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n)
            memtest_lost <= 1'b0;
        else if (memtest_start)
            memtest_lost <= 1'b0;
        else if (reg_leave_run & (memtest_status_reg[0] | memtest_waiting))
            memtest_lost <= 1'b1;
    end

    reg [15:0] memtest_status_value;

    always @(*) begin
        if (memtest_lost)
            memtest_status_value = {memtest_echo, 12'h008};
        else if (memtest_waiting)
            memtest_status_value = {memtest_echo, 12'h001};
        else
            memtest_status_value = memtest_status_reg;
    end

    // An event that arrives in the cycle of a clear is kept.
    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n)
            events_reg <= 6'd0;
        else
            events_reg <= (events_reg & ~{6{status_clear}}) | (status_snapshot[5:0] & {6{status_capture}});
    end

    // READ DATA AND ACKNOWLEDGE
    reg [31:0] read_value;

    always @(*) begin
        case (word_reg)
            WORD_ID:             read_value = ID_VALUE;
            WORD_CONTROL:        read_value = {31'd0, rx_enable_reg};
            WORD_STOP_REQUEST:   read_value = {30'd0, stop_request_reg};
            WORD_STOP_STATUS:    read_value = {30'd0, out_stop_ack, core_stop_ack};
            WORD_CHANNEL_CFG0:   read_value = channel_cfg0_reg;
            WORD_CHANNEL_CFG1:   read_value = channel_cfg1_reg;
            WORD_CARRIER_FREQ:   read_value = carrier_freq_reg;
            WORD_TIMING_STEP:    read_value = timing_step_reg;
            WORD_LOOP_GAINS:     read_value = {16'd0, loop_gains_reg};
            WORD_UW_THRESHOLD:   read_value = {25'd0, uw_threshold_reg};
            WORD_STATUS:         read_value = {17'd0, seq_reg, 4'd0, out_active, core_active, sample_present_reg,
                                               frame_lock_reg};
            WORD_EVENTS:         read_value = {26'd0, events_reg};
            WORD_FRAME_COUNT:    read_value = frame_count_reg;
            WORD_PACKET_COUNT:   read_value = packet_count_reg;
            WORD_DECODE_CYCLES:  read_value = decode_cycles_reg;
            WORD_DECODE_BITS:    read_value = {20'd0, decode_bytes_reg, 3'd0};
            WORD_DECODE_MARGIN:  read_value = decode_margin_reg;
            WORD_MEMTEST_STATUS: read_value = {16'd0, memtest_status_value};
            WORD_MEMTEST_FAIL:   read_value = {memtest_fail_reg[17], 8'd0, memtest_fail_reg[16:14], 2'd0,
                                                memtest_fail_reg[13:12], 1'b0, memtest_fail_reg[11:9], 3'd0,
                                                memtest_fail_reg[8:0]};
            default:             read_value = 32'd0;
        endcase
    end

    reg        ack_reg;
    reg [31:0] rdata_reg;
    wire       read_data_clk;

    always @(posedge reg_clk or negedge reg_rst_n) begin
        if (!reg_rst_n)
            ack_reg <= 1'b0;
        else
            ack_reg <= access;
    end

    clock_gate u_gate_read_data (
        .clk         (reg_clk),
        .enable      (access | ~reg_rst_n),
        .test_enable (test_mode),
        .gated_clk   (read_data_clk)
    );

    always @(posedge read_data_clk or negedge reg_rst_n) begin
        if (!reg_rst_n)
            rdata_reg <= 32'd0;
        else if (access)
            rdata_reg <= read_value;
    end

    assign reg_ack   = ack_reg;
    assign reg_rdata = rdata_reg;

    // Addresses are word_reg aligned
    wire [1:0] unused_byte_offset = reg_addr[1:0];

    // CORE SIDE LINK
    reg  reg_ready_seen;
    wire reg_ready_sync;
    wire reg_run_sync;

    sync_cell #(.RESET_VALUE(1'b1)) u_reg_ready_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (reg_link_ready),
        .q     (reg_ready_sync)
    );

    sync_cell #(.RESET_VALUE(1'b1)) u_reg_run_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (reg_link_run),
        .q     (reg_run_sync)
    );

    wire core_enter_ready = ~core_link_ready & ~reg_run_sync;
    wire core_enter_run   = core_link_ready & ~core_link_run & reg_ready_sync & reg_ready_seen;
    wire core_leave_run   = core_link_run & ~reg_ready_sync;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_link_ready <= 1'b0;
            core_link_run   <= 1'b0;
            reg_ready_seen  <= 1'b0;
        end else begin
            core_link_ready <= core_link_ready | core_enter_ready;
            core_link_run   <= (core_link_run | core_enter_run) & ~core_leave_run;
            reg_ready_seen  <= reg_ready_sync;
        end
    end

    // CONFIGURATION SHADOW, CORE SIDE
    wire config_request_sync;

    sync_cell u_config_request_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (config_request),
        .q     (config_request_sync)
    );

    wire config_capture = core_link_run & config_request_sync & ~config_ack;

    reg                    shadow_valid;
    reg                    shadow_loaded;
    reg [CONFIG_WIDTH-1:0] shadow;
    wire                   shadow_clk;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            config_ack    <= 1'b0;
            shadow_valid  <= 1'b0;
            shadow_loaded <= 1'b0;
        end else begin
            config_ack    <= core_link_run & config_request_sync;
            shadow_loaded <= config_capture;
            if (config_capture)
                shadow_valid <= 1'b1;
        end
    end

    clock_gate u_gate_shadow (
        .clk         (core_clk),
        .enable      (config_capture | ~core_rst_n),
        .test_enable (test_mode),
        .gated_clk   (shadow_clk)
    );

    always @(posedge shadow_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            shadow <= {7'd0, 1'b1, CHANNEL_CFG_RESET, CHANNEL_CFG_RESET, CARRIER_FREQ_RESET, TIMING_STEP_RESET,
                       LOOP_GAINS_RESET, UW_THRESHOLD_RESET};
        else if (config_capture)
            shadow <= config_transfer;
    end

    assign cfg_valid          = shadow_valid;
    assign cfg_loaded         = shadow_loaded;
    assign cfg_memtest_first  = shadow[158];
    assign cfg_memtest_start  = shadow[157];
    assign cfg_memtest_abort  = shadow[156];
    assign cfg_memtest_number = shadow[155:152];
    assign cfg_rx_enable      = shadow[151];
    assign cfg_channel        = shadow[150:87];
    assign cfg_carrier_freq   = shadow[86:55];
    assign cfg_timing_step    = shadow[54:23];
    assign cfg_loop_gains     = shadow[22:7];
    assign cfg_uw_threshold   = shadow[6:0];

    // STATUS SNAPSHOT, CORE SIDE
    // Events are collected between snapshots, so a pulse is never lost while a transfer is open.
    wire       status_ack_sync;
    reg  [5:0] events_pending;
    wire [5:0] events_now = {ev_core_restarted, ev_output_flushed, ev_uw_lost, ev_frame_dropped, ev_sample_loss,
                             ev_fifo_overrun};

    sync_cell u_status_ack_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (status_ack),
        .q     (status_ack_sync)
    );

    wire status_start = core_link_run & ~stop_pending & ~status_request & ~status_ack_sync;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            status_request <= 1'b0;
            events_pending <= 6'd0;
        end else begin
            status_request <= core_link_run & (status_start | (status_request & ~status_ack_sync));
            events_pending <= (events_pending | events_now) & ~{6{status_start}};
        end
    end

    wire snapshot_clk;

    clock_gate u_gate_snapshot (
        .clk         (core_clk),
        .enable      (status_start),
        .test_enable (test_mode),
        .gated_clk   (snapshot_clk)
    );

    always @(posedge snapshot_clk) begin
        if (status_start)
            status_snapshot <= {st_memtest_fail, st_memtest_status, st_frame_lock, ~sample_lost, st_seq,
                                st_frame_count, st_packet_count, st_decode_cycles, st_decode_bytes,
                                st_decode_margin, events_pending | events_now};
    end

    assign reg_handshake_busy = config_request_sync | config_ack | status_request | status_ack_sync;

endmodule
