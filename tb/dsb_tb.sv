// =============================================================================
// dsb_tb.sv : self-checking testbench of the despreader bank
// =============================================================================

`timescale 1ns/1ps

module dsb_tb;

  // Sizes and limits
  localparam int STIM_DEPTH      = 1 << 19;
  localparam int EXPECT_DEPTH    = 1 << 17;
  localparam int GLOBAL_SLOTS    = 32;
  localparam int WATCHDOG_CYCLES = 5000;
  localparam int TAIL_CYCLES     = 100;
  localparam int SEARCH_DEPTH    = 64;
  localparam int DETAIL_LIMIT    = 8;
  localparam int WINDOW_BEATS    = 64;

  // =========================================================================
  // Design under test
  // =========================================================================

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        s_axis_tvalid;
  logic [31:0] s_axis_tdata;
  logic [1:0]  s_axis_tuser;
  logic        s_axis_tlast;
  logic        m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;

  dsb_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast)
  );

  // Clock
  real period_ns;
  real half_period_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    half_period_ns = period_ns / 2.0;
    forever #(half_period_ns) clk = ~clk;
  end

  // =========================================================================
  // Vectors
  // =========================================================================

  string        case_name;
  logic [31:0]  meta     [2];
  logic [39:0]  stimulus [STIM_DEPTH];
  logic [103:0] expected [EXPECT_DEPTH];
  int           stim_lines;
  int           expect_lines;

  // Symbols of each global slot, as a list through the expected entries
  int next_entry [EXPECT_DEPTH];
  int head       [GLOBAL_SLOTS];
  int tail       [GLOBAL_SLOTS];

  // Run state
  int  failures;
  int  required_left;
  int  beats;
  int  optional_seen;
  bit  reset_now;
  bit  released;
  bit  previous_valid;
  int  accept_from;
  int  last_chip_line;

  // Figures
  int  chip_interval;
  int  beat_cycle [WINDOW_BEATS];
  real symbol_interval;
  int  latency;
  bit  latency_seen;

  // =========================================================================
  // Reporting
  // =========================================================================

  function automatic string describe(logic [63:0] data, logic last);
    return $sformatf("slot %0d index %0d I %0d Q %0d last %0d (%016h)",
                     data[28:24], data[15:0], $signed(data[63:48]), $signed(data[47:32]), last, data);
  endfunction

  function automatic string describe_entry(int entry);
    return $sformatf("%s, last chip at line %0d", describe(expected[entry][63:0], expected[entry][96]),
                     expected[entry][95:64]);
  endfunction

  task automatic fail(string text);
    failures++;
    if (failures <= DETAIL_LIMIT)
      $display("CHECK FAILED %s", text);
    if (failures == DETAIL_LIMIT + 1)
      $display("CHECK further failures are counted, not shown");
  endtask

  // =========================================================================
  // Case loading
  // =========================================================================

  task automatic load_case();
    string folder;

    stim_lines   = 0;
    expect_lines = 0;
    meta[0]      = '0;
    meta[1]      = '0;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "";
      fail("no +case=NAME given");
      return;
    end

    folder = {"tests/cases/", case_name, "/"};
    $readmemh({folder, "meta.hex"}, meta);
    if ($isunknown(meta[0]) || $isunknown(meta[1]) || meta[0] == 0 || meta[0] > STIM_DEPTH || meta[1] > EXPECT_DEPTH) begin
      fail($sformatf("%smeta.hex is missing or out of range", folder));
      return;
    end

    stim_lines   = meta[0];
    expect_lines = meta[1];
    $readmemh({folder, "stim.hex"}, stimulus, 0, stim_lines - 1);
    if (expect_lines > 0)
      $readmemh({folder, "expect.hex"}, expected, 0, expect_lines - 1);

    for (int line = 0; line < stim_lines; line++)
      if ($isunknown(stimulus[line])) begin
        fail($sformatf("stim.hex line %0d is unreadable", line));
        stim_lines = 0;
        return;
      end
    for (int entry = 0; entry < expect_lines; entry++)
      if ($isunknown(expected[entry])) begin
        fail($sformatf("expect.hex line %0d is unreadable", entry));
        expect_lines = 0;
        return;
      end
  endtask

  task automatic build_lists();
    int slot;

    for (slot = 0; slot < GLOBAL_SLOTS; slot++) begin
      head[slot] = -1;
      tail[slot] = -1;
    end
    required_left = 0;

    for (int entry = 0; entry < expect_lines; entry++) begin
      slot              = expected[entry][28:24];
      next_entry[entry] = -1;
      if (tail[slot] < 0)
        head[slot] = entry;
      else
        next_entry[tail[slot]] = entry;
      tail[slot] = entry;
      if (!expected[entry][97])
        required_left++;
    end
  endtask

  // =========================================================================
  // West port
  // =========================================================================

  // The chip interval counts only beats that the port accepts: from the third
  // rising edge after the reset release, or the first in test mode.
  task automatic drive_line(int line);
    logic [39:0] word;

    word          = stimulus[line];
    rst_n         = !word[39];
    test_mode     = word[38];
    s_axis_tvalid = word[37];
    s_axis_tuser  = word[36:35];
    s_axis_tlast  = word[34];
    s_axis_tdata  = word[31:0];

    if (word[39]) begin
      reset_now      = 1'b1;
      accept_from    = STIM_DEPTH;
      last_chip_line = -1;
    end else begin
      if (reset_now) begin
        accept_from = word[38] ? line : line + 2;
        released    = 1'b1;
      end
      reset_now = 1'b0;
      if (line >= accept_from && word[37] && word[36:35] == 2'd0) begin
        if (last_chip_line >= 0 && line - last_chip_line > chip_interval)
          chip_interval = line - last_chip_line;
        last_chip_line = line;
      end
    end
  endtask

  task automatic drive_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tuser  = 2'd0;
    s_axis_tlast  = 1'b0;
    s_axis_tdata  = 32'd0;
  endtask

  // =========================================================================
  // East port
  // =========================================================================

  function automatic bit beat_matches(int entry);
    return m_axis_tdata === expected[entry][63:0] && m_axis_tlast === expected[entry][96];
  endfunction

  task automatic accept(int entry, int cycle);
    if (expected[entry][97])
      optional_seen++;
    else
      required_left--;
    if (expected[entry][98]) begin
      if (!latency_seen || cycle - int'(expected[entry][95:64]) > latency)
        latency = cycle - int'(expected[entry][95:64]);
      latency_seen = 1'b1;
    end
  endtask

  // An unmatched beat leaves the slot's list as it is. Where the beat matches
  // a later symbol of its slot, the symbols before that one count as lost.
  task automatic check_beat(int cycle);
    int slot;
    int entry;
    int probe;
    int found;

    slot  = m_axis_tdata[28:24];
    entry = head[slot];
    while (entry >= 0 && expected[entry][97] && !beat_matches(entry))
      entry = next_entry[entry];

    if (entry < 0) begin
      fail($sformatf("cycle %0d: beat for a slot with nothing left, seen %s", cycle, describe(m_axis_tdata, m_axis_tlast)));
      return;
    end

    if (beat_matches(entry)) begin
      accept(entry, cycle);
      head[slot] = next_entry[entry];
      return;
    end

    found = -1;
    probe = next_entry[entry];
    for (int step = 0; step < SEARCH_DEPTH && probe >= 0 && found < 0; step++) begin
      if (beat_matches(probe))
        found = probe;
      else
        probe = next_entry[probe];
    end

    if (found < 0) begin
      fail($sformatf("cycle %0d: expected %s, seen %s", cycle, describe_entry(entry), describe(m_axis_tdata, m_axis_tlast)));
      return;
    end

    fail($sformatf("cycle %0d: out of order or lost, expected %s, seen %s", cycle, describe_entry(entry), describe(m_axis_tdata, m_axis_tlast)));
    for (probe = entry; probe != found; probe = next_entry[probe])
      if (!expected[probe][97])
        required_left--;
    accept(found, cycle);
    head[slot] = next_entry[found];
  endtask

  task automatic sample_east(int cycle);
    real mean_interval;

    if ($isunknown(m_axis_tvalid)) begin
      fail($sformatf("cycle %0d: m_axis_tvalid is unknown", cycle));
    end else if (reset_now || !released) begin
      if (m_axis_tvalid)
        fail($sformatf("cycle %0d: m_axis_tvalid high in reset", cycle));
    end else if (m_axis_tvalid) begin
      beats++;
      if (previous_valid)
        fail($sformatf("cycle %0d: m_axis_tvalid high in two consecutive cycles", cycle));

      // Mean interval over the last WINDOW_BEATS beats
      if (beats >= WINDOW_BEATS) begin
        mean_interval = real'(cycle - beat_cycle[beats % WINDOW_BEATS]) / (WINDOW_BEATS - 1);
        if (mean_interval < symbol_interval)
          symbol_interval = mean_interval;
      end
      beat_cycle[(beats - 1) % WINDOW_BEATS] = cycle;

      if ($isunknown(m_axis_tdata) || $isunknown(m_axis_tlast))
        fail($sformatf("cycle %0d: unknown bits on a beat, tdata %h tlast %b", cycle, m_axis_tdata, m_axis_tlast));
      else
        check_beat(cycle);
    end
    previous_valid = m_axis_tvalid === 1'b1;
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  task automatic report_missing();
    int shown;

    shown = 0;
    for (int slot = 0; slot < GLOBAL_SLOTS; slot++)
      for (int entry = head[slot]; entry >= 0; entry = next_entry[entry])
        if (!expected[entry][97]) begin
          if (shown < DETAIL_LIMIT)
            $display("CHECK FAILED not seen: %s", describe_entry(entry));
          shown++;
        end
    if (shown > 0)
      fail($sformatf("%0d required symbols not seen", shown));
  endtask

  initial begin
    int cycle;
    int finish_cycle;
    bit running;

    failures        = 0;
    beats           = 0;
    optional_seen   = 0;
    reset_now       = 1'b1;
    released        = 1'b0;
    previous_valid  = 1'b0;
    accept_from     = STIM_DEPTH;
    last_chip_line  = -1;
    chip_interval   = 0;
    symbol_interval = 1.0e9;
    latency         = 0;
    latency_seen    = 1'b0;
    for (int beat = 0; beat < WINDOW_BEATS; beat++)
      beat_cycle[beat] = 0;

    // Fixed inputs
    scan_en = 1'b0;
    scan_in = 16'd0;

    load_case();
    build_lists();

    // Line 0 goes on before the first rising edge
    rst_n     = 1'b0;
    test_mode = 1'b0;
    drive_idle();
    if (stim_lines > 0)
      drive_line(0);

    // Sample at each falling edge, then drive the next line.
    // The loop ends on its condition, since Verilator loses the loop's
    // variables when a break leaves a loop that waits on an edge.
    finish_cycle = -1;
    cycle        = 0;
    running      = stim_lines > 0;
    while (running) begin
      @(negedge clk);
      cycle++;
      sample_east(cycle);
      if (cycle < stim_lines)
        drive_line(cycle);
      else
        drive_idle();

      if (cycle >= stim_lines && finish_cycle < 0 && required_left <= 0)
        finish_cycle = cycle + TAIL_CYCLES;
      if (cycle == finish_cycle)
        running = 1'b0;
      if (running && cycle >= stim_lines + WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: symbols still missing %0d cycles after the last stimulus line", WATCHDOG_CYCLES));
        running = 1'b0;
      end
    end
    if (stim_lines > 0)
      report_missing();

    // Figures
    $display("FIGURE slots_per_partition %0d", dsb_pkg::SLOTS);
    if (case_name == "full_load") begin
      if (failures == 0 && chip_interval > 0)
        $display("FIGURE chip_interval_cycles %0d", chip_interval);
      if (beats >= WINDOW_BEATS)
        $display("FIGURE symbol_interval_cycles %0.3f", symbol_interval);
    end
    if (latency_seen)
      $display("FIGURE uncontended_symbol_latency_cycles %0d", latency);

    // Verdict
    $display("case %s: %0d cycles, %0d beats, %0d of %0d symbols optional and seen, %0d failures",
             case_name, cycle, beats, optional_seen, expect_lines, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d check failures in case %s", failures, case_name);
    end
    $finish;
  end

endmodule
