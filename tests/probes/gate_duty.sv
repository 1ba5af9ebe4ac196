// =============================================================================
// gate_duty.sv : clock-gate duty of every gate over a case
// =============================================================================

`timescale 1ns/1ps

package gate_duty_pkg;

  bit measuring;

endpackage

// Bound into every clock_gate. Counts the rising edges at the gate's clock
// input and at its output while the window is open.
module gate_meter (
  input logic clk,
  input logic gated_clk
);

  longint input_edges;
  longint output_edges;

  initial begin
    input_edges  = 0;
    output_edges = 0;
  end

  always @(posedge clk)
    if (gate_duty_pkg::measuring)
      input_edges <= input_edges + 1;

  always @(posedge gated_clk)
    if (gate_duty_pkg::measuring)
      output_edges <= output_edges + 1;

  final
    $display("GATE %m %0d %0d", input_edges, output_edges);

endmodule

bind clock_gate gate_meter u_meter (
  .clk       (clk),
  .gated_clk (gated_clk)
);

module gate_duty;

  localparam int STIM_DEPTH = 1 << 19;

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

  // =========================================================================
  // Window
  // =========================================================================

  // The window opens at the first rising edge with reset released and
  // closes after the last stimulus line.
  longint window_cycles;
  longint east_beats;

  initial begin
    window_cycles = 0;
    east_beats    = 0;
  end

  always @(posedge clk) begin
    if (gate_duty_pkg::measuring)
      window_cycles <= window_cycles + 1;
    if (gate_duty_pkg::measuring && m_axis_tvalid === 1'b1)
      east_beats <= east_beats + 1;
  end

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

  initial begin
    int line;

    gate_duty_pkg::measuring = 1'b0;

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

    // Line 0 goes on before the first rising edge, each later line at the
    // falling edge before its own.
    rst_n         = 1'b0;
    test_mode     = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser  = 2'd0;
    s_axis_tlast  = 1'b0;
    s_axis_tdata  = 32'd0;
    drive_line(0);
    for (line = 1; line < stim_lines; line++) begin
      @(negedge clk);
      drive_line(line);
      if (rst_n === 1'b1)
        gate_duty_pkg::measuring = 1'b1;
    end

    @(negedge clk);
    gate_duty_pkg::measuring = 1'b0;
    $display("CASE %s", case_name);
    $display("WINDOW %0d", window_cycles);
    $display("EAST %0d", east_beats);
    $finish;
  end

endmodule
