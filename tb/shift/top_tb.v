`timescale 1ns/1ps

module shift_top_tb;

    parameter LENGTH_0 = 0;
    parameter LENGTH_1 = 0;
    parameter LENGTH_2 = 0;
    parameter LENGTH_3 = 0;
    parameter INVERT_0 = 0;
    parameter INVERT_1 = 0;
    parameter INVERT_2 = 0;
    parameter INVERT_3 = 0;

    // The tester drives both clock pins from one shift clock.
    reg         shift_clock = 1'b0;
    reg  [3:0]  scan_in = 4'd0;
    wire [3:0]  scan_out;
    wire [47:0] dly_sample;
    wire [7:0]  dly_agc;
    wire [7:0]  dly_erasure;
    wire        dly_valid;
    wire [11:0] seed_gain_a;
    wire [11:0] seed_gain_b;
    wire [9:0]  seed_dc_a;
    wire [9:0]  seed_dc_b;
    wire [11:0] seed_phase;
    wire [15:0] seed_freq;
    wire [2:0]  seed_win_phase;
    wire [1:0]  seed_win_lane;
    wire        seed_valid;
    wire        sync_found;
    wire [31:0] prdata;
    wire        pready;
    wire        pslverr;

    hailar_smd dut (
        .core_clk       (shift_clock),
        .core_rst_n     (1'b1),
        .in_sample      (48'd0),
        .in_valid       (1'b0),
        .in_rgate       (1'b0),
        .in_agc         (8'd0),
        .in_erasure     (8'd0),
        .dly_sample     (dly_sample),
        .dly_agc        (dly_agc),
        .dly_erasure    (dly_erasure),
        .dly_valid      (dly_valid),
        .seed_gain_a    (seed_gain_a),
        .seed_gain_b    (seed_gain_b),
        .seed_dc_a      (seed_dc_a),
        .seed_dc_b      (seed_dc_b),
        .seed_phase     (seed_phase),
        .seed_freq      (seed_freq),
        .seed_win_phase (seed_win_phase),
        .seed_win_lane  (seed_win_lane),
        .seed_valid     (seed_valid),
        .sync_found     (sync_found),
        .pclk           (shift_clock),
        .presetn        (1'b1),
        .paddr          (12'd0),
        .psel           (1'b0),
        .penable        (1'b0),
        .pwrite         (1'b0),
        .pwdata         (32'd0),
        .prdata         (prdata),
        .pready         (pready),
        .pslverr        (pslverr),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    always #5.0 shift_clock = ~shift_clock;

`include "shift_check.vh"

endmodule
