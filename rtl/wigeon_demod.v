// QPSK demodulator and punctured Viterbi decoder with four asynchronous clock domains.
module wigeon_demod #(
    parameter ACS_UNITS = 8
) (
    // CLOCKS
    input  wire        clk_core,
    input  wire        clk_sample,
    input  wire        clk_out,
    input  wire        clk_reg,

    // RESETS
    input  wire        rst_core_n,
    input  wire        rst_sample_n,
    input  wire        rst_out_n,
    input  wire        rst_reg_n,

    // TEST
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,

    // SAMPLE PORT
    input  wire [9:0]  sample_i,
    input  wire [9:0]  sample_q,
    input  wire        sample_valid,

    // OUTPUT PORT
    output wire [7:0]  out_data,
    output wire        out_sop,
    output wire [3:0]  out_channel,
    output wire        out_valid,
    input  wire        out_ready,

    // REGISTER PORT
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    input  wire        reg_req,
    input  wire        reg_write,
    output wire [31:0] reg_rdata,
    output wire        reg_ack
);

    // DOMAIN CLOCKS AND RESETS
    wire core_clk;
    wire core_rst_n;
    wire sample_clk;
    wire sample_rst_n;
    wire sample_toggle_rst_n;
    wire out_clk;
    wire out_rst_n;
    wire reg_clk;
    wire reg_rst_n;

    // CLOCK STOP
    wire core_stop_request;
    wire out_stop_request;
    wire core_stop_ack;
    wire out_stop_ack;
    wire core_active;
    wire out_active;
    wire out_hold;
    wire out_idle;
    wire out_fetched;

    // FRONT-END CONTROL
    wire stop_pending;
    wire input_gap;
    wire front_hold;
    wire front_clear;
    wire fifo_flush;
    wire sample_lost;

    // SAMPLE PATH
    wire       capture_valid;
    wire [9:0] capture_i;
    wire [9:0] capture_q;
    wire       sample_toggle;
    wire       pop_valid;
    wire [9:0] pop_i;
    wire [9:0] pop_q;
    wire       pop_discontinuity;

    // FRAMES INTO THE DEINTERLEAVER
    wire        fs_frame_start;
    wire [71:0] fs_descriptor;
    wire        fs_sym_valid;
    wire [10:0] fs_sym_index;
    wire [7:0]  fs_sym_data;
    wire        fs_frame_end;
    wire        fs_frame_abort;

    // DEINTERLEAVER TO DECODER
    wire        frame_ready;
    wire [71:0] frame_descriptor;
    wire        frame_done;
    wire        read_request;
    wire [3:0]  read_channel;
    wire [6:0]  read_index;
    wire        read_valid;
    wire [7:0]  read_data;
    wire        margin_valid;
    wire [20:0] margin_cycles;

    // DECODER TO PACKETIZER
    wire       frame_begin;
    wire       frame_parity;
    wire       block_ready;
    wire       block_start;
    wire [3:0] block_channel;
    wire [2:0] block_rate;
    wire [6:0] block_seq;
    wire       block_loss;
    wire       block_first;
    wire       block_last;
    wire       block_parity;
    wire       decoded_valid;
    wire       decoded_bit;
    wire       decoded_last;

    // PACKETIZER TO OUTPUT BUFFER
    wire [9:0]  ob_room;
    wire        ob_write;
    wire [12:0] ob_wdata;
    wire        ob_commit;
    wire        ob_flush;
    wire        ob_busy;
    wire        packet_busy;

    // CONFIGURATION SHADOW
    wire        cfg_valid;
    wire        cfg_rx_enable;
    wire [63:0] cfg_channel;
    wire [31:0] cfg_carrier_freq;
    wire [31:0] cfg_timing_step;
    wire [15:0] cfg_loop_gains;
    wire [6:0]  cfg_uw_threshold;
    wire        reg_handshake_busy;

    // STATUS AND EVENTS
    wire        st_frame_lock;
    wire [6:0]  st_seq;
    wire [31:0] st_frame_count;
    wire [31:0] st_packet_count;
    wire [31:0] st_decode_cycles;
    wire [8:0]  st_decode_bytes;
    wire [31:0] st_decode_margin;
    wire        ev_fifo_overrun;
    wire        ev_sample_loss;
    wire        ev_frame_dropped;
    wire        ev_uw_lost;
    wire        ev_output_flushed;
    wire        ev_core_restarted;

    // MEMORY TEST
    wire         cfg_loaded;
    wire         cfg_memtest_first;
    wire         cfg_memtest_start;
    wire         cfg_memtest_abort;
    wire [3:0]   cfg_memtest_number;
    wire         pairs_free;
    wire         survivors_free;
    wire         ob_empty;
    wire         out_stopped;
    wire         test_active;
