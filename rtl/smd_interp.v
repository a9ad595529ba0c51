module smd_interp (
    input             clk,
    input      [31:0] coefs,
    input      [23:0] taps,
    output     [9:0]  y
);

    // products
    // 12 bits hold every product of the table, -2048 (64 x -32) to 1984
    reg  [47:0] prod_q;
    wire signed [13:0] prod [0:3];

    genvar tap;
    generate
        for (tap = 0; tap < 4; tap = tap + 1) begin : g_tap
            assign prod[tap] = $signed(taps[6*tap +: 6]) * $signed(coefs[8*tap +: 8]);
        end
    endgenerate

    always @(posedge clk) begin
        prod_q <= {prod[3][11:0], prod[2][11:0], prod[1][11:0], prod[0][11:0]};
    end

    // sum, round half up, saturate
    wire [13:0] sum = {{2{prod_q[11]}}, prod_q[11:0]}
                    + {{2{prod_q[23]}}, prod_q[23:12]}
                    + {{2{prod_q[35]}}, prod_q[35:24]}
                    + {{2{prod_q[47]}}, prod_q[47:36]}
                    + 14'd2;
    wire signed [11:0] rounded = sum[13:2];

    reg [9:0] y_q;

    always @(posedge clk) begin
        if (rounded > 12'sd511)
            y_q <= 10'h1ff;
        else if (rounded < -12'sd512)
            y_q <= 10'h200;
        else
            y_q <= rounded[9:0];
    end

    assign y = y_q;

endmodule
