// =============================================================================
// fe_lane.sv : chip interpolation and carrier rotation lane
// =============================================================================

module fe_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request_valid,
  input  logic [2:0]  request_slot,
  input  logic [4:0]  request_beat,
  input  logic        request_odd,
  input  logic [3:0]  request_frac,
  input  logic [7:0]  request_angle,
  input  logic        request_second,
  input  logic        request_pilot,
  input  logic        request_field_start,
  input  logic        request_field_end,
  input  logic        request_first_field,
  input  logic        request_negate,

  output logic [4:0]  window_beat,
  input  logic [31:0] window_first,
  input  logic [15:0] window_second,

  output logic        chip_valid,
  output logic [2:0]  chip_slot,
  output logic        chip_second,
  output logic        chip_pilot,
  output logic        chip_field_start,
  output logic        chip_field_end,
  output logic        chip_first_field,
  output logic        chip_negate,
  output logic [7:0]  chip_i,
  output logic [7:0]  chip_q,

  output logic        busy
);

  // Chip flags carried down the lane: second, pilot, field start, field end,
  // first field and negate
  localparam int FLAGS = 6;

  logic [FLAGS-1:0] request_flags;

  assign request_flags = {request_negate, request_first_field, request_field_end,
                          request_field_start, request_pilot, request_second};

  // Stage valids
  logic read_valid;
  logic interp_valid;
  logic mix_valid;
  logic out_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      interp_valid <= 1'b0;
      mix_valid    <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      read_valid   <= request_valid;
      interp_valid <= read_valid;
      mix_valid    <= interp_valid;
      out_valid    <= mix_valid;
    end
  end

  assign busy = read_valid || interp_valid || mix_valid || out_valid;

  // ===========================================================================
  // Window read and rotator table
  // ===========================================================================

  // Samples a and b sit in one beat for an even position, and straddle two
  // beats for an odd one.
  logic [15:0]       sample_a;
  logic [15:0]       sample_b;
  logic signed [7:0] cosine;
  logic signed [7:0] sine;

  assign window_beat = request_beat;
  assign sample_a    = request_odd ? window_first[31:16] : window_first[15:0];
  assign sample_b    = request_odd ? window_second : window_first[31:16];

  trig_rom u_trig (
    .index  (request_angle),
    .cosine (cosine),
    .sine   (sine)
  );

  logic                    read_clk;
  logic [2:0]              read_slot;
  logic [FLAGS-1:0]        read_flags;
  logic signed [7:0]       read_a_i;
  logic signed [7:0]       read_a_q;
  logic signed [8:0]       read_diff_i;
  logic signed [8:0]       read_diff_q;
  logic [3:0]              read_frac;
  logic signed [7:0]       read_cosine;
  logic signed [7:0]       read_sine;

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (request_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_slot   <= request_slot;
    read_flags  <= request_flags;
    read_a_i    <= signed'(sample_a[7:0]);
    read_a_q    <= signed'(sample_a[15:8]);
    read_diff_i <= signed'({sample_b[7], sample_b[7:0]}) - signed'({sample_a[7], sample_a[7:0]});
    read_diff_q <= signed'({sample_b[15], sample_b[15:8]}) - signed'({sample_a[15], sample_a[15:8]});
    read_frac   <= request_frac;
    read_cosine <= cosine;
    read_sine   <= sine;
  end

  // ===========================================================================
  // Interpolation
  // ===========================================================================

  logic signed [4:0]  frac_signed;
  logic signed [13:0] product_i;
  logic signed [13:0] product_q;
  logic [7:0]         sum_i;
  logic [7:0]         sum_q;

  assign frac_signed = signed'({1'b0, read_frac});
  assign product_i   = read_diff_i * frac_signed;
  assign product_q   = read_diff_q * frac_signed;
  assign sum_i       = 8'(read_a_i + (product_i >>> 4));
  assign sum_q       = 8'(read_a_q + (product_q >>> 4));

  logic              interp_clk;
  logic [2:0]        interp_slot;
  logic [FLAGS-1:0]  interp_flags;
  logic signed [7:0] interp_i;
  logic signed [7:0] interp_q;
  logic signed [7:0] interp_cosine;
  logic signed [7:0] interp_sine;

  clock_gate u_interp_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (interp_clk)
  );

  always_ff @(posedge interp_clk) begin
    interp_slot   <= read_slot;
    interp_flags  <= read_flags;
    interp_i      <= signed'(sum_i);
    interp_q      <= signed'(sum_q);
    interp_cosine <= read_cosine;
    interp_sine   <= read_sine;
  end

  // ===========================================================================
  // Carrier rotation
  // ===========================================================================

  // Products are registered, and summed with the rounding in the next stage
  logic               mix_clk;
  logic [2:0]         mix_slot;
  logic [FLAGS-1:0]   mix_flags;
  logic signed [15:0] mix_ic;
  logic signed [15:0] mix_qs;
  logic signed [15:0] mix_qc;
  logic signed [15:0] mix_is;

  clock_gate u_mix_gate (
    .clk       (clk),
    .enable    (interp_valid),
    .scan_en   (scan_en),
    .gated_clk (mix_clk)
  );

  always_ff @(posedge mix_clk) begin
    mix_slot  <= interp_slot;
    mix_flags <= interp_flags;
    mix_ic    <= interp_i * interp_cosine;
    mix_qs    <= interp_q * interp_sine;
    mix_qc    <= interp_q * interp_cosine;
    mix_is    <= interp_i * interp_sine;
  end

  // ===========================================================================
  // Rounding and saturation
  // ===========================================================================

  logic signed [16:0] rounded_i;
  logic signed [16:0] rounded_q;
  logic [7:0]         saturated_i;
  logic [7:0]         saturated_q;

  assign rounded_i = (mix_ic + mix_qs + 17'sd64) >>> 7;
  assign rounded_q = (mix_qc - mix_is + 17'sd64) >>> 7;

  always_comb begin
    if (rounded_i > 17'sd127) begin
      saturated_i = 8'h7f;
    end else if (rounded_i < -17'sd128) begin
      saturated_i = 8'h80;
    end else begin
      saturated_i = rounded_i[7:0];
    end
  end

  always_comb begin
    if (rounded_q > 17'sd127) begin
      saturated_q = 8'h7f;
    end else if (rounded_q < -17'sd128) begin
      saturated_q = 8'h80;
    end else begin
      saturated_q = rounded_q[7:0];
    end
  end

  logic             out_clk;
  logic [2:0]       out_slot;
  logic [FLAGS-1:0] out_flags;
  logic [7:0]       out_i;
  logic [7:0]       out_q;

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (mix_valid),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_slot  <= mix_slot;
    out_flags <= mix_flags;
    out_i     <= saturated_i;
    out_q     <= saturated_q;
  end

  assign chip_valid       = out_valid;
  assign chip_slot        = out_slot;
  assign chip_second      = out_flags[0];
  assign chip_pilot       = out_flags[1];
  assign chip_field_start = out_flags[2];
  assign chip_field_end   = out_flags[3];
  assign chip_first_field = out_flags[4];
  assign chip_negate      = out_flags[5];
  assign chip_i           = out_i;
  assign chip_q           = out_q;

endmodule
