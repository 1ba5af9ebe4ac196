// =============================================================================
// snap_ram.sv : 512x32 single-port snapshot memory wrapper
// =============================================================================

module snap_ram (
  input  logic        clk,
  input  logic        write_en,
  input  logic        read_en,
  input  logic [8:0]  addr,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // Every write is a whole word, so the bit mask is tied high.
  // A_DLY is tied high as the macro's datasheet asks.
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (write_en | read_en),
    .A_WEN      (write_en),
    .A_REN      (read_en),
    .A_ADDR     (addr),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (read_data),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0)
  );

endmodule
