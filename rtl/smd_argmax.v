module smd_argmax (
    input clk,
    input rst_n,
    input [159:0] tile_res,
    input [16:0] thresh,
    input pass_en,
    input [2:0] pass_phase,
    output [19:0] peak_word,
    output [2:0] peak_phase,
    output above
);

    // column pairs, in the spine channel
    wire [19:0] pair0_word;
    wire [2:0] pair0_phase;

    smd_argmax_node u_pair0 (
        .clk(clk),
        .rst_n(rst_n),
        .word_a(tile_res[19:0]),
        .phase_a(3'd0),
        .word_b(tile_res[39:20]),
        .phase_b(3'd1),
        .pass_en(pass_en),
        .pass_b(pass_phase[0]),
        .word(pair0_word),
        .phase(pair0_phase)
    );

    wire [19:0] pair1_word;
    wire [2:0] pair1_phase;

    smd_argmax_node u_pair1 (
        .clk(clk),
        .rst_n(rst_n),
        .word_a(tile_res[59:40]),
        .phase_a(3'd2),
        .word_b(tile_res[79:60]),
        .phase_b(3'd3),
        .pass_en(pass_en),
        .pass_b(pass_phase[0]),
        .word(pair1_word),
        .phase(pair1_phase)
    );

    wire [19:0] pair2_word;
    wire [2:0] pair2_phase;

    smd_argmax_node u_pair2 (
        .clk(clk),
        .rst_n(rst_n),
        .word_a(tile_res[99:80]),
        .phase_a(3'd4),
        .word_b(tile_res[119:100]),
        .phase_b(3'd5),
        .pass_en(pass_en),
        .pass_b(pass_phase[0]),
        .word(pair2_word),
        .phase(pair2_phase)
    );

    wire [19:0] pair3_word;
    wire [2:0] pair3_phase;

    smd_argmax_node u_pair3 (
        .clk(clk),
        .rst_n(rst_n),
        .word_a(tile_res[139:120]),
        .phase_a(3'd6),
        .word_b(tile_res[159:140]),
        .phase_b(3'd7),
        .pass_en(pass_en),
        .pass_b(pass_phase[0]),
        .word(pair3_word),
        .phase(pair3_phase)
    );

    // two columns each
    wire [19:0] quad0_word;
    wire [2:0] quad0_phase;
    wire [19:0] quad1_word;
    wire [2:0] quad1_phase;

    smd_argmax_node u_quad0 (
        .clk(clk),
        .rst_n(rst_n),
        .word_a(pair0_word),
        .phase_a(pair0_phase),
        .word_b(pair1_word),
        .phase_b(pair1_phase),
        .pass_en(pass_en),
        .pass_b(pass_phase[1]),
        .word(quad0_word),
        .phase(quad0_phase)
    );

    smd_argmax_node u_quad1 (
        .clk(clk),
        .rst_n(rst_n),
        .word_a(pair2_word),
        .phase_a(pair2_phase),
        .word_b(pair3_word),
        .phase_b(pair3_phase),
        .pass_en(pass_en),
        .pass_b(pass_phase[1]),
        .word(quad1_word),
        .phase(quad1_phase)
    );

    // global peak and threshold
    smd_argmax_node u_final (
        .clk(clk),
        .rst_n(rst_n),
        .word_a(quad0_word),
        .phase_a(quad0_phase),
        .word_b(quad1_word),
        .phase_b(quad1_phase),
        .pass_en(pass_en),
        .pass_b(pass_phase[2]),
        .word(peak_word),
        .phase(peak_phase)
    );

    // the greater of the two reaches thresh exactly when either does
    wire quad0_above = $signed(quad0_word[16:0]) >= $signed(thresh);
    wire quad1_above = $signed(quad1_word[16:0]) >= $signed(thresh);

    reg above_q;
    always @(posedge clk) begin
        above_q <= quad0_above | quad1_above;
    end

    assign above = above_q;

endmodule
