// =============================================================================
// scan_cells.sv : clock-gate cell model for netlist runs
// =============================================================================

// The cell models written from the Liberty views leave out the clock gate,
// whose function the views give only as a state table.
module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);
  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