`ifdef WIGEON_COMPACT
    localparam   BUFFER_MEMORY = 2;
    wire [2:0]   bist_enable;
    wire [2:0]   bist_memory_enable;
    wire [2:0]   bist_write;
    wire [2:0]   bist_data_even;
    wire [2:0]   bist_data_odd;
    wire [2:0]   bist_mask_even;
    wire [2:0]   bist_mask_odd;
    wire [9:0]   store_bist_address;
    wire [8:0]   survivor_bist_address;
    wire [8:0]   buffer_bist_address;
    wire         store_capture;
    wire         survivor_capture;
    wire [31:0]  store_read_data;
    wire [63:0]  survivor_read_data;
    wire [31:0]  buffer_read_data;
`else
    localparam   BUFFER_MEMORY = 6;
    wire [6:0]   bist_enable;
    wire [6:0]   bist_memory_enable;
    wire [6:0]   bist_write;
    wire [6:0]   bist_data_even;
    wire [6:0]   bist_data_odd;
    wire [6:0]   bist_mask_even;
    wire [6:0]   bist_mask_odd;
    wire [7:0]   bank_bist_address;
    wire [7:0]   survivor_bist_address;
    wire [8:0]   buffer_bist_address;
    wire [127:0] bank_read_data;
    wire [127:0] survivor_read_data;
    wire [31:0]  buffer_read_data;
