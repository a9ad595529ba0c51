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

    wire [19:0] u0 = {{10{u[9]}}, u[9:0]};
    wire [19:0] u1 = {{10{u[19]}}, u[19:10]};
    wire [19:0] u2 = {{10{u[29]}}, u[29:20]};
    wire [19:0] u3 = {{10{u[39]}}, u[39:30]};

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
    // each sum is one expression so that synthesis builds a single
    // carry-save tree and one adder rather than an adder per term
    reg [18:0] sum_i1_q;
    reg [18:0] sum_q1_q;
    reg [19:0] sum_m1_q;

    wire [18:0] base_i1 = win_start ? 19'd0 : sum_i1_q;
    wire [18:0] base_q1 = win_start ? 19'd0 : sum_q1_q;
    wire [19:0] base_m1 = win_start ? 20'd0 : sum_m1_q;

    always @(posedge gclk) begin
        if (add_first) begin
            sum_i1_q <= base_i1 + u0[18:0] - u2[18:0];
            sum_q1_q <= base_q1 + u1[18:0] - u3[18:0];
            sum_m1_q <= base_m1 + u0 + u1 + u2 + u3;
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
            sum_i2_q <= sum_i2_q + u0[18:0] - u2[18:0];
            sum_q2_q <= sum_q2_q + u1[18:0] - u3[18:0];
            sum_m2_q <= sum_m2_q + u0 + u1 + u2 + u3;
        end
    end

    assign sums = {sum_m2_q,
                   sum_q2_q[18], sum_q2_q,
                   sum_i2_q[18], sum_i2_q,
                   sum_m1_q,
                   sum_q1_q[18], sum_q1_q,
                   sum_i1_q[18], sum_i1_q};

endmodule
