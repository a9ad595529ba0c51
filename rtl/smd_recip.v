module smd_recip (
    input clk,
    input rst_n,
    input load,
    input [16:0] divisor,
    output [11:0] quotient
);

    reg [16:0] divisor_q;
    reg [16:0] rem_q;
    reg [11:0] quot_q;
    reg sat_q;
    reg [3:0] step_q;

    wire running = (step_q != 4'd12);

    // restoring division of 2^22, one quotient bit a cycle
    // the remainder starts at 2^22 >> 12, which is below every unsaturated divisor
    wire [17:0] rem_shift = {rem_q, 1'b0};
    wire [17:0] diff = rem_shift - {1'b0, divisor_q};
    wire take = ~diff[17];

    always @(posedge clk) begin
        if (load) begin
            divisor_q <= divisor;
            rem_q <= 17'd1024;
            quot_q <= 12'd0;
            sat_q <= (divisor < 17'd1025);
        end else if (running) begin
            rem_q <= take ? diff[16:0] : rem_shift[16:0];
            quot_q <= {quot_q[10:0], take};
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            step_q <= 4'd12;
        else if (load)
            step_q <= 4'd0;
        else if (running)
            step_q <= step_q + 4'd1;
    end

    assign quotient = sat_q ? 12'hfff : quot_q;

endmodule
