// =============================================================================
// dsb_part.sv : despreader partition of eight packet slots
// =============================================================================

module dsb_part
  import dsb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        chip_valid,
  input  logic [31:0] chip_data,
  input  logic [15:0] chip_index,

  input  logic        cfg_valid,
  input  logic [3:0]  cfg_addr,
  input  logic [4:0]  cfg_data,

  input  logic        desc_valid,
  input  logic [2:0]  desc_slot,
  input  logic [7:0]  desc_periods,
  input  logic [15:0] desc_start,
  input  logic [15:0] desc_code,
  input  logic [15:0] desc_phase,
  input  logic [31:0] desc_freq,
  input  logic [31:0] desc_rate,
  input  logic [27:0] desc_timing,

  output logic        pilot_valid,
  output logic [2:0]  pilot_slot,
  output logic        pilot_first,
  output logic [12:0] pilot_i,
  output logic [12:0] pilot_q,
  input  logic        pilot_take,

  input  logic        upd_valid,
  input  logic [2:0]  upd_slot,
  input  logic [15:0] upd_phase,
  input  logic [25:0] upd_freq,
  input  logic [23:0] upd_rate,
  input  logic        upd_set_valid,
  input  logic [15:0] upd_base,
  input  logic [15:0] upd_step,
  input  logic [15:0] upd_k1,
  input  logic [15:0] upd_k2,

  output logic        sym_valid,
  output logic [2:0]  sym_slot,
  output logic [15:0] sym_i,
  output logic [15:0] sym_q,
  output logic [15:0] sym_index,
  output logic        sym_last,
  input  logic        sym_take
);

  // ===========================================================================
  // Sizing check
  // ===========================================================================

  // The lane split needs an even slot count, and the snapshot lag is set
  // for 6 and 8 only, so any other value stops elaboration here.
  if (SLOTS != 6 && SLOTS != 8) begin : g_slots_check
    slots_must_be_6_or_8 u_slots_check ();
  end

  // Scan chains are stitched in layout
  assign scan_out = 4'b0000;

  // ===========================================================================
  // Input registers
  // ===========================================================================

  // The chip index is registered at every beat, so that a waking window
  // and a waiting slot see the current index. The samples are registered
  // only while the window is awake.
  logic        chip_clk;
  logic        chip_data_clk;
  logic        chip_valid_q;
  logic [31:0] chip_data_q;
  logic [15:0] chip_index_q;
  logic        window_awake;

  clock_gate u_chip_gate (
    .clk       (clk),
    .enable    (chip_valid),
    .scan_en   (scan_en),
    .gated_clk (chip_clk)
  );

  always_ff @(posedge chip_clk) begin
    chip_index_q <= chip_index;
  end

  clock_gate u_chip_data_gate (
    .clk       (clk),
    .enable    (chip_valid && window_awake),
    .scan_en   (scan_en),
    .gated_clk (chip_data_clk)
  );

  always_ff @(posedge chip_data_clk) begin
    chip_data_q <= chip_data;
  end

  logic       cfg_clk;
  logic       cfg_valid_q;
  logic [3:0] cfg_addr_q;
  logic [4:0] cfg_shift_q;

  clock_gate u_cfg_gate (
    .clk       (clk),
    .enable    (cfg_valid),
    .scan_en   (scan_en),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_addr_q  <= cfg_addr;
    cfg_shift_q <= cfg_data;
  end

  logic        desc_clk;
  logic        desc_valid_q;
  logic [2:0]  desc_slot_q;
  logic [7:0]  desc_periods_q;
  logic [15:0] desc_start_q;
  logic [15:0] desc_code_q;
  logic [15:0] desc_phase_q;
  logic [31:0] desc_freq_q;
  logic [31:0] desc_rate_q;
  logic [27:0] desc_timing_q;

  clock_gate u_desc_gate (
    .clk       (clk),
    .enable    (desc_valid),
    .scan_en   (scan_en),
    .gated_clk (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_slot_q    <= desc_slot;
    desc_periods_q <= desc_periods;
    desc_start_q   <= desc_start;
    desc_code_q    <= desc_code;
    desc_phase_q   <= desc_phase;
    desc_freq_q    <= desc_freq;
    desc_rate_q    <= desc_rate;
    desc_timing_q  <= desc_timing;
  end

  logic        upd_clk;
  logic        upd_valid_q;
  logic [2:0]  upd_slot_q;
  logic [15:0] upd_phase_q;
  logic [25:0] upd_freq_q;
  logic [23:0] upd_rate_q;
  logic        upd_set_valid_q;
  logic [15:0] upd_base_q;
  logic [15:0] upd_step_q;
  logic [15:0] upd_k1_q;
  logic [15:0] upd_k2_q;

  clock_gate u_upd_gate (
    .clk       (clk),
    .enable    (upd_valid),
    .scan_en   (scan_en),
    .gated_clk (upd_clk)
  );

  always_ff @(posedge upd_clk) begin
    upd_slot_q      <= upd_slot;
    upd_phase_q     <= upd_phase;
    upd_freq_q      <= upd_freq;
    upd_rate_q      <= upd_rate;
    upd_set_valid_q <= upd_set_valid;
    upd_base_q      <= upd_base;
    upd_step_q      <= upd_step;
    upd_k1_q        <= upd_k1;
    upd_k2_q        <= upd_k2;
  end

  logic pilot_take_q;
  logic sym_take_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_valid_q <= 1'b0;
      cfg_valid_q  <= 1'b0;
      desc_valid_q <= 1'b0;
      upd_valid_q  <= 1'b0;
      pilot_take_q <= 1'b0;
      sym_take_q   <= 1'b0;
    end else begin
      chip_valid_q <= chip_valid;
      cfg_valid_q  <= cfg_valid;
      desc_valid_q <= desc_valid;
      upd_valid_q  <= upd_valid;
      pilot_take_q <= pilot_take;
      sym_take_q   <= sym_take;
    end
  end

  // ===========================================================================
  // Drift shift register and slot turns
  // ===========================================================================

  logic       shift_clk;
  logic [4:0] drift_shift;

  clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (cfg_valid_q && cfg_addr_q == 4'd0),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      drift_shift <= 5'(DRIFT_SHIFT_RST);
    end else begin
      drift_shift <= cfg_shift_q;
    end
  end

  logic [2:0] turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 3'd0;
    end else if (turn == 3'(SLOTS - 1)) begin
      turn <= 3'd0;
    end else begin
      turn <= turn + 3'd1;
    end
  end

  // ===========================================================================
  // Core clock
  // ===========================================================================

  // Slot contexts, lanes, snapshot, correlators and symbol queue run on the
  // core clock, which stops while no slot is loaded and no result is in
  // flight. A registered descriptor, update or credit return starts it in
  // its own cycle, and the flag keeps it running until every unit is back at
  // rest. The flag resets high, so that the core sees clock edges through
  // reset.
  logic       core_clk;
  logic       core_wake;
  logic       core_active;
  logic       ctx_busy;
  logic [1:0] lane_busy;
  logic       snap_busy;
  logic       corr_busy;
  logic       queue_busy;
  logic       front_busy;

  assign core_wake = desc_valid_q || upd_valid_q || pilot_take_q || sym_take_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_active <= 1'b1;
    end else begin
      core_active <= core_wake || ctx_busy || (|lane_busy) || snap_busy || corr_busy || queue_busy;
    end
  end

  clock_gate u_core_gate (
    .clk       (clk),
    .enable    (core_active || core_wake),
    .scan_en   (scan_en),
    .gated_clk (core_clk)
  );

  // ===========================================================================
  // Window wake
  // ===========================================================================

  // The window stops writing while no slot waits or runs. A registered
  // descriptor wakes it, and the descriptor's lead of at least
  // MIN_LEAD_BEATS refills it before the slot's first read. Entries written
  // before the sleep stay readable, so a slot's last turns after it leaves
  // the running state still read valid beats.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_awake <= 1'b0;
    end else begin
      window_awake <= desc_valid_q || front_busy;
    end
  end

  // ===========================================================================
  // Front end
  // ===========================================================================

  logic [15:0]      latest_beat;
  logic [1:0][4:0]  window_beat;
  logic [1:0][31:0] window_first;
  logic [1:0][15:0] window_second;

  fe_window u_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .beat_valid   (chip_valid_q),
    .beat_write   (chip_valid_q && window_awake),
    .beat_index   (chip_index_q),
    .beat_data    (chip_data_q),
    .latest_beat  (latest_beat),
    .read_beat    (window_beat),
    .read_first   (window_first),
    .read_second  (window_second)
  );

  logic [SLOTS-1:0]            slot_load;
  logic [SLOTS-1:0]            slot_release;
  logic [SLOTS-1:0][7:0]       slot_periods;
  logic [SLOTS-1:0][15:0]      slot_code;
  logic [SLOTS-1:0][1:0][15:0] set_base;
  logic [SLOTS-1:0][1:0][15:0] set_step;
  logic [SLOTS-1:0][1:0][15:0] set_k1;
  logic [SLOTS-1:0][1:0][15:0] set_k2;

  logic [1:0]      request_valid;
  logic [1:0][2:0] request_slot;
  logic [1:0][4:0] request_beat;
  logic [1:0]      request_odd;
  logic [1:0][3:0] request_frac;
  logic [1:0][7:0] request_angle;
  logic [1:0]      request_second;
  logic [1:0]      request_pilot;
  logic [1:0]      request_field_start;
  logic [1:0]      request_field_end;
  logic [1:0]      request_first_field;
  logic [1:0]      request_negate;

  slot_ctx u_ctx (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .turn               (turn),
    .drift_shift        (drift_shift),
    .latest_beat        (latest_beat),
    .desc_valid         (desc_valid_q),
    .desc_slot          (desc_slot_q),
    .desc_periods       (desc_periods_q),
    .desc_start         (desc_start_q),
    .desc_code          (desc_code_q),
    .desc_phase         (desc_phase_q),
    .desc_freq          (desc_freq_q),
    .desc_rate          (desc_rate_q),
    .desc_timing        (desc_timing_q),
    .upd_valid          (upd_valid_q),
    .upd_slot           (upd_slot_q),
    .upd_phase          (upd_phase_q),
    .upd_freq           (upd_freq_q),
    .upd_rate           (upd_rate_q),
    .upd_set_valid      (upd_set_valid_q),
    .upd_base           (upd_base_q),
    .upd_step           (upd_step_q),
    .upd_k1             (upd_k1_q),
    .upd_k2             (upd_k2_q),
    .slot_release       (slot_release),
    .slot_load          (slot_load),
    .slot_periods       (slot_periods),
    .slot_code          (slot_code),
    .set_base           (set_base),
    .set_step           (set_step),
    .set_k1             (set_k1),
    .set_k2             (set_k2),
    .lane_valid         (request_valid),
    .lane_slot          (request_slot),
    .lane_beat          (request_beat),
    .lane_odd           (request_odd),
    .lane_frac          (request_frac),
    .lane_angle         (request_angle),
    .lane_second        (request_second),
    .lane_pilot         (request_pilot),
    .lane_field_start   (request_field_start),
    .lane_field_end     (request_field_end),
    .lane_first_field   (request_first_field),
    .lane_negate        (request_negate),
    .front_busy         (front_busy),
    .busy               (ctx_busy)
  );

  logic [1:0]      lane_chip_valid;
  logic [1:0][2:0] lane_chip_slot;
  logic [1:0]      lane_chip_second;
  logic [1:0]      lane_chip_pilot;
  logic [1:0]      lane_chip_field_start;
  logic [1:0]      lane_chip_field_end;
  logic [1:0]      lane_chip_first_field;
  logic [1:0]      lane_chip_negate;
  logic [1:0][7:0] lane_chip_i;
  logic [1:0][7:0] lane_chip_q;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    fe_lane u_lane (
      .clk                (core_clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .request_valid      (request_valid[lane]),
      .request_slot       (request_slot[lane]),
      .request_beat       (request_beat[lane]),
      .request_odd        (request_odd[lane]),
      .request_frac       (request_frac[lane]),
      .request_angle      (request_angle[lane]),
      .request_second     (request_second[lane]),
      .request_pilot      (request_pilot[lane]),
      .request_field_start(request_field_start[lane]),
      .request_field_end  (request_field_end[lane]),
      .request_first_field(request_first_field[lane]),
      .request_negate     (request_negate[lane]),
      .window_beat        (window_beat[lane]),
      .window_first       (window_first[lane]),
      .window_second      (window_second[lane]),
      .chip_valid         (lane_chip_valid[lane]),
      .chip_slot          (lane_chip_slot[lane]),
      .chip_second        (lane_chip_second[lane]),
      .chip_pilot         (lane_chip_pilot[lane]),
      .chip_field_start   (lane_chip_field_start[lane]),
      .chip_field_end     (lane_chip_field_end[lane]),
      .chip_first_field   (lane_chip_first_field[lane]),
      .chip_negate        (lane_chip_negate[lane]),
      .chip_i             (lane_chip_i[lane]),
      .chip_q             (lane_chip_q[lane]),
      .busy               (lane_busy[lane])
    );
  end

  // ===========================================================================
  // Snapshot
  // ===========================================================================

  logic        word_valid;
  logic [2:0]  word_slot;
  logic [31:0] word_data;
  logic [2:0]  word_pair;
  logic [2:0]  word_symbol;
  logic        word_set;
  logic [10:0] word_index;
  logic        word_last;
  logic [1:0]  word_negate;

  snap_ctrl u_snap (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .turn         (turn),
    .slot_load    (slot_load),
    .slot_periods (slot_periods),
    .slot_code    (slot_code),
    .slot_release (slot_release),
    .chip_valid   (lane_chip_valid),
    .chip_slot    (lane_chip_slot),
    .chip_second  (lane_chip_second),
    .chip_i       (lane_chip_i),
    .chip_q       (lane_chip_q),
    .word_valid   (word_valid),
    .word_slot    (word_slot),
    .word_data    (word_data),
    .word_pair    (word_pair),
    .word_symbol  (word_symbol),
    .word_set     (word_set),
    .word_index   (word_index),
    .word_last    (word_last),
    .word_negate  (word_negate),
    .busy         (snap_busy)
  );

  // ===========================================================================
  // Correlators and symbol queue
  // ===========================================================================

  logic        symbol_valid;
  logic [2:0]  symbol_slot;
  logic [12:0] symbol_i;
  logic [12:0] symbol_q;
  logic [10:0] symbol_index;
  logic        symbol_last;

  corr_bank u_corr (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .chip_valid       (lane_chip_valid),
    .chip_slot        (lane_chip_slot),
    .chip_pilot       (lane_chip_pilot),
    .chip_field_start (lane_chip_field_start),
    .chip_field_end   (lane_chip_field_end),
    .chip_first_field (lane_chip_first_field),
    .chip_negate      (lane_chip_negate),
    .chip_i           (lane_chip_i),
    .chip_q           (lane_chip_q),
    .pilot_take       (pilot_take_q),
    .pilot_valid      (pilot_valid),
    .pilot_slot       (pilot_slot),
    .pilot_first      (pilot_first),
    .pilot_i          (pilot_i),
    .pilot_q          (pilot_q),
    .word_valid       (word_valid),
    .word_slot        (word_slot),
    .word_data        (word_data),
    .word_pair        (word_pair),
    .word_symbol      (word_symbol),
    .word_set         (word_set),
    .word_index       (word_index),
    .word_last        (word_last),
    .word_negate      (word_negate),
    .set_base         (set_base),
    .set_step         (set_step),
    .set_k1           (set_k1),
    .set_k2           (set_k2),
    .symbol_valid     (symbol_valid),
    .symbol_slot      (symbol_slot),
    .symbol_i         (symbol_i),
    .symbol_q         (symbol_q),
    .symbol_index     (symbol_index),
    .symbol_last      (symbol_last),
    .busy             (corr_busy)
  );

  sym_queue u_queue (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push_valid   (symbol_valid),
    .push_slot    (symbol_slot),
    .push_i       (symbol_i),
    .push_q       (symbol_q),
    .push_index   (symbol_index),
    .push_last    (symbol_last),
    .take         (sym_take_q),
    .sym_valid    (sym_valid),
    .sym_slot     (sym_slot),
    .sym_i        (sym_i),
    .sym_q        (sym_q),
    .sym_index    (sym_index),
    .sym_last     (sym_last),
    .busy         (queue_busy)
  );

endmodule
