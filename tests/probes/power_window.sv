// =============================================================================
// power_window.sv : running slots of the flat netlist for power
// =============================================================================

// Bound into the bench of the block power runs. Reads the slot state
// registers of each partition's routed netlist, where RUNNING is state 2,
// and tells the recorder how many of the 24 slots run, at each change.
import "DPI-C" function void power_window_running(input int slots);

module power_window;

  logic [3:0][5:0] running;
  int              slots;

  `define PART_RUNNING(N) \
    assign running[N] = { \
      dsb_tb.dut.u_part``N.\u_ctx.g_slot[5].state_q[1]  & ~dsb_tb.dut.u_part``N.\u_ctx.g_slot[5].state_q[0] , \
      dsb_tb.dut.u_part``N.\u_ctx.g_slot[4].state_q[1]  & ~dsb_tb.dut.u_part``N.\u_ctx.g_slot[4].state_q[0] , \
      dsb_tb.dut.u_part``N.\u_ctx.g_slot[3].state_q[1]  & ~dsb_tb.dut.u_part``N.\u_ctx.g_slot[3].state_q[0] , \
      dsb_tb.dut.u_part``N.\u_ctx.g_slot[2].state_q[1]  & ~dsb_tb.dut.u_part``N.\u_ctx.g_slot[2].state_q[0] , \
      dsb_tb.dut.u_part``N.\u_ctx.g_slot[1].state_q[1]  & ~dsb_tb.dut.u_part``N.\u_ctx.g_slot[1].state_q[0] , \
      dsb_tb.dut.u_part``N.\u_ctx.g_slot[0].state_q[1]  & ~dsb_tb.dut.u_part``N.\u_ctx.g_slot[0].state_q[0]   \
    };

  `PART_RUNNING(0)
  `PART_RUNNING(1)
  `PART_RUNNING(2)
  `PART_RUNNING(3)

  `undef PART_RUNNING

  assign slots = $countones(running);

  always @(slots)
    power_window_running(slots);

endmodule

bind dsb_tb power_window u_power_window ();
