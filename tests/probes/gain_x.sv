// =============================================================================
// gain_x.sv : east symbols of a netlist run from an unknown gain memory
// =============================================================================

`timescale 1ns/1ps

// Path of the gain memory's array in the top's netlist, where the hierarchy
// of the least-squares update is flattened into escaped names
`ifndef GAIN_MEMORY
`define GAIN_MEMORY dsb_tb.dut.\u_ls_update.u_ls_gain.u_macro .i_SRAM_1P_behavioral_bm_bist.memory
`endif

// Bound into the bench. Every beat that the bench takes from the east port
// after the reset release is compared here too, against the same expected
// symbols, and sorted into equal, unknown and differing. A beat is matched
// to the first expected symbol of its slot with the same index, within the
// bench's search depth.
module gain_x (
  input logic clk
);

  localparam int ROWS         = 64;
  localparam int GLOBAL_SLOTS = 32;
  localparam int SEARCH_DEPTH = 64;
  localparam int SHOWN        = 8;

  // =========================================================================
  // Unknown start
  // =========================================================================

  // The kit's model declares the array without a start value, so it starts
  // unknown in a four-state run. It is set unknown here all the same, so
  // that a start-value option of the simulator cannot hide the hazard.
  int start_unknown_rows;

  initial begin
    start_unknown_rows = 0;
    for (int row = 0; row < ROWS; row++)
      if ($countbits(`GAIN_MEMORY[row], 1'bx) == $bits(`GAIN_MEMORY[row]))
        start_unknown_rows++;
    for (int row = 0; row < ROWS; row++)
      `GAIN_MEMORY[row] = 'x;
    $display("GAIN_X start %0d of %0d gain rows unknown before they are set unknown", start_unknown_rows, ROWS);
  end

  // =========================================================================
  // Expected symbols by slot
  // =========================================================================

  int next_entry [];
  int head       [GLOBAL_SLOTS];
  int lists_ready;

  task automatic build_lists();
    int tail [GLOBAL_SLOTS];
    int slot;

    next_entry = new[dsb_tb.expect_lines];
    for (slot = 0; slot < GLOBAL_SLOTS; slot++) begin
      head[slot] = -1;
      tail[slot] = -1;
    end
    for (int entry = 0; entry < dsb_tb.expect_lines; entry++) begin
      slot              = dsb_tb.expected[entry][28:24];
      next_entry[entry] = -1;
      if (tail[slot] < 0)
        head[slot] = entry;
      else
        next_entry[tail[slot]] = entry;
      tail[slot] = entry;
    end
  endtask

  // The bench loads its case before the first edge.
  initial begin
    lists_ready = 0;
    for (int slot = 0; slot < GLOBAL_SLOTS; slot++)
      head[slot] = -1;
    @(posedge clk);
    build_lists();
    lists_ready = 1;
  end

  // =========================================================================
  // East beats
  // =========================================================================

  int compared;
  int equal;
  int unknown;
  int differing;
  int unmatched;
  int skipped;
  int valid_unknown;
  int shown;
  bit counting;

  initial begin
    compared      = 0;
    equal         = 0;
    unknown       = 0;
    differing     = 0;
    unmatched     = 0;
    skipped       = 0;
    valid_unknown = 0;
    shown         = 0;
    counting      = 1'b0;
  end

  function automatic string describe(logic [63:0] data, logic last);
    return $sformatf("slot %0d index %0d I %0d Q %0d last %0d (%016h)",
                     data[28:24], data[15:0], $signed(data[63:48]), $signed(data[47:32]), last, data);
  endfunction

  task automatic show(int cycle, string kind, logic [63:0] data, logic last, int entry);
    if (shown < SHOWN) begin
      if (entry >= 0)
        $display("GAIN_X %s cycle %0d seen %s, expected %s", kind, cycle, describe(data, last),
                 describe(dsb_tb.expected[entry][63:0], dsb_tb.expected[entry][96]));
      else
        $display("GAIN_X %s cycle %0d seen %s", kind, cycle, describe(data, last));
    end
    shown++;
  endtask

  // Entry of the beat's slot and index, or -1. Required entries passed over
  // on the way count as skipped.
  function automatic int find_entry(logic [4:0] slot, logic [15:0] index);
    int entry;
    int passed;

    entry = head[slot];
    for (int step = 0; step < SEARCH_DEPTH && entry >= 0; step++) begin
      if (dsb_tb.expected[entry][15:0] == index) begin
        passed = 0;
        for (int probe = head[slot]; probe != entry; probe = next_entry[probe])
          if (!dsb_tb.expected[probe][97])
            passed++;
        skipped += passed;
        head[slot] = next_entry[entry];
        return entry;
      end
      entry = next_entry[entry];
    end
    return -1;
  endfunction

  task automatic compare(int cycle, logic [63:0] data, logic last);
    int entry;

    compared++;
    if ($isunknown(data[28:24]) || $isunknown(data[15:0])) begin
      unknown++;
      show(cycle, "unknown", data, last, -1);
      return;
    end

    entry = find_entry(data[28:24], data[15:0]);
    if ($isunknown(data) || $isunknown(last)) begin
      unknown++;
      show(cycle, "unknown", data, last, entry);
    end else if (entry < 0) begin
      unmatched++;
      show(cycle, "unmatched", data, last, -1);
    end else if (data === dsb_tb.expected[entry][63:0] && last === dsb_tb.expected[entry][96]) begin
      equal++;
    end else begin
      differing++;
      show(cycle, "differing", data, last, entry);
    end
  endtask

  // The bench samples the port at falling edges and changes its reset state
  // right after, so the state for the next sample is taken at the rising
  // edge. Cycles are counted there too, since the clock's first step from
  // unknown to 0 is a falling edge that the bench does not count.
  int cycle;

  initial cycle = 0;

  always @(posedge clk) begin
    cycle++;
    counting = lists_ready && dsb_tb.released && !dsb_tb.reset_now;
  end

  always @(negedge clk) begin
    if (counting) begin
      if ($isunknown(dsb_tb.m_axis_tvalid))
        valid_unknown++;
      else if (dsb_tb.m_axis_tvalid)
        compare(cycle, dsb_tb.m_axis_tdata, dsb_tb.m_axis_tlast);
    end
  end

  // =========================================================================
  // Result
  // =========================================================================

  int missing;

  final begin
    missing = skipped;
    for (int slot = 0; slot < GLOBAL_SLOTS && lists_ready; slot++)
      for (int entry = head[slot]; entry >= 0; entry = next_entry[entry])
        if (!dsb_tb.expected[entry][97])
          missing++;
    if (shown > SHOWN)
      $display("GAIN_X %0d more beats not shown", shown - SHOWN);
    $display("GAIN_X symbols compared %0d equal %0d unknown %0d differing %0d unmatched %0d missing %0d valid_unknown %0d",
             compared, equal, unknown, differing, unmatched, missing, valid_unknown);
    if (lists_ready && compared > 0 && equal == compared && missing == 0 && valid_unknown == 0)
      $display("GAIN_X PASS");
    else
      $display("GAIN_X FAIL");
  end

endmodule

bind dsb_tb gain_x u_gain_x (
  .clk (clk)
);
