`timescale 1ns/1ps

module four_state_tile_tb;

    localparam TEMPLATE_LEN = 40;
    localparam ARM_SLOT = 40;

    reg                       core_clk = 1'b0;
    reg                       rst_n = 1'b0;
    reg  [2:0]                cfg_phase = 3'd3;
    reg  [1:0]                cfg_combine = 2'd0;
    reg  [2*TEMPLATE_LEN-1:0] cfg_template = {5{16'b01_11_01_01_11_00_01_11}};
    reg  [47:0]               smp_data = 48'd0;
    reg                       smp_valid = 1'b0;
    reg                       ctl_first = 1'b0;
    reg                       ctl_win_start = 1'b0;
    reg  [1:0]                ctl_window = 2'd0;
    reg                       ctl_arm = 1'b0;
    reg                       ctl_search = 1'b0;
    reg  [3:0]                ctl_res_sel = 4'd0;
    wire [19:0]               res_data;
    wire [3:0]                scan_out;

    smd_tile dut (
        .core_clk      (core_clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .scan_in       (4'd0),
        .scan_out      (scan_out),
        .cfg_phase     (cfg_phase),
        .cfg_combine   (cfg_combine),
        .cfg_template  (cfg_template),
        .smp_data      (smp_data),
        .smp_valid     (smp_valid),
        .ctl_first     (ctl_first),
        .ctl_win_start (ctl_win_start),
        .ctl_window    (ctl_window),
        .ctl_arm       (ctl_arm),
        .ctl_search    (ctl_search),
        .ctl_res_sel   (ctl_res_sel),
        .res_data      (res_data)
    );

    always #0.4545 core_clk = ~core_clk;

    // checking
    // res_data[19] is the armed bit while the result shows the peak, that is
    // when ctl_res_sel was 0 two cycles earlier, and must be known from the
    // second cycle after rst_n falls. The whole result is 0 from then until
    // the first armed slot reaches it, so every bit must be known there.
    reg [3:0] select_delayed [1:2];

    always @(posedge core_clk) begin
        select_delayed[1] <= ctl_res_sel;
        select_delayed[2] <= select_delayed[1];
    end

    wire    peak_shown = select_delayed[2] == 4'd0;
    reg     check_armed = 1'b0;
    reg     check_result = 1'b0;
    integer cycles = 0;
    integer samples = 0;
    integer unknown = 0;
    integer armed = 0;

    always @(negedge core_clk) begin
        cycles = cycles + 1;
        if (check_armed) begin
            samples = samples + 1;
            if ((peak_shown && (res_data[19] === 1'bx || res_data[19] === 1'bz)) || (check_result && ^res_data === 1'bx)) begin
                unknown = unknown + 1;
                if (unknown <= 5)
                    $display("four_state: cycle %0d res_data %h", cycles, res_data);
            end
            if (peak_shown && res_data[19] === 1'b1)
                armed = armed + 1;
        end
    end

    // one read
    // Slot 0 clears the history, slots 2 to 33 form the two half-windows of
    // 16 slots, and the search is armed from slot 40.
    reg [47:0] lfsr = 48'h3C5A_E196_7B0F;
    integer slot;

    initial begin
        repeat (2) @(negedge core_clk);
        check_armed = 1'b1;
        check_result = 1'b1;
        repeat (6) @(negedge core_clk);
        rst_n = 1'b1;
        repeat (4) @(negedge core_clk);

        for (slot = 0; slot < 150; slot = slot + 1) begin
            lfsr = {lfsr[46:0], lfsr[47] ^ lfsr[46] ^ lfsr[20] ^ lfsr[19]};
            smp_data = lfsr;
            smp_valid = 1'b1;
            ctl_first = slot == 0;
            ctl_win_start = slot == 2;
            ctl_window = {slot >= 18 && slot < 34, slot >= 2 && slot < 18};
            ctl_arm = slot == ARM_SLOT;
            ctl_search = slot >= ARM_SLOT && slot < 120;
            if (slot == ARM_SLOT + 8)
                check_result = 1'b0;
            @(negedge core_clk);
        end
        smp_valid = 1'b0;
        ctl_first = 1'b0;
        ctl_window = 2'd0;
        ctl_search = 1'b0;
        repeat (20) @(negedge core_clk);

        for (slot = 1; slot <= 12; slot = slot + 1) begin
            ctl_res_sel = slot;
            repeat (3) @(negedge core_clk);
        end
        ctl_res_sel = 4'd0;
        repeat (10) @(negedge core_clk);

        if (samples > 0 && unknown == 0 && armed > 0)
            $display("four_state: pass, %0d cycles checked, armed in %0d", samples, armed);
        else
            $display("four_state: FAIL, %0d unknown of %0d cycles checked, armed in %0d", unknown, samples, armed);
        $finish;
    end

endmodule
