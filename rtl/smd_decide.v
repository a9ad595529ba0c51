module smd_decide (
    input core_clk,
    input rst_n,
    input scan_en,
    input live,
    input [19:0] peak_word,
    input [2:0] peak_phase,
    input above,
    input seed_done,
    output sync_found,
    output busy,
    output pass_en,
    output [16:0] win_score,
    output [1:0] win_k,
    output [2:0] win_phase
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] PENDING = 2'd1;
    localparam [1:0] CONFIRM = 2'd2;
    localparam [1:0] FOUND = 2'd3;

    reg [1:0] state_q;
    reg sync_found_q;
    reg [16:0] win_score_q;
    reg [1:0] win_k_q;
    reg [2:0] win_phase_q;

    // crossing slot, then the next slot against it
    // live masks the bus while no armed slot can be in flight, so an
    // unreset tile after a short reset cannot start a decision
    wire armed = peak_word[19];
    wire crossing = (state_q == IDLE) & live & armed & above;
    wire greater = $signed(peak_word[16:0]) > $signed(win_score_q);
    wire replace = (state_q == PENDING) & armed & greater;
    wire fire = ((state_q == PENDING) & ~replace) | (state_q == CONFIRM);

    always @(posedge core_clk) begin
        if (!rst_n) begin
            state_q <= IDLE;
            sync_found_q <= 1'b0;
        end else begin
            sync_found_q <= fire;
            case (state_q)
                IDLE: if (crossing) state_q <= PENDING;
                PENDING: state_q <= replace ? CONFIRM : FOUND;
                CONFIRM: state_q <= FOUND;
                default: if (seed_done) state_q <= IDLE;
            endcase
        end
    end

    // winner bank, clocked on a crossing or a replacement
    wire win_gclk;
    smd_clock_gate u_cg_winner (
        .clk(core_clk),
        .en(~rst_n | crossing | replace),
        .scan_en(scan_en),
        .gclk(win_gclk)
    );

    always @(posedge win_gclk) begin
        win_score_q <= peak_word[16:0];
        win_k_q <= peak_word[18:17];
        win_phase_q <= peak_phase;
    end

    assign sync_found = sync_found_q;
    assign busy = (state_q != IDLE);
    assign pass_en = (state_q == FOUND);
    assign win_score = win_score_q;
    assign win_k = win_k_q;
    assign win_phase = win_phase_q;

endmodule
