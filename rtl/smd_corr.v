module smd_corr #(
    parameter TEMPLATE_LEN = 40
) (
    input                       clk,
    input  [43:0]               combined,
    input  [2*TEMPLATE_LEN-1:0] symbols,
    output [67:0]               scores
);

    localparam TAPS = TEMPLATE_LEN + 3;
    localparam integer SIGN_BIAS = 131072 - 1024 * TEMPLATE_LEN;
    localparam [16:0] SIGN_OFFSET = SIGN_BIAS[16:0];

    // delay line, oldest sample in entry 0
    reg [11*TAPS-1:0] dline_q;

    always @(posedge clk) begin
        dline_q <= {combined, dline_q[11*TAPS-1:44]};
    end

    // tree offset
    reg [5:0] negative_count;
    integer index;

    always @* begin
        negative_count = 6'd0;
        for (index = 0; index < TEMPLATE_LEN; index = index + 1)
            negative_count = negative_count + {5'd0, symbols[2*index] & symbols[2*index + 1]};
    end

    reg [16:0] offset_q;

    always @(posedge clk) begin
        offset_q <= SIGN_OFFSET + {11'd0, negative_count};
    end

    // one tree for each position of the slot
    smd_tree #(
        .TEMPLATE_LEN (TEMPLATE_LEN)
    ) u_tree0 (
        .clk      (clk),
        .samples  (dline_q[0 +: 11*TEMPLATE_LEN]),
        .symbols (symbols),
        .offset   (offset_q),
        .score    (scores[16:0])
    );

    smd_tree #(
        .TEMPLATE_LEN (TEMPLATE_LEN)
    ) u_tree1 (
        .clk      (clk),
        .samples  (dline_q[11 +: 11*TEMPLATE_LEN]),
        .symbols (symbols),
        .offset   (offset_q),
        .score    (scores[33:17])
    );

    smd_tree #(
        .TEMPLATE_LEN (TEMPLATE_LEN)
    ) u_tree2 (
        .clk      (clk),
        .samples  (dline_q[22 +: 11*TEMPLATE_LEN]),
        .symbols (symbols),
        .offset   (offset_q),
        .score    (scores[50:34])
    );

    smd_tree #(
        .TEMPLATE_LEN (TEMPLATE_LEN)
    ) u_tree3 (
        .clk      (clk),
        .samples  (dline_q[33 +: 11*TEMPLATE_LEN]),
        .symbols (symbols),
        .offset   (offset_q),
        .score    (scores[67:51])
    );

endmodule
