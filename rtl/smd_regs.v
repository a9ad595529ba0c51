module smd_regs #(
    parameter TEMPLATE_LEN = 40
) (
    input core_clk,
    input rst_n,
    input scan_en,
    input acc_valid,
    input acc_write,
    input [11:0] acc_addr,
    input [31:0] acc_wdata,
    output [31:0] acc_rdata,
    output acc_err,
    output [1:0] cfg_combine,
    output [3:0] cfg_window_k,
    output [15:0] cfg_pre_start,
    output [16:0] cfg_thresh,
    output [2*TEMPLATE_LEN-1:0] cfg_template,
    output [9:0] cfg_delay,
    output delay_start,
    input st_window,
    input st_search,
    input st_seed_busy,
    input st_dly_valid,
    input st_busy,
    input sync_pulse,
    input [16:0] win_score,
    input [1:0] win_lane,
    input [2:0] win_phase
);

    localparam TEMPLATE_BITS = 2 * TEMPLATE_LEN;
    localparam TEMPLATE_WORDS = (TEMPLATE_BITS + 31) / 32;
    localparam PAD_BITS = 32 * TEMPLATE_WORDS - TEMPLATE_BITS;

    reg [1:0] combine_q;
    reg [3:0] window_k_q;
    reg [15:0] pre_start_q;
    reg [16:0] thresh_q;
    reg [9:0] delay_q;
    reg delay_start_q;
    reg [15:0] sync_count_q;
    reg [16:0] peak_score_q;
    reg [1:0] peak_lane_q;
    reg [2:0] peak_phase_q;
    wire [TEMPLATE_BITS-1:0] template_bits;

    // address decode
    wire sel_id = (acc_addr == 12'h000);
    wire sel_config = (acc_addr == 12'h004);
    wire sel_pre_start = (acc_addr == 12'h008);
    wire sel_thresh = (acc_addr == 12'h00C);
    wire sel_delay = (acc_addr == 12'h010);
    wire sel_status = (acc_addr == 12'h014);
    wire sel_sync_count = (acc_addr == 12'h018);
    wire sel_peak = (acc_addr == 12'h01C);

    wire [TEMPLATE_WORDS-1:0] sel_template;

    genvar word;
    generate
        for (word = 0; word < TEMPLATE_WORDS; word = word + 1) begin : g_decode
            assign sel_template[word] = (acc_addr == 12'h020 + 12'd4 * word);
        end
    endgenerate

    // access checks
    wire mapped = sel_id | sel_config | sel_pre_start | sel_thresh | sel_delay
                | sel_status | sel_sync_count | sel_peak | (|sel_template);
    wire read_only = sel_id | sel_status | sel_sync_count | sel_peak;
    wire idle_only = sel_config | sel_pre_start | sel_thresh | (|sel_template);

    wire [9:0] delay_value = acc_wdata[9:0];
    wire delay_bad = (delay_value < 10'd32) | (delay_value > 10'd1000);
    wire [3:0] window_k_value = acc_wdata[7:4];
    wire window_k_bad = (window_k_value < 4'd4) | (window_k_value > 4'd8);

    wire bad_write = read_only
                   | (idle_only & st_busy)
                   | (sel_config & window_k_bad)
                   | (sel_delay & delay_bad);
    wire error = ~mapped | (acc_write & bad_write);

    wire write = acc_valid & acc_write & ~error;

    // read data
    wire [32*TEMPLATE_WORDS-1:0] template_padded;

    generate
        if (PAD_BITS > 0) begin : g_pad
            assign template_padded = {{PAD_BITS{1'b0}}, template_bits};
        end
        else begin : g_no_pad
            assign template_padded = template_bits;
        end
    endgenerate

    reg [31:0] template_read;
    integer index;

    always @(*) begin
        template_read = 32'd0;
        for (index = 0; index < TEMPLATE_WORDS; index = index + 1) begin
            template_read = template_read
                          | ({32{sel_template[index]}} & template_padded[32*index +: 32]);
        end
    end

    wire [31:0] config_word = {24'd0, window_k_q, 2'd0, combine_q};
    wire [31:0] status_word = {27'd0, st_busy, st_dly_valid, st_seed_busy, st_search, st_window};
    wire [31:0] peak_word = {9'd0, peak_phase_q, 1'b0, peak_lane_q, peak_score_q};

    wire [31:0] read_word = ({32{sel_id}} & 32'h48534D01)
                          | ({32{sel_config}} & config_word)
                          | ({32{sel_pre_start}} & {16'd0, pre_start_q})
                          | ({32{sel_thresh}} & {15'd0, thresh_q})
                          | ({32{sel_delay}} & {22'd0, delay_q})
                          | ({32{sel_status}} & status_word)
                          | ({32{sel_sync_count}} & {16'd0, sync_count_q})
                          | ({32{sel_peak}} & peak_word)
                          | template_read;

    assign acc_rdata = (acc_write | error) ? 32'd0 : read_word;
    assign acc_err = error;

    // gated register banks
    wire config_clk;
    wire pre_start_clk;
    wire thresh_clk;
    wire delay_clk;
    wire sync_clk;

    smd_clock_gate u_gate_config (
        .clk(core_clk),
        .en(~rst_n | (write & sel_config)),
        .scan_en(scan_en),
        .gclk(config_clk)
    );

    smd_clock_gate u_gate_pre_start (
        .clk(core_clk),
        .en(~rst_n | (write & sel_pre_start)),
        .scan_en(scan_en),
        .gclk(pre_start_clk)
    );

    smd_clock_gate u_gate_thresh (
        .clk(core_clk),
        .en(~rst_n | (write & sel_thresh)),
        .scan_en(scan_en),
        .gclk(thresh_clk)
    );

    smd_clock_gate u_gate_delay (
        .clk(core_clk),
        .en(~rst_n | (write & sel_delay)),
        .scan_en(scan_en),
        .gclk(delay_clk)
    );

    smd_clock_gate u_gate_sync (
        .clk(core_clk),
        .en(~rst_n | sync_pulse),
        .scan_en(scan_en),
        .gclk(sync_clk)
    );

    // configuration
    always @(posedge config_clk) begin
        if (!rst_n) begin
            combine_q <= 2'd0;
            window_k_q <= 4'd6;
        end
        else begin
            combine_q <= acc_wdata[1:0];
            window_k_q <= window_k_value;
        end
    end

    always @(posedge pre_start_clk) begin
        if (!rst_n) begin
            pre_start_q <= 16'd0;
        end
        else begin
            pre_start_q <= acc_wdata[15:0];
        end
    end

    always @(posedge thresh_clk) begin
        if (!rst_n) begin
            thresh_q <= 17'h0FFFF;
        end
        else begin
            thresh_q <= acc_wdata[16:0];
        end
    end

    always @(posedge delay_clk) begin
        if (!rst_n) begin
            delay_q <= 10'd32;
        end
        else begin
            delay_q <= delay_value;
        end
    end

    always @(posedge core_clk) begin
        if (!rst_n) begin
            delay_start_q <= 1'b0;
        end
        else begin
            delay_start_q <= write & sel_delay;
        end
    end

    // last winner
    always @(posedge sync_clk) begin
        if (!rst_n) begin
            sync_count_q <= 16'd0;
            peak_score_q <= 17'd0;
            peak_lane_q <= 2'd0;
            peak_phase_q <= 3'd0;
        end
        else begin
            sync_count_q <= sync_count_q + 16'd1;
            peak_score_q <= win_score;
            peak_lane_q <= win_lane;
            peak_phase_q <= win_phase;
        end
    end

    // template, one gate a word
    generate
        for (word = 0; word < TEMPLATE_WORDS; word = word + 1) begin : g_template
            localparam LOW = 32 * word;
            localparam HIGH = (LOW + 32 > TEMPLATE_BITS) ? TEMPLATE_BITS : LOW + 32;

            reg [HIGH-LOW-1:0] word_q;
            wire template_clk;

            smd_clock_gate u_gate (
                .clk(core_clk),
                .en(~rst_n | (write & sel_template[word])),
                .scan_en(scan_en),
                .gclk(template_clk)
            );

            always @(posedge template_clk) begin
                if (!rst_n) begin
                    word_q <= {(HIGH - LOW){1'b0}};
                end
                else begin
                    word_q <= acc_wdata[HIGH-LOW-1:0];
                end
            end

            assign template_bits[HIGH-1:LOW] = word_q;
        end
    endgenerate

    assign cfg_combine = combine_q;
    assign cfg_window_k = window_k_q;
    assign cfg_pre_start = pre_start_q;
    assign cfg_thresh = thresh_q;
    assign cfg_template = template_bits;
    assign cfg_delay = delay_q;
    assign delay_start = delay_start_q;

endmodule
