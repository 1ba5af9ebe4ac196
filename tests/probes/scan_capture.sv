// =============================================================================
// scan_capture.sv : scan load, capture at speed and unload
// =============================================================================

module scan_capture #(
  parameter int  CHAINS     = 4,
  parameter int  CYCLES     = 1470,
  parameter int  PATTERNS   = 1,
  parameter int  HELD       = 1,
  parameter int  PULSES     = 2,
  parameter real SHIFT_NS   = 40.0,
  parameter real CAPTURE_NS = 8.695
);
  logic              clk     = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [HELD-1:0]   held [1];
  logic [CHAINS-1:0] stimulus [(PATTERNS + 1) * CYCLES];
  string             unload [CHAINS];

  scan_capture_dut u_dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .held     (held[0])
  );

  // Shift load
  task automatic shift(input int load);
    for (int chain = 0; chain < CHAINS; chain++)
      unload[chain] = "";
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[load * CYCLES + cycle];
      #(SHIFT_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++)
        unload[chain] = {unload[chain], $sformatf("%b", scan_out[chain])};
      #(SHIFT_NS / 4.0) clk = 1'b1;
      #(SHIFT_NS / 2.0) clk = 1'b0;
    end
  endtask

  // Capture pulses
  task automatic capture();
    scan_in = '0;
    #(SHIFT_NS / 2.0) scan_en = 1'b0;
    #(SHIFT_NS / 2.0);
    repeat (PULSES) begin
      clk = 1'b1;
      #(CAPTURE_NS / 2.0) clk = 1'b0;
      #(CAPTURE_NS / 2.0);
    end
    #(SHIFT_NS / 2.0) scan_en = 1'b1;
    #(SHIFT_NS / 2.0);
  endtask

  // Stimulus files
  function automatic void read_file(input string plusarg, output string path);
    int handle;
    if (!$value$plusargs({plusarg, "=%s"}, path))
      $fatal(1, "scan_capture: no +%s given", plusarg);
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "scan_capture: cannot open %s", path);
    $fclose(handle);
  endfunction

  // Shift p loads pattern p and unloads the response to pattern p - 1.
  initial begin
    string path;
    read_file("stimulus", path);
    $readmemb(path, stimulus);
    read_file("held", path);
    $readmemb(path, held);

    for (int load = 0; load <= PATTERNS; load++) begin
      shift(load);
      if (load > 0)
        for (int chain = 0; chain < CHAINS; chain++)
          $display("unload %0d %0d %s", load - 1, chain, unload[chain]);
      if (load < PATTERNS)
        capture();
    end
    $display("scan_capture_done");
    $finish;
  end
endmodule
