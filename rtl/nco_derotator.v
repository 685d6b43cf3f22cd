// Carrier NCO with quarter-wave sine table and shared complex multiplier.
module nco_derotator (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               test_mode,
    input  wire               clear,
    input  wire               in_valid,
    input  wire signed [9:0]  in_i,
    input  wire signed [9:0]  in_q,
    input  wire [31:0]        carrier_freq,
    input  wire signed [22:0] carrier_adjust,  // units of 2^5
    input  wire               carrier_adjust_valid,
    output reg                out_valid,
    output reg  signed [11:0] out_i,
    output reg  signed [11:0] out_q
);

    // STEP CONTROL
    reg [3:0] step;                      // cycles 1 to 4 after a sample

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step      <= 4'd0;
            out_valid <= 1'b0;
        end else if (clear) begin
            step      <= 4'd0;
            out_valid <= 1'b0;
        end else begin
            step      <= {step[2:0], in_valid};
            out_valid <= step[3];
        end
    end

    // PHASE ACCUMULATOR
    reg [31:0] frequency;
    reg [31:0] phase;
    wire       frequency_clk;
    wire       phase_clk;

    clock_gate u_gate_frequency (
        .clk         (clk),
        .enable      (clear | carrier_adjust_valid),
        .test_enable (test_mode),
        .gated_clk   (frequency_clk)
    );

    clock_gate u_gate_phase (
        .clk         (clk),
        .enable      (clear | in_valid),
        .test_enable (test_mode),
        .gated_clk   (phase_clk)
    );

    always @(posedge frequency_clk) begin
        if (clear) begin
            frequency <= carrier_freq;
        end else if (carrier_adjust_valid) begin
            frequency <= carrier_freq + {{4{carrier_adjust[22]}}, carrier_adjust, 5'd0};
        end
    end

    always @(posedge phase_clk) begin
        if (clear) begin
            phase <= 32'd0;
        end else if (in_valid) begin
            phase <= phase + frequency;
        end
    end

    // SAMPLE REGISTERS
    reg signed [9:0] sample_i;
    reg signed [9:0] sample_q;

    always @(posedge phase_clk) begin
        if (in_valid) begin
            sample_i <= in_i;
            sample_q <= in_q;
        end
    end

    // SINE TABLE
    // The table is read twice a sample, sine first and then cosine a quarter
    // turn later. Entries sit at half-step phases so that the mirrored quarters
    // line up exactly.
    reg [9:0] table_address;
    reg [9:0] sine_magnitude;
    reg signed [10:0] table_value;
    wire [7:0] table_index = table_address[8] ? ~table_address[7:0] : table_address[7:0];
    wire       table_clk;

    clock_gate u_gate_table (
        .clk         (clk),
        .enable      (in_valid | step[0] | step[1]),
        .test_enable (test_mode),
        .gated_clk   (table_clk)
    );

    always @(posedge table_clk) begin
        if (in_valid) begin
            table_address <= phase[31:22];
        end else if (step[0]) begin
            table_address <= table_address + 10'd256;
        end
    end

    always @(*) begin
        case (table_index)
            8'd0: sine_magnitude = 10'd3;
            8'd1: sine_magnitude = 10'd9;
            8'd2: sine_magnitude = 10'd16;
            8'd3: sine_magnitude = 10'd22;
            8'd4: sine_magnitude = 10'd28;
            8'd5: sine_magnitude = 10'd35;
            8'd6: sine_magnitude = 10'd41;
            8'd7: sine_magnitude = 10'd47;
            8'd8: sine_magnitude = 10'd53;
            8'd9: sine_magnitude = 10'd60;
            8'd10: sine_magnitude = 10'd66;
            8'd11: sine_magnitude = 10'd72;
            8'd12: sine_magnitude = 10'd78;
            8'd13: sine_magnitude = 10'd85;
            8'd14: sine_magnitude = 10'd91;
            8'd15: sine_magnitude = 10'd97;
            8'd16: sine_magnitude = 10'd103;
            8'd17: sine_magnitude = 10'd110;
            8'd18: sine_magnitude = 10'd116;
            8'd19: sine_magnitude = 10'd122;
            8'd20: sine_magnitude = 10'd128;
            8'd21: sine_magnitude = 10'd135;
            8'd22: sine_magnitude = 10'd141;
            8'd23: sine_magnitude = 10'd147;
            8'd24: sine_magnitude = 10'd153;
            8'd25: sine_magnitude = 10'd159;
            8'd26: sine_magnitude = 10'd166;
            8'd27: sine_magnitude = 10'd172;
            8'd28: sine_magnitude = 10'd178;
            8'd29: sine_magnitude = 10'd184;
            8'd30: sine_magnitude = 10'd190;
            8'd31: sine_magnitude = 10'd196;
            8'd32: sine_magnitude = 10'd203;
            8'd33: sine_magnitude = 10'd209;
            8'd34: sine_magnitude = 10'd215;
            8'd35: sine_magnitude = 10'd221;
            8'd36: sine_magnitude = 10'd227;
            8'd37: sine_magnitude = 10'd233;
            8'd38: sine_magnitude = 10'd239;
            8'd39: sine_magnitude = 10'd246;
            8'd40: sine_magnitude = 10'd252;
            8'd41: sine_magnitude = 10'd258;
            8'd42: sine_magnitude = 10'd264;
            8'd43: sine_magnitude = 10'd270;
            8'd44: sine_magnitude = 10'd276;
            8'd45: sine_magnitude = 10'd282;
            8'd46: sine_magnitude = 10'd288;
            8'd47: sine_magnitude = 10'd294;
            8'd48: sine_magnitude = 10'd300;
            8'd49: sine_magnitude = 10'd306;
            8'd50: sine_magnitude = 10'd312;
            8'd51: sine_magnitude = 10'd318;
            8'd52: sine_magnitude = 10'd324;
            8'd53: sine_magnitude = 10'd330;
            8'd54: sine_magnitude = 10'd336;
            8'd55: sine_magnitude = 10'd342;
            8'd56: sine_magnitude = 10'd348;
            8'd57: sine_magnitude = 10'd353;
            8'd58: sine_magnitude = 10'd359;
            8'd59: sine_magnitude = 10'd365;
            8'd60: sine_magnitude = 10'd371;
            8'd61: sine_magnitude = 10'd377;
            8'd62: sine_magnitude = 10'd383;
            8'd63: sine_magnitude = 10'd389;
            8'd64: sine_magnitude = 10'd394;
            8'd65: sine_magnitude = 10'd400;
            8'd66: sine_magnitude = 10'd406;
            8'd67: sine_magnitude = 10'd412;
            8'd68: sine_magnitude = 10'd417;
            8'd69: sine_magnitude = 10'd423;
            8'd70: sine_magnitude = 10'd429;
            8'd71: sine_magnitude = 10'd435;
            8'd72: sine_magnitude = 10'd440;
            8'd73: sine_magnitude = 10'd446;
            8'd74: sine_magnitude = 10'd452;
            8'd75: sine_magnitude = 10'd457;
            8'd76: sine_magnitude = 10'd463;
            8'd77: sine_magnitude = 10'd468;
            8'd78: sine_magnitude = 10'd474;
            8'd79: sine_magnitude = 10'd479;
            8'd80: sine_magnitude = 10'd485;
            8'd81: sine_magnitude = 10'd491;
            8'd82: sine_magnitude = 10'd496;
            8'd83: sine_magnitude = 10'd502;
            8'd84: sine_magnitude = 10'd507;
            8'd85: sine_magnitude = 10'd512;
            8'd86: sine_magnitude = 10'd518;
            8'd87: sine_magnitude = 10'd523;
            8'd88: sine_magnitude = 10'd529;
            8'd89: sine_magnitude = 10'd534;
            8'd90: sine_magnitude = 10'd539;
            8'd91: sine_magnitude = 10'd545;
            8'd92: sine_magnitude = 10'd550;
            8'd93: sine_magnitude = 10'd555;
            8'd94: sine_magnitude = 10'd560;
            8'd95: sine_magnitude = 10'd566;
            8'd96: sine_magnitude = 10'd571;
            8'd97: sine_magnitude = 10'd576;
            8'd98: sine_magnitude = 10'd581;
            8'd99: sine_magnitude = 10'd586;
            8'd100: sine_magnitude = 10'd592;
            8'd101: sine_magnitude = 10'd597;
            8'd102: sine_magnitude = 10'd602;
            8'd103: sine_magnitude = 10'd607;
            8'd104: sine_magnitude = 10'd612;
            8'd105: sine_magnitude = 10'd617;
            8'd106: sine_magnitude = 10'd622;
            8'd107: sine_magnitude = 10'd627;
            8'd108: sine_magnitude = 10'd632;
            8'd109: sine_magnitude = 10'd637;
            8'd110: sine_magnitude = 10'd642;
            8'd111: sine_magnitude = 10'd647;
            8'd112: sine_magnitude = 10'd651;
            8'd113: sine_magnitude = 10'd656;
            8'd114: sine_magnitude = 10'd661;
            8'd115: sine_magnitude = 10'd666;
            8'd116: sine_magnitude = 10'd671;
            8'd117: sine_magnitude = 10'd675;
            8'd118: sine_magnitude = 10'd680;
            8'd119: sine_magnitude = 10'd685;
            8'd120: sine_magnitude = 10'd689;
            8'd121: sine_magnitude = 10'd694;
            8'd122: sine_magnitude = 10'd699;
            8'd123: sine_magnitude = 10'd703;
            8'd124: sine_magnitude = 10'd708;
            8'd125: sine_magnitude = 10'd712;
            8'd126: sine_magnitude = 10'd717;
            8'd127: sine_magnitude = 10'd721;
            8'd128: sine_magnitude = 10'd726;
            8'd129: sine_magnitude = 10'd730;
            8'd130: sine_magnitude = 10'd734;
            8'd131: sine_magnitude = 10'd739;
            8'd132: sine_magnitude = 10'd743;
            8'd133: sine_magnitude = 10'd747;
            8'd134: sine_magnitude = 10'd752;
            8'd135: sine_magnitude = 10'd756;
            8'd136: sine_magnitude = 10'd760;
            8'd137: sine_magnitude = 10'd764;
            8'd138: sine_magnitude = 10'd768;
            8'd139: sine_magnitude = 10'd773;
            8'd140: sine_magnitude = 10'd777;
            8'd141: sine_magnitude = 10'd781;
            8'd142: sine_magnitude = 10'd785;
            8'd143: sine_magnitude = 10'd789;
            8'd144: sine_magnitude = 10'd793;
            8'd145: sine_magnitude = 10'd797;
            8'd146: sine_magnitude = 10'd801;
            8'd147: sine_magnitude = 10'd805;
            8'd148: sine_magnitude = 10'd808;
            8'd149: sine_magnitude = 10'd812;
            8'd150: sine_magnitude = 10'd816;
            8'd151: sine_magnitude = 10'd820;
            8'd152: sine_magnitude = 10'd824;
            8'd153: sine_magnitude = 10'd827;
            8'd154: sine_magnitude = 10'd831;
            8'd155: sine_magnitude = 10'd835;
            8'd156: sine_magnitude = 10'd838;
            8'd157: sine_magnitude = 10'd842;
            8'd158: sine_magnitude = 10'd845;
            8'd159: sine_magnitude = 10'd849;
            8'd160: sine_magnitude = 10'd852;
            8'd161: sine_magnitude = 10'd856;
            8'd162: sine_magnitude = 10'd859;
            8'd163: sine_magnitude = 10'd863;
            8'd164: sine_magnitude = 10'd866;
            8'd165: sine_magnitude = 10'd869;
            8'd166: sine_magnitude = 10'd873;
            8'd167: sine_magnitude = 10'd876;
            8'd168: sine_magnitude = 10'd879;
            8'd169: sine_magnitude = 10'd882;
            8'd170: sine_magnitude = 10'd885;
            8'd171: sine_magnitude = 10'd889;
            8'd172: sine_magnitude = 10'd892;
            8'd173: sine_magnitude = 10'd895;
            8'd174: sine_magnitude = 10'd898;
            8'd175: sine_magnitude = 10'd901;
            8'd176: sine_magnitude = 10'd904;
            8'd177: sine_magnitude = 10'd907;
            8'd178: sine_magnitude = 10'd909;
            8'd179: sine_magnitude = 10'd912;
            8'd180: sine_magnitude = 10'd915;
            8'd181: sine_magnitude = 10'd918;
            8'd182: sine_magnitude = 10'd921;
            8'd183: sine_magnitude = 10'd923;
            8'd184: sine_magnitude = 10'd926;
            8'd185: sine_magnitude = 10'd929;
            8'd186: sine_magnitude = 10'd931;
            8'd187: sine_magnitude = 10'd934;
            8'd188: sine_magnitude = 10'd937;
            8'd189: sine_magnitude = 10'd939;
            8'd190: sine_magnitude = 10'd941;
            8'd191: sine_magnitude = 10'd944;
            8'd192: sine_magnitude = 10'd946;
            8'd193: sine_magnitude = 10'd949;
            8'd194: sine_magnitude = 10'd951;
            8'd195: sine_magnitude = 10'd953;
            8'd196: sine_magnitude = 10'd956;
            8'd197: sine_magnitude = 10'd958;
            8'd198: sine_magnitude = 10'd960;
            8'd199: sine_magnitude = 10'd962;
            8'd200: sine_magnitude = 10'd964;
            8'd201: sine_magnitude = 10'd966;
            8'd202: sine_magnitude = 10'd968;
            8'd203: sine_magnitude = 10'd970;
            8'd204: sine_magnitude = 10'd972;
            8'd205: sine_magnitude = 10'd974;
            8'd206: sine_magnitude = 10'd976;
            8'd207: sine_magnitude = 10'd978;
            8'd208: sine_magnitude = 10'd980;
            8'd209: sine_magnitude = 10'd982;
            8'd210: sine_magnitude = 10'd983;
            8'd211: sine_magnitude = 10'd985;
            8'd212: sine_magnitude = 10'd987;
            8'd213: sine_magnitude = 10'd988;
            8'd214: sine_magnitude = 10'd990;
            8'd215: sine_magnitude = 10'd992;
            8'd216: sine_magnitude = 10'd993;
            8'd217: sine_magnitude = 10'd995;
            8'd218: sine_magnitude = 10'd996;
            8'd219: sine_magnitude = 10'd997;
            8'd220: sine_magnitude = 10'd999;
            8'd221: sine_magnitude = 10'd1000;
            8'd222: sine_magnitude = 10'd1001;
            8'd223: sine_magnitude = 10'd1003;
            8'd224: sine_magnitude = 10'd1004;
            8'd225: sine_magnitude = 10'd1005;
            8'd226: sine_magnitude = 10'd1006;
            8'd227: sine_magnitude = 10'd1007;
            8'd228: sine_magnitude = 10'd1008;
            8'd229: sine_magnitude = 10'd1010;
            8'd230: sine_magnitude = 10'd1011;
            8'd231: sine_magnitude = 10'd1011;
            8'd232: sine_magnitude = 10'd1012;
            8'd233: sine_magnitude = 10'd1013;
            8'd234: sine_magnitude = 10'd1014;
            8'd235: sine_magnitude = 10'd1015;
            8'd236: sine_magnitude = 10'd1016;
            8'd237: sine_magnitude = 10'd1016;
            8'd238: sine_magnitude = 10'd1017;
            8'd239: sine_magnitude = 10'd1018;
            8'd240: sine_magnitude = 10'd1018;
            8'd241: sine_magnitude = 10'd1019;
            8'd242: sine_magnitude = 10'd1019;
            8'd243: sine_magnitude = 10'd1020;
            8'd244: sine_magnitude = 10'd1020;
            8'd245: sine_magnitude = 10'd1021;
            8'd246: sine_magnitude = 10'd1021;
            8'd247: sine_magnitude = 10'd1022;
            8'd248: sine_magnitude = 10'd1022;
            8'd249: sine_magnitude = 10'd1022;
            8'd250: sine_magnitude = 10'd1022;
            8'd251: sine_magnitude = 10'd1023;
            8'd252: sine_magnitude = 10'd1023;
            8'd253: sine_magnitude = 10'd1023;
            8'd254: sine_magnitude = 10'd1023;
            8'd255: sine_magnitude = 10'd1023;
        endcase
    end

    always @(posedge table_clk) begin
        if (step[0] | step[1]) begin
            table_value <= table_address[9] ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
        end
    end

    // COMPLEX MULTIPLIER
    // Step 2 multiplies by the sine, step 3 by the cosine.
    reg signed [20:0] product_i;
    reg signed [20:0] product_q;
    reg signed [20:0] sine_i;
    reg signed [20:0] sine_q;
    // The rotated vector stays below 2^20, so the sums keep 21 bits.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [20:0] sum_i = product_i + sine_q;
    wire signed [20:0] sum_q = product_q - sine_i;
    /* verilator lint_on UNUSEDSIGNAL */
    wire               product_clk;
    wire               sine_clk;
    wire               output_clk;

    clock_gate u_gate_product (
        .clk         (clk),
        .enable      (step[1] | step[2]),
        .test_enable (test_mode),
        .gated_clk   (product_clk)
    );

    clock_gate u_gate_sine (
        .clk         (clk),
        .enable      (step[2]),
        .test_enable (test_mode),
        .gated_clk   (sine_clk)
    );

    clock_gate u_gate_output (
        .clk         (clk),
        .enable      (step[3]),
        .test_enable (test_mode),
        .gated_clk   (output_clk)
    );

    always @(posedge product_clk) begin
        if (step[1] | step[2]) begin
            product_i <= sample_i * table_value;
            product_q <= sample_q * table_value;
        end
    end

    always @(posedge sine_clk) begin
        if (step[2]) begin
            sine_i <= product_i;
            sine_q <= product_q;
        end
    end

    always @(posedge output_clk) begin
        if (step[3]) begin
            out_i <= sum_i[20:9];
            out_q <= sum_q[20:9];
        end
    end

endmodule
