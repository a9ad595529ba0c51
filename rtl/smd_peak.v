module smd_peak (
    input         clk,
    input         pipe_clk,
    input         rst_n,
    input         scan_en,
    input  [67:0] scores,
    input         valid,
    input         arm,
    input         search,
    output [16:0] peak_score,
    output [1:0]  peak_k
);

    // best of four, ties to the lower position
    wire signed [16:0] score0 = scores[16:0];
    wire signed [16:0] score1 = scores[33:17];
    wire signed [16:0] score2 = scores[50:34];
    wire signed [16:0] score3 = scores[67:51];

    wire ge01 = (score0 >= score1);
    wire ge02 = (score0 >= score2);
    wire ge03 = (score0 >= score3);
    wire ge12 = (score1 >= score2);
    wire ge13 = (score1 >= score3);
    wire ge23 = (score2 >= score3);

    wire win0 = ge01 & ge02 & ge03;
    wire win1 = ~ge01 & ge12 & ge13;
    wire win2 = ~ge02 & ~ge12 & ge23;
    wire win3 = ~ge03 & ~ge13 & ~ge23;

    reg [16:0] best_q;
    reg [1:0]  best_k_q;

    always @(posedge pipe_clk) begin
        best_q <= ({17{win0}} & score0)
                | ({17{win1}} & score1)
                | ({17{win2}} & score2)
                | ({17{win3}} & score3);
        best_k_q <= {win2 | win3, win1 | win3};
    end

    // peak compare-and-update
    reg [16:0] peak_score_q;
    reg [1:0]  peak_k_q;

    wire armed = valid & search;
    wire greater = ($signed(best_q) > $signed(peak_score_q));
    wire take = armed & (arm | greater);

    wire gclk;

    smd_clock_gate u_gate (
        .clk     (clk),
        .en      (~rst_n | arm | search),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    always @(posedge gclk) begin
        if (!rst_n) begin
            peak_score_q <= 17'd0;
            peak_k_q <= 2'd0;
        end else if (take) begin
            peak_score_q <= best_q;
            peak_k_q <= best_k_q;
        end
    end

    // the result register loads the updated peak in the same cycle
    assign peak_score = take ? best_q : peak_score_q;
    assign peak_k = take ? best_k_q : peak_k_q;

endmodule
