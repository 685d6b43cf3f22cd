// March C- self-test of the three SRAMs, reported against the seven logical memories.
module memory_test_compact (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    // CONFIGURATION COPY
    input  wire         cfg_loaded,
    input  wire         cfg_rx_enable,
    input  wire         cfg_memtest_first,
    input  wire         cfg_memtest_start,
    input  wire         cfg_memtest_abort,
    input  wire [3:0]   cfg_memtest_number,

    // DATAPATH AND CLOCK STATE
    input  wire         pairs_free,
    input  wire         survivors_free,
    input  wire         block_ready,
    input  wire         ob_empty,
    input  wire         ob_busy,
    input  wire         stop_pending,
    input  wire         out_stopped,
    output wire         test_active,

    // PORT A OF EACH MEMORY (deinterleaver, survivors, output buffer)
    output wire [2:0]   bist_enable,
    output wire [2:0]   bist_memory_enable,
    output wire [2:0]   bist_write,
    output wire [2:0]   bist_data_even,
    output wire [2:0]   bist_data_odd,
    output wire [2:0]   bist_mask_even,
    output wire [2:0]   bist_mask_odd,
    output wire [9:0]   store_bist_address,
    output wire [8:0]   survivor_bist_address,
    output wire [8:0]   buffer_bist_address,
    output reg          store_capture,          // a read is at the outputs of the deinterleaver memory
    output reg          survivor_capture,       // and of the survivor memory
    input  wire [31:0]  store_read_data,        // their capture registers
    input  wire [63:0]  survivor_read_data,
    input  wire [31:0]  buffer_read_data,

    // OUTPUT BUFFER PORT B
    output reg          port_b_bist_enable,
    output reg          port_b_bist_memory_enable,
    input  wire [31:0]  port_b_read_data,

    // STATUS
    output wire [15:0]  st_memtest_status,
    output wire [17:0]  st_memtest_fail
);

    localparam SMALL  = 1'b0;                // the two single-port memories, side by side
    localparam BUFFER = 1'b1;                // the output buffer

    localparam [1:0] MASKS_PASS   = 2'd1;
    localparam [1:0] LAST_A_PASS  = 2'd2;
    localparam [1:0] PORT_B_PASS  = 2'd3;
    localparam [2:0] LAST_ELEMENT = 3'd5;

    function [2:0] lowest_memory;
        input [6:0] memories;
        integer index;
        begin
            lowest_memory = 3'd0;
            for (index = 6; index >= 0; index = index - 1)
                if (memories[index])
                    lowest_memory = index[2:0];
        end
    endfunction

    // TEST STATE
    reg        running;
    reg        armed;                       // enables are up, so operations may be issued
    reg        group;
    reg  [1:0] pass;
    reg  [2:0] element;
    reg        second;                      // second operation of a two-operation element
    reg  [9:0] address;

    // READ PIPELINE
    reg        read_issued;                 // read on the memory inputs
    reg        read_at_output;              // its data at the memory outputs
    reg        read_captured;               // its data in the capture registers
    reg        read_compared;               // its byte groups compared
    reg  [4:0] issued_step;                 // pass and element of each stage
    reg  [4:0] output_step;
    reg  [4:0] captured_step;
    reg  [4:0] compared_step;
    reg  [9:0] output_address;
    reg  [9:0] captured_address;
    reg  [9:0] compared_address;

    // RESULT
    reg        adopted;
    reg  [3:0] echo;
    reg        done;
    reg        refused;
    reg        aborted;
    reg        skipped;
    reg  [6:0] fail;
    reg        drive_enable;
    reg  [2:0] drive_select;                // {output buffer, survivors, deinterleaver}
    reg        drive_write;
    reg        drive_data_even;
    reg        drive_data_odd;
    reg        drive_mask_even;
    reg        drive_mask_odd;
    reg  [9:0] drive_address;
    reg        record_valid;
    reg  [8:0] record_address;
    reg  [2:0] record_memory;
    reg  [4:0] record_step;

    // CLOCK GATE
    // The gate opens while a test or its last reads are in flight, and for each copy.
    // It also opens during reset, so a reset that is already low at time zero loads the reset
    // values in a two-state simulation.
    wire test_clk;
    wire active = running | armed | drive_enable | port_b_bist_enable | read_issued | read_at_output |
                  read_captured | read_compared;

    clock_gate u_gate_test (
        .clk         (clk),
        .enable      (active | cfg_loaded | ~rst_n),
        .test_enable (test_mode),
        .gated_clk   (test_clk)
    );

    assign test_active = active;

    // REQUESTS FROM THE COPY
    // The first copy after either reset only sets the echo. A start that it carries is
    // reported as aborted, since no test was run for it.
    wire adopt         = ~adopted | cfg_memtest_first;
    wire datapath_idle = pairs_free & survivors_free & block_ready & ob_empty & ~ob_busy;
    wire copy_start    = cfg_loaded & ~adopt & cfg_memtest_start & ~cfg_memtest_abort;
    wire copy_abort    = cfg_loaded & ~adopt & cfg_memtest_abort & (running | cfg_memtest_start);
    wire start_lost    = cfg_loaded & adopt & cfg_memtest_start & ~running;
    wire refuse        = copy_start & (cfg_rx_enable | ~datapath_idle);
    wire take          = copy_start & ~refuse;
    wire stop_abort    = running & stop_pending;
    wire new_result    = copy_start | start_lost | (copy_abort & ~running);

    // OPERATION
    wire       port_b_pass     = (pass == PORT_B_PASS);
    wire       two_operations  = (element != 3'd0) & (element != LAST_ELEMENT);
    wire       write_operation = ~port_b_pass & ((element == 3'd0) | (two_operations & second));
    wire       last_operation  = ~two_operations | second;
    wire       down            = (element == 3'd3) | (element == 3'd4);
    wire [9:0] top             = {~group, 9'h1FF};
    wire       element_end     = down ? (address == 10'd0) : (address == top);

    wire issue_port_a = running & armed & ~port_b_pass;
    wire port_b_phase = running & port_b_pass & out_stopped;
    wire issue_port_b = port_b_phase & port_b_bist_enable;
    wire advance      = issue_port_a | issue_port_b;
    wire finish       = issue_port_b & element_end;
    wire skip         = running & port_b_pass & ~out_stopped;

    // DATA BACKGROUNDS
    // In the mask pass a masked half is driven with the inverse of what it holds, so a
    // masked bit that is written shows in the next read.
    reg base_even;
    reg base_odd;
    reg mask_even;
    reg mask_odd;

    always @(*) begin
        mask_even = 1'b1;
        mask_odd  = 1'b1;
        if (pass != MASKS_PASS) begin
            if (write_operation)
                base_even = (element == 3'd1) | (element == 3'd3);
            else
                base_even = (element == 3'd2) | (element == 3'd4);
            base_odd  = base_even;
        end else if (write_operation) begin
            case (element)
                3'd1:    {base_even, base_odd, mask_even, mask_odd} = 4'b1110;
                3'd2:    {base_even, base_odd, mask_even, mask_odd} = 4'b0101;
                3'd3:    {base_even, base_odd, mask_even, mask_odd} = 4'b0010;
                3'd4:    {base_even, base_odd, mask_even, mask_odd} = 4'b1001;
                default: {base_even, base_odd, mask_even, mask_odd} = 4'b0011;
            endcase
        end else begin
            case (element)
                3'd2:    {base_even, base_odd} = 2'b10;
                3'd3:    {base_even, base_odd} = 2'b11;
                3'd4:    {base_even, base_odd} = 2'b01;
                default: {base_even, base_odd} = 2'b00;
            endcase
        end
    end

    // Bit b of word a is (a + b) mod 2 in the checkerboard's D0.
    wire checkerboard = pass[1];
    wire data_even    = base_even ^ (checkerboard & address[0]);
    wire data_odd     = base_odd ^ (checkerboard & ~address[0]);

    // SEQUENCE
    always @(posedge test_clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            armed   <= 1'b0;
            group   <= SMALL;
            pass    <= 2'd0;
            element <= 3'd0;
            second  <= 1'b0;
            address <= 10'd0;
        end else begin
            armed <= running;
            if (take)
                running <= 1'b1;
            else if (copy_abort | refuse | stop_abort | finish | skip)
                running <= 1'b0;

            if (take) begin
                group   <= SMALL;
                pass    <= 2'd0;
                element <= 3'd0;
                second  <= 1'b0;
                address <= 10'd0;
            end else if (advance) begin
                second <= ~last_operation;
                if (last_operation & ~element_end)
                    address <= down ? address - 10'd1 : address + 10'd1;
                else if (last_operation & (element != LAST_ELEMENT)) begin
                    element <= element + 3'd1;
                    address <= ((element == 3'd2) | (element == 3'd3)) ? top : 10'd0;
                end else if (last_operation) begin
                    element <= 3'd0;
                    address <= 10'd0;
                    if (pass != LAST_A_PASS)
                        pass <= pass + 2'd1;
                    else if (group == SMALL) begin
                        group <= BUFFER;
                        pass  <= 2'd0;
                    end else
                        pass <= PORT_B_PASS;
                end
            end
        end
    end

    // MEMORY INPUTS
    // One register drives each input of all three memories, and the layout buffers it. The
    // survivor memory has half the words and sits out the upper half of each element.
    // Enables rise a cycle before the first operation and fall a cycle after the last, so the
    // macro's clock multiplexer never switches under an access. Port B takes its test clock
    // from the core, while its own clock is stopped.
    always @(posedge test_clk or negedge rst_n) begin
        if (!rst_n) begin
            drive_enable              <= 1'b0;
            drive_select              <= 3'd0;
            drive_write               <= 1'b0;
            port_b_bist_enable        <= 1'b0;
            port_b_bist_memory_enable <= 1'b0;
        end else begin
            drive_enable              <= running | armed;
            drive_select              <= {issue_port_a & (group == BUFFER), issue_port_a & (group == SMALL) & ~address[9],
                                          issue_port_a & (group == SMALL)};
            drive_write               <= write_operation;
            port_b_bist_enable        <= port_b_phase | port_b_bist_memory_enable;
            port_b_bist_memory_enable <= issue_port_b;
        end
    end

    always @(posedge test_clk) begin
        drive_data_even <= data_even;
        drive_data_odd  <= data_odd;
        drive_mask_even <= mask_even;
        drive_mask_odd  <= mask_odd;
        drive_address   <= address;
    end

    assign bist_enable           = {3{drive_enable}};
    assign bist_memory_enable    = drive_select;
    assign bist_write            = {3{drive_write}};
    assign bist_data_even        = {3{drive_data_even}};
    assign bist_data_odd         = {3{drive_data_odd}};
    assign bist_mask_even        = {3{drive_mask_even}};
    assign bist_mask_odd         = {3{drive_mask_odd}};
    assign store_bist_address    = drive_address;
    assign survivor_bist_address = drive_address[8:0];
    assign buffer_bist_address   = drive_address[8:0];

    // COMPARATORS
    // A read of the single-port memories is captured at their outputs a cycle after it is
    // issued, compared in the next and recorded in the one after. The output buffer's reads
    // are compared straight from its outputs, and their result waits a cycle to line up.
    // Reads of an earlier test still in flight when a new start is taken are cancelled.
    // Every comparator takes its expected data from one register pair.
    reg        store_checking;
    reg        survivor_checking;
    reg        buffer_checking;
    reg        port_b_checking;
    reg        buffer_late;
    reg  [1:0] expected_even;
    reg  [1:0] expected_odd;
    wire       store_mismatch;
    wire       survivor_mismatch;
    wire       buffer_mismatch;
    wire       port_b_mismatch;

    always @(posedge test_clk or negedge rst_n) begin
        if (!rst_n) begin
            store_capture     <= 1'b0;
            survivor_capture  <= 1'b0;
            store_checking    <= 1'b0;
            survivor_checking <= 1'b0;
            buffer_checking   <= 1'b0;
            port_b_checking   <= 1'b0;
        end else begin
            store_capture     <= drive_select[0] & ~drive_write;
            survivor_capture  <= drive_select[1] & ~drive_write;
            store_checking    <= store_capture;
            survivor_checking <= survivor_capture;
            buffer_checking   <= drive_select[2] & ~drive_write;
            port_b_checking   <= port_b_bist_memory_enable;
        end
    end

    always @(posedge test_clk) begin
        expected_even <= {expected_even[0], drive_data_even};
        expected_odd  <= {expected_odd[0], drive_data_odd};
        buffer_late   <= buffer_mismatch | port_b_mismatch;
    end

    memory_compare #(
        .WIDTH (32)
    ) u_compare_store (
        .clk           (test_clk),
        .checking      (store_checking),
        .expected_even (expected_even[1]),
        .expected_odd  (expected_odd[1]),
        .read_data     (store_read_data),
        .mismatch      (store_mismatch)
    );

    memory_compare #(
        .WIDTH (64)
    ) u_compare_survivors (
        .clk           (test_clk),
        .checking      (survivor_checking),
        .expected_even (expected_even[1]),
        .expected_odd  (expected_odd[1]),
        .read_data     (survivor_read_data),
        .mismatch      (survivor_mismatch)
    );

    memory_compare #(
        .WIDTH (32)
    ) u_compare_buffer (
        .clk           (test_clk),
        .checking      (buffer_checking),
        .expected_even (expected_even[0]),
        .expected_odd  (expected_odd[0]),
        .read_data     (buffer_read_data),
        .mismatch      (buffer_mismatch)
    );

    memory_compare #(
        .WIDTH (32)
    ) u_compare_port_b (
        .clk           (test_clk),
        .checking      (port_b_checking),
        .expected_even (expected_even[0]),
        .expected_odd  (expected_odd[0]),
        .read_data     (port_b_read_data),
        .mismatch      (port_b_mismatch)
    );

    always @(posedge test_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued    <= 1'b0;
            read_at_output <= 1'b0;
            read_captured  <= 1'b0;
            read_compared  <= 1'b0;
        end else begin
            read_issued    <= advance & ~write_operation & ~take;
            read_at_output <= read_issued & ~take;
            read_captured  <= read_at_output & ~take;
            read_compared  <= read_captured & ~take;
        end
    end

    always @(posedge test_clk) begin
        issued_step      <= {pass, element};
        output_step      <= issued_step;
        captured_step    <= output_step;
        compared_step    <= captured_step;
        output_address   <= drive_address;
        captured_address <= output_address;
        compared_address <= captured_address;
    end

    // A failure is reported against the logical memory of its address, bank = address[9:8] in
    // the deinterleaver and survivor = address[8], with the address within that memory.
    // RESULT
    wire [3:0] bank_failing     = {3'd0, store_mismatch} << compared_address[9:8];
    wire [1:0] survivor_failing = {1'b0, survivor_mismatch} << compared_address[8];
    wire [6:0] failing          = {buffer_late, survivor_failing, bank_failing} & {7{read_compared}};
    wire [8:0] failing_address  = failing[6] ? compared_address[8:0] : {1'b0, compared_address[7:0]};

    always @(posedge test_clk or negedge rst_n) begin
        if (!rst_n) begin
            adopted        <= 1'b0;
            echo           <= 4'd0;
            done           <= 1'b0;
            refused        <= 1'b0;
            aborted        <= 1'b0;
            skipped        <= 1'b0;
            fail           <= 7'd0;
            record_valid   <= 1'b0;
            record_address <= 9'd0;
            record_memory  <= 3'd0;
            record_step    <= 5'd0;
        end else begin
            if (cfg_loaded) begin
                adopted <= 1'b1;
                echo    <= cfg_memtest_number;
            end

            if (new_result) begin
                done         <= 1'b0;
                refused      <= refuse;
                aborted      <= start_lost | copy_abort;
                skipped      <= 1'b0;
                fail         <= 7'd0;
                record_valid <= 1'b0;
            end else begin
                if (copy_abort | stop_abort)
                    aborted <= 1'b1;
                else if (finish | skip) begin
                    done    <= 1'b1;
                    skipped <= skip;
                end
                fail <= fail | failing;
                if (~record_valid & (|failing)) begin
                    record_valid   <= 1'b1;
                    record_address <= failing_address;
                    record_memory  <= lowest_memory(failing);
                    record_step    <= compared_step;
                end
            end
        end
    end

    // The outcome shows once the last reads have been compared.
    assign st_memtest_status = {echo, skipped, fail, aborted & ~active, refused, done & ~active, active};
    assign st_memtest_fail   = {record_valid, record_step[2:0], record_step[4:3], record_memory, record_address};

endmodule
