// =============================================================================
// pilot_probe.sv : pilot-loop and update-arrival event probe
// =============================================================================

`timescale 1ns/1ps

module pilot_probe;

  // The tail covers the drain of the last periods' data words
  localparam int STIM_DEPTH  = 1 << 19;
  localparam int TAIL_CYCLES = 3000;

  // =========================================================================
  // Design under test
  // =========================================================================

  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        s_axis_tvalid;
  logic [31:0] s_axis_tdata;
  logic [1:0]  s_axis_tuser;
  logic        s_axis_tlast;
  logic [15:0] scan_out;
  logic        m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;

  dsb_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast)
  );

  initial begin
    clk = 1'b0;
    forever #4.3475 clk = ~clk;
  end

  // Rising edge index; line i of the stimulus is sampled at edge i
  int cycle;

  initial cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // =========================================================================
  // West-port events
  // =========================================================================

  // A chip beat in the port register was sampled at the edge before, with
  // the capture chip index that the counter holds.
  always @(posedge clk) begin
    if (dut.u_in_parse.beat_chip === 1'b1)
      $display("EVENT CHIP %0d - - %0d", cycle - 1, dut.u_in_parse.chip_count);
    if (dut.u_pilot_select.pilot_valid === 1'b1)
      $display("EVENT SELECT %0d - %0d -", cycle, dut.u_pilot_select.pilot_slot);
    if (dut.u_phase_meas.residual_valid === 1'b1)
      $display("EVENT RESIDUAL %0d - - -", cycle);
  end

  // =========================================================================
  // Partition events
  // =========================================================================

  `define PART_WATCH(N) \
    part_watch #(.PART(N)) u_watch``N ( \
      .clk               (clk), \
      .cycle             (cycle), \
      .chip_valid        (dut.u_part``N.chip_valid), \
      .chip_index        (dut.u_part``N.chip_index), \
      .pilot_valid       (dut.u_part``N.pilot_valid), \
      .pilot_slot        (dut.u_part``N.pilot_slot), \
      .pilot_first       (dut.u_part``N.pilot_first), \
      .upd_valid         (dut.u_part``N.upd_valid), \
      .upd_slot          (dut.u_part``N.upd_slot), \
      .accept            (dut.u_part``N.u_ctx.accept), \
      .desc_slot         (dut.u_part``N.u_ctx.desc_slot), \
      .desc_start        (dut.u_part``N.u_ctx.desc_start), \
      .desc_periods      (dut.u_part``N.u_ctx.desc_periods), \
      .ctx_upd_valid     (dut.u_part``N.u_ctx.upd_valid), \
      .ctx_upd_slot      (dut.u_part``N.u_ctx.upd_slot), \
      .ctx_upd_set_valid (dut.u_part``N.u_ctx.upd_set_valid), \
      .lane_valid        (dut.u_part``N.lane_chip_valid), \
      .lane_slot         (dut.u_part``N.lane_chip_slot), \
      .lane_pilot        (dut.u_part``N.lane_chip_pilot), \
      .lane_field_end    (dut.u_part``N.lane_chip_field_end), \
      .read              (dut.u_part``N.u_snap.read), \
      .turn              (dut.u_part``N.u_snap.turn), \
      .read_word         (dut.u_part``N.u_snap.read_word) \
    );

  `PART_WATCH(0)
  `PART_WATCH(1)
  `PART_WATCH(2)
  `PART_WATCH(3)

  `undef PART_WATCH

  // =========================================================================
  // Stimulus
  // =========================================================================

  string       case_name;
  logic [31:0] meta     [2];
  logic [39:0] stimulus [STIM_DEPTH];
  int          stim_lines;

  task automatic drive_line(int line);
    logic [39:0] word;

    word          = stimulus[line];
    rst_n         = !word[39];
    test_mode     = word[38];
    s_axis_tvalid = word[37];
    s_axis_tuser  = word[36:35];
    s_axis_tlast  = word[34];
    s_axis_tdata  = word[31:0];
  endtask

  task automatic drive_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tuser  = 2'd0;
    s_axis_tlast  = 1'b0;
    s_axis_tdata  = 32'd0;
  endtask

  initial begin
    int line;

    if (!$value$plusargs("case=%s", case_name))
      $fatal(1, "no +case=NAME given");

    meta[0] = 'x;
    $readmemh({"tests/cases/", case_name, "/meta.hex"}, meta);
    if ($isunknown(meta[0]) || meta[0] == 0 || meta[0] > STIM_DEPTH)
      $fatal(1, "tests/cases/%s/meta.hex is missing or out of range", case_name);
    stim_lines = meta[0];
    $readmemh({"tests/cases/", case_name, "/stim.hex"}, stimulus, 0, stim_lines - 1);
    for (line = 0; line < stim_lines; line++)
      if ($isunknown(stimulus[line]))
        $fatal(1, "stim.hex line %0d is unreadable", line);

    $display("EVENT CASE 0 - - %s", case_name);
    $display("EVENT SLOTS 0 - - %0d", dsb_pkg::SLOTS);

    // Line 0 goes on before the first rising edge, each later line at the
    // falling edge before its own.
    rst_n     = 1'b0;
    test_mode = 1'b0;
    drive_idle();
    drive_line(0);
    for (line = 1; line < stim_lines + TAIL_CYCLES; line++) begin
      @(negedge clk);
      if (line < stim_lines)
        drive_line(line);
      else
        drive_idle();
    end

    @(negedge clk);
    $display("EVENT DONE %0d - - %0d", cycle, stim_lines);
    $finish;
  end

endmodule