`endif
    wire         port_b_bist_enable;
    wire         port_b_bist_memory_enable;
    wire [31:0]  port_b_read_data;
    wire [15:0]  st_memtest_status;
    wire [17:0]  st_memtest_fail;

    // SCAN
    // Chains are stitched by the flow after placement, which then drives these outputs.
    assign scan_out = 8'd0;


    // CLOCKS, RESETS AND STOP CONTROL
    clock_control u_clock (
        .clk_core            (clk_core),
        .clk_sample          (clk_sample),
        .clk_out             (clk_out),
        .clk_reg             (clk_reg),
        .rst_core_n          (rst_core_n),
        .rst_sample_n        (rst_sample_n),
        .rst_out_n           (rst_out_n),
        .rst_reg_n           (rst_reg_n),
        .test_mode           (test_mode),
        .core_clk            (core_clk),
        .core_rst_n          (core_rst_n),
        .sample_clk          (sample_clk),
        .sample_rst_n        (sample_rst_n),
        .sample_toggle_rst_n (sample_toggle_rst_n),
        .out_clk             (out_clk),
        .out_rst_n           (out_rst_n),
        .reg_clk             (reg_clk),
        .reg_rst_n           (reg_rst_n),
        .core_stop_request   (core_stop_request),
        .out_stop_request    (out_stop_request),
        .core_stop_ack       (core_stop_ack),
        .out_stop_ack        (out_stop_ack),
        .core_active         (core_active),
        .out_active          (out_active),
        .cfg_valid           (cfg_valid),
        .cfg_rx_enable       (cfg_rx_enable),
        .sample_lost         (sample_lost),
        .pop_valid           (pop_valid),
        .pop_discontinuity   (pop_discontinuity),
        .packet_busy         (packet_busy),
        .ob_busy             (ob_busy),
        .reg_handshake_busy  (reg_handshake_busy),
        .test_active         (test_active),
        .stop_pending        (stop_pending),
        .out_stopped         (out_stopped),
        .input_gap           (input_gap),
        .front_hold          (front_hold),
        .front_clear         (front_clear),
        .fifo_flush          (fifo_flush),
        .ev_core_restarted   (ev_core_restarted),
        .out_idle            (out_idle),
        .out_fetched         (out_fetched),
        .out_hold            (out_hold)
    );

    // SAMPLE CAPTURE AND FIFO
    sample_capture u_capture (
        .clk           (sample_clk),
        .rst_n         (sample_rst_n),
        .toggle_rst_n  (sample_toggle_rst_n),
        .sample_i      (sample_i),
        .sample_q      (sample_q),
        .sample_valid  (sample_valid),
        .capture_valid (capture_valid),
        .capture_i     (capture_i),
        .capture_q     (capture_q),
        .sample_toggle (sample_toggle)
    );

    sample_fifo u_fifo (
        .sample_clk        (sample_clk),
        .sample_rst_n      (sample_rst_n),
        .capture_valid     (capture_valid),
        .capture_i         (capture_i),
        .capture_q         (capture_q),
        .test_mode         (test_mode),
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .hold              (front_hold),
        .flush             (fifo_flush),
        .pop_valid         (pop_valid),
        .pop_i             (pop_i),
        .pop_q             (pop_q),
        .pop_discontinuity (pop_discontinuity),
        .ev_fifo_overrun   (ev_fifo_overrun)
    );

    sample_clock_monitor u_monitor (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .test_mode      (test_mode),
        .sample_toggle  (sample_toggle),
        .sample_lost    (sample_lost),
        .ev_sample_loss (ev_sample_loss)
    );

    // DEMODULATOR AND FRAME SYNCHRONIZER
    demodulator u_demod (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode),
        .pop_valid        (pop_valid),
        .pop_i            (pop_i),
        .pop_q            (pop_q),
        .input_gap        (input_gap),
        .front_hold       (front_hold),
        .front_clear      (front_clear),
        .stop_pending     (stop_pending),
        .cfg_valid        (cfg_valid),
        .cfg_channel      (cfg_channel),
        .cfg_carrier_freq (cfg_carrier_freq),
        .cfg_timing_step  (cfg_timing_step),
        .cfg_loop_gains   (cfg_loop_gains),
        .cfg_uw_threshold (cfg_uw_threshold),
        .fs_frame_start   (fs_frame_start),
        .fs_descriptor    (fs_descriptor),
        .fs_sym_valid     (fs_sym_valid),
        .fs_sym_index     (fs_sym_index),
        .fs_sym_data      (fs_sym_data),
        .fs_frame_end     (fs_frame_end),
        .fs_frame_abort   (fs_frame_abort),
        .st_frame_lock    (st_frame_lock),
        .st_seq           (st_seq),
        .st_frame_count   (st_frame_count),
        .ev_uw_lost       (ev_uw_lost)
    );

    // DEINTERLEAVER
    // The compact derivative holds the four banks in one memory and the two survivor
    // banks in another, with the same function and register map.
`ifdef WIGEON_COMPACT
    deinterleaver_compact u_deint (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .test_mode          (test_mode),
        .fs_frame_start     (fs_frame_start),
        .fs_descriptor      (fs_descriptor),
        .fs_sym_valid       (fs_sym_valid),
        .fs_sym_index       (fs_sym_index),
        .fs_sym_data        (fs_sym_data),
        .fs_frame_end       (fs_frame_end),
        .fs_frame_abort     (fs_frame_abort),
        .frame_ready        (frame_ready),
        .frame_descriptor   (frame_descriptor),
        .frame_done         (frame_done),
        .read_request       (read_request),
        .read_channel       (read_channel),
        .read_index         (read_index),
        .read_valid         (read_valid),
        .read_data          (read_data),
        .margin_valid       (margin_valid),
        .margin_cycles      (margin_cycles),
        .ev_frame_dropped   (ev_frame_dropped),
        .pairs_free         (pairs_free),
        .bist_enable        (bist_enable[0]),
        .bist_memory_enable (bist_memory_enable[0]),
        .bist_write         (bist_write[0]),
        .bist_address       (store_bist_address),
        .bist_data_even     (bist_data_even[0]),
        .bist_data_odd      (bist_data_odd[0]),
        .bist_mask_even     (bist_mask_even[0]),
        .bist_mask_odd      (bist_mask_odd[0]),
        .bist_capture       (store_capture),
        .bist_read_data     (store_read_data)
    );
