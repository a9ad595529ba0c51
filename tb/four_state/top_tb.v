`timescale 1ns/1ps

module four_state_top_tb;

    reg         core_clk = 1'b0;
    reg         pclk = 1'b0;
    reg         core_rst_n = 1'b0;
    reg         presetn = 1'b0;
    reg  [47:0] in_sample = 48'd0;
    reg         in_valid = 1'b0;
    reg         in_rgate = 1'b0;
    reg  [7:0]  in_agc = 8'd0;
    reg  [7:0]  in_erasure = 8'd0;
    reg  [11:0] paddr = 12'd0;
    reg         psel = 1'b0;
    reg         penable = 1'b0;
    reg         pwrite = 1'b0;
    reg  [31:0] pwdata = 32'd0;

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
    wire [3:0]  scan_out;

    hailar_smd dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .in_sample      (in_sample),
        .in_valid       (in_valid),
        .in_rgate       (in_rgate),
        .in_agc         (in_agc),
        .in_erasure     (in_erasure),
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
        .pclk           (pclk),
        .presetn        (presetn),
        .paddr          (paddr),
        .psel           (psel),
        .penable        (penable),
        .pwrite         (pwrite),
        .pwdata         (pwdata),
        .prdata         (prdata),
        .pready         (pready),
        .pslverr        (pslverr),
        .scan_en        (1'b0),
        .scan_in        (4'd0),
        .scan_out       (scan_out)
    );

    always #0.4545 core_clk = ~core_clk;
    always #5.0 pclk = ~pclk;

    // checking
    // Control outputs must be known in every core cycle once the resets
    // have passed their synchronizers. While the core is held in reset, every
    // core-domain output is 0, so all of them must be known then.
    wire [4:0] controls = {sync_found, seed_valid, dly_valid, pready, pslverr};
    wire [167:0] core_outputs = {dly_sample, dly_agc, dly_erasure, dly_valid, seed_gain_a, seed_gain_b,
                                 seed_dc_a, seed_dc_b, seed_phase, seed_freq, seed_win_phase,
                                 seed_win_lane, seed_valid, sync_found};
    reg check_controls = 1'b0;
    reg check_reset = 1'b0;
    integer cycles = 0;
    integer samples = 0;
    integer unknown = 0;
    integer syncs = 0;
    integer seeds = 0;

    always @(negedge core_clk) begin
        cycles = cycles + 1;
        if (check_controls) begin
            samples = samples + 1;
            if (^controls === 1'bx) begin
                unknown = unknown + 1;
                if (unknown <= 5)
                    $display("four_state: cycle %0d sync_found %b seed_valid %b dly_valid %b pready %b pslverr %b",
                             cycles, sync_found, seed_valid, dly_valid, pready, pslverr);
            end
        end
        if (check_reset && ^core_outputs === 1'bx) begin
            unknown = unknown + 1;
            if (unknown <= 5)
                $display("four_state: cycle %0d core outputs unknown in reset: %h", cycles, core_outputs);
        end
        if (sync_found === 1'b1)
            syncs = syncs + 1;
        if (seed_valid === 1'b1)
            seeds = seeds + 1;
    end

    // apb
    // An access that ends in error is repeated, because the bridge refuses
    // accesses until the core has seen its reset acknowledged.
    task apb_access(input write, input [11:0] address, input [31:0] data);
        integer tries;
        integer waits;
        reg done;
        begin
            done = 1'b0;
            for (tries = 0; tries < 20 && !done; tries = tries + 1) begin
                @(negedge pclk);
                paddr = address;
                pwrite = write;
                pwdata = data;
                psel = 1'b1;
                penable = 1'b0;
                @(negedge pclk);
                penable = 1'b1;
                waits = 0;
                while (pready !== 1'b1 && waits < 50) begin
                    waits = waits + 1;
                    @(negedge pclk);
                end
                done = pready === 1'b1 && pslverr === 1'b0;
                @(negedge pclk);
                psel = 1'b0;
                penable = 1'b0;
            end
            if (!done)
                $display("four_state: APB access to %h not completed", address);
        end
    endtask

    // samples
    reg [47:0] lfsr = 48'h5A3C_96E1_0F7B;

    always @(posedge core_clk) begin
        if (in_rgate) begin
            lfsr <= {lfsr[46:0], lfsr[47] ^ lfsr[46] ^ lfsr[20] ^ lfsr[19]};
            in_sample <= #0.2 lfsr;
            in_agc <= #0.2 lfsr[7:0];
        end
    end

    // reset sequence
    // Both resets are held low together, released one pclk cycle apart, and
    // the core waits for the bridge to settle before the first access.
    initial begin
        #20.0 check_reset = 1'b1;
        #30.0 check_reset = 1'b0;
        presetn = 1'b1;
        #10.3 core_rst_n = 1'b1;
        check_controls = 1'b1;
        repeat (100) @(negedge core_clk);

        apb_access(1'b0, 12'h000, 32'd0);
        apb_access(1'b1, 12'h004, 32'h0000_0040);
        apb_access(1'b1, 12'h00C, 32'h0000_0000);
        apb_access(1'b1, 12'h010, 32'd40);

        @(negedge core_clk);
        in_rgate = 1'b1;
        in_valid = 1'b1;
        repeat (300) @(negedge core_clk);
        in_rgate = 1'b0;
        in_valid = 1'b0;
        repeat (60) @(negedge core_clk);
        apb_access(1'b0, 12'h014, 32'd0);
        repeat (20) @(negedge core_clk);

        if (samples > 0 && unknown == 0)
            $display("four_state: pass, %0d cycles checked, %0d sync_found and %0d seed_valid pulses", samples, syncs, seeds);
        else
            $display("four_state: FAIL, %0d unknown of %0d cycles checked", unknown, samples);
        $finish;
    end

endmodule
