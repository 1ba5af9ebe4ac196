// =============================================================================
// rst_sync.sv : two-flop reset synchronizer with test bypass
// =============================================================================

module rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta     <= 1'b0;
      released <= 1'b0;
    end else begin
      meta     <= 1'b1;
      released <= meta;
    end
  end

  // In test mode the pin drives the reset tree directly, so that the tester
  // controls reset without the synchronizer's two-cycle delay.
  assign rst_n_sync = test_mode ? rst_n : released;

endmodule
