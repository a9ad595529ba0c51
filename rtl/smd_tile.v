module smd_tile #(
    parameter TEMPLATE_LEN = 40
) (
    input                       core_clk,
    input                       rst_n,
    input                       scan_en,
    input  [3:0]                scan_in,
    output [3:0]                scan_out,
    input  [2:0]                cfg_phase,
    input  [1:0]                cfg_combine,
    input  [2*TEMPLATE_LEN-1:0] cfg_template,
    input  [47:0]               smp_data,
    input                       smp_valid,
    input                       ctl_first,
    input                       ctl_win_start,
    input  [1:0]                ctl_window,
    input                       ctl_arm,
    input                       ctl_search,
    input  [3:0]                ctl_res_sel,
    output [19:0]               res_data
);

    // chains are stitched by the flow
    assign scan_out = 4'd0;

    // pin-edge control registers
    // rst_n resets the pin-edge stage in the cycle it arrives, and the rest
    // of the tile one cycle later from rst_n_q, so a slot at the pins in the
    // first cycle with rst_n high is taken
    reg       rst_n_q;
    reg       valid_q;
    reg       first_q;
    reg       win_start_q;
    reg [1:0] window_q;
    reg       arm_q;
    reg       search_q;
    reg [3:0] res_sel_q;

    always @(posedge core_clk) begin
        rst_n_q <= rst_n;
    end

    always @(posedge core_clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            first_q <= 1'b0;
            win_start_q <= 1'b0;
            window_q <= 2'd0;
            arm_q <= 1'b0;
            search_q <= 1'b0;
            res_sel_q <= 4'd0;
        end else begin
            valid_q <= smp_valid;
            first_q <= ctl_first;
            win_start_q <= ctl_win_start;
            window_q <= ctl_window;
            arm_q <= ctl_arm;
            search_q <= ctl_search;
            res_sel_q <= ctl_res_sel;
        end
    end

    // slot controls, delayed to the stage that uses them
    reg [8:2] valid_pipe_q;
    reg [3:2] win_start_pipe_q;
    reg [3:0] window_pipe_q;
    reg [8:2] arm_pipe_q;
    reg [8:2] search_pipe_q;

    always @(posedge core_clk) begin
        if (!rst_n_q) begin
            valid_pipe_q <= 7'd0;
            win_start_pipe_q <= 2'd0;
            window_pipe_q <= 4'd0;
            arm_pipe_q <= 7'd0;
            search_pipe_q <= 7'd0;
        end else begin
            valid_pipe_q <= {valid_pipe_q[7:2], valid_q};
            win_start_pipe_q <= {win_start_pipe_q[2], win_start_q};
            window_pipe_q <= {window_pipe_q[1:0], window_q};
            arm_pipe_q <= {arm_pipe_q[7:2], arm_q};
            search_pipe_q <= {search_pipe_q[7:2], search_q};
        end
    end

    // pin-edge data registers
    // these load in every cycle, with no enable, so that no input reaches
    // more than its own flop. Outside a slot they carry nothing that a slot
    // reads: the first slot of a read masks the history, and the
    // configuration is held while a slot is in the tile.
    reg [47:0]               smp_q;
    reg [1:0]                combine_q;
    reg [2*TEMPLATE_LEN-1:0] template_q;

    always @(posedge core_clk) begin
        smp_q <= smp_data;
        combine_q <= cfg_combine;
        template_q <= cfg_template;
    end

    // interpolator weights in q1.6, x[j+2] down to x[j-1], every row summing
    // to 64
    // cfg_phase is a tie-off, registered at the pin edge and decoded into a
    // second register, which keeps the decode off the input budget and off
    // the product paths
    function [31:0] coef_row(input [2:0] phase);
        case (phase)
            3'd0: coef_row = {8'sd0, 8'sd0, 8'sd64, 8'sd0};
            3'd1: coef_row = {-8'sd1, 8'sd8, 8'sd59, -8'sd2};
            3'd2: coef_row = {-8'sd3, 8'sd18, 8'sd53, -8'sd4};
            3'd3: coef_row = {-8'sd4, 8'sd27, 8'sd45, -8'sd4};
            3'd4: coef_row = {-8'sd4, 8'sd36, 8'sd36, -8'sd4};
            3'd5: coef_row = {-8'sd4, 8'sd45, 8'sd27, -8'sd4};
            3'd6: coef_row = {-8'sd4, 8'sd53, 8'sd18, -8'sd3};
            default: coef_row = {-8'sd2, 8'sd59, 8'sd8, -8'sd1};
        endcase
    endfunction

    reg [2:0]  phase_q;
    reg [31:0] coef_q;

    always @(posedge core_clk) begin
        phase_q <= cfg_phase;
    end

    wire [31:0] coefs = coef_row(phase_q);

    always @(posedge core_clk) begin
        coef_q <= coefs;
    end

    // pipeline clock, running while a slot is in stages 1 to 7
    wire pipe_clk;

    smd_clock_gate u_gate_pipe (
        .clk     (core_clk),
        .en      (~rst_n_q | first_q | valid_q | (|valid_pipe_q[7:2])),
        .scan_en (scan_en),
        .gclk    (pipe_clk)
    );

    // previous slot, lanes 1 to 3 of each reader
    // the history needs no load enable because every cycle of a read is a
    // slot, and the first slot of a read masks it
    reg [35:0] hist_q;

    always @(posedge pipe_clk) begin
        hist_q <= {smp_q[47:30], smp_q[23:6]};
    end

    wire [35:0] hist = hist_q & {36{~first_q}};
    wire [41:0] raw_a = {smp_q[23:0], hist[17:0]};
    wire [41:0] raw_b = {smp_q[47:24], hist[35:18]};

    // interpolators, reader a positions 0 to 3, then reader b
    wire [39:0] y_a;
    wire [39:0] y_b;

    smd_interp u_interp0 (
        .clk   (pipe_clk),
        .coefs (coef_q),
        .taps  (raw_a[23:0]),
        .y     (y_a[9:0])
    );

    smd_interp u_interp1 (
        .clk   (pipe_clk),
        .coefs (coef_q),
        .taps  (raw_a[29:6]),
        .y     (y_a[19:10])
    );

    smd_interp u_interp2 (
        .clk   (pipe_clk),
        .coefs (coef_q),
        .taps  (raw_a[35:12]),
        .y     (y_a[29:20])
    );

    smd_interp u_interp3 (
        .clk   (pipe_clk),
        .coefs (coef_q),
        .taps  (raw_a[41:18]),
        .y     (y_a[39:30])
    );

    smd_interp u_interp4 (
        .clk   (pipe_clk),
        .coefs (coef_q),
        .taps  (raw_b[23:0]),
        .y     (y_b[9:0])
    );

    smd_interp u_interp5 (
        .clk   (pipe_clk),
        .coefs (coef_q),
        .taps  (raw_b[29:6]),
        .y     (y_b[19:10])
    );

    smd_interp u_interp6 (
        .clk   (pipe_clk),
        .coefs (coef_q),
        .taps  (raw_b[35:12]),
        .y     (y_b[29:20])
    );

    smd_interp u_interp7 (
        .clk   (pipe_clk),
        .coefs (coef_q),
        .taps  (raw_b[41:18]),
        .y     (y_b[39:30])
    );

    // combiner and correlator
    wire [43:0] combined;
    wire [67:0] scores;

    smd_combine u_combine (
        .combine (combine_q),
        .y_a     (y_a),
        .y_b     (y_b),
        .c       (combined)
    );

    smd_corr #(
        .TEMPLATE_LEN (TEMPLATE_LEN)
    ) u_corr (
        .clk      (pipe_clk),
        .combined (combined),
        .symbols  (template_q),
        .scores   (scores)
    );

    // preamble sums
    wire [119:0] sums_a;
    wire [119:0] sums_b;

    smd_presum u_presum_a (
        .clk       (core_clk),
        .rst_n     (rst_n_q),
        .scan_en   (scan_en),
        .valid     (valid_pipe_q[3]),
        .win_start (win_start_pipe_q[3]),
        .window    (window_pipe_q[3:2]),
        .u         (y_a),
        .sums      (sums_a)
    );

    smd_presum u_presum_b (
        .clk       (core_clk),
        .rst_n     (rst_n_q),
        .scan_en   (scan_en),
        .valid     (valid_pipe_q[3]),
        .win_start (win_start_pipe_q[3]),
        .window    (window_pipe_q[3:2]),
        .u         (y_b),
        .sums      (sums_b)
    );

    // peak and result
    wire [16:0] peak_score;
    wire [1:0]  peak_k;

    smd_peak u_peak (
        .clk        (core_clk),
        .pipe_clk   (pipe_clk),
        .rst_n      (rst_n_q),
        .scan_en    (scan_en),
        .scores     (scores),
        .valid      (valid_pipe_q[8]),
        .arm        (arm_pipe_q[8]),
        .search     (search_pipe_q[8]),
        .peak_score (peak_score),
        .peak_k     (peak_k)
    );

    smd_result u_result (
        .clk        (core_clk),
        .rst_n      (rst_n_q),
        .scan_en    (scan_en),
        .select     (res_sel_q),
        .arm        (arm_pipe_q[8]),
        .armed      (valid_pipe_q[8] & search_pipe_q[8]),
        .peak_score (peak_score),
        .peak_k     (peak_k),
        .sums_a     (sums_a),
        .sums_b     (sums_b),
        .res_data   (res_data)
    );

endmodule