`else
    deinterleaver u_deint (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .test_mode          (test_mode),
        .fs_frame_start     (fs_frame_start),
        .fs_descriptor      (fs_descriptor),
        .fs_sym_valid       (fs_sym_valid),
        .fs_sym_index       (fs_sym_index),
        .fs_sym_data        (fs_sym_data),
        .fs_frame_end       (fs_frame_end),
        .fs_frame_abort     (fs_frame_abort),
        .frame_ready        (frame_ready),
        .frame_descriptor   (frame_descriptor),
        .frame_done         (frame_done),
        .read_request       (read_request),
        .read_channel       (read_channel),
        .read_index         (read_index),
        .read_valid         (read_valid),
        .read_data          (read_data),
        .margin_valid       (margin_valid),
        .margin_cycles      (margin_cycles),
        .ev_frame_dropped   (ev_frame_dropped),
        .pairs_free         (pairs_free),
        .bist_enable        (bist_enable[3:0]),
        .bist_memory_enable (bist_memory_enable[3:0]),
        .bist_write         (bist_write[3:0]),
        .bist_address       (bank_bist_address),
        .bist_data_even     (bist_data_even[3:0]),
        .bist_data_odd      (bist_data_odd[3:0]),
        .bist_mask_even     (bist_mask_even[3:0]),
        .bist_mask_odd      (bist_mask_odd[3:0]),
        .bist_read_data     (bank_read_data)
    );
`endif

    // VITERBI DECODER
`ifdef WIGEON_COMPACT
    viterbi_decoder_compact #(
        .ACS_UNITS (ACS_UNITS)
    ) u_viterbi (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .test_mode          (test_mode),
        .frame_ready        (frame_ready),
        .frame_descriptor   (frame_descriptor),
        .frame_done         (frame_done),
        .read_request       (read_request),
        .read_channel       (read_channel),
        .read_index         (read_index),
        .read_valid         (read_valid),
        .read_data          (read_data),
        .margin_valid       (margin_valid),
        .margin_cycles      (margin_cycles),
        .frame_begin        (frame_begin),
        .frame_parity       (frame_parity),
        .block_ready        (block_ready),
        .block_start        (block_start),
        .block_channel      (block_channel),
        .block_rate         (block_rate),
        .block_seq          (block_seq),
        .block_loss         (block_loss),
        .block_first        (block_first),
        .block_last         (block_last),
        .block_parity       (block_parity),
        .decoded_valid      (decoded_valid),
        .decoded_bit        (decoded_bit),
        .decoded_last       (decoded_last),
        .st_decode_margin   (st_decode_margin),
        .survivors_free     (survivors_free),
        .bist_enable        (bist_enable[1]),
        .bist_memory_enable (bist_memory_enable[1]),
        .bist_write         (bist_write[1]),
        .bist_address       (survivor_bist_address),
        .bist_data_even     (bist_data_even[1]),
        .bist_data_odd      (bist_data_odd[1]),
        .bist_mask_even     (bist_mask_even[1]),
        .bist_mask_odd      (bist_mask_odd[1]),
        .bist_capture       (survivor_capture),
        .bist_read_data     (survivor_read_data)
    );
`else
    viterbi_decoder #(
        .ACS_UNITS (ACS_UNITS)
    ) u_viterbi (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .test_mode          (test_mode),
        .frame_ready        (frame_ready),
        .frame_descriptor   (frame_descriptor),
        .frame_done         (frame_done),
        .read_request       (read_request),
        .read_channel       (read_channel),
        .read_index         (read_index),
        .read_valid         (read_valid),
        .read_data          (read_data),
        .margin_valid       (margin_valid),
        .margin_cycles      (margin_cycles),
        .frame_begin        (frame_begin),
        .frame_parity       (frame_parity),
        .block_ready        (block_ready),
        .block_start        (block_start),
        .block_channel      (block_channel),
        .block_rate         (block_rate),
        .block_seq          (block_seq),
        .block_loss         (block_loss),
        .block_first        (block_first),
        .block_last         (block_last),
        .block_parity       (block_parity),
        .decoded_valid      (decoded_valid),
        .decoded_bit        (decoded_bit),
        .decoded_last       (decoded_last),
        .st_decode_margin   (st_decode_margin),
        .survivors_free     (survivors_free),
        .bist_enable        (bist_enable[5:4]),
        .bist_memory_enable (bist_memory_enable[5:4]),
        .bist_write         (bist_write[5:4]),
        .bist_address       (survivor_bist_address),
        .bist_data_even     (bist_data_even[5:4]),
        .bist_data_odd      (bist_data_odd[5:4]),
        .bist_mask_even     (bist_mask_even[5:4]),
        .bist_mask_odd      (bist_mask_odd[5:4]),
        .bist_read_data     (survivor_read_data)
    );
