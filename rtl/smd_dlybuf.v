module smd_dlybuf (
    input core_clk,
    input rst_n,
    input scan_en,
    input [47:0] word_sample,
    input [7:0] word_agc,
    input [7:0] word_erasure,
    input word_valid,
    input [9:0] cfg_delay,
    input delay_start,
    output [47:0] dly_sample,
    output [7:0] dly_agc,
    output [7:0] dly_erasure,
    output dly_valid
);

    reg running_q;
    reg [9:0] word_count_q;
    reg [9:0] wait_q;
    reg [63:0] stage_q;
    reg [63:0] pair_q;
    reg [7:0] sram_addr_q;
    reg sram_we_q;
    reg [1:0] sram_ce_q;
    reg read_sel_q;
    reg [127:0] read_q;
    reg [63:0] hold_q;
    reg [63:0] dly_q;
    reg dly_valid_q;

    // the index of the word in stage_q is also the two-cycle phase, so the
    // cycle after an even index writes a pair and the cycle after an odd
    // index reads one
    wire first_half = ~word_count_q[0];

    // stored word, erasure flags set for an invalid cycle
    always @(posedge core_clk) begin
        stage_q <= {word_erasure | {8{~word_valid}}, word_agc, word_sample};
    end

    wire pair_clk;

    smd_clock_gate u_gate_pair (
        .clk(core_clk),
        .en(~rst_n | delay_start | (running_q & first_half)),
        .scan_en(scan_en),
        .gclk(pair_clk)
    );

    always @(posedge pair_clk) begin
        pair_q <= stage_q;
    end

    // sram command for the next cycle
    wire [8:0] delay_pairs = cfg_delay[9:1] + {8'd0, cfg_delay[0]};
    wire [8:0] read_pair = word_count_q[9:1] + 9'd4 - delay_pairs;
    wire [8:0] next_pair = first_half ? word_count_q[9:1] : read_pair;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            running_q <= 1'b0;
            word_count_q <= 10'd0;
            sram_we_q <= 1'b0;
            sram_ce_q <= 2'b00;
            read_sel_q <= 1'b0;
        end
        else begin
            running_q <= running_q | delay_start;
            word_count_q <= word_count_q + 10'd1;
            sram_we_q <= first_half;
            sram_ce_q[0] <= running_q & ~next_pair[0];
            sram_ce_q[1] <= running_q & next_pair[0];
            read_sel_q <= sram_ce_q[1];
        end
    end

    always @(posedge core_clk) begin
        sram_addr_q <= next_pair[8:1];
    end

    // memories
    wire [127:0] write_data = {stage_q, pair_q};
    wire [127:0] read_data0;
    wire [127:0] read_data1;

    smd_sram u_sram0 (
        .clk(core_clk),
        .ce(sram_ce_q[0]),
        .we(sram_we_q),
        .addr(sram_addr_q),
        .wdata(write_data),
        .rdata(read_data0)
    );

    smd_sram u_sram1 (
        .clk(core_clk),
        .ce(sram_ce_q[1]),
        .we(sram_we_q),
        .addr(sram_addr_q),
        .wdata(write_data),
        .rdata(read_data1)
    );

    // read word, taken in the only cycle that the macro drives it
    wire read_clk;

    smd_clock_gate u_gate_read (
        .clk(core_clk),
        .en(~rst_n | delay_start | (running_q & ~first_half)),
        .scan_en(scan_en),
        .gclk(read_clk)
    );

    always @(posedge read_clk) begin
        read_q <= read_sel_q ? read_data1 : read_data0;
        hold_q <= read_q[127:64];
    end

    // start and valid
    wire wait_done = (wait_q[9:1] == 9'd0);
    wire valid_next = rst_n & running_q & ~delay_start & wait_done;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            wait_q <= 10'd0;
        end
        else if (delay_start) begin
            wait_q <= cfg_delay;
        end
        else if (wait_q != 10'd0) begin
            wait_q <= wait_q - 10'd1;
        end
    end

    // output word, an odd delay starts on the low half of a pair and an
    // even delay on the high half of the pair before
    wire [63:0] out_word = first_half ? (cfg_delay[0] ? read_q[63:0] : hold_q)
                                      : (cfg_delay[0] ? read_q[127:64] : read_q[63:0]);

    always @(posedge core_clk) begin
        dly_q <= valid_next ? out_word : 64'd0;
        dly_valid_q <= valid_next;
    end

    assign dly_sample = dly_q[47:0];
    assign dly_agc = dly_q[55:48];
    assign dly_erasure = dly_q[63:56];
    assign dly_valid = dly_valid_q;

endmodule
