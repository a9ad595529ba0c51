module smd_argmax_node (
    input clk,
    input rst_n,
    input [19:0] word_a,
    input [2:0] phase_a,
    input [19:0] word_b,
    input [2:0] phase_b,
    input pass_en,
    input pass_b,
    output [19:0] word,
    output [2:0] phase
);

    // b wins on a greater score, then on a lower k, and a full tie keeps a,
    // the lower phase
    // while the seed engine reads the result bus, pass_b picks the word instead
    wire [18:0] rank_a = {word_a[16:0], ~word_a[18:17]};
    wire [18:0] rank_b = {word_b[16:0], ~word_b[18:17]};
    wire b_better = $signed(rank_b) > $signed(rank_a);
    wire pick_b = pass_en ? pass_b : b_better;

    reg armed_q;
    reg [18:0] data_q;
    reg [2:0] phase_q;

    always @(posedge clk) begin
        data_q <= pick_b ? word_b[18:0] : word_a[18:0];
        phase_q <= pick_b ? phase_b : phase_a;
    end

    always @(posedge clk) begin
        if (!rst_n)
            armed_q <= 1'b0;
        else if (pass_en)
            armed_q <= pass_b ? word_b[19] : word_a[19];
        else
            armed_q <= word_a[19] & word_b[19];
    end

    assign word = {armed_q, data_q};
    assign phase = phase_q;

endmodule
