// =============================================================================
// ls_update.sv : least-squares phase, frequency and rate update
// =============================================================================

module ls_update
  import dsb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Selected pilot
  input  logic        pilot_valid,
  input  logic [4:0]  pilot_slot,
  input  logic        pilot_first,

  // Measured residual, seven cycles after the pilot
  input  logic        residual_valid,
  input  logic [15:0] residual,

  // Gain row writes
  input  logic        gain_valid,
  input  logic [5:0]  gain_index,
  input  logic [63:0] gain_row,

  // Partition update ports
  output logic [PARTITIONS-1:0] upd_valid,
  output logic [2:0]  upd_slot      [PARTITIONS],
  output logic [15:0] upd_phase     [PARTITIONS],
  output logic [25:0] upd_freq      [PARTITIONS],
  output logic [23:0] upd_rate      [PARTITIONS],
  output logic [PARTITIONS-1:0] upd_set_valid,
  output logic [15:0] upd_base      [PARTITIONS],
  output logic [15:0] upd_step      [PARTITIONS],
  output logic [15:0] upd_k1        [PARTITIONS],
  output logic [15:0] upd_k2        [PARTITIONS],

  output logic        busy
);

  localparam int TAG_STAGES = 3;
  localparam int GAIN_BITS  = 6 + 64;
  localparam int ROWS       = 64;
  localparam int GROUP_ROWS = 8;

  // ===========================================================================
  // Slot tags until the sums read
  // ===========================================================================

  logic [TAG_STAGES:1] tag_valid;
  logic [4:0] tag_slot  [1:TAG_STAGES];
  logic [TAG_STAGES:1] tag_first;

  for (genvar t = 1; t <= TAG_STAGES; t++) begin : gen_tag
    logic       in_valid;
    logic [4:0] in_slot;
    logic       in_first;
    logic       clk_tag;

    if (t == 1) begin : gen_head
      assign in_valid = pilot_valid;
      assign in_slot  = pilot_slot;
      assign in_first = pilot_first;
    end else begin : gen_body
      assign in_valid = tag_valid[t-1];
      assign in_slot  = tag_slot[t-1];
      assign in_first = tag_first[t-1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_valid[t] <= 1'b0;
      end else begin
        tag_valid[t] <= in_valid;
      end
    end

    clock_gate u_cg_tag (
      .clk       (clk),
      .enable    (in_valid),
      .scan_en   (scan_en),
      .gated_clk (clk_tag)
    );

    logic [4:0] slot;
    logic       first;

    always_ff @(posedge clk_tag) begin
      slot  <= in_slot;
      first <= in_first;
    end

    assign tag_slot[t]  = slot;
    assign tag_first[t] = first;
  end

  // ===========================================================================
  // Sums read (cycle 3)
  // ===========================================================================

  logic [GLOBAL_SLOTS-1:0] bank;
  logic [4:0]              read_slot;
  logic                    read_sums;
  logic                    read_bank;

  // A first pilot ignores the stored row, so it reads nothing
  assign read_slot = tag_slot[TAG_STAGES];
  assign read_sums = tag_valid[TAG_STAGES] && !tag_first[TAG_STAGES];
  assign read_bank = bank[read_slot];

  logic       valid4;
  logic       read4;
  logic       bank4;
  logic [4:0] slot4;
  logic       first4;
  logic       clk_stage4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
      read4  <= 1'b0;
    end else begin
      valid4 <= tag_valid[TAG_STAGES];
      read4  <= read_sums;
    end
  end

  clock_gate u_cg_stage4 (
    .clk       (clk),
    .enable    (tag_valid[TAG_STAGES]),
    .scan_en   (scan_en),
    .gated_clk (clk_stage4)
  );

  always_ff @(posedge clk_stage4) begin
    bank4  <= read_bank;
    slot4  <= read_slot;
    first4 <= tag_first[TAG_STAGES];
  end

  // ===========================================================================
  // Sums macros and their pin registers (cycle 4)
  // ===========================================================================

  // The macros' read data arrives late in the cycle, so each macro gets its
  // own register at its pins and the bank choice waits for the next cycle.
  logic        write_valid;
  logic [4:0]  write_slot;
  logic [63:0] write_row;
  logic        write_bank;
  logic [63:0] sums_read_data [2];
  logic [63:0] sums_pins      [2];
  logic [1:0] sums_write;
  logic [1:0] sums_read;
  logic [5:0]  sums_addr      [2];

  // The write goes to the macro that this cycle's read leaves free
  assign write_bank = read_sums ? !read_bank : !bank[write_slot];

  for (genvar b = 0; b < 2; b++) begin : gen_sums
    logic        clk_pins;
    logic [63:0] pins;

    assign sums_read[b]  = read_sums && (read_bank == 1'(b));
    assign sums_write[b] = write_valid && (write_bank == 1'(b));
    assign sums_addr[b]  = sums_read[b] ? {1'b0, read_slot} : {1'b0, write_slot};

    clock_gate u_cg_pins (
      .clk       (clk),
      .enable    (read4 && (bank4 == 1'(b))),
      .scan_en   (scan_en),
      .gated_clk (clk_pins)
    );

    always_ff @(posedge clk_pins) begin
      pins <= sums_read_data[b];
    end

    assign sums_pins[b] = pins;
  end

  ls_ram u_ls_sums0 (
    .clk        (clk),
    .write_en   (sums_write[0]),
    .read_en    (sums_read[0]),
    .addr       (sums_addr[0]),
    .write_data (write_row),
    .read_data  (sums_read_data[0])
  );

  ls_ram u_ls_sums1 (
    .clk        (clk),
    .write_en   (sums_write[1]),
    .read_en    (sums_read[1]),
    .addr       (sums_addr[1]),
    .write_data (write_row),
    .read_data  (sums_read_data[1])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank <= '0;
    end else if (write_valid) begin
      bank[write_slot] <= write_bank;
    end
  end

  // ===========================================================================
  // Row fields and gain read (cycle 5)
  // ===========================================================================

  logic       valid5;
  logic [4:0] slot5;
  logic       first5;
  logic       bank5;
  logic       clk_stage5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
    end else begin
      valid5 <= valid4;
    end
  end

  clock_gate u_cg_stage5 (
    .clk       (clk),
    .enable    (valid4),
    .scan_en   (scan_en),
    .gated_clk (clk_stage5)
  );

  always_ff @(posedge clk_stage5) begin
    slot5  <= slot4;
    first5 <= first4;
    bank5  <= bank4;
  end

  // Row fields, zero for a first pilot
  logic [63:0] row;
  logic [5:0]  count;
  logic [5:0]  count_next;

  assign row        = first5 ? 64'd0 : sums_pins[bank5];
  assign count      = row[5:0];
  assign count_next = (count == 6'd63) ? 6'd63 : count + 6'd1;

  logic            valid6;
  logic [4:0]      slot6;
  logic            first6;
  logic            row_known6;
  logic [ROWS-1:0] row_written;
  logic [5:0]      count6;
  logic [15:0]     e_prev6;
  logic [15:0]     dphi_prev6;
  logic [25:0]     dfreq_prev6;
  logic            clk_stage6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid6 <= 1'b0;
    end else begin
      valid6 <= valid5;
    end
  end

  clock_gate u_cg_stage6 (
    .clk       (clk),
    .enable    (valid5),
    .scan_en   (scan_en),
    .gated_clk (clk_stage6)
  );

  always_ff @(posedge clk_stage6) begin
    slot6       <= slot5;
    first6      <= first5;
    row_known6  <= row_written[count];
    count6      <= count_next;
    e_prev6     <= row[21:6];
    dphi_prev6  <= row[37:22];
    dfreq_prev6 <= row[63:38];
  end

  // ===========================================================================
  // Gain table
  // ===========================================================================

  // Rows wait here until a cycle without a gain read. The issue slot that
  // pilot_select leaves free reaches the read six cycles later, so at most
  // two rows are ever waiting.
  logic                 gain_pending;
  logic [GAIN_BITS-1:0] gain_head;
  logic                 gain_write;
  logic [5:0]           gain_addr;
  logic [63:0]          gain_read_data;
  logic [62:0]          gain_pins;
  logic                 unused_gain_bit;
  logic                 clk_gain_pins;

  small_fifo #(
    .WIDTH  (GAIN_BITS),
    .DEPTH  (2),
    .BYPASS (1'b0)
  ) u_gain_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (gain_valid),
    .push_data  ({gain_index, gain_row}),
    .pop        (gain_write),
    .head_valid (gain_pending),
    .head_data  (gain_head)
  );

  assign gain_write = gain_pending && !valid5;
  assign gain_addr  = valid5 ? count : gain_head[69:64];

  // Rows written since reset, eight clock gates of eight rows each. The
  // memory's contents are unknown after power-up and kept over a reset, so
  // a row that has not been written since then reads as zero gains.
  logic [GROUP_ROWS-1:0] row_bit;

  assign row_bit = GROUP_ROWS'(1) << gain_head[66:64];

  for (genvar g = 0; g < ROWS / GROUP_ROWS; g++) begin : gen_row_written
    logic write_group;
    logic clk_rows;

    assign write_group = gain_write && (gain_head[69:67] == 3'(g));

    clock_gate u_cg_rows (
      .clk       (clk),
      .enable    (write_group),
      .scan_en   (scan_en),
      .gated_clk (clk_rows)
    );

    always_ff @(posedge clk_rows or negedge rst_n) begin
      if (!rst_n) begin
        row_written[g*GROUP_ROWS +: GROUP_ROWS] <= '0;
      end else begin
        row_written[g*GROUP_ROWS +: GROUP_ROWS] <= row_written[g*GROUP_ROWS +: GROUP_ROWS] | row_bit;
      end
    end
  end

  ls_ram u_ls_gain (
    .clk        (clk),
    .write_en   (gain_write),
    .read_en    (valid5),
    .addr       (gain_addr),
    .write_data (gain_head[63:0]),
    .read_data  (gain_read_data)
  );

  clock_gate u_cg_gain_pins (
    .clk       (clk),
    .enable    (valid6),
    .scan_en   (scan_en),
    .gated_clk (clk_gain_pins)
  );

  always_ff @(posedge clk_gain_pins) begin
    gain_pins <= row_known6 ? gain_read_data[62:0] : 63'd0;
  end

  assign unused_gain_bit = gain_read_data[63];

  // ===========================================================================
  // Residual set terms (cycle 6)
  // ===========================================================================

  logic signed [6:0]  k1_term;
  logic        [15:0] base6;
  logic        [15:0] k1_6;
  logic        [15:0] k2_6;

  assign k1_term = 7'((31'(signed'(dfreq_prev6)) * 31'sd24) >>> 24);
  assign base6   = e_prev6 - dphi_prev6;
  assign k1_6    = dphi_prev6 - 16'(k1_term);
  assign k2_6    = dphi_prev6 - 16'(signed'(dfreq_prev6[25:21]));

  logic        valid7;
  logic [4:0]  slot7;
  logic        first7;
  logic [5:0]  count7;
  logic [15:0] base7;
  logic [15:0] k1_7;
  logic [15:0] k2_7;
  logic        clk_stage7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid7 <= 1'b0;
    end else begin
      valid7 <= valid6;
    end
  end

  clock_gate u_cg_stage7 (
    .clk       (clk),
    .enable    (valid6),
    .scan_en   (scan_en),
    .gated_clk (clk_stage7)
  );

  always_ff @(posedge clk_stage7) begin
    slot7  <= slot6;
    first7 <= first6;
    count7 <= count6;
    base7  <= base6;
    k1_7   <= k1_6;
    k2_7   <= k2_6;
  end

  // ===========================================================================
  // Gain products, first half (cycle 7)
  // ===========================================================================

  // Each 21 x 16 product is split at bit 8 of the residual into two partial
  // products, which are added in the next cycle.
  logic        [20:0] gain [3];
  logic        [7:0]  e_low;
  logic signed [7:0]  e_high;

  assign gain[0] = gain_pins[20:0];
  assign gain[1] = gain_pins[41:21];
  assign gain[2] = gain_pins[62:42];
  assign e_low   = residual[7:0];
  assign e_high  = signed'(residual[15:8]);

  logic               valid8;
  logic [4:0]         slot8;
  logic               first8;
  logic [5:0]         count8;
  logic [15:0]        e8;
  logic [15:0]        base8;
  logic [15:0]        step8;
  logic [15:0]        k1_8;
  logic [15:0]        k2_8;
  logic        [28:0] partial_low  [3];
  logic signed [29:0] partial_high [3];
  logic               clk_stage8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid8 <= 1'b0;
    end else begin
      valid8 <= valid7;
    end
  end

  clock_gate u_cg_stage8 (
    .clk       (clk),
    .enable    (valid7),
    .scan_en   (scan_en),
    .gated_clk (clk_stage8)
  );

  always_ff @(posedge clk_stage8) begin
    slot8  <= slot7;
    first8 <= first7;
    count8 <= count7;
    e8     <= residual;
    base8  <= base7;
    step8  <= residual - base7;
    k1_8   <= k1_7;
    k2_8   <= k2_7;
    for (int g = 0; g < 3; g++) begin
      partial_low[g]  <= gain[g] * e_low;
      partial_high[g] <= signed'({1'b0, gain[g]}) * e_high;
    end
  end

  // ===========================================================================
  // Gain products, second half, and limits (cycle 8)
  // ===========================================================================

  logic signed [37:0] product [3];
  logic        [15:0] dphi;
  logic        [25:0] dfreq;
  logic        [23:0] drate;

  for (genvar g = 0; g < 3; g++) begin : gen_product
    assign product[g] = (38'(partial_high[g]) <<< 8) + 38'({1'b0, partial_low[g]});
  end

  // dphi keeps bits [35:20]; dfreq is bits [37:2] limited to 26 bits; drate is limited to 24 bits
  always_comb begin
    dphi = product[0][35:20];

    if (product[1][37:27] == {11{product[1][37]}}) begin
      dfreq = product[1][27:2];
    end else begin
      dfreq = product[1][37] ? 26'h2000000 : 26'h1FFFFFF;
    end

    if (product[2][37:23] == {15{product[2][37]}}) begin
      drate = product[2][23:0];
    end else begin
      drate = product[2][37] ? 24'h800000 : 24'h7FFFFF;
    end
  end

  // ===========================================================================
  // Sums write register (cycle 9)
  // ===========================================================================

  logic clk_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= valid8;
    end
  end

  clock_gate u_cg_write (
    .clk       (clk),
    .enable    (valid8),
    .scan_en   (scan_en),
    .gated_clk (clk_write)
  );

  always_ff @(posedge clk_write) begin
    write_slot <= slot8;
    write_row  <= {dfreq, dphi, e8, count8};
  end

  // ===========================================================================
  // Update registers, one per partition (cycle 9)
  // ===========================================================================

  logic [4:0] owner8;

  assign owner8 = slot8 / 5'(SLOTS);

  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_update
    logic        load;
    logic        clk_update;
    logic [2:0]  slot;
    logic [15:0] phase;
    logic [25:0] freq;
    logic [23:0] rate;
    logic [15:0] base;
    logic [15:0] step;
    logic [15:0] k1;
    logic [15:0] k2;

    assign load = valid8 && (owner8 == 5'(p));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        upd_valid[p]     <= 1'b0;
        upd_set_valid[p] <= 1'b0;
      end else begin
        upd_valid[p] <= load;
        if (load) begin
          upd_set_valid[p] <= !first8;
        end
      end
    end

    clock_gate u_cg_update (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (clk_update)
    );

    always_ff @(posedge clk_update) begin
      slot  <= 3'(slot8 % 5'(SLOTS));
      phase <= dphi;
      freq  <= dfreq;
      rate  <= drate;
      base  <= base8;
      step  <= step8;
      k1    <= k1_8;
      k2    <= k2_8;
    end

    assign upd_slot[p]  = slot;
    assign upd_phase[p] = phase;
    assign upd_freq[p]  = freq;
    assign upd_rate[p]  = rate;
    assign upd_base[p]  = base;
    assign upd_step[p]  = step;
    assign upd_k1[p]    = k1;
    assign upd_k2[p]    = k2;
  end

  // ===========================================================================
  // Activity
  // ===========================================================================

  logic [TAG_STAGES:1]   tag_busy;
  logic [PARTITIONS-1:0] update_busy;

  for (genvar t = 1; t <= TAG_STAGES; t++) begin : gen_tag_busy
    assign tag_busy[t] = tag_valid[t];
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : gen_update_busy
    assign update_busy[p] = upd_valid[p];
  end

  assign busy = (|tag_busy) || valid4 || read4 || valid5 || valid6 || valid7 || valid8
                || write_valid || (|update_busy) || gain_pending;

  // ===========================================================================
  // Checks
  // ===========================================================================

  // A slot's row is never read while an earlier pilot of the slot is still in
  // flight. Pilots of one slot are a packet period apart, far beyond the six
  // cycles from read to write.
  property row_read_after_write;
    @(posedge clk)
      read_sums |-> !((valid4      && slot4      == read_slot) ||
                      (valid5      && slot5      == read_slot) ||
                      (valid6      && slot6      == read_slot) ||
                      (valid7      && slot7      == read_slot) ||
                      (valid8      && slot8      == read_slot) ||
                      (write_valid && write_slot == read_slot));
  endproperty

  property phase_aligned;
    @(posedge clk)
      (residual_valid || valid7) |-> (residual_valid && valid7);
  endproperty

  assert property (row_read_after_write);
  assert property (phase_aligned);

endmodule
