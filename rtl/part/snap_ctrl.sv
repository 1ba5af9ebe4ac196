// =============================================================================
// snap_ctrl.sv : snapshot word packing, slot turns and macros
// =============================================================================

module snap_ctrl
  import dsb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [2:0]             turn,

  input  logic [SLOTS-1:0]       slot_load,
  input  logic [SLOTS-1:0][7:0]  slot_periods,
  input  logic [SLOTS-1:0][15:0] slot_code,
  output logic [SLOTS-1:0]       slot_release,

  input  logic [1:0]             chip_valid,
  input  logic [1:0][2:0]        chip_slot,
  input  logic [1:0]             chip_second,
  input  logic [1:0][7:0]        chip_i,
  input  logic [1:0][7:0]        chip_q,

  output logic                   word_valid,
  output logic [2:0]             word_slot,
  output logic [31:0]            word_data,
  output logic [2:0]             word_pair,
  output logic [2:0]             word_symbol,
  output logic                   word_set,
  output logic [10:0]            word_index,
  output logic                   word_last,
  output logic [1:0]             word_negate,

  output logic                   busy
);

  // Slot registers, gathered for the turn multiplexers
  logic [SLOTS-1:0][14:0] write_word;
  logic [SLOTS-1:0][31:0] packed_word;
  logic [SLOTS-1:0]       word_full;
  logic [SLOTS-1:0]       draining;
  logic [SLOTS-1:0]       read_due;

  // ===========================================================================
  // Turn decision
  // ===========================================================================

  // W advances when its word is complete, and on every turn once the final
  // pilot field has passed. The read of word W - LAG falls due in the turn
  // after W advanced; its macro is the one the write does not use, since
  // LAG is odd.
  logic [14:0] cur_word;
  logic [7:0]  cur_periods;
  logic [15:0] cur_code;
  logic        advance;
  logic        write;
  logic        read;
  logic        last_read;
  logic        enter_drain;
  logic [14:0] read_word;
  logic [2:0]  pair;

  assign cur_word    = write_word[turn];
  assign cur_periods = slot_periods[turn];
  assign cur_code    = slot_code[turn];
  assign read_word   = cur_word - 15'(LAG);
  assign pair        = read_word[2:0];

  assign advance     = word_full[turn] || draining[turn];
  assign write       = word_full[turn] && !draining[turn] && cur_word[5:3] != 3'd0;
  assign enter_drain = word_full[turn] && cur_word[5:0] == 6'd7
                       && cur_word[14:6] == {1'b0, cur_periods};
  assign read        = read_due[turn] && cur_word >= 15'(LAG) && read_word[5:3] != 3'd0;
  assign last_read   = read && read_word[5:0] == 6'd63
                       && read_word[14:6] == {1'b0, cur_periods} - 9'd1;

  // ===========================================================================
  // Slot registers
  // ===========================================================================

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    localparam int LANE = slot % 2;

    logic in_turn;
    logic chip_here;
    logic first_chip;
    logic second_chip;

    assign in_turn     = turn == 3'(slot);
    assign chip_here   = chip_valid[LANE] && chip_slot[LANE] == 3'(slot);
    assign first_chip  = chip_here && !chip_second[LANE];
    assign second_chip = chip_here && chip_second[LANE];

    assign slot_release[slot] = in_turn && last_read;

    // Write counter
    logic        count_clk;
    logic [14:0] count_q;

    clock_gate u_count_gate (
      .clk       (clk),
      .enable    (slot_load[slot] || (in_turn && advance)),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= 15'd0;
      end else if (slot_load[slot]) begin
        count_q <= 15'd0;
      end else begin
        count_q <= count_q + 15'd1;
      end
    end

    assign write_word[slot] = count_q;

    // Word packing
    logic        half_clk;
    logic        word_clk;
    logic [15:0] half_q;
    logic [31:0] word_q;

    clock_gate u_half_gate (
      .clk       (clk),
      .enable    (first_chip),
      .scan_en   (scan_en),
      .gated_clk (half_clk)
    );

    clock_gate u_word_gate (
      .clk       (clk),
      .enable    (second_chip),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge half_clk) begin
      half_q <= {chip_q[LANE], chip_i[LANE]};
    end

    always_ff @(posedge word_clk) begin
      word_q <= {chip_q[LANE], chip_i[LANE], half_q};
    end

    assign packed_word[slot] = word_q;

    // Word, drain and read flags. A word completing in the turn that takes
    // the previous one stays full.
    logic full_q;
    logic drain_q;
    logic due_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        full_q  <= 1'b0;
        drain_q <= 1'b0;
        due_q   <= 1'b0;
      end else if (slot_load[slot]) begin
        full_q  <= 1'b0;
        drain_q <= 1'b0;
        due_q   <= 1'b0;
      end else begin
        if (second_chip) begin
          full_q <= 1'b1;
        end else if (in_turn) begin
          full_q <= 1'b0;
        end

        if (in_turn && last_read) begin
          drain_q <= 1'b0;
        end else if (in_turn && enter_drain) begin
          drain_q <= 1'b1;
        end

        if (in_turn) begin
          due_q <= advance && !last_read;
        end
      end
    end

    assign word_full[slot] = full_q;
    assign draining[slot]  = drain_q;
    assign read_due[slot]  = due_q;
  end

  // ===========================================================================
  // Macro input registers
  // ===========================================================================

  logic [1:0]      ram_write;
  logic [1:0]      ram_read;
  logic [1:0][8:0] ram_addr;
  logic [31:0]     ram_data;
  logic            addr_clk;
  logic            data_clk;

  clock_gate u_addr_gate (
    .clk       (clk),
    .enable    (write || read),
    .scan_en   (scan_en),
    .gated_clk (addr_clk)
  );

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_write <= 2'b00;
      ram_read  <= 2'b00;
    end else begin
      ram_write[0] <= write && !cur_word[0];
      ram_write[1] <= write && cur_word[0];
      ram_read[0]  <= read && !read_word[0];
      ram_read[1]  <= read && read_word[0];
    end
  end

  always_ff @(posedge addr_clk) begin
    ram_addr[0] <= cur_word[0] ? {turn, read_word[6:1]} : {turn, cur_word[6:1]};
    ram_addr[1] <= cur_word[0] ? {turn, cur_word[6:1]} : {turn, read_word[6:1]};
  end

  always_ff @(posedge data_clk) begin
    ram_data <= packed_word[turn];
  end

  // ===========================================================================
  // Macros and read data registers
  // ===========================================================================

  // The macro's clock-to-output takes most of the cycle, so its read data
  // goes straight into a register beside its pins.
  logic [1:0][31:0] ram_out;
  logic [1:0][31:0] ram_out_q;
  logic [1:0]       ram_read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_read_q <= 2'b00;
    end else begin
      ram_read_q <= ram_read;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_ram
    logic        out_clk;
    logic [31:0] out_q;

    snap_ram u_ram (
      .clk        (clk),
      .write_en   (ram_write[bank]),
      .read_en    (ram_read[bank]),
      .addr       (ram_addr[bank]),
      .write_data (ram_data),
      .read_data  (ram_out[bank])
    );

    clock_gate u_out_gate (
      .clk       (clk),
      .enable    (ram_read_q[bank]),
      .scan_en   (scan_en),
      .gated_clk (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_q <= ram_out[bank];
    end

    assign ram_out_q[bank] = out_q;
  end

  // ===========================================================================
  // Read word tags
  // ===========================================================================

  // Tags follow the read through the macro input register, the macro and
  // the read data register.
  logic       issue_valid;
  logic [2:0] issue_slot;
  logic [2:0] issue_pair;
  logic [2:0] issue_symbol;
  logic [7:0] issue_period;
  logic       issue_set;
  logic       issue_last;
  logic [1:0] issue_negate;
  logic       issue_bank;
  logic       issue_clk;

  clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (read),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_slot   <= turn;
    issue_pair   <= pair;
    issue_symbol <= read_word[5:3];
    issue_period <= read_word[13:6];
    issue_set    <= read_word[6];
    issue_last   <= last_read;
    issue_negate <= {cur_code[{pair, 1'b1}], cur_code[{pair, 1'b0}]};
    issue_bank   <= read_word[0];
  end

  // Symbol index 7p + j - 1
  logic [10:0] issue_index;

  assign issue_index = {issue_period, 3'b000} - {3'b000, issue_period}
                       + {8'h00, issue_symbol} - 11'd1;

  logic        access_valid;
  logic [2:0]  access_slot;
  logic [2:0]  access_pair;
  logic [2:0]  access_symbol;
  logic        access_set;
  logic [10:0] access_index;
  logic        access_last;
  logic [1:0]  access_negate;
  logic        access_bank;
  logic        access_clk;

  clock_gate u_access_gate (
    .clk       (clk),
    .enable    (issue_valid),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_slot   <= issue_slot;
    access_pair   <= issue_pair;
    access_symbol <= issue_symbol;
    access_set    <= issue_set;
    access_index  <= issue_index;
    access_last   <= issue_last;
    access_negate <= issue_negate;
    access_bank   <= issue_bank;
  end

  logic        out_valid;
  logic [2:0]  out_slot;
  logic [2:0]  out_pair;
  logic [2:0]  out_symbol;
  logic        out_set;
  logic [10:0] out_index;
  logic        out_last;
  logic [1:0]  out_negate;
  logic        out_bank;
  logic        tag_clk;

  clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (access_valid),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    out_slot   <= access_slot;
    out_pair   <= access_pair;
    out_symbol <= access_symbol;
    out_set    <= access_set;
    out_index  <= access_index;
    out_last   <= access_last;
    out_negate <= access_negate;
    out_bank   <= access_bank;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid  <= 1'b0;
      access_valid <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      issue_valid  <= read;
      access_valid <= issue_valid;
      out_valid    <= access_valid;
    end
  end

  assign word_valid  = out_valid;
  assign word_slot   = out_slot;
  assign word_data   = out_bank ? ram_out_q[1] : ram_out_q[0];
  assign word_pair   = out_pair;
  assign word_symbol = out_symbol;
  assign word_set    = out_set;
  assign word_index  = out_index;
  assign word_last   = out_last;
  assign word_negate = out_negate;

  // ===========================================================================
  // Activity
  // ===========================================================================

  assign busy = (|word_full) || (|draining) || (|read_due) || (|ram_write) || (|ram_read)
                || (|ram_read_q) || issue_valid || access_valid || out_valid;

endmodule
