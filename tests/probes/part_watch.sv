// =============================================================================
// part_watch.sv : pilot-loop and snapshot-read event log of one partition
// =============================================================================

// Every input is sampled just before the rising edge, so an event's cycle is
// the edge at which the watched register takes the value.
module part_watch #(
  parameter int PART = 0
) (
  input  logic        clk,
  input  int          cycle,

  // Partition pins
  input  logic        chip_valid,
  input  logic [15:0] chip_index,
  input  logic        pilot_valid,
  input  logic [2:0]  pilot_slot,
  input  logic        pilot_first,
  input  logic        upd_valid,
  input  logic [2:0]  upd_slot,

  // Slot context, behind the partition input registers
  input  logic        accept,
  input  logic [2:0]  desc_slot,
  input  logic [15:0] desc_start,
  input  logic [7:0]  desc_periods,
  input  logic        ctx_upd_valid,
  input  logic [2:0]  ctx_upd_slot,
  input  logic        ctx_upd_set_valid,

  // Lane outputs
  input  logic [1:0]      lane_valid,
  input  logic [1:0][2:0] lane_slot,
  input  logic [1:0]      lane_pilot,
  input  logic [1:0]      lane_field_end,

  // Snapshot read decision
  input  logic        read,
  input  logic [2:0]  turn,
  input  logic [14:0] read_word
);

  always @(posedge clk) begin
    if (chip_valid === 1'b1)
      $display("EVENT PIN %0d %0d - %0d", cycle, PART, chip_index);

    if (accept === 1'b1) begin
      $display("EVENT DESC %0d %0d %0d %0d", cycle, PART, desc_slot, desc_start);
      $display("EVENT PERIODS %0d %0d %0d %0d", cycle, PART, desc_slot, desc_periods);
    end

    for (int lane = 0; lane < 2; lane++)
      if (lane_valid[lane] === 1'b1 && lane_pilot[lane] === 1'b1 && lane_field_end[lane] === 1'b1)
        $display("EVENT LANE %0d %0d %0d -", cycle, PART, lane_slot[lane]);

    if (pilot_valid === 1'b1)
      $display("EVENT PILOT %0d %0d %0d %0d", cycle, PART, pilot_slot, pilot_first);

    if (upd_valid === 1'b1)
      $display("EVENT TOPUPD %0d %0d %0d -", cycle, PART, upd_slot);

    if (ctx_upd_valid === 1'b1)
      $display("EVENT UPD %0d %0d %0d %0d", cycle, PART, ctx_upd_slot, ctx_upd_set_valid);

    if (read === 1'b1)
      $display("EVENT READ %0d %0d %0d %0d", cycle, PART, turn, read_word);

    // An unknown control bit would hide events, so it is logged for the
    // measurement script to refuse.
    if ($isunknown({chip_valid, pilot_valid, upd_valid, accept, ctx_upd_valid, lane_valid, read}))
      $display("EVENT UNKNOWN %0d %0d - -", cycle, PART);
  end

endmodule
