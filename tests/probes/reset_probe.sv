// =============================================================================
// reset_probe.sv : four-state check of control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module reset_probe;

  localparam int UNKNOWN_CYCLES = 3;
  localparam int IDLE_CYCLES    = 100;

  // =========================================================================
  // Design under test
  // =========================================================================

  logic        clk;
  logic        rst_n;
  logic [15:0] scan_out;
  logic        m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;

  dsb_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .s_axis_tvalid (1'b0),
    .s_axis_tdata  (32'd0),
    .s_axis_tuser  (2'd0),
    .s_axis_tlast  (1'b0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast)
  );

  initial begin
    clk = 1'b0;
    forever #4.3475 clk = ~clk;
  end

  // =========================================================================
  // Control signals
  // =========================================================================

  localparam int PART_SIGNALS  = 2 + 2 * 3;
  localparam int CONTROL_COUNT = 2 + 4 * PART_SIGNALS + 3 * 3;

  logic  [CONTROL_COUNT-1:0] control;
  string                     control_name [CONTROL_COUNT];

  assign control[0] = m_axis_tvalid;
  assign control[1] = m_axis_tlast;

  initial begin
    control_name[0] = "m_axis_tvalid";
    control_name[1] = "m_axis_tlast";
  end

  `define MACRO_ENABLES(BASE, PATH, NAME) \
    assign control[BASE]     = PATH.A_MEN; \
    assign control[BASE + 1] = PATH.A_WEN; \
    assign control[BASE + 2] = PATH.A_REN; \
    initial begin \
      control_name[BASE]     = {NAME, ".A_MEN"}; \
      control_name[BASE + 1] = {NAME, ".A_WEN"}; \
      control_name[BASE + 2] = {NAME, ".A_REN"}; \
    end

  `define PART_CONTROL(N) \
    assign control[2 + N * PART_SIGNALS]     = dut.u_part``N.pilot_valid; \
    assign control[2 + N * PART_SIGNALS + 1] = dut.u_part``N.sym_valid; \
    initial begin \
      control_name[2 + N * PART_SIGNALS]     = `"u_part``N.pilot_valid`"; \
      control_name[2 + N * PART_SIGNALS + 1] = `"u_part``N.sym_valid`"; \
    end \
    `MACRO_ENABLES(2 + N * PART_SIGNALS + 2, dut.u_part``N.u_snap.g_ram[0].u_ram.u_macro, `"u_part``N.u_snap.g_ram[0].u_ram.u_macro`") \
    `MACRO_ENABLES(2 + N * PART_SIGNALS + 5, dut.u_part``N.u_snap.g_ram[1].u_ram.u_macro, `"u_part``N.u_snap.g_ram[1].u_ram.u_macro`")

  `PART_CONTROL(0)
  `PART_CONTROL(1)
  `PART_CONTROL(2)
  `PART_CONTROL(3)

  `MACRO_ENABLES(2 + 4 * PART_SIGNALS,     dut.u_ls_update.u_ls_sums0.u_macro, "u_ls_update.u_ls_sums0.u_macro")
  `MACRO_ENABLES(2 + 4 * PART_SIGNALS + 3, dut.u_ls_update.u_ls_sums1.u_macro, "u_ls_update.u_ls_sums1.u_macro")
  `MACRO_ENABLES(2 + 4 * PART_SIGNALS + 6, dut.u_ls_update.u_ls_gain.u_macro,  "u_ls_update.u_ls_gain.u_macro")

  `undef PART_CONTROL
  `undef MACRO_ENABLES

  // =========================================================================
  // Check
  // =========================================================================

  int cycle;
  bit checking;
  int first_unknown [CONTROL_COUNT];

  // Both clock phases are sampled, so that a value unknown only while the
  // clock is high is seen too.
  task automatic sample();
    for (int signal = 0; signal < CONTROL_COUNT; signal++)
      if ($isunknown(control[signal]) && first_unknown[signal] < 0)
        first_unknown[signal] = cycle;
  endtask

  always @(posedge clk)
    if (checking)
      sample();

  always @(negedge clk)
    if (checking)
      sample();

  initial begin
    int reset_cycles;
    int unknown;

    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 4;
    for (int signal = 0; signal < CONTROL_COUNT; signal++)
      first_unknown[signal] = -1;
    cycle    = 0;
    checking = 1'b0;

    // Unknown start, with the reset pin unknown too
    rst_n = 1'bx;
    repeat (UNKNOWN_CYCLES) begin
      @(negedge clk);
      cycle++;
    end

    // Reset, checked from the cycle after its assertion
    if (reset_cycles > 0) begin
      rst_n = 1'b0;
      @(negedge clk);
      cycle++;
      checking = 1'b1;
      repeat (reset_cycles - 1) begin
        @(negedge clk);
        cycle++;
      end
    end else begin
      checking = 1'b1;
    end

    rst_n = 1'b1;
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      cycle++;
    end
    checking = 1'b0;

    unknown = 0;
    for (int signal = 0; signal < CONTROL_COUNT; signal++)
      if (first_unknown[signal] >= 0) begin
        $display("RESET unknown %s from cycle %0d", control_name[signal], first_unknown[signal]);
        unknown++;
      end
    $display("RESET checked %0d control signals over %0d cycles, reset held %0d cycles", CONTROL_COUNT, cycle, reset_cycles);
    $display("reset_unknown_signals %0d", unknown);
    if (unknown == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
      $error("%0d control signals unknown after reset", unknown);
    end
    $finish;
  end

endmodule
