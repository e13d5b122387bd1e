// ============================================================================
// l2p_fifo.sv : small register FIFO for spine queues
// ============================================================================
module l2p_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head_data
);

  localparam int PTR_BITS   = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [PTR_BITS-1:0] LAST = PTR_BITS'(DEPTH - 1);

  logic [WIDTH-1:0]      storage [DEPTH];
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [COUNT_BITS-1:0] count;

  // ---- pointers and count -------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      empty     <= 1'b1;
    end else begin
      empty <= (count == COUNT_BITS'(pop && !push)) && !push;
      if (push) begin
        write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == LAST) ? '0 : read_ptr + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // ---- storage, one clock gate for each entry -----------------------------
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    l2p_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_ptr == PTR_BITS'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign storage[i] = value;
  end

  assign head_data = storage[read_ptr];

endmodule
