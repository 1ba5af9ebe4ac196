// =============================================================================
// fe_window.sv : capture history of the last 32 chip beats
// =============================================================================

module fe_window
  import dsb_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             beat_valid,
  input  logic             beat_write,
  input  logic [15:0]      beat_index,
  input  logic [31:0]      beat_data,
  output logic [15:0]      latest_beat,

  input  logic [1:0][4:0]  read_beat,
  output logic [1:0][31:0] read_first,
  output logic [1:0][15:0] read_second
);

  // ===========================================================================
  // Beat entries
  // ===========================================================================

  // Entries are cleared at reset, so that a packet starting within the first
  // beats after reset interpolates from zero samples instead of unknowns.
  // A group gate of eight entries sits in front of the entry gates, so that
  // only a quarter of them see the clock.
  localparam int GROUP_BEATS = 8;
  localparam int GROUPS      = WINDOW_BEATS / GROUP_BEATS;

  logic [WINDOW_BEATS-1:0][31:0] entry;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic group_clk;

    clock_gate u_group_gate (
      .clk       (clk),
      .enable    (beat_write && beat_index[4:3] == 2'(group)),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    for (genvar beat = 0; beat < GROUP_BEATS; beat++) begin : g_entry
      logic        entry_clk;
      logic [31:0] entry_q;

      clock_gate u_gate (
        .clk       (group_clk),
        .enable    (beat_index[2:0] == 3'(beat)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_q <= '0;
        end else begin
          entry_q <= beat_data;
        end
      end

      assign entry[GROUP_BEATS * group + beat] = entry_q;
    end
  end

  // ===========================================================================
  // Newest beat index
  // ===========================================================================

  // The index restarts at zero after reset, so the register starts one
  // below it.
  logic        index_clk;
  logic [15:0] written_beat;

  clock_gate u_index_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      written_beat <= 16'hffff;
    end else begin
      written_beat <= beat_index;
    end
  end

  // A lane turn that starts next cycle already sees this cycle's write
  assign latest_beat = beat_valid ? beat_index : written_beat;

  // ===========================================================================
  // Lane read ports
  // ===========================================================================

  for (genvar lane = 0; lane < 2; lane++) begin : g_read
    assign read_first[lane]  = entry[read_beat[lane]];
    assign read_second[lane] = entry[read_beat[lane] + 5'd1][15:0];
  end

endmodule