`endif

    // PACKETIZER
    packetizer u_packetizer (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode),
        .frame_begin      (frame_begin),
        .frame_parity     (frame_parity),
        .block_ready      (block_ready),
        .block_start      (block_start),
        .block_channel    (block_channel),
        .block_rate       (block_rate),
        .block_seq        (block_seq),
        .block_loss       (block_loss),
        .block_first      (block_first),
        .block_last       (block_last),
        .block_parity     (block_parity),
        .decoded_valid    (decoded_valid),
        .decoded_bit      (decoded_bit),
        .decoded_last     (decoded_last),
        .stop_pending     (stop_pending),
        .packet_busy      (packet_busy),
        .ob_room          (ob_room),
        .ob_write         (ob_write),
        .ob_wdata         (ob_wdata),
        .ob_commit        (ob_commit),
        .ob_flush         (ob_flush),
        .st_packet_count  (st_packet_count),
        .st_decode_cycles (st_decode_cycles),
        .st_decode_bytes  (st_decode_bytes)
    );

    // OUTPUT BUFFER
    output_buffer u_outbuf (
        .core_clk                  (core_clk),
        .core_rst_n                (core_rst_n),
        .ob_write                  (ob_write),
        .ob_wdata                  (ob_wdata),
        .ob_commit                 (ob_commit),
        .ob_room                   (ob_room),
        .ob_flush                  (ob_flush),
        .ob_busy                   (ob_busy),
        .ob_empty                  (ob_empty),
        .ev_output_flushed         (ev_output_flushed),
        .test_mode                 (test_mode),
        .test_hold                 (test_active),
        .bist_enable               (bist_enable[BUFFER_MEMORY]),
        .bist_memory_enable        (bist_memory_enable[BUFFER_MEMORY]),
        .bist_write                (bist_write[BUFFER_MEMORY]),
        .bist_address              (buffer_bist_address),
        .bist_data_even            (bist_data_even[BUFFER_MEMORY]),
        .bist_data_odd             (bist_data_odd[BUFFER_MEMORY]),
        .bist_mask_even            (bist_mask_even[BUFFER_MEMORY]),
        .bist_mask_odd             (bist_mask_odd[BUFFER_MEMORY]),
        .bist_read_data            (buffer_read_data),
        .port_b_bist_enable        (port_b_bist_enable),
        .port_b_bist_memory_enable (port_b_bist_memory_enable),
        .port_b_read_data          (port_b_read_data),
        .out_clk                   (out_clk),
        .out_rst_n                 (out_rst_n),
        .out_hold                  (out_hold),
        .out_idle                  (out_idle),
        .out_fetched               (out_fetched),
        .out_ready                 (out_ready),
        .out_data                  (out_data),
        .out_sop                   (out_sop),
        .out_channel               (out_channel),
        .out_valid                 (out_valid)
    );

    // REGISTER FILE
    register_file u_regs (
        .reg_clk            (reg_clk),
        .reg_rst_n          (reg_rst_n),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_req            (reg_req),
        .reg_write          (reg_write),
        .reg_rdata          (reg_rdata),
        .reg_ack            (reg_ack),
        .test_mode          (test_mode),
        .core_stop_request  (core_stop_request),
        .out_stop_request   (out_stop_request),
        .core_stop_ack      (core_stop_ack),
        .out_stop_ack       (out_stop_ack),
        .core_active        (core_active),
        .out_active         (out_active),
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_n),
        .stop_pending       (stop_pending),
        .reg_handshake_busy (reg_handshake_busy),
        .cfg_valid          (cfg_valid),
        .cfg_rx_enable      (cfg_rx_enable),
        .cfg_channel        (cfg_channel),
        .cfg_carrier_freq   (cfg_carrier_freq),
        .cfg_timing_step    (cfg_timing_step),
        .cfg_loop_gains     (cfg_loop_gains),
        .cfg_uw_threshold   (cfg_uw_threshold),
        .cfg_loaded         (cfg_loaded),
        .cfg_memtest_first  (cfg_memtest_first),
        .cfg_memtest_start  (cfg_memtest_start),
        .cfg_memtest_abort  (cfg_memtest_abort),
        .cfg_memtest_number (cfg_memtest_number),
        .sample_lost        (sample_lost),
        .st_frame_lock      (st_frame_lock),
        .st_seq             (st_seq),
        .st_frame_count     (st_frame_count),
        .st_packet_count    (st_packet_count),
        .st_decode_cycles   (st_decode_cycles),
        .st_decode_bytes    (st_decode_bytes),
        .st_decode_margin   (st_decode_margin),
        .ev_fifo_overrun    (ev_fifo_overrun),
        .ev_sample_loss     (ev_sample_loss),
        .ev_frame_dropped   (ev_frame_dropped),
        .ev_uw_lost         (ev_uw_lost),
        .ev_output_flushed  (ev_output_flushed),
        .ev_core_restarted  (ev_core_restarted),
        .st_memtest_status  (st_memtest_status),
        .st_memtest_fail    (st_memtest_fail)
    );

    // MEMORY TEST
`ifdef WIGEON_COMPACT
    memory_test_compact u_memtest (
        .clk                       (core_clk),
        .rst_n                     (core_rst_n),
        .test_mode                 (test_mode),
        .cfg_loaded                (cfg_loaded),
        .cfg_rx_enable             (cfg_rx_enable),
        .cfg_memtest_first         (cfg_memtest_first),
        .cfg_memtest_start         (cfg_memtest_start),
        .cfg_memtest_abort         (cfg_memtest_abort),
        .cfg_memtest_number        (cfg_memtest_number),
        .pairs_free                (pairs_free),
        .survivors_free            (survivors_free),
        .block_ready               (block_ready),
        .ob_empty                  (ob_empty),
        .ob_busy                   (ob_busy),
        .stop_pending              (stop_pending),
        .out_stopped               (out_stopped),
        .test_active               (test_active),
        .bist_enable               (bist_enable),
        .bist_memory_enable        (bist_memory_enable),
        .bist_write                (bist_write),
        .bist_data_even            (bist_data_even),
        .bist_data_odd             (bist_data_odd),
        .bist_mask_even            (bist_mask_even),
        .bist_mask_odd             (bist_mask_odd),
        .store_bist_address        (store_bist_address),
        .survivor_bist_address     (survivor_bist_address),
        .buffer_bist_address       (buffer_bist_address),
        .store_capture             (store_capture),
        .survivor_capture          (survivor_capture),
        .store_read_data           (store_read_data),
        .survivor_read_data        (survivor_read_data),
        .buffer_read_data          (buffer_read_data),
        .port_b_bist_enable        (port_b_bist_enable),
        .port_b_bist_memory_enable (port_b_bist_memory_enable),
        .port_b_read_data          (port_b_read_data),
        .st_memtest_status         (st_memtest_status),
        .st_memtest_fail           (st_memtest_fail)
    );
