module smd_presum (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          valid,
    input          win_start,
    input  [1:0]   window,
    input  [39:0]  u,
    output [119:0] sums
);

    wire [11:0] u0 = {{2{u[9]}}, u[9:0]};
    wire [11:0] u1 = {{2{u[19]}}, u[19:10]};
    wire [11:0] u2 = {{2{u[29]}}, u[29:20]};
    wire [11:0] u3 = {{2{u[39]}}, u[39:30]};

    wire [10:0] in_phase = u0[10:0] - u2[10:0];
    wire [10:0] quadrature = u1[10:0] - u3[10:0];
    wire [11:0] mean = u0 + u1 + u2 + u3;

    wire add_first = valid & window[0];
    wire add_second = valid & window[1];

    wire gclk;

    smd_clock_gate u_gate (
        .clk     (clk),
        .en      (~rst_n | win_start | add_first | add_second),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // first half-window, restarted by the window's first slot
    reg [18:0] sum_i1_q;
    reg [18:0] sum_q1_q;
    reg [19:0] sum_m1_q;

    always @(posedge gclk) begin
        if (add_first) begin
            sum_i1_q <= (win_start ? 19'd0 : sum_i1_q) + {{8{in_phase[10]}}, in_phase};
            sum_q1_q <= (win_start ? 19'd0 : sum_q1_q) + {{8{quadrature[10]}}, quadrature};
            sum_m1_q <= (win_start ? 20'd0 : sum_m1_q) + {{8{mean[11]}}, mean};
        end
    end

    // second half-window
    reg [18:0] sum_i2_q;
    reg [18:0] sum_q2_q;
    reg [19:0] sum_m2_q;

    always @(posedge gclk) begin
        if (win_start) begin
            sum_i2_q <= 19'd0;
            sum_q2_q <= 19'd0;
            sum_m2_q <= 20'd0;
        end else if (add_second) begin
            sum_i2_q <= sum_i2_q + {{8{in_phase[10]}}, in_phase};
            sum_q2_q <= sum_q2_q + {{8{quadrature[10]}}, quadrature};
            sum_m2_q <= sum_m2_q + {{8{mean[11]}}, mean};
        end
    end

    assign sums = {sum_m2_q,
                   sum_q2_q[18], sum_q2_q,
                   sum_i2_q[18], sum_i2_q,
                   sum_m1_q,
                   sum_q1_q[18], sum_q1_q,
                   sum_i1_q[18], sum_i1_q};

endmodule
