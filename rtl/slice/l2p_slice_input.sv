// ============================================================================
// l2p_slice_input.sv : slice input queue and request credits
// ============================================================================
module l2p_slice_input
  import l2p_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ---- request pins -------------------------------------------------------
  input  logic        req_valid,
  input  logic        req_update,
  input  logic [3:0]  req_ns,
  input  logic [9:0]  req_tag,
  input  logic [34:0] req_page,
  input  logic [31:0] req_ppa,
  output logic        req_credit,

  // ---- queue head -----------------------------------------------------------
  output logic        head_valid,
  output logic        head_update,
  output logic [3:0]  head_ns,
  output logic [9:0]  head_tag,
  output logic [34:0] head_page,
  output logic [31:0] head_ppa,
  input  logic        pop
);

  // The head register is one of the SLICE_REQ_DEPTH places, the queue behind
  // it holds the rest.
  localparam int DEPTH       = SLICE_REQ_DEPTH - 1;
  localparam int POINTER     = $clog2(DEPTH);
  localparam int ENTRY_WIDTH = 1 + NS_BITS + TAG_BITS + PAGE_BITS + PPA_BITS;

  logic [ENTRY_WIDTH-1:0] entry [DEPTH];
  logic [ENTRY_WIDTH-1:0] arriving;
  logic [ENTRY_WIDTH-1:0] oldest;
  logic [ENTRY_WIDTH-1:0] head;
  logic [POINTER-1:0]     write_pointer;
  logic [POINTER-1:0]     read_pointer;
  logic [POINTER:0]       count;
  logic                   head_free;
  logic                   from_queue;
  logic                   from_pins;
  logic                   push;

  function automatic logic [POINTER-1:0] step(input logic [POINTER-1:0] pointer);
    return (pointer == POINTER'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign arriving = {req_update, req_ns, req_tag, req_page, req_ppa};

  // ---------------------------------------------------------------------------
  // Queue behind the head, written straight from the pins
  // ---------------------------------------------------------------------------
  // Every place is gated on its own. The pins load the place that the write
  // pointer names in every request cycle, and the pointer only moves when
  // the request stays in the queue rather than going to the head.
  for (genvar i = 0; i < DEPTH; i++) begin : g_place
    logic                   place_clk;
    logic [ENTRY_WIDTH-1:0] held;

    l2p_clock_gate u_gate (
      .clk       (clk),
      .enable    (req_valid && (write_pointer == POINTER'(i))),
      .scan_en   (scan_en),
      .gated_clk (place_clk)
    );

    always_ff @(posedge place_clk) begin
      held <= arriving;
    end

    assign entry[i] = held;
  end

  always_comb begin
    oldest = '0;
    for (int i = 0; i < DEPTH; i++) begin
      oldest = oldest | (entry[i] & {ENTRY_WIDTH{read_pointer == POINTER'(i)}});
    end
  end

  // ---------------------------------------------------------------------------
  // Head register
  // ---------------------------------------------------------------------------
  // Both possible next heads are formed before the admission decision, which
  // arrives late and only steers the last 2:1 select.
  logic [ENTRY_WIDTH-1:0] next_after_pop;
  logic [ENTRY_WIDTH-1:0] next_after_hold;

  assign head_free       = !head_valid || pop;
  assign from_queue      = head_free && (count != '0);
  assign from_pins       = head_free && (count == '0) && req_valid;
  assign push            = req_valid && !from_pins;
  assign next_after_pop  = (count != '0) ? oldest : arriving;
  assign next_after_hold = head_valid ? head : next_after_pop;

  always_ff @(posedge clk) begin
    head <= pop ? next_after_pop : next_after_hold;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      req_credit    <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= from_queue || from_pins;
      end
      if (push) begin
        write_pointer <= step(write_pointer);
      end
      if (from_queue) begin
        read_pointer <= step(read_pointer);
      end
      count      <= count + (POINTER+1)'(push) - (POINTER+1)'(from_queue);
      req_credit <= pop;
    end
  end

  assign {head_update, head_ns, head_tag, head_page, head_ppa} = head;

endmodule