`else
    memory_test u_memtest (
        .clk                       (core_clk),
        .rst_n                     (core_rst_n),
        .test_mode                 (test_mode),
        .cfg_loaded                (cfg_loaded),
        .cfg_rx_enable             (cfg_rx_enable),
        .cfg_memtest_first         (cfg_memtest_first),
        .cfg_memtest_start         (cfg_memtest_start),
        .cfg_memtest_abort         (cfg_memtest_abort),
        .cfg_memtest_number        (cfg_memtest_number),
        .pairs_free                (pairs_free),
        .survivors_free            (survivors_free),
        .block_ready               (block_ready),
        .ob_empty                  (ob_empty),
        .ob_busy                   (ob_busy),
        .stop_pending              (stop_pending),
        .out_stopped               (out_stopped),
        .test_active               (test_active),
        .bist_enable               (bist_enable),
        .bist_memory_enable        (bist_memory_enable),
        .bist_write                (bist_write),
        .bist_data_even            (bist_data_even),
        .bist_data_odd             (bist_data_odd),
        .bist_mask_even            (bist_mask_even),
        .bist_mask_odd             (bist_mask_odd),
        .bank_bist_address         (bank_bist_address),
        .survivor_bist_address     (survivor_bist_address),
        .buffer_bist_address       (buffer_bist_address),
        .bank_read_data            (bank_read_data),
        .survivor_read_data        (survivor_read_data),
        .buffer_read_data          (buffer_read_data),
        .port_b_bist_enable        (port_b_bist_enable),
        .port_b_bist_memory_enable (port_b_bist_memory_enable),
        .port_b_read_data          (port_b_read_data),
        .st_memtest_status         (st_memtest_status),
        .st_memtest_fail           (st_memtest_fail)
    );
`endif

endmodule
