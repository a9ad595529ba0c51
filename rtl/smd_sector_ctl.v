module smd_sector_ctl (
    input clk,
    input rst_n,
    input rgate,
    input [15:0] pre_start,
    input [3:0] cfg_window_k,
    input decide_busy,
    input seed_busy,
    output ctl_valid,
    output ctl_first,
    output ctl_win_start,
    output [1:0] ctl_window,
    output ctl_arm,
    output ctl_search,
    output [3:0] window_k,
    output st_window,
    output st_search,
    output st_busy,
    output search_live
);

    localparam [1:0] PRE = 2'd0;
    localparam [1:0] WINDOW = 2'd1;
    localparam [1:0] SEARCH = 2'd2;
    localparam [1:0] DONE = 2'd3;

    // rgate is the word of port cycle n during cycle n + 1, and the ctl
    // registers hold slot n - 1, so ctl_valid_q is the previous read gate
    reg ctl_valid_q;
    reg ctl_first_q;
    reg ctl_win_start_q;
    reg [1:0] ctl_window_q;
    reg ctl_arm_q;
    reg ctl_search_q;
    reg [1:0] state_q;
    reg [15:0] slot_q;
    reg [9:0] win_slot_q;
    reg [3:0] window_k_q;
    reg [4:0] quiet_q;
    reg [4:0] tail_q;
    reg seed_busy_q;

    wire first = rgate & ~ctl_valid_q;
    wire [1:0] state = first ? PRE : state_q;

    // engine idle: no armed slot in the last 20 cycles and no seed computation
    // quiet_q counts the slots up to n - 1, and seed_busy_q is seed_busy in port cycle n
    wire quiet = (quiet_q == 5'd20);
    wire idle = quiet & ~seed_busy_q;

    // window opening
    wire pre_reached = first ? (pre_start == 16'd0) : (slot_q >= pre_start);
    wire open = rgate & (state == PRE) & pre_reached & idle;

    // half-windows of 2^K slots, then the search arms
    wire in_window = rgate & (state == WINDOW);
    wire [9:0] half_bit = 10'd1 << window_k_q;
    wire second_half = |(win_slot_q & half_bit);
    wire window_end = in_window & |(win_slot_q & {half_bit[8:0], 1'b0});
    // arming stops when the sync decision holds a crossing, 13 slots after the
    // crossing slot, and the decision ignores the slots armed in between
    wire searching = rgate & (state == SEARCH) & ~decide_busy;

    wire [1:0] window;
    assign window[0] = open | (in_window & ~window_end & ~second_half);
    assign window[1] = in_window & ~window_end & second_half;

    wire search = window_end | searching;

    always @(posedge clk) begin
        if (!rst_n) begin
            ctl_valid_q <= 1'b0;
            ctl_first_q <= 1'b0;
            ctl_win_start_q <= 1'b0;
            ctl_window_q <= 2'b00;
            ctl_arm_q <= 1'b0;
            ctl_search_q <= 1'b0;
        end else begin
            ctl_valid_q <= rgate;
            ctl_first_q <= first;
            ctl_win_start_q <= open;
            ctl_window_q <= window;
            ctl_arm_q <= window_end;
            ctl_search_q <= search;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            state_q <= DONE;
        else if (!rgate)
            state_q <= DONE;
        else if (open)
            state_q <= WINDOW;
        else if (window_end)
            state_q <= SEARCH;
        else if ((state == SEARCH) & decide_busy)
            state_q <= DONE;
        else
            state_q <= state;
    end

    // slot index of the next slot, held at its maximum
    always @(posedge clk) begin
        if (!rst_n)
            slot_q <= 16'd0;
        else if (first)
            slot_q <= 16'd1;
        else if (rgate & (slot_q != 16'hffff))
            slot_q <= slot_q + 16'd1;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            win_slot_q <= 10'd0;
            window_k_q <= 4'd6;
        end else if (open) begin
            win_slot_q <= 10'd1;
            window_k_q <= cfg_window_k;
        end else if (in_window) begin
            win_slot_q <= win_slot_q + 10'd1;
        end
    end

    // cycles since the last armed slot and since the last slot of a read
    always @(posedge clk) begin
        if (!rst_n) begin
            quiet_q <= 5'd20;
            tail_q <= 5'd0;
            seed_busy_q <= 1'b0;
        end else begin
            if (search)
                quiet_q <= 5'd0;
            else if (!quiet)
                quiet_q <= quiet_q + 5'd1;
            if (rgate)
                tail_q <= 5'd20;
            else if (tail_q != 5'd0)
                tail_q <= tail_q - 5'd1;
            seed_busy_q <= seed_busy;
        end
    end

    assign ctl_valid = ctl_valid_q;
    assign ctl_first = ctl_first_q;
    assign ctl_win_start = ctl_win_start_q;
    assign ctl_window = ctl_window_q;
    assign ctl_arm = ctl_arm_q;
    assign ctl_search = ctl_search_q;
    assign window_k = window_k_q;
    assign st_window = (state_q == WINDOW);
    assign st_search = (state_q == SEARCH);
    assign st_busy = rgate | (tail_q != 5'd0) | seed_busy;
    assign search_live = ~quiet;

endmodule
