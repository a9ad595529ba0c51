`timescale 1ns/1ps

module shift_tile_tb;

    parameter LENGTH_0 = 0;
    parameter LENGTH_1 = 0;
    parameter LENGTH_2 = 0;
    parameter LENGTH_3 = 0;
    parameter INVERT_0 = 0;
    parameter INVERT_1 = 0;
    parameter INVERT_2 = 0;
    parameter INVERT_3 = 0;

    reg         shift_clock = 1'b0;
    reg  [3:0]  scan_in = 4'd0;
    wire [3:0]  scan_out;
    wire [19:0] res_data;

    smd_tile dut (
        .core_clk      (shift_clock),
        .rst_n         (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .cfg_phase     (3'd0),
        .cfg_combine   (2'd0),
        .cfg_template  (80'd0),
        .smp_data      (48'd0),
        .smp_valid     (1'b0),
        .ctl_first     (1'b0),
        .ctl_win_start (1'b0),
        .ctl_window    (2'd0),
        .ctl_arm       (1'b0),
        .ctl_search    (1'b0),
        .ctl_res_sel   (4'd0),
        .res_data      (res_data)
    );

    always #5.0 shift_clock = ~shift_clock;

`include "shift_check.vh"

endmodule
