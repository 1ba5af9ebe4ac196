// =============================================================================
// sram_enables.sv : enable, write and used-read cycles of every macro
// =============================================================================

`timescale 1ns/1ps

// One meter per macro, fed with the macro's own pins and with the enable
// of the clock gate of the register that takes the macro's read data. A
// read at edge n is used when that gate passes edge n + 1, so that the
// register captures the word. Every input is sampled just before the
// rising edge.
module sram_meter #(
  parameter string NAME = ""
) (
  input logic clk,
  input int   cycle,
  input logic counting,
  input logic all_running,
  input logic enable,
  input logic write,
  input logic read,
  input logic consumer
);

  localparam int SHOWN = 4;

  longint cycles;
  longint enabled;
  longint writes;
  longint used_reads;
  longint unused_reads;
  longint idle_enables;
  longint conflicts;
  longint unknown;
  longint running_cycles;
  longint running_writes;
  longint running_reads;
  bit     read_pending;
  int     faults_shown;

  initial begin
    cycles         = 0;
    enabled        = 0;
    writes         = 0;
    used_reads     = 0;
    unused_reads   = 0;
    idle_enables   = 0;
    conflicts      = 0;
    unknown        = 0;
    running_cycles = 0;
    running_writes = 0;
    running_reads  = 0;
    read_pending   = 1'b0;
    faults_shown   = 0;
  end

  function automatic void fault(int at, string kind);
    if (faults_shown < SHOWN)
      $display("SRAM_FAULT %s %0d %s", NAME, at, kind);
    faults_shown++;
  endfunction

  always @(posedge clk) begin
    // Read of the edge before
    if (read_pending) begin
      if (consumer === 1'b1) begin
        used_reads++;
      end else begin
        unused_reads++;
        fault(cycle - 1, "read_not_used");
      end
    end
    read_pending = 1'b0;

    // Access at this edge
    if (counting === 1'b1) begin
      cycles++;
      if (all_running === 1'b1)
        running_cycles++;
      if ($isunknown({enable, write, read})) begin
        unknown++;
        fault(cycle, "unknown_enable");
      end else if (enable) begin
        enabled++;
        if (write && read) begin
          conflicts++;
          fault(cycle, "write_and_read");
        end else if (write) begin
          writes++;
          if (all_running === 1'b1)
            running_writes++;
        end else if (read) begin
          read_pending = 1'b1;
          if (all_running === 1'b1)
            running_reads++;
        end else begin
          idle_enables++;
          fault(cycle, "enable_alone");
        end
      end
    end
  end

  final begin
    if (read_pending)
      fault(cycle - 1, "read_at_end");
    $display("SRAM %s cycles %0d enabled %0d writes %0d used_reads %0d unused_reads %0d enable_alone %0d write_and_read %0d unknown %0d pending %0d running_cycles %0d running_writes %0d running_reads %0d",
             NAME, cycles, enabled, writes, used_reads, unused_reads, idle_enables, conflicts, unknown,
             read_pending, running_cycles, running_writes, running_reads);
  end

endmodule

// Bound into the bench. Counts from the first rising edge with reset
// released to the end of the bench run. Cycle N is the bench's, the Nth
// rising edge, which the blocks below see as the edge's own number.
module sram_enables (
  input logic clk,
  input logic rst_n
);

  int cycle;

  initial cycle = 1;

  always @(posedge clk)
    cycle <= cycle + 1;

  // =========================================================================
  // Slot states
  // =========================================================================

  // Cycles in which all 24 slots run, as the slot state registers give it
  localparam logic [1:0] RUNNING = 2'd2;

  logic [3:0][5:0] running;
  logic            all_running;

  `define SLOT_STATES(N) \
    for (genvar slot = 0; slot < 6; slot++) begin : g_running``N \
      assign running[N][slot] = dsb_tb.dut.u_part``N.u_ctx.state[slot] == RUNNING; \
    end

  `SLOT_STATES(0)
  `SLOT_STATES(1)
  `SLOT_STATES(2)
  `SLOT_STATES(3)

  `undef SLOT_STATES

  assign all_running = &running;

  // Edge that starts and edge that ends every stretch of all slots running,
  // seen one edge later
  bit previous_all;

  initial previous_all = 1'b0;

  always @(posedge clk) begin
    if (all_running === 1'b1 && !previous_all)
      $display("SRAM_RUNNING from %0d", cycle - 1);
    if (all_running !== 1'b1 && previous_all)
      $display("SRAM_RUNNING to %0d", cycle - 1);
    previous_all = all_running === 1'b1;
  end

  final
    $display("SRAM_RUN cycles %0d", cycle - 1);

  // =========================================================================
  // Meters
  // =========================================================================

  `define SNAP_METER(N, B) \
    sram_meter #(.NAME(`"u_part``N.snap``B`")) u_snap``N``_``B ( \
      .clk         (clk), \
      .cycle       (cycle), \
      .counting    (rst_n), \
      .all_running (all_running), \
      .enable      (dsb_tb.dut.u_part``N.u_snap.g_ram[B].u_ram.u_macro.A_MEN), \
      .write       (dsb_tb.dut.u_part``N.u_snap.g_ram[B].u_ram.u_macro.A_WEN), \
      .read        (dsb_tb.dut.u_part``N.u_snap.g_ram[B].u_ram.u_macro.A_REN), \
      .consumer    (dsb_tb.dut.u_part``N.u_snap.g_ram[B].u_out_gate.enable) \
    );

  `SNAP_METER(0, 0)
  `SNAP_METER(0, 1)
  `SNAP_METER(1, 0)
  `SNAP_METER(1, 1)
  `SNAP_METER(2, 0)
  `SNAP_METER(2, 1)
  `SNAP_METER(3, 0)
  `SNAP_METER(3, 1)

  `undef SNAP_METER

  `define TOP_METER(LABEL, MACRO, GATE) \
    sram_meter #(.NAME(LABEL)) u_``MACRO ( \
      .clk         (clk), \
      .cycle       (cycle), \
      .counting    (rst_n), \
      .all_running (all_running), \
      .enable      (dsb_tb.dut.u_ls_update.MACRO.u_macro.A_MEN), \
      .write       (dsb_tb.dut.u_ls_update.MACRO.u_macro.A_WEN), \
      .read        (dsb_tb.dut.u_ls_update.MACRO.u_macro.A_REN), \
      .consumer    (dsb_tb.dut.u_ls_update.GATE.enable) \
    );

  `TOP_METER("u_ls_update.sums0", u_ls_sums0, gen_sums[0].u_cg_pins)
  `TOP_METER("u_ls_update.sums1", u_ls_sums1, gen_sums[1].u_cg_pins)
  `TOP_METER("u_ls_update.gain", u_ls_gain, u_cg_gain_pins)

  `undef TOP_METER

  // =========================================================================
  // Bad input
  // =========================================================================

  // Holds one snapshot macro enabled with neither strobe for ten cycles,
  // so that the check can be seen to fail.
`ifdef SRAM_FORCE_ENABLE
  initial begin
    wait (cycle == 40);
    force dsb_tb.dut.u_part2.u_snap.g_ram[1].u_ram.u_macro.A_MEN = 1'b1;
    wait (cycle == 50);
    release dsb_tb.dut.u_part2.u_snap.g_ram[1].u_ram.u_macro.A_MEN;
  end
`endif

  // Holds the read data register of one snapshot macro for a hundred
  // cycles of full load, so that its reads go unused.
`ifdef SRAM_DROP_READ
  initial begin
    wait (cycle == 1200);
    force dsb_tb.dut.u_part1.u_snap.g_ram[0].u_out_gate.enable = 1'b0;
    wait (cycle == 1300);
    release dsb_tb.dut.u_part1.u_snap.g_ram[0].u_out_gate.enable;
  end
`endif

endmodule

bind dsb_tb sram_enables u_sram_enables (
  .clk   (clk),
  .rst_n (rst_n)
);
