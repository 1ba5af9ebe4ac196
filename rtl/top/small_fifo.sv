// =============================================================================
// small_fifo.sv : shallow gated queue with optional bypass
// =============================================================================

module small_fifo #(
  parameter int WIDTH  = 8,
  parameter int DEPTH  = 4,
  parameter bit BYPASS = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int PTR_BITS   = (DEPTH > 4) ? 3 : (DEPTH > 2) ? 2 : 1;
  localparam int COUNT_BITS = PTR_BITS + 1;

  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [COUNT_BITS-1:0] count;
  logic [WIDTH-1:0]      entry [DEPTH];
  logic                  empty;
  logic                  store;
  logic                  take;

  assign empty = (count == '0);

  // A push that meets a pop of an empty bypass queue goes straight through
  assign store = push && !(BYPASS && pop && empty);
  assign take  = pop && !empty;

  assign head_valid = !empty || (BYPASS && push);
  assign head_data  = (BYPASS && empty) ? push_data : entry[read_ptr];

  // ---------------------------------------------------------------------------
  // Pointers and count
  // ---------------------------------------------------------------------------

  function automatic logic [PTR_BITS-1:0] next_ptr(input logic [PTR_BITS-1:0] ptr);
    return (ptr == PTR_BITS'(DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (store) begin
        write_ptr <= next_ptr(write_ptr);
      end
      if (take) begin
        read_ptr <= next_ptr(read_ptr);
      end
      count <= count + COUNT_BITS'(store) - COUNT_BITS'(take);
    end
  end

  property no_overflow;
    @(posedge clk)
      (store && !take) |-> (count != COUNT_BITS'(DEPTH));
  endproperty

  assert property (no_overflow);

  // ---------------------------------------------------------------------------
  // Entries, one clock gate each
  // ---------------------------------------------------------------------------

  for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
    logic write_entry;
    logic clk_entry;

    assign write_entry = store && (write_ptr == PTR_BITS'(k));

    clock_gate u_cg_entry (
      .clk       (clk),
      .enable    (write_entry),
      .scan_en   (scan_en),
      .gated_clk (clk_entry)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge clk_entry) begin
      value <= push_data;
    end

    assign entry[k] = value;
  end

endmodule
