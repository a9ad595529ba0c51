module smd_seed (
    input core_clk,
    input rst_n,
    input scan_en,
    input start,
    input [3:0] window_k,
    input [1:0] combine,
    input [1:0] win_k,
    input [2:0] win_phase,
    input [19:0] res_word,
    output [3:0] res_sel,
    output done,
    output busy,
    output [11:0] seed_gain_a,
    output [11:0] seed_gain_b,
    output [9:0] seed_dc_a,
    output [9:0] seed_dc_b,
    output [11:0] seed_phase,
    output [15:0] seed_freq,
    output [2:0] seed_win_phase,
    output [1:0] seed_win_lane,
    output seed_valid
);

    // schedule, counted from the sync_found cycle
    // a select issued at count c comes back on res_word at count c + 6, so
    // the first word of a pair is issued 7 cycles before it is used
    localparam [6:0] AT_VEC_A1 = 7'd7;
    localparam [6:0] AT_DC_A = 7'd9;
    localparam [6:0] AT_DC_B = 7'd11;
    localparam [6:0] AT_VEC_A2 = 7'd22;
    localparam [6:0] AT_VEC_B1 = 7'd37;
    localparam [6:0] AT_VEC_B2 = 7'd52;
    localparam [6:0] AT_READ_END = 7'd47;
    localparam [6:0] AT_POLAR_A1 = 7'd22;
    localparam [6:0] AT_POLAR_A2 = 7'd37;
    localparam [6:0] AT_GAIN_A = 7'd50;
    localparam [6:0] AT_POLAR_B1 = 7'd52;
    localparam [6:0] AT_POLAR_B2 = 7'd67;
    localparam [6:0] AT_FREQ = 7'd68;
    localparam [6:0] AT_LOAD = 7'd119;

    // result selects
    localparam [3:0] SEL_A_I1 = 4'd1;
    localparam [3:0] SEL_A_Q1 = 4'd2;
    localparam [3:0] SEL_A_M1 = 4'd3;
    localparam [3:0] SEL_A_I2 = 4'd4;
    localparam [3:0] SEL_A_Q2 = 4'd5;
    localparam [3:0] SEL_A_M2 = 4'd6;
    localparam [3:0] SEL_B_I1 = 4'd7;
    localparam [3:0] SEL_B_Q1 = 4'd8;
    localparam [3:0] SEL_B_M1 = 4'd9;
    localparam [3:0] SEL_B_I2 = 4'd10;
    localparam [3:0] SEL_B_Q2 = 4'd11;
    localparam [3:0] SEL_B_M2 = 4'd12;

    reg [6:0] count_q;
    reg busy_q;
    reg [3:0] res_sel_q;
    reg [19:0] hold_q;
    reg [19:0] mag1_q;
    reg [15:0] angle1_q;
    reg [15:0] angle_a2_q;
    reg [16:0] turn_q;
    reg [9:0] dc_a_q;
    reg [9:0] dc_b_q;
    reg [11:0] gain_a_q;
    reg seed_valid_q;

    wire active = start | busy_q;
    wire last = busy_q & (count_q == AT_LOAD);

    // engine clock, open from the sync_found cycle to the load
    wire gclk;
    smd_clock_gate u_cg_core (
        .clk(core_clk),
        .en(~rst_n | active),
        .scan_en(scan_en),
        .gclk(gclk)
    );

    always @(posedge gclk) begin
        if (!rst_n) begin
            count_q <= 7'd0;
            busy_q <= 1'b0;
        end else if (active) begin
            count_q <= last ? 7'd0 : count_q + 7'd1;
            busy_q <= ~last;
        end
    end

    // result bus reads, the select held between them
    always @(posedge gclk) begin
        if (!rst_n) begin
            res_sel_q <= 4'd0;
        end else if (active) begin
            case (count_q)
                AT_VEC_A1 - 7'd7: res_sel_q <= SEL_A_I1;
                AT_VEC_A1 - 7'd6: res_sel_q <= SEL_A_Q1;
                AT_DC_A - 7'd7: res_sel_q <= SEL_A_M1;
                AT_DC_A - 7'd6: res_sel_q <= SEL_A_M2;
                AT_DC_B - 7'd7: res_sel_q <= SEL_B_M1;
                AT_DC_B - 7'd6: res_sel_q <= SEL_B_M2;
                AT_VEC_A2 - 7'd7: res_sel_q <= SEL_A_I2;
                AT_VEC_A2 - 7'd6: res_sel_q <= SEL_A_Q2;
                AT_VEC_B1 - 7'd7: res_sel_q <= SEL_B_I1;
                AT_VEC_B1 - 7'd6: res_sel_q <= SEL_B_Q1;
                AT_VEC_B2 - 7'd7: res_sel_q <= SEL_B_I2;
                AT_VEC_B2 - 7'd6: res_sel_q <= SEL_B_Q2;
                AT_READ_END: res_sel_q <= 4'd0;
                default: res_sel_q <= res_sel_q;
            endcase
        end
    end

    always @(posedge gclk) begin
        hold_q <= res_word;
    end

    // dc, mean of M1 and M2
    wire [20:0] mean_sum = {hold_q[19], hold_q} + {res_word[19], res_word};
    reg [9:0] dc;
    always @(*) begin
        case (window_k)
            4'd4: dc = mean_sum[16:7];
            4'd5: dc = mean_sum[17:8];
            4'd6: dc = mean_sum[18:9];
            4'd7: dc = mean_sum[19:10];
            default: dc = mean_sum[20:11];
        endcase
    end

    always @(posedge gclk) begin
        if (count_q == AT_DC_A)
            dc_a_q <= dc;
        if (count_q == AT_DC_B)
            dc_b_q <= dc;
    end

    // polar form of A1, A2, B1, B2, with I waiting in hold_q for its Q
    wire [19:0] mag;
    wire [15:0] angle;
    wire vec_load = (count_q == AT_VEC_A1) | (count_q == AT_VEC_A2) | (count_q == AT_VEC_B1) | (count_q == AT_VEC_B2);

    smd_cordic u_cordic (
        .clk(gclk),
        .rst_n(rst_n),
        .load(vec_load),
        .vec_i(hold_q),
        .vec_q(res_word),
        .mag(mag),
        .angle(angle)
    );

    // gain divisor (R1 + R2) >> K
    wire [20:0] mag_sum = {1'b0, mag1_q} + {1'b0, mag};
    reg [16:0] divisor;
    always @(*) begin
        case (window_k)
            4'd4: divisor = mag_sum[20:4];
            4'd5: divisor = {1'b0, mag_sum[20:5]};
            4'd6: divisor = {2'b0, mag_sum[20:6]};
            4'd7: divisor = {3'b0, mag_sum[20:7]};
            default: divisor = {4'b0, mag_sum[20:8]};
        endcase
    end

    wire gain_load = (count_q == AT_POLAR_A2) | (count_q == AT_POLAR_B2);
    wire [11:0] quotient;

    smd_recip u_recip (
        .clk(gclk),
        .rst_n(rst_n),
        .load(gain_load),
        .divisor(divisor),
        .quotient(quotient)
    );

    // angle differences and frequency sum
    // angle1_q holds Z1 of a reader, then D_B, then Z_B2 - Z_A2, and turn_q
    // holds D_A, then F
    wire [15:0] z_diff = angle - angle1_q;
    wire [15:0] freq_a = (combine == 2'd2) ? angle1_q : turn_q[15:0];
    wire [15:0] freq_b = (combine == 2'd1) ? turn_q[15:0] : angle1_q;
    wire [16:0] freq_sum = {freq_a[15], freq_a} + {freq_b[15], freq_b};

    always @(posedge gclk) begin
        if ((count_q == AT_POLAR_A1) | (count_q == AT_POLAR_B1)) begin
            mag1_q <= mag;
            angle1_q <= angle;
        end
        if (count_q == AT_POLAR_A2) begin
            turn_q <= {z_diff[15], z_diff};
            angle_a2_q <= angle;
        end
        if (count_q == AT_POLAR_B2)
            angle1_q <= z_diff;
        if (count_q == AT_FREQ) begin
            turn_q <= freq_sum;
            angle1_q <= angle - angle_a2_q;
        end
        if (count_q == AT_GAIN_A)
            gain_a_q <= quotient;
    end

    // output values
    wire [15:0] phase_mid = angle_a2_q + {angle1_q[15], angle1_q[15:1]};
    reg [11:0] phase;
    always @(*) begin
        case (combine)
            2'd1: phase = angle_a2_q[15:4];
            2'd2: phase = angle[15:4];
            default: phase = phase_mid[15:4];
        endcase
    end

    reg [19:0] freq_scaled;
    always @(*) begin
        case (window_k)
            4'd4: freq_scaled = {turn_q, 3'b0};
            4'd5: freq_scaled = {{1{turn_q[16]}}, turn_q, 2'b0};
            4'd6: freq_scaled = {{2{turn_q[16]}}, turn_q, 1'b0};
            4'd7: freq_scaled = {{3{turn_q[16]}}, turn_q};
            default: freq_scaled = {{4{turn_q[16]}}, turn_q[16:1]};
        endcase
    end

    wire freq_fits = (freq_scaled[19:15] == 5'b00000) | (freq_scaled[19:15] == 5'b11111);
    wire [15:0] freq = freq_fits ? freq_scaled[15:0] : {freq_scaled[19], {15{~freq_scaled[19]}}};

    // east-edge seed bank, clocked only by the load and by reset
    wire out_gclk;
    smd_clock_gate u_cg_out (
        .clk(core_clk),
        .en(~rst_n | last),
        .scan_en(scan_en),
        .gclk(out_gclk)
    );

    reg [11:0] seed_gain_a_q;
    reg [11:0] seed_gain_b_q;
    reg [9:0] seed_dc_a_q;
    reg [9:0] seed_dc_b_q;
    reg [11:0] seed_phase_q;
    reg [15:0] seed_freq_q;
    reg [2:0] seed_win_phase_q;
    reg [1:0] seed_win_lane_q;

    always @(posedge out_gclk) begin
        if (!rst_n) begin
            seed_gain_a_q <= 12'd0;
            seed_gain_b_q <= 12'd0;
            seed_dc_a_q <= 10'd0;
            seed_dc_b_q <= 10'd0;
            seed_phase_q <= 12'd0;
            seed_freq_q <= 16'd0;
            seed_win_phase_q <= 3'd0;
            seed_win_lane_q <= 2'd0;
        end else begin
            seed_gain_a_q <= gain_a_q;
            seed_gain_b_q <= quotient;
            seed_dc_a_q <= dc_a_q;
            seed_dc_b_q <= dc_b_q;
            seed_phase_q <= phase;
            seed_freq_q <= freq;
            seed_win_phase_q <= win_phase;
            seed_win_lane_q <= {~win_k[1], win_k[0]};
        end
    end

    always @(posedge core_clk) begin
        if (!rst_n)
            seed_valid_q <= 1'b0;
        else
            seed_valid_q <= last;
    end

    assign res_sel = res_sel_q;
    assign done = last;
    assign busy = active | seed_valid_q;
    assign seed_gain_a = seed_gain_a_q;
    assign seed_gain_b = seed_gain_b_q;
    assign seed_dc_a = seed_dc_a_q;
    assign seed_dc_b = seed_dc_b_q;
    assign seed_phase = seed_phase_q;
    assign seed_freq = seed_freq_q;
    assign seed_win_phase = seed_win_phase_q;
    assign seed_win_lane = seed_win_lane_q;
    assign seed_valid = seed_valid_q;

endmodule
