package smd_gating;

  longint gate_cycles [string];
  longint gate_closed [string];
  int gate_instances [string];
  int open_checkers = 0;

  function automatic void tally(string gate, longint cycles, longint closed);
    if (!gate_cycles.exists(gate)) begin
      gate_cycles[gate] = 0;
      gate_closed[gate] = 0;
      gate_instances[gate] = 0;
    end
    gate_cycles[gate] += cycles;
    gate_closed[gate] += closed;
    gate_instances[gate]++;
  endfunction

  // the overall share weighs every gate instance alike
  function automatic void report();
    longint cycles;
    longint closed;
    cycles = 0;
    closed = 0;
    foreach (gate_cycles[gate]) begin
      if (gate_cycles[gate] == 0) begin
        $error("GATING FAIL %s: no cycle was judged", gate);
        continue;
      end
      $display("INFO gate %s: %0d instances, %0d of %0d cycles closed", gate, gate_instances[gate],
               gate_closed[gate], gate_cycles[gate]);
      $display("FIGURE gated_%s_percent %0.1f", gate, 100.0 * gate_closed[gate] / gate_cycles[gate]);
      cycles += gate_cycles[gate];
      closed += gate_closed[gate];
    end
    if (cycles > 0)
      $display("FIGURE gated_percent %0.1f", 100.0 * closed / cycles);
  endfunction

  function automatic void checker_done();
    open_checkers--;
    if (open_checkers == 0)
      report();
  endfunction

endpackage

// A gate is judged only where its block has nothing to do, so an enable that
// stays high there fails. Whether the gate opens where it must is left to the
// function checks of the bench.
module smd_tile_gates (
    input        clk,
    input        rst_n,
    input        smp_valid,
    input        ctl_first,
    input        ctl_win_start,
    input  [1:0] ctl_window,
    input        ctl_arm,
    input        ctl_search,
    input  [3:0] ctl_res_sel,
    input        res_armed,
    input        pipe_en,
    input        presum_a_en,
    input        presum_b_en,
    input        peak_en,
    input        result_en
);

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       win_start;
    logic [1:0] window;
    logic       arm;
    logic       search;
  } slot_t;

  // controls of the slots taken 1 to 8 edges ago, as the tile holds them
  // the pin-edge registers clear in the cycle that rst_n is low at the pins,
  // and the stages behind them one cycle later
  slot_t stage [0:7];
  logic in_reset = 1'b0;
  logic [3:0] select_now = '0;
  logic sum_shown = 1'b0;
  bit judged = 1'b0;

  longint cycles = 0;
  longint closed [5] = '{default: 0};

  // a slot stays in the pipeline for seven cycles after the pin edge, the
  // sums take it in the third and the peak and result in the eighth
  wire pipe_idle = !in_reset && !stage[0].first
                   && !(stage[0].valid || stage[1].valid || stage[2].valid || stage[3].valid
                        || stage[4].valid || stage[5].valid || stage[6].valid);
  wire presum_idle = !in_reset && !stage[2].win_start && !(stage[2].valid && |stage[2].window);
  wire peak_idle = !in_reset && !stage[7].arm && !stage[7].search;
  wire result_idle = !in_reset && !stage[7].arm && !(stage[7].valid && stage[7].search) && !res_armed
                     && select_now == 4'd0 && !sum_shown;

  initial smd_gating::open_checkers++;

  always @(posedge clk) begin
    if (judged) begin
      if (pipe_idle && pipe_en !== 1'b0)
        $error("GATING FAIL %m: pipeline enable is %b with no slot in the pipeline", pipe_en);
      if (presum_idle && {presum_a_en, presum_b_en} !== 2'b00)
        $error("GATING FAIL %m: sum enables are %b outside the window", {presum_a_en, presum_b_en});
      if (peak_idle && peak_en !== 1'b0)
        $error("GATING FAIL %m: peak enable is %b outside the search", peak_en);
      if (result_idle && result_en !== 1'b0)
        $error("GATING FAIL %m: result enable is %b with nothing to load", result_en);
      cycles++;
      closed[0] += longint'(!pipe_en);
      closed[1] += longint'(!presum_a_en);
      closed[2] += longint'(!presum_b_en);
      closed[3] += longint'(!peak_en);
      closed[4] += longint'(!result_en);
    end

    for (int depth = 7; depth > 0; depth--)
      stage[depth] <= in_reset ? '0 : stage[depth - 1];
    stage[0] <= rst_n ? {smp_valid, ctl_first, ctl_win_start, ctl_window, ctl_arm, ctl_search} : '0;
    sum_shown <= !in_reset && select_now != 4'd0;
    select_now <= rst_n ? ctl_res_sel : 4'd0;
    in_reset <= !rst_n;
    if (in_reset)
      judged <= 1'b1;
  end

  final begin
    smd_gating::tally("tile_pipe", cycles, closed[0]);
    smd_gating::tally("tile_presum", cycles, closed[1]);
    smd_gating::tally("tile_presum", cycles, closed[2]);
    smd_gating::tally("tile_peak", cycles, closed[3]);
    smd_gating::tally("tile_result", cycles, closed[4]);
    smd_gating::checker_done();
  end

endmodule

bind smd_tile smd_tile_gates u_gates (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .smp_valid     (smp_valid),
    .ctl_first     (ctl_first),
    .ctl_win_start (ctl_win_start),
    .ctl_window    (ctl_window),
    .ctl_arm       (ctl_arm),
    .ctl_search    (ctl_search),
    .ctl_res_sel   (ctl_res_sel),
    .res_armed     (res_data[19]),
    .pipe_en       (u_gate_pipe.en),
    .presum_a_en   (u_presum_a.u_gate.en),
    .presum_b_en   (u_presum_b.u_gate.en),
    .peak_en       (u_peak.u_gate.en),
    .result_en     (u_result.u_gate.en)
);
