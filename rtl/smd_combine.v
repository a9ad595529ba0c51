module smd_combine (
    input  [1:0]  combine,
    input  [39:0] y_a,
    input  [39:0] y_b,
    output [43:0] c
);

    // combine 1 takes reader a alone, 2 reader b alone, 0 and 3 both
    wire only_a = (combine == 2'd1);
    wire only_b = (combine == 2'd2);

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_pos
            wire [9:0] a = y_a[10*k +: 10];
            wire [9:0] b = y_b[10*k +: 10];
            wire [10:0] term_a = only_a ? {a, 1'b0} : (only_b ? 11'd0 : {a[9], a});
            wire [10:0] term_b = only_b ? {b, 1'b0} : (only_a ? 11'd0 : {b[9], b});

            assign c[11*k +: 11] = term_a + term_b;
        end
    endgenerate

endmodule
