// =============================================================================
// scan_shift.sv : scan shift of a pseudo-random sequence through every chain
// =============================================================================

module scan_shift #(
  parameter int  CHAINS    = 4,
  parameter real PERIOD_NS = 40.0
);
  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  int                cycles;
  logic [14:0]       sequence_state [CHAINS];
  string             in_bits [CHAINS];
  string             out_bits [CHAINS];

  `SCAN_DUT u_dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // One maximal-length sequence a chain, each from its own start state
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 2000;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sequence_state[chain] = 15'(chain * 2467 + 1);
      in_bits[chain]        = "";
      out_bits[chain]       = "";
    end

    // The bit after n rising edges is read and the bit for edge n + 1 is
    // driven at the falling edge between them.
    repeat (cycles) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        out_bits[chain] = {out_bits[chain], $sformatf("%b", scan_out[chain])};
        scan_in[chain]  = sequence_state[chain][0];
        in_bits[chain]  = {in_bits[chain], $sformatf("%b", scan_in[chain])};
        sequence_state[chain] = {sequence_state[chain][0] ^ sequence_state[chain][1], sequence_state[chain][14:1]};
      end
    end

    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_in_bits %0d %s", chain, in_bits[chain]);
      $display("scan_out_bits %0d %s", chain, out_bits[chain]);
    end
    $finish;
  end
endmodule
