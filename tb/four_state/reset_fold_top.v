`timescale 1ns/1ps

module reset_fold_top_tb;

    reg clock = 1'b0;
    reg reset_n = 1'b0;

    // Both clocks share one waveform, because only the first rising edge
    // after the unknowns go in is judged.
    hailar_smd dut (
        .core_clk       (clock),
        .core_rst_n     (reset_n),
        .in_sample      ({48{1'bx}}),
        .in_valid       (1'bx),
        .in_rgate       (1'bx),
        .in_agc         (8'bx),
        .in_erasure     (8'bx),
        .dly_sample     (),
        .dly_agc        (),
        .dly_erasure    (),
        .dly_valid      (),
        .seed_gain_a    (),
        .seed_gain_b    (),
        .seed_dc_a      (),
        .seed_dc_b      (),
        .seed_phase     (),
        .seed_freq      (),
        .seed_win_phase (),
        .seed_win_lane  (),
        .seed_valid     (),
        .sync_found     (),
        .pclk           (clock),
        .presetn        (reset_n),
        .paddr          (12'bx),
        .psel           (1'bx),
        .penable        (1'bx),
        .pwrite         (1'bx),
        .pwdata         (32'bx),
        .prdata         (),
        .pready         (),
        .pslverr        (),
        .scan_en        (1'b0),
        .scan_in        (4'bx),
        .scan_out       ()
    );

    always #0.4545 clock = ~clock;

`include "reset_fold_tasks.vh"

    // The resets pass their synchronizers, and with +release are let go
    // again, so that flops known without them can be told apart. Unknowns
    // then go into every flop off the reset path while the clock is low,
    // and the next rising edge is judged.
    initial begin
        repeat (16) @(negedge clock);
        if ($test$plusargs("release")) begin
            reset_n = 1'b1;
            repeat (16) @(negedge clock);
        end
        show_carriers;
        inject_unknowns;
        @(negedge clock);
        show_flops;
        $finish;
    end

endmodule
