`timescale 1ns/1ps

module reset_fold_tile_tb;

    reg         core_clk = 1'b0;
    reg         reset_n = 1'b0;
    wire [3:0]  scan_out;
    wire [19:0] res_data;

    smd_tile dut (
        .core_clk      (core_clk),
        .rst_n         (reset_n),
        .scan_en       (1'b0),
        .scan_in       (4'bx),
        .scan_out      (scan_out),
        .cfg_phase     (3'bx),
        .cfg_combine   (2'bx),
        .cfg_template  ({80{1'bx}}),
        .smp_data      ({48{1'bx}}),
        .smp_valid     (1'bx),
        .ctl_first     (1'bx),
        .ctl_win_start (1'bx),
        .ctl_window    (2'bx),
        .ctl_arm       (1'bx),
        .ctl_search    (1'bx),
        .ctl_res_sel   (4'bx),
        .res_data      (res_data)
    );

    always #0.4545 core_clk = ~core_clk;

`include "reset_fold_tasks.vh"

    // The reset passes its own pipeline, and with +release is let go again,
    // so that flops known without it can be told apart. Unknowns then go
    // into every flop off the reset path while the clock is low, and the
    // next rising edge is judged.
    initial begin
        repeat (16) @(negedge core_clk);
        if ($test$plusargs("release")) begin
            reset_n = 1'b1;
            repeat (16) @(negedge core_clk);
        end
        show_carriers;
        inject_unknowns;
        @(negedge core_clk);
        show_flops;
        $finish;
    end

endmodule
