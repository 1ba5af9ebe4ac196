// =============================================================================
// slot_ctx.sv : per-slot carrier, timing and residual context
// =============================================================================

module slot_ctx
  import dsb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [2:0]                  turn,
  input  logic [4:0]                  drift_shift,
  input  logic [15:0]                 latest_beat,

  input  logic                        desc_valid,
  input  logic [2:0]                  desc_slot,
  input  logic [7:0]                  desc_periods,
  input  logic [15:0]                 desc_start,
  input  logic [15:0]                 desc_code,
  input  logic [15:0]                 desc_phase,
  input  logic [31:0]                 desc_freq,
  input  logic [31:0]                 desc_rate,
  input  logic [27:0]                 desc_timing,

  input  logic                        upd_valid,
  input  logic [2:0]                  upd_slot,
  input  logic [15:0]                 upd_phase,
  input  logic [25:0]                 upd_freq,
  input  logic [23:0]                 upd_rate,
  input  logic                        upd_set_valid,
  input  logic [15:0]                 upd_base,
  input  logic [15:0]                 upd_step,
  input  logic [15:0]                 upd_k1,
  input  logic [15:0]                 upd_k2,

  input  logic [SLOTS-1:0]            slot_release,
  output logic [SLOTS-1:0]            slot_load,
  output logic [SLOTS-1:0][7:0]       slot_periods,
  output logic [SLOTS-1:0][15:0]      slot_code,
  output logic [SLOTS-1:0][1:0][15:0] set_base,
  output logic [SLOTS-1:0][1:0][15:0] set_step,
  output logic [SLOTS-1:0][1:0][15:0] set_k1,
  output logic [SLOTS-1:0][1:0][15:0] set_k2,

  output logic [1:0]                  lane_valid,
  output logic [1:0][2:0]             lane_slot,
  output logic [1:0][4:0]             lane_beat,
  output logic [1:0]                  lane_odd,
  output logic [1:0][3:0]             lane_frac,
  output logic [1:0][7:0]             lane_angle,
  output logic [1:0]                  lane_second,
  output logic [1:0]                  lane_pilot,
  output logic [1:0]                  lane_field_start,
  output logic [1:0]                  lane_field_end,
  output logic [1:0]                  lane_first_field,
  output logic [1:0]                  lane_negate,

  output logic                        front_busy,
  output logic                        busy
);

  localparam int LANE_SLOTS = SLOTS / 2;

  // Slot states
  localparam logic [1:0] FREE     = 2'd0;
  localparam logic [1:0] WAITING  = 2'd1;
  localparam logic [1:0] RUNNING  = 2'd2;
  localparam logic [1:0] DRAINING = 2'd3;

  // Slot registers, gathered for the lane multiplexers
  logic [SLOTS-1:0][1:0]  state;
  logic [SLOTS-1:0][31:0] carrier_phase;
  logic [SLOTS-1:0][47:0] carrier_freq;
  logic [SLOTS-1:0][31:0] carrier_rate;
  logic [SLOTS-1:0][27:0] timing;
  logic [SLOTS-1:0][15:0] need_beat;
  logic [SLOTS-1:0][14:0] chip;
  logic [SLOTS-1:0]       pend_valid;
  logic [SLOTS-1:0][15:0] pend_phase;
  logic [SLOTS-1:0][25:0] pend_freq;
  logic [SLOTS-1:0][23:0] pend_rate;

  // ===========================================================================
  // Descriptor acceptance
  // ===========================================================================

  // An accepted descriptor is written in the slot's next lane turn, through
  // the lane's write-back path, and its timing offset one cycle later. The
  // turn comes up to LANE_SLOTS cycles after desc_valid, and the descriptor
  // register may take the next descriptor five cycles after it, so the
  // timing offset is held from the accepting cycle.
  logic        accept;
  logic        load_pending;
  logic        load_issued;
  logic        accept_clk;
  logic [27:0] accepted_timing;

  assign accept = desc_valid && {1'b0, desc_slot} < 4'(SLOTS) && state[desc_slot] == FREE
                  && desc_periods != 8'd0;

  clock_gate u_accept_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    accepted_timing <= desc_timing;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
    end else begin
      load_pending <= (accept || load_pending) && !load_issued;
    end
  end

  // ===========================================================================
  // Turn preparation
  // ===========================================================================

  // The cycle before a lane turn checks that the slot's look-ahead beat is in
  // the window. A lead below 2^14 beats counts as written, so a waiting slot
  // up to 2^15 beats ahead is never taken for a ready one.
  logic [1:0]      lane_turn;
  logic [1:0]      turn_valid;
  logic [1:0]      turn_load;
  logic [1:0]      turn_apply;
  logic [1:0]      turn_final;
  logic [1:0][2:0] turn_slot;
  logic [1:0]      load_here;

  logic [1:0][LANE_SLOTS-1:0] turn_select;

  assign lane_turn   = 2'(turn % 3'(LANE_SLOTS));
  assign load_issued = |load_here;

  for (genvar lane = 0; lane < 2; lane++) begin : g_prepare
    logic [2:0] next_slot;
    logic [1:0] lead_top;
    logic       slot_busy;
    logic       valid_q;
    logic       load_q;
    logic       apply_q;
    logic       final_q;
    logic [2:0] slot_q;
    logic [LANE_SLOTS-1:0] select_q;

    assign next_slot       = {lane_turn, 1'(lane)};
    assign lead_top        = 2'((latest_beat - need_beat[next_slot]) >> 14);
    assign slot_busy       = state[next_slot] == WAITING || state[next_slot] == RUNNING;
    assign load_here[lane] = (accept || load_pending) && desc_slot == next_slot;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q  <= 1'b0;
        load_q   <= 1'b0;
        apply_q  <= 1'b0;
        final_q  <= 1'b0;
        slot_q   <= 3'd0;
        select_q <= '0;
      end else begin
        for (int entry = 0; entry < LANE_SLOTS; entry++) begin
          select_q[entry] <= lane_turn == 2'(entry);
        end

        valid_q <= slot_busy && lead_top == 2'b00;
        load_q  <= load_here[lane];
        apply_q <= pend_valid[next_slot] && chip[next_slot][6:0] == 7'd47;
        final_q <= chip[next_slot] == {slot_periods[next_slot], 7'd15};
        slot_q  <= next_slot;
      end
    end

    assign turn_valid[lane]  = valid_q;
    assign turn_load[lane]   = load_q;
    assign turn_apply[lane]  = valid_q && apply_q;
    assign turn_final[lane]  = final_q;
    assign turn_slot[lane]   = slot_q;
    assign turn_select[lane] = select_q;
  end

  // ===========================================================================
  // Lane turn: next chip state and lane request
  // ===========================================================================

  // The pending update is added while chip 47 moves on to chip 48, which
  // gives the values that chip 48 would see with the update applied before
  // it, and keeps the adders at three operands.
  logic [1:0][31:0] write_phase;
  logic [1:0][47:0] write_freq;
  logic [1:0][31:0] write_rate;
  logic [1:0][15:0] write_need;
  logic [1:0][14:0] write_chip;
  logic [1:0][27:0] drift;
  logic [1:0]       timing_load;

  for (genvar lane = 0; lane < 2; lane++) begin : g_turn
    logic [2:0]  slot;
    logic [31:0] cur_phase;
    logic [47:0] cur_freq;
    logic [31:0] cur_rate;
    logic [15:0] cur_need;
    logic [14:0] cur_chip;
    logic [15:0] cur_code;
    logic [31:0] phase_step;
    logic [47:0] freq_step;
    logic [31:0] rate_step;
    logic [31:0] next_phase;
    logic [47:0] next_freq;
    logic [31:0] next_rate;
    logic [5:0]  position;
    logic [27:0] drift_shifted;
    logic        request_clk;

    logic [27:0] cur_timing;
    logic [15:0] cur_pend_phase;
    logic [25:0] cur_pend_freq;
    logic [23:0] cur_pend_rate;

    assign slot = turn_slot[lane];

    // One-hot slot select, registered in the cycle before
    always_comb begin
      cur_phase      = '0;
      cur_freq       = '0;
      cur_rate       = '0;
      cur_need       = '0;
      cur_chip       = '0;
      cur_code       = '0;
      cur_timing     = '0;
      cur_pend_phase = '0;
      cur_pend_freq  = '0;
      cur_pend_rate  = '0;
      for (int entry = 0; entry < LANE_SLOTS; entry++) begin
        cur_phase      = cur_phase | ({32{turn_select[lane][entry]}} & carrier_phase[2 * entry + lane]);
        cur_freq       = cur_freq | ({48{turn_select[lane][entry]}} & carrier_freq[2 * entry + lane]);
        cur_rate       = cur_rate | ({32{turn_select[lane][entry]}} & carrier_rate[2 * entry + lane]);
        cur_need       = cur_need | ({16{turn_select[lane][entry]}} & need_beat[2 * entry + lane]);
        cur_chip       = cur_chip | ({15{turn_select[lane][entry]}} & chip[2 * entry + lane]);
        cur_code       = cur_code | ({16{turn_select[lane][entry]}} & slot_code[2 * entry + lane]);
        cur_timing     = cur_timing | ({28{turn_select[lane][entry]}} & timing[2 * entry + lane]);
        cur_pend_phase = cur_pend_phase
                         | ({16{turn_select[lane][entry]}} & pend_phase[2 * entry + lane]);
        cur_pend_freq  = cur_pend_freq
                         | ({26{turn_select[lane][entry]}} & pend_freq[2 * entry + lane]);
        cur_pend_rate  = cur_pend_rate
                         | ({24{turn_select[lane][entry]}} & pend_rate[2 * entry + lane]);
      end
    end

    // Pending update
    assign phase_step = turn_apply[lane] ? {cur_pend_phase, 16'h0000} : 32'h0;
    assign freq_step  = turn_apply[lane] ? {{14{cur_pend_freq[25]}}, cur_pend_freq, 8'h00} : 48'h0;
    assign rate_step  = turn_apply[lane] ? {{8{cur_pend_rate[23]}}, cur_pend_rate} : 32'h0;

    // Next chip
    assign next_phase = cur_phase + cur_freq[47:16] + phase_step;
    assign next_freq  = cur_freq + {{16{cur_rate[31]}}, cur_rate} + freq_step;
    assign next_rate  = cur_rate + rate_step;

    // Write-back, or the descriptor's start values
    assign write_phase[lane] = turn_load[lane] ? {desc_phase, 16'h0000} : next_phase;
    assign write_freq[lane]  = turn_load[lane] ? {desc_freq, 16'h0000} : next_freq;
    assign write_rate[lane]  = turn_load[lane] ? desc_rate : next_rate;
    assign write_need[lane]  = turn_load[lane] ? desc_start + 16'd1 : cur_need + 16'd1;
    assign write_chip[lane]  = turn_load[lane] ? 15'd0 : cur_chip + 15'd1;

    // Timing drift F[47:16] >>> K
    assign drift_shifted = 28'(signed'(cur_freq[47:16]) >>> drift_shift);

    // Sample position 2(S + n) + ip, modulo the window
    assign position = {cur_need[4:0], 1'b0} + cur_timing[25:20] - 6'd2;

    clock_gate u_request_gate (
      .clk       (clk),
      .enable    (turn_valid[lane]),
      .scan_en   (scan_en),
      .gated_clk (request_clk)
    );

    logic        valid_q;
    logic        load_q;
    logic [2:0]  slot_q;
    logic [4:0]  beat_q;
    logic        odd_q;
    logic [3:0]  frac_q;
    logic [7:0]  angle_q;
    logic        second_q;
    logic        pilot_q;
    logic        field_start_q;
    logic        field_end_q;
    logic        first_field_q;
    logic        negate_q;
    logic [27:0] drift_q;

    always_ff @(posedge request_clk) begin
      beat_q        <= position[5:1];
      odd_q         <= position[0];
      frac_q        <= cur_timing[19:16];
      angle_q       <= cur_phase[31:24];
      second_q      <= cur_chip[0];
      pilot_q       <= cur_chip[6:4] == 3'd0;
      field_start_q <= cur_chip[3:0] == 4'd0;
      field_end_q   <= cur_chip[3:0] == 4'd15;
      first_field_q <= cur_chip[14:7] == 8'd0;
      negate_q      <= cur_code[cur_chip[3:0]];
      drift_q       <= drift_shifted;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        load_q  <= 1'b0;
        slot_q  <= 3'd0;
      end else begin
        valid_q <= turn_valid[lane];
        load_q  <= turn_load[lane];
        slot_q  <= slot;
      end
    end

    assign lane_valid[lane]       = valid_q;
    assign lane_slot[lane]        = slot_q;
    assign lane_beat[lane]        = beat_q;
    assign lane_odd[lane]         = odd_q;
    assign lane_frac[lane]        = frac_q;
    assign lane_angle[lane]       = angle_q;
    assign lane_second[lane]      = second_q;
    assign lane_pilot[lane]       = pilot_q;
    assign lane_field_start[lane] = field_start_q;
    assign lane_field_end[lane]   = field_end_q;
    assign lane_first_field[lane] = first_field_q;
    assign lane_negate[lane]      = negate_q;
    assign drift[lane]            = drift_q;
    assign timing_load[lane]      = load_q;
  end

  // ===========================================================================
  // Timing offset, one cycle after the turn
  // ===========================================================================

  logic [1:0][27:0] write_timing;

  for (genvar lane = 0; lane < 2; lane++) begin : g_timing
    assign write_timing[lane] = timing_load[lane] ? accepted_timing
                                                  : timing[lane_slot[lane]] - drift[lane];
  end

  // ===========================================================================
  // Slot registers
  // ===========================================================================

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    localparam int LANE = slot % 2;

    logic in_turn;
    logic load;
    logic advance;
    logic apply;
    logic retime;
    logic update;
    logic store_set;
    logic set_select;

    assign in_turn   = turn_slot[LANE] == 3'(slot);
    assign load      = in_turn && turn_load[LANE];
    assign advance   = in_turn && turn_valid[LANE];
    assign apply     = in_turn && turn_apply[LANE];
    assign retime    = (lane_valid[LANE] || timing_load[LANE]) && lane_slot[LANE] == 3'(slot);
    assign update    = upd_valid && upd_slot == 3'(slot);
    assign store_set = update && upd_set_valid;

    assign slot_load[slot] = load;

    // Slot state
    logic [1:0] state_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state_q <= FREE;
      end else if (load) begin
        state_q <= WAITING;
      end else if (advance && turn_final[LANE]) begin
        state_q <= DRAINING;
      end else if (advance) begin
        state_q <= RUNNING;
      end else if (slot_release[slot]) begin
        state_q <= FREE;
      end
    end

    assign state[slot] = state_q;

    // Phase, frequency and chip counters
    logic        run_clk;
    logic [31:0] phase_q;
    logic [47:0] freq_q;
    logic [15:0] need_q;
    logic [14:0] chip_q;

    clock_gate u_run_gate (
      .clk       (clk),
      .enable    (load || advance),
      .scan_en   (scan_en),
      .gated_clk (run_clk)
    );

    always_ff @(posedge run_clk) begin
      phase_q <= write_phase[LANE];
      freq_q  <= write_freq[LANE];
      need_q  <= write_need[LANE];
      chip_q  <= write_chip[LANE];
    end

    assign carrier_phase[slot] = phase_q;
    assign carrier_freq[slot]  = freq_q;
    assign need_beat[slot]     = need_q;
    assign chip[slot]          = chip_q;

    // Rate
    logic        rate_clk;
    logic [31:0] rate_q;

    clock_gate u_rate_gate (
      .clk       (clk),
      .enable    (load || apply),
      .scan_en   (scan_en),
      .gated_clk (rate_clk)
    );

    always_ff @(posedge rate_clk) begin
      rate_q <= write_rate[LANE];
    end

    assign carrier_rate[slot] = rate_q;

    // Timing offset
    logic        timing_clk;
    logic [27:0] timing_q;

    clock_gate u_timing_gate (
      .clk       (clk),
      .enable    (retime),
      .scan_en   (scan_en),
      .gated_clk (timing_clk)
    );

    always_ff @(posedge timing_clk) begin
      timing_q <= write_timing[LANE];
    end

    assign timing[slot] = timing_q;

    // Packet constants
    logic        desc_clk;
    logic [7:0]  periods_q;
    logic [15:0] code_q;

    clock_gate u_desc_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      periods_q <= desc_periods;
      code_q    <= desc_code;
    end

    assign slot_periods[slot] = periods_q;
    assign slot_code[slot]    = code_q;

    // Pending update
    logic        pend_clk;
    logic [15:0] pend_phase_q;
    logic [25:0] pend_freq_q;
    logic [23:0] pend_rate_q;

    clock_gate u_pend_gate (
      .clk       (clk),
      .enable    (update),
      .scan_en   (scan_en),
      .gated_clk (pend_clk)
    );

    always_ff @(posedge pend_clk) begin
      pend_phase_q <= upd_phase;
      pend_freq_q  <= upd_freq;
      pend_rate_q  <= upd_rate;
    end

    assign pend_phase[slot] = pend_phase_q;
    assign pend_freq[slot]  = pend_freq_q;
    assign pend_rate[slot]  = pend_rate_q;

    // An update landing in the cycle that applies the previous one stays
    // pending.
    logic pend_valid_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pend_valid_q <= 1'b0;
      end else if (load) begin
        pend_valid_q <= 1'b0;
      end else if (update) begin
        pend_valid_q <= 1'b1;
      end else if (apply) begin
        pend_valid_q <= 1'b0;
      end
    end

    assign pend_valid[slot] = pend_valid_q;

    // Residual sets, alternating by period
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        set_select <= 1'b0;
      end else if (load) begin
        set_select <= 1'b0;
      end else if (store_set) begin
        set_select <= !set_select;
      end
    end

    for (genvar set = 0; set < 2; set++) begin : g_set
      logic        set_clk;
      logic [15:0] base_q;
      logic [15:0] step_q;
      logic [15:0] k1_q;
      logic [15:0] k2_q;

      clock_gate u_set_gate (
        .clk       (clk),
        .enable    (store_set && set_select == 1'(set)),
        .scan_en   (scan_en),
        .gated_clk (set_clk)
      );

      always_ff @(posedge set_clk) begin
        base_q <= upd_base;
        step_q <= upd_step;
        k1_q   <= upd_k1;
        k2_q   <= upd_k2;
      end

      assign set_base[slot][set] = base_q;
      assign set_step[slot][set] = step_q;
      assign set_k1[slot][set]   = k1_q;
      assign set_k2[slot][set]   = k2_q;
    end
  end

  // ===========================================================================
  // Activity
  // ===========================================================================

  // Turn registers other than the valid and load flags only matter beside
  // them, so they may hold stale values while the slots rest.
  logic [SLOTS-1:0] slot_loaded;
  logic [SLOTS-1:0] slot_front;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_busy
    assign slot_loaded[slot] = state[slot] != FREE;
    assign slot_front[slot]  = state[slot] == WAITING || state[slot] == RUNNING;
  end

  // Slots that still read the window
  assign front_busy = load_pending || (|slot_front);

  assign busy = load_pending || (|slot_loaded) || (|turn_valid) || (|turn_load) || (|lane_valid)
                || (|timing_load);

endmodule
