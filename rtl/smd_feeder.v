module smd_feeder (
    input core_clk,
    input rst_n,
    input [47:0] in_sample,
    input in_valid,
    input in_rgate,
    input [7:0] in_agc,
    input [7:0] in_erasure,
    input [15:0] cfg_pre_start,
    input [3:0] cfg_window_k,
    input decide_busy,
    input seed_busy,
    output [47:0] word_sample,
    output [7:0] word_agc,
    output [7:0] word_erasure,
    output word_valid,
    output tile_rst_n,
    output [47:0] smp_data,
    output smp_valid,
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

    // west-edge input register
    reg [47:0] word_sample_q;
    reg [7:0] word_agc_q;
    reg [7:0] word_erasure_q;
    reg word_valid_q;
    reg word_rgate_q;

    always @(posedge core_clk) begin
        word_sample_q <= in_sample;
        word_agc_q <= in_agc;
        word_erasure_q <= in_erasure;
    end

    always @(posedge core_clk) begin
        if (!rst_n) begin
            word_valid_q <= 1'b0;
            word_rgate_q <= 1'b0;
        end else begin
            word_valid_q <= in_valid;
            word_rgate_q <= in_rgate;
        end
    end

    // spine register, zero samples for an invalid word or outside a read
    reg [47:0] smp_data_q;

    always @(posedge core_clk) begin
        smp_data_q <= (word_valid_q & word_rgate_q) ? word_sample_q : 48'd0;
    end

    // tile reset, through as many stages as the samples
    reg [1:0] tile_rst_q;

    always @(posedge core_clk) begin
        if (!rst_n)
            tile_rst_q <= 2'b00;
        else
            tile_rst_q <= {tile_rst_q[0], 1'b1};
    end

    smd_sector_ctl u_sector_ctl (
        .clk(core_clk),
        .rst_n(rst_n),
        .rgate(word_rgate_q),
        .pre_start(cfg_pre_start),
        .cfg_window_k(cfg_window_k),
        .decide_busy(decide_busy),
        .seed_busy(seed_busy),
        .ctl_valid(smp_valid),
        .ctl_first(ctl_first),
        .ctl_win_start(ctl_win_start),
        .ctl_window(ctl_window),
        .ctl_arm(ctl_arm),
        .ctl_search(ctl_search),
        .window_k(window_k),
        .st_window(st_window),
        .st_search(st_search),
        .st_busy(st_busy),
        .search_live(search_live)
    );

    assign word_sample = word_sample_q;
    assign word_agc = word_agc_q;
    assign word_erasure = word_erasure_q;
    assign word_valid = word_valid_q;
    assign tile_rst_n = tile_rst_q[1];
    assign smp_data = smp_data_q;

endmodule
