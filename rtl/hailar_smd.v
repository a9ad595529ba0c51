module hailar_smd #(
    parameter TEMPLATE_LEN = 40
) (
    input core_clk,
    input core_rst_n,
    input [47:0] in_sample,
    input in_valid,
    input in_rgate,
    input [7:0] in_agc,
    input [7:0] in_erasure,
    output [47:0] dly_sample,
    output [7:0] dly_agc,
    output [7:0] dly_erasure,
    output dly_valid,
    output [11:0] seed_gain_a,
    output [11:0] seed_gain_b,
    output [9:0] seed_dc_a,
    output [9:0] seed_dc_b,
    output [11:0] seed_phase,
    output [15:0] seed_freq,
    output [2:0] seed_win_phase,
    output [1:0] seed_win_lane,
    output seed_valid,
    output sync_found,
    input pclk,
    input presetn,
    input [11:0] paddr,
    input psel,
    input penable,
    input pwrite,
    input [31:0] pwdata,
    output [31:0] prdata,
    output pready,
    output pslverr,
    input scan_en,
    input [3:0] scan_in,
    output [3:0] scan_out
);

    // resets
    wire rst_n;
    wire bus_rst_n;

    smd_sync u_sync_core_rst (
        .clk(core_clk),
        .d(core_rst_n),
        .q(rst_n)
    );

    smd_sync u_sync_bus_rst (
        .clk(pclk),
        .d(presetn),
        .q(bus_rst_n)
    );

    // apb bridge and registers
    wire apb_req;
    wire [11:0] apb_req_addr;
    wire apb_req_write;
    wire [31:0] apb_req_wdata;
    wire apb_flag_echo;
    wire apb_ack;
    wire apb_flag;
    wire [31:0] apb_resp_rdata;
    wire apb_resp_err;

    smd_apb_bus u_apb_bus (
        .pclk(pclk),
        .rst_n(bus_rst_n),
        .psel(psel),
        .penable(penable),
        .pwrite(pwrite),
        .paddr(paddr),
        .pwdata(pwdata),
        .prdata(prdata),
        .pready(pready),
        .pslverr(pslverr),
        .req(apb_req),
        .req_addr(apb_req_addr),
        .req_write(apb_req_write),
        .req_wdata(apb_req_wdata),
        .flag_echo(apb_flag_echo),
        .ack_async(apb_ack),
        .flag_async(apb_flag),
        .resp_rdata(apb_resp_rdata),
        .resp_err(apb_resp_err)
    );

    wire acc_valid;
    wire acc_write;
    wire [11:0] acc_addr;
    wire [31:0] acc_wdata;
    wire [31:0] acc_rdata;
    wire acc_err;

    smd_apb_core u_apb_core (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .req_async(apb_req),
        .flag_echo_async(apb_flag_echo),
        .req_addr(apb_req_addr),
        .req_write(apb_req_write),
        .req_wdata(apb_req_wdata),
        .ack(apb_ack),
        .flag(apb_flag),
        .resp_rdata(apb_resp_rdata),
        .resp_err(apb_resp_err),
        .acc_valid(acc_valid),
        .acc_write(acc_write),
        .acc_addr(acc_addr),
        .acc_wdata(acc_wdata),
        .acc_rdata(acc_rdata),
        .acc_err(acc_err)
    );

    wire [1:0] cfg_combine;
    wire [3:0] cfg_window_k;
    wire [15:0] cfg_pre_start;
    wire [16:0] cfg_thresh;
    wire [2*TEMPLATE_LEN-1:0] cfg_template;
    wire [9:0] cfg_delay;
    wire delay_start;
    wire st_window;
    wire st_search;
    wire st_busy;
    wire seed_busy;
    wire [16:0] win_score;
    wire [1:0] win_k;
    wire [2:0] win_phase;

    smd_regs #(.TEMPLATE_LEN(TEMPLATE_LEN)) u_regs (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .acc_valid(acc_valid),
        .acc_write(acc_write),
        .acc_addr(acc_addr),
        .acc_wdata(acc_wdata),
        .acc_rdata(acc_rdata),
        .acc_err(acc_err),
        .cfg_combine(cfg_combine),
        .cfg_window_k(cfg_window_k),
        .cfg_pre_start(cfg_pre_start),
        .cfg_thresh(cfg_thresh),
        .cfg_template(cfg_template),
        .cfg_delay(cfg_delay),
        .delay_start(delay_start),
        .st_window(st_window),
        .st_search(st_search),
        .st_seed_busy(seed_busy),
        .st_dly_valid(dly_valid),
        .st_busy(st_busy),
        .sync_pulse(sync_found),
        .win_score(win_score),
        .win_lane({~win_k[1], win_k[0]}),
        .win_phase(win_phase)
    );

    // feeder and sector control
    wire [47:0] word_sample;
    wire [7:0] word_agc;
    wire [7:0] word_erasure;
    wire word_valid;
    wire tile_rst_n;
    wire [47:0] smp_data;
    wire smp_valid;
    wire ctl_first;
    wire ctl_win_start;
    wire [1:0] ctl_window;
    wire ctl_arm;
    wire ctl_search;
    wire [3:0] window_k;
    wire search_live;
    wire decide_busy;

    smd_feeder u_feeder (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .in_sample(in_sample),
        .in_valid(in_valid),
        .in_rgate(in_rgate),
        .in_agc(in_agc),
        .in_erasure(in_erasure),
        .cfg_pre_start(cfg_pre_start),
        .cfg_window_k(cfg_window_k),
        .decide_busy(decide_busy),
        .seed_busy(seed_busy),
        .word_sample(word_sample),
        .word_agc(word_agc),
        .word_erasure(word_erasure),
        .word_valid(word_valid),
        .tile_rst_n(tile_rst_n),
        .smp_data(smp_data),
        .smp_valid(smp_valid),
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

    // tiles, tile p serves phase p
    // Synthesis drops the parameter from the hardened tile's instances and
    // stops unless the tile's view was built at this TEMPLATE_LEN.
    wire [3:0] res_sel;
    wire [159:0] tile_res;

    smd_tile #(.TEMPLATE_LEN(TEMPLATE_LEN)) u_tile0 (
        .core_clk(core_clk),
        .rst_n(tile_rst_n),
        .scan_en(scan_en),
        .scan_in(4'b0000),
        .scan_out(),
        .cfg_phase(3'd0),
        .cfg_combine(cfg_combine),
        .cfg_template(cfg_template),
        .smp_data(smp_data),
        .smp_valid(smp_valid),
        .ctl_first(ctl_first),
        .ctl_win_start(ctl_win_start),
        .ctl_window(ctl_window),
        .ctl_arm(ctl_arm),
        .ctl_search(ctl_search),
        .ctl_res_sel(res_sel),
        .res_data(tile_res[19:0])
    );

    smd_tile #(.TEMPLATE_LEN(TEMPLATE_LEN)) u_tile1 (
        .core_clk(core_clk),
        .rst_n(tile_rst_n),
        .scan_en(scan_en),
        .scan_in(4'b0000),
        .scan_out(),
        .cfg_phase(3'd1),
        .cfg_combine(cfg_combine),
        .cfg_template(cfg_template),
        .smp_data(smp_data),
        .smp_valid(smp_valid),
        .ctl_first(ctl_first),
        .ctl_win_start(ctl_win_start),
        .ctl_window(ctl_window),
        .ctl_arm(ctl_arm),
        .ctl_search(ctl_search),
        .ctl_res_sel(res_sel),
        .res_data(tile_res[39:20])
    );

    smd_tile #(.TEMPLATE_LEN(TEMPLATE_LEN)) u_tile2 (
        .core_clk(core_clk),
        .rst_n(tile_rst_n),
        .scan_en(scan_en),
        .scan_in(4'b0000),
        .scan_out(),
        .cfg_phase(3'd2),
        .cfg_combine(cfg_combine),
        .cfg_template(cfg_template),
        .smp_data(smp_data),
        .smp_valid(smp_valid),
        .ctl_first(ctl_first),
        .ctl_win_start(ctl_win_start),
        .ctl_window(ctl_window),
        .ctl_arm(ctl_arm),
        .ctl_search(ctl_search),
        .ctl_res_sel(res_sel),
        .res_data(tile_res[59:40])
    );

    smd_tile #(.TEMPLATE_LEN(TEMPLATE_LEN)) u_tile3 (
        .core_clk(core_clk),
        .rst_n(tile_rst_n),
        .scan_en(scan_en),
        .scan_in(4'b0000),
        .scan_out(),
        .cfg_phase(3'd3),
        .cfg_combine(cfg_combine),
        .cfg_template(cfg_template),
        .smp_data(smp_data),
        .smp_valid(smp_valid),
        .ctl_first(ctl_first),
        .ctl_win_start(ctl_win_start),
        .ctl_window(ctl_window),
        .ctl_arm(ctl_arm),
        .ctl_search(ctl_search),
        .ctl_res_sel(res_sel),
        .res_data(tile_res[79:60])
    );

    smd_tile #(.TEMPLATE_LEN(TEMPLATE_LEN)) u_tile4 (
        .core_clk(core_clk),
        .rst_n(tile_rst_n),
        .scan_en(scan_en),
        .scan_in(4'b0000),
        .scan_out(),
        .cfg_phase(3'd4),
        .cfg_combine(cfg_combine),
        .cfg_template(cfg_template),
        .smp_data(smp_data),
        .smp_valid(smp_valid),
        .ctl_first(ctl_first),
        .ctl_win_start(ctl_win_start),
        .ctl_window(ctl_window),
        .ctl_arm(ctl_arm),
        .ctl_search(ctl_search),
        .ctl_res_sel(res_sel),
        .res_data(tile_res[99:80])
    );

    smd_tile #(.TEMPLATE_LEN(TEMPLATE_LEN)) u_tile5 (
        .core_clk(core_clk),
        .rst_n(tile_rst_n),
        .scan_en(scan_en),
        .scan_in(4'b0000),
        .scan_out(),
        .cfg_phase(3'd5),
        .cfg_combine(cfg_combine),
        .cfg_template(cfg_template),
        .smp_data(smp_data),
        .smp_valid(smp_valid),
        .ctl_first(ctl_first),
        .ctl_win_start(ctl_win_start),
        .ctl_window(ctl_window),
        .ctl_arm(ctl_arm),
        .ctl_search(ctl_search),
        .ctl_res_sel(res_sel),
        .res_data(tile_res[119:100])
    );

    smd_tile #(.TEMPLATE_LEN(TEMPLATE_LEN)) u_tile6 (
        .core_clk(core_clk),
        .rst_n(tile_rst_n),
        .scan_en(scan_en),
        .scan_in(4'b0000),
        .scan_out(),
        .cfg_phase(3'd6),
        .cfg_combine(cfg_combine),
        .cfg_template(cfg_template),
        .smp_data(smp_data),
        .smp_valid(smp_valid),
        .ctl_first(ctl_first),
        .ctl_win_start(ctl_win_start),
        .ctl_window(ctl_window),
        .ctl_arm(ctl_arm),
        .ctl_search(ctl_search),
        .ctl_res_sel(res_sel),
        .res_data(tile_res[139:120])
    );

    smd_tile #(.TEMPLATE_LEN(TEMPLATE_LEN)) u_tile7 (
        .core_clk(core_clk),
        .rst_n(tile_rst_n),
        .scan_en(scan_en),
        .scan_in(4'b0000),
        .scan_out(),
        .cfg_phase(3'd7),
        .cfg_combine(cfg_combine),
        .cfg_template(cfg_template),
        .smp_data(smp_data),
        .smp_valid(smp_valid),
        .ctl_first(ctl_first),
        .ctl_win_start(ctl_win_start),
        .ctl_window(ctl_window),
        .ctl_arm(ctl_arm),
        .ctl_search(ctl_search),
        .ctl_res_sel(res_sel),
        .res_data(tile_res[159:140])
    );

    // argmax, sync decision and seeds
    wire [19:0] peak_word;
    wire [2:0] peak_phase;
    wire peak_above;
    wire pass_en;
    wire seed_done;

    smd_argmax u_argmax (
        .clk(core_clk),
        .rst_n(rst_n),
        .tile_res(tile_res),
        .thresh(cfg_thresh),
        .pass_en(pass_en),
        .pass_phase(win_phase),
        .peak_word(peak_word),
        .peak_phase(peak_phase),
        .above(peak_above)
    );

    smd_decide u_decide (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .live(search_live),
        .peak_word(peak_word),
        .peak_phase(peak_phase),
        .above(peak_above),
        .seed_done(seed_done),
        .sync_found(sync_found),
        .busy(decide_busy),
        .pass_en(pass_en),
        .win_score(win_score),
        .win_k(win_k),
        .win_phase(win_phase)
    );

    smd_seed u_seed (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .start(sync_found),
        .window_k(window_k),
        .combine(cfg_combine),
        .win_k(win_k),
        .win_phase(win_phase),
        .res_word(peak_word),
        .res_sel(res_sel),
        .done(seed_done),
        .busy(seed_busy),
        .seed_gain_a(seed_gain_a),
        .seed_gain_b(seed_gain_b),
        .seed_dc_a(seed_dc_a),
        .seed_dc_b(seed_dc_b),
        .seed_phase(seed_phase),
        .seed_freq(seed_freq),
        .seed_win_phase(seed_win_phase),
        .seed_win_lane(seed_win_lane),
        .seed_valid(seed_valid)
    );

    // delay buffer
    smd_dlybuf u_dlybuf (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .word_sample(word_sample),
        .word_agc(word_agc),
        .word_erasure(word_erasure),
        .word_valid(word_valid),
        .cfg_delay(cfg_delay),
        .delay_start(delay_start),
        .dly_sample(dly_sample),
        .dly_agc(dly_agc),
        .dly_erasure(dly_erasure),
        .dly_valid(dly_valid)
    );

    // scan chains are stitched by the flow
    assign scan_out = 4'b0000;

endmodule
