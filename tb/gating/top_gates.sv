// delay buffer
// the pair register loads in the write half of the two-cycle phase and the
// read word in the read half, both only while the buffer runs
module smd_dlybuf_gates (
    input clk,
    input rst_n,
    input delay_start,
    input pair_en,
    input read_en
);

  logic running = 1'b0;
  logic odd_cycle = 1'b0;
  bit judged = 1'b0;
  longint cycles = 0;
  longint closed [2] = '{default: 0};

  wire pair_idle = rst_n && !delay_start && !(running && !odd_cycle);
  wire read_idle = rst_n && !delay_start && !(running && odd_cycle);

  initial smd_gating::open_checkers++;

  always @(posedge clk) begin
    if (judged) begin
      if (pair_idle && pair_en !== 1'b0)
        $error("GATING FAIL %m: pair register enable is %b outside a write half", pair_en);
      if (read_idle && read_en !== 1'b0)
        $error("GATING FAIL %m: read word enable is %b outside a read half", read_en);
      cycles++;
      closed[0] += longint'(!pair_en);
      closed[1] += longint'(!read_en);
    end
    running <= rst_n && (running || delay_start);
    odd_cycle <= rst_n && !odd_cycle;
    if (!rst_n)
      judged <= 1'b1;
  end

  final begin
    smd_gating::tally("dly_pair", cycles, closed[0]);
    smd_gating::tally("dly_read", cycles, closed[1]);
    smd_gating::checker_done();
  end

endmodule

// sync decision
// the winner loads in the crossing slot, the first armed slot at or above
// THRESH while no decision is under way, and again only when the next slot
// is armed and strictly greater
module smd_decide_gates (
    input        clk,
    input        rst_n,
    input        live,
    input        busy,
    input        above,
    input [19:0] peak_word,
    input [16:0] win_score,
    input        winner_en
);

  logic after_crossing = 1'b0;
  bit judged = 1'b0;
  longint cycles = 0;
  longint closed = 0;

  wire armed = peak_word[19];
  wire crossing = !busy && live && armed && above;
  wire replacing = after_crossing && armed && $signed(peak_word[16:0]) > $signed(win_score);
  wire winner_idle = rst_n && !crossing && !replacing;

  initial smd_gating::open_checkers++;

  always @(posedge clk) begin
    if (judged) begin
      if (winner_idle && winner_en !== 1'b0)
        $error("GATING FAIL %m: winner enable is %b with no crossing or replacement", winner_en);
      cycles++;
      closed += longint'(!winner_en);
    end
    after_crossing <= rst_n && crossing;
    if (!rst_n)
      judged <= 1'b1;
  end

  final begin
    smd_gating::tally("winner", cycles, closed);
    smd_gating::checker_done();
  end

endmodule

// register banks, each clocked only by a write to its own address
module smd_regs_gates (
    input        clk,
    input        rst_n,
    input        acc_valid,
    input        acc_write,
    input [11:0] acc_addr,
    input        sync_pulse,
    input        config_en,
    input        pre_start_en,
    input        thresh_en,
    input        delay_en,
    input        sync_en,
    input [2:0]  template_en
);

  localparam int BANKS = 8;
  localparam logic [11:0] ADDRESSES [0:BANKS-1] = '{12'h004, 12'h008, 12'h00C, 12'h010, 12'h000, 12'h020, 12'h024, 12'h028};
  localparam string NAMES [0:BANKS-1] = '{"config", "pre_start", "thresh", "delay", "sync_count", "template",
                                          "template", "template"};

  string path = $sformatf("%m");
  bit judged = 1'b0;
  longint cycles = 0;
  longint closed [BANKS] = '{default: 0};

  wire [BANKS-1:0] enables = {template_en, sync_en, delay_en, thresh_en, pre_start_en, config_en};
  wire write = acc_valid && acc_write;

  // the sync bank counts sync_found pulses and takes no writes
  function automatic logic bank_idle(int bank);
    if (!rst_n)
      return 1'b0;
    if (NAMES[bank] == "sync_count")
      return !sync_pulse;
    return !(write && acc_addr == ADDRESSES[bank]);
  endfunction

  initial smd_gating::open_checkers++;

  always @(posedge clk) begin
    if (judged) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank_idle(bank) && enables[bank] !== 1'b0)
          $error("GATING FAIL %s: %s bank enable is %b while idle", path, NAMES[bank], enables[bank]);
        closed[bank] += longint'(!enables[bank]);
      end
      cycles++;
    end
    if (!rst_n)
      judged <= 1'b1;
  end

  final begin
    for (int bank = 0; bank < BANKS; bank++)
      smd_gating::tally(NAMES[bank], cycles, closed[bank]);
    smd_gating::checker_done();
  end

endmodule

// seed engine
// the engine runs from the sync_found cycle for SEED_LATENCY cycles, and the
// seed bank loads in the last of them
module smd_seed_gates (
    input clk,
    input rst_n,
    input start,
    input core_en,
    input out_en
);

  localparam int SEED_LATENCY = 120;

  int remaining = 0;
  bit judged = 1'b0;
  longint cycles = 0;
  longint closed [2] = '{default: 0};

  wire core_idle = rst_n && !start && remaining == 0;
  wire out_idle = rst_n && remaining != 1;

  initial smd_gating::open_checkers++;

  always @(posedge clk) begin
    if (judged) begin
      if (core_idle && core_en !== 1'b0)
        $error("GATING FAIL %m: engine enable is %b with the engine idle", core_en);
      if (out_idle && out_en !== 1'b0)
        $error("GATING FAIL %m: seed bank enable is %b outside the load", out_en);
      cycles++;
      closed[0] += longint'(!core_en);
      closed[1] += longint'(!out_en);
    end
    if (!rst_n)
      remaining <= 0;
    else if (start && remaining == 0)
      remaining <= SEED_LATENCY - 1;
    else if (remaining > 0)
      remaining <= remaining - 1;
    if (!rst_n)
      judged <= 1'b1;
  end

  final begin
    smd_gating::tally("seed_core", cycles, closed[0]);
    smd_gating::tally("seed_out", cycles, closed[1]);
    smd_gating::checker_done();
  end

endmodule

bind smd_dlybuf smd_dlybuf_gates u_gates (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .delay_start (delay_start),
    .pair_en     (u_gate_pair.en),
    .read_en     (u_gate_read.en)
);

bind smd_decide smd_decide_gates u_gates (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .live      (live),
    .busy      (busy),
    .above     (above),
    .peak_word (peak_word),
    .win_score (win_score),
    .winner_en (u_cg_winner.en)
);

bind smd_regs smd_regs_gates u_gates (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .acc_valid    (acc_valid),
    .acc_write    (acc_write),
    .acc_addr     (acc_addr),
    .sync_pulse   (sync_pulse),
    .config_en    (u_gate_config.en),
    .pre_start_en (u_gate_pre_start.en),
    .thresh_en    (u_gate_thresh.en),
    .delay_en     (u_gate_delay.en),
    .sync_en      (u_gate_sync.en),
    .template_en  ({g_template[2].u_gate.en, g_template[1].u_gate.en, g_template[0].u_gate.en})
);

bind smd_seed smd_seed_gates u_gates (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .start   (start),
    .core_en (u_cg_core.en),
    .out_en  (u_cg_out.en)
);
