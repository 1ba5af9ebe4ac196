// =============================================================================
// sym_queue.sv : eight-entry symbol queue with output credits
// =============================================================================

module sym_queue
  import dsb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push_valid,
  input  logic [2:0]  push_slot,
  input  logic [12:0] push_i,
  input  logic [12:0] push_q,
  input  logic [10:0] push_index,
  input  logic        push_last,

  input  logic        take,
  output logic        sym_valid,
  output logic [2:0]  sym_slot,
  output logic [15:0] sym_i,
  output logic [15:0] sym_q,
  output logic [15:0] sym_index,
  output logic        sym_last,

  output logic        busy
);

  localparam int DEPTH = 8;
  localparam int WIDTH = 41;

  // ===========================================================================
  // Entries
  // ===========================================================================

  logic [2:0]                  write_ptr;
  logic [2:0]                  read_ptr;
  logic [3:0]                  count;
  logic [2:0]                  credits;
  logic                        launch;
  logic [WIDTH-1:0]            push_entry;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  assign push_entry = {push_last, push_index, push_q, push_i, push_slot};
  assign launch     = count != 4'd0 && credits != 3'd0;

  for (genvar position = 0; position < DEPTH; position++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (push_valid && write_ptr == 3'(position)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_entry;
    end

    assign entry[position] = entry_q;
  end

  // ===========================================================================
  // Pointers and credits
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr  <= 3'd0;
      count     <= 4'd0;
      credits   <= 3'(CREDITS);
    end else begin
      if (push_valid) begin
        write_ptr <= write_ptr + 3'd1;
      end

      if (launch) begin
        read_ptr <= read_ptr + 3'd1;
      end

      count   <= count + {3'b000, push_valid} - {3'b000, launch};
      credits <= credits + {2'b00, take} - {2'b00, launch};
    end
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  logic             out_clk;
  logic [WIDTH-1:0] head;

  assign head = entry[read_ptr];

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (launch),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= launch;
    end
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_slot  <= 3'd0;
      sym_i     <= 16'h0000;
      sym_q     <= 16'h0000;
      sym_index <= 16'h0000;
      sym_last  <= 1'b0;
    end else begin
      sym_slot  <= head[2:0];
      sym_i     <= {{3{head[15]}}, head[15:3]};
      sym_q     <= {{3{head[28]}}, head[28:16]};
      sym_index <= {5'b00000, head[39:29]};
      sym_last  <= head[40];
    end
  end

  // ===========================================================================
  // Activity
  // ===========================================================================

  assign busy = count != 4'd0 || credits != 3'(CREDITS) || sym_valid;

endmodule
