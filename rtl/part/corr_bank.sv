// =============================================================================
// corr_bank.sv : pilot and data correlators with residual rotator
// =============================================================================

module corr_bank
  import dsb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [1:0]                  chip_valid,
  input  logic [1:0][2:0]             chip_slot,
  input  logic [1:0]                  chip_pilot,
  input  logic [1:0]                  chip_field_start,
  input  logic [1:0]                  chip_field_end,
  input  logic [1:0]                  chip_first_field,
  input  logic [1:0]                  chip_negate,
  input  logic [1:0][7:0]             chip_i,
  input  logic [1:0][7:0]             chip_q,

  input  logic                        pilot_take,
  output logic                        pilot_valid,
  output logic [2:0]                  pilot_slot,
  output logic                        pilot_first,
  output logic [12:0]                 pilot_i,
  output logic [12:0]                 pilot_q,

  input  logic                        word_valid,
  input  logic [2:0]                  word_slot,
  input  logic [31:0]                 word_data,
  input  logic [2:0]                  word_pair,
  input  logic [2:0]                  word_symbol,
  input  logic                        word_set,
  input  logic [10:0]                 word_index,
  input  logic                        word_last,
  input  logic [1:0]                  word_negate,

  input  logic [SLOTS-1:0][1:0][15:0] set_base,
  input  logic [SLOTS-1:0][1:0][15:0] set_step,
  input  logic [SLOTS-1:0][1:0][15:0] set_k1,
  input  logic [SLOTS-1:0][1:0][15:0] set_k2,

  output logic                        symbol_valid,
  output logic [2:0]                  symbol_slot,
  output logic [12:0]                 symbol_i,
  output logic [12:0]                 symbol_q,
  output logic [10:0]                 symbol_index,
  output logic                        symbol_last,

  output logic                        busy
);

  // Despread term of one chip
  function automatic logic [12:0] despread(input logic [7:0] value, input logic negate);
    logic [12:0] extended;
    extended = {{5{value[7]}}, value};
    return negate ? 13'd0 - extended : extended;
  endfunction

  // ===========================================================================
  // Pilot accumulators
  // ===========================================================================

  logic [SLOTS-1:0][12:0] pilot_acc_i;
  logic [SLOTS-1:0][12:0] pilot_acc_q;
  logic [SLOTS-1:0]       pilot_ready;
  logic [SLOTS-1:0]       pilot_first_field;
  logic [1:0][12:0]       pilot_sum_i;
  logic [1:0][12:0]       pilot_sum_q;

  for (genvar lane = 0; lane < 2; lane++) begin : g_pilot_lane
    logic [12:0] term_i;
    logic [12:0] term_q;

    assign term_i = despread(chip_i[lane], chip_negate[lane]);
    assign term_q = despread(chip_q[lane], chip_negate[lane]);

    assign pilot_sum_i[lane] = chip_field_start[lane] ? term_i
                                                      : pilot_acc_i[chip_slot[lane]] + term_i;
    assign pilot_sum_q[lane] = chip_field_start[lane] ? term_q
                                                      : pilot_acc_q[chip_slot[lane]] + term_q;
  end

  // Pilot launch, lowest slot first
  logic [2:0] launch_slot;
  logic       launch_any;
  logic [2:0] pilot_credits;
  logic       pilot_launch;

  always_comb begin
    launch_slot = 3'd0;
    launch_any  = 1'b0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (pilot_ready[slot]) begin
        launch_slot = 3'(slot);
        launch_any  = 1'b1;
      end
    end
  end

  assign pilot_launch = launch_any && pilot_credits != 3'd0;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_pilot_slot
    localparam int LANE = slot % 2;

    logic        accumulate;
    logic        acc_clk;
    logic [12:0] acc_i_q;
    logic [12:0] acc_q_q;
    logic        ready_q;
    logic        first_q;

    assign accumulate = chip_valid[LANE] && chip_pilot[LANE] && chip_slot[LANE] == 3'(slot);

    clock_gate u_acc_gate (
      .clk       (clk),
      .enable    (accumulate),
      .scan_en   (scan_en),
      .gated_clk (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      acc_i_q <= pilot_sum_i[LANE];
      acc_q_q <= pilot_sum_q[LANE];
    end

    // The result waits in the accumulator for a credit. The slot's next
    // pilot field starts 112 chips later.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ready_q <= 1'b0;
        first_q <= 1'b0;
      end else if (accumulate && chip_field_end[LANE]) begin
        ready_q <= 1'b1;
        first_q <= chip_first_field[LANE];
      end else if (pilot_launch && launch_slot == 3'(slot)) begin
        ready_q <= 1'b0;
      end
    end

    assign pilot_acc_i[slot]       = acc_i_q;
    assign pilot_acc_q[slot]       = acc_q_q;
    assign pilot_ready[slot]       = ready_q;
    assign pilot_first_field[slot] = first_q;
  end

  // ===========================================================================
  // Pilot output register and credits
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_credits <= 3'(CREDITS);
    end else begin
      pilot_credits <= pilot_credits + {2'b00, pilot_take} - {2'b00, pilot_launch};
    end
  end

  logic pilot_out_clk;

  clock_gate u_pilot_out_gate (
    .clk       (clk),
    .enable    (pilot_launch),
    .scan_en   (scan_en),
    .gated_clk (pilot_out_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_valid <= 1'b0;
    end else begin
      pilot_valid <= pilot_launch;
    end
  end

  always_ff @(posedge pilot_out_clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_slot  <= 3'd0;
      pilot_first <= 1'b0;
      pilot_i     <= 13'd0;
      pilot_q     <= 13'd0;
    end else begin
      pilot_slot  <= launch_slot;
      pilot_first <= pilot_first_field[launch_slot];
      pilot_i     <= pilot_acc_i[launch_slot];
      pilot_q     <= pilot_acc_q[launch_slot];
    end
  end

  // ===========================================================================
  // Data accumulators
  // ===========================================================================

  logic [SLOTS-1:0][12:0] data_acc_i;
  logic [SLOTS-1:0][12:0] data_acc_q;
  logic [12:0]            word_term_i;
  logic [12:0]            word_term_q;
  logic [12:0]            data_sum_i;
  logic [12:0]            data_sum_q;

  assign word_term_i = despread(word_data[7:0], word_negate[0])
                       + despread(word_data[23:16], word_negate[1]);
  assign word_term_q = despread(word_data[15:8], word_negate[0])
                       + despread(word_data[31:24], word_negate[1]);
  assign data_sum_i  = word_pair == 3'd0 ? word_term_i : data_acc_i[word_slot] + word_term_i;
  assign data_sum_q  = word_pair == 3'd0 ? word_term_q : data_acc_q[word_slot] + word_term_q;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_data_slot
    logic        acc_clk;
    logic [12:0] acc_i_q;
    logic [12:0] acc_q_q;

    clock_gate u_acc_gate (
      .clk       (clk),
      .enable    (word_valid && word_slot == 3'(slot)),
      .scan_en   (scan_en),
      .gated_clk (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      acc_i_q <= data_sum_i;
      acc_q_q <= data_sum_q;
    end

    assign data_acc_i[slot] = acc_i_q;
    assign data_acc_q[slot] = acc_q_q;
  end

  // ===========================================================================
  // Residual rotator
  // ===========================================================================

  // Completed symbol
  logic        done_valid;
  logic        done_clk;
  logic [2:0]  done_slot;
  logic [2:0]  done_symbol;
  logic        done_set;
  logic [10:0] done_index;
  logic        done_last;
  logic [12:0] done_i;
  logic [12:0] done_q;
  logic        symbol_done;

  assign symbol_done = word_valid && word_pair == 3'd7;

  clock_gate u_done_gate (
    .clk       (clk),
    .enable    (symbol_done),
    .scan_en   (scan_en),
    .gated_clk (done_clk)
  );

  always_ff @(posedge done_clk) begin
    done_slot   <= word_slot;
    done_symbol <= word_symbol;
    done_set    <= word_set;
    done_index  <= word_index;
    done_last   <= word_last;
    done_i      <= data_sum_i;
    done_q      <= data_sum_q;
  end

  // Residual phase base + (step j >>> 3), plus k1 or k2 for symbols 1 and 2
  logic [15:0]        res_base;
  logic signed [19:0] res_step;
  logic signed [19:0] res_symbol;
  logic [15:0]        res_extra;
  logic [15:0]        res_ramp;
  logic [7:0]         res_angle;

  assign res_base   = set_base[done_slot][done_set];
  assign res_step   = 20'(signed'(set_step[done_slot][done_set]));
  assign res_symbol = signed'({17'd0, done_symbol});
  assign res_extra  = done_symbol == 3'd1 ? set_k1[done_slot][done_set]
                    : done_symbol == 3'd2 ? set_k2[done_slot][done_set]
                    : 16'h0000;
  assign res_ramp   = 16'((res_step * res_symbol) >>> 3);
  assign res_angle  = 8'((res_base + res_ramp + res_extra) >> 8);

  logic        angle_valid;
  logic        angle_clk;
  logic [2:0]  angle_slot;
  logic [10:0] angle_index;
  logic        angle_last;
  logic [12:0] angle_i;
  logic [12:0] angle_q;
  logic [7:0]  angle;

  clock_gate u_angle_gate (
    .clk       (clk),
    .enable    (done_valid),
    .scan_en   (scan_en),
    .gated_clk (angle_clk)
  );

  always_ff @(posedge angle_clk) begin
    angle_slot  <= done_slot;
    angle_index <= done_index;
    angle_last  <= done_last;
    angle_i     <= done_i;
    angle_q     <= done_q;
    angle       <= res_angle;
  end

  // Rotator table
  logic signed [7:0] cosine;
  logic signed [7:0] sine;

  trig_rom u_trig (
    .index  (angle),
    .cosine (cosine),
    .sine   (sine)
  );

  logic               rotate_valid;
  logic               rotate_clk;
  logic [2:0]         rotate_slot;
  logic [10:0]        rotate_index;
  logic               rotate_last;
  logic signed [12:0] rotate_i;
  logic signed [12:0] rotate_q;
  logic signed [7:0]  rotate_cosine;
  logic signed [7:0]  rotate_sine;

  clock_gate u_rotate_gate (
    .clk       (clk),
    .enable    (angle_valid),
    .scan_en   (scan_en),
    .gated_clk (rotate_clk)
  );

  always_ff @(posedge rotate_clk) begin
    rotate_slot   <= angle_slot;
    rotate_index  <= angle_index;
    rotate_last   <= angle_last;
    rotate_i      <= signed'(angle_i);
    rotate_q      <= signed'(angle_q);
    rotate_cosine <= cosine;
    rotate_sine   <= sine;
  end

  // Derotation products, summed in the next stage
  logic               product_valid;
  logic               product_clk;
  logic [2:0]         product_slot;
  logic [10:0]        product_index;
  logic               product_last;
  logic signed [20:0] product_ic;
  logic signed [20:0] product_qs;
  logic signed [20:0] product_qc;
  logic signed [20:0] product_is;

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (rotate_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_slot  <= rotate_slot;
    product_index <= rotate_index;
    product_last  <= rotate_last;
    product_ic    <= rotate_i * rotate_cosine;
    product_qs    <= rotate_q * rotate_sine;
    product_qc    <= rotate_q * rotate_cosine;
    product_is    <= rotate_i * rotate_sine;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid    <= 1'b0;
      angle_valid   <= 1'b0;
      rotate_valid  <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      done_valid    <= symbol_done;
      angle_valid   <= done_valid;
      rotate_valid  <= angle_valid;
      product_valid <= rotate_valid;
    end
  end

  // Rounding; the results fit 13 bits without saturation
  logic signed [21:0] derotated_i;
  logic signed [21:0] derotated_q;

  assign derotated_i = product_ic + product_qs + 22'sd64;
  assign derotated_q = product_qc - product_is + 22'sd64;

  assign symbol_valid = product_valid;
  assign symbol_slot  = product_slot;
  assign symbol_i     = 13'(derotated_i >>> 7);
  assign symbol_q     = 13'(derotated_q >>> 7);
  assign symbol_index = product_index;
  assign symbol_last  = product_last;

  // ===========================================================================
  // Activity
  // ===========================================================================

  assign busy = (|pilot_ready) || pilot_credits != 3'(CREDITS) || pilot_valid || done_valid
                || angle_valid || rotate_valid || product_valid;

endmodule
