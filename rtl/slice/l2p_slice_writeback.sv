// ============================================================================
// l2p_slice_writeback.sv : write-back queue and forwarding sources
// ============================================================================
module l2p_slice_writeback
  import l2p_pkg::*;
#(
  parameter  int WALK_DEPTH = 8,
  localparam int ENTRY_BITS = $clog2(WALK_DEPTH)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // ---- merged word from the response stage ------------------------------------
  input  logic                  push,
  input  logic                  push_write,
  input  logic [SET_BITS-1:0]   push_set,
  input  logic [1:0]            push_way,
  input  logic [1:0]            push_word,
  input  logic [3:0]            push_ns,
  input  logic [LINE_BITS-1:0]  push_line,
  input  logic [127:0]          push_data,
  input  logic                  push_replay,
  input  logic [ENTRY_BITS-1:0] push_entry,

  // ---- cancel by a fill's first beat --------------------------------------------
  input  logic                  cancel,
  input  logic [SET_BITS-1:0]   cancel_set,
  input  logic [1:0]            cancel_way,

  // ---- data SRAM write ------------------------------------------------------------
  output logic                  write_request,
  output logic [1:0]            write_way,
  output logic [7:0]            write_address,
  output logic [127:0]          write_data,
  input  logic                  write_grant,
  output logic                  popped,

  // ---- forwarding: line and word before edge 4, way after ---------------------------
  input  logic [3:0]            probe_ns,
  input  logic [LINE_BITS-1:0]  probe_line,
  input  logic [1:0]            probe_word,
  input  logic [1:0]            forward_way,
  output logic                  forward_hit,
  output logic [127:0]          forward_data,

  // ---- state ------------------------------------------------------------------------
  output logic [WALK_DEPTH-1:0] entry_busy,
  output logic                  empty
);

  localparam int DEPTH = 3;

  typedef struct packed {
    logic [SET_BITS-1:0]   set;
    logic [1:0]            way;
    logic [1:0]            word;
    logic [3:0]            ns;
    logic [LINE_BITS-1:0]  line;
    logic                  replay;
    logic [ENTRY_BITS-1:0] entry;
  } source_t;

  // A place holds its word from push to pop in a circular order. The write
  // flag lives apart, since a fill's first beat clears it in place. The head
  // pointer is one-hot because it selects the 128-bit write-back word.
  localparam int SOURCE_WIDTH = $bits(source_t);

  logic [DEPTH-1:0]        valid;
  logic [DEPTH-1:0]        write;
  logic [SOURCE_WIDTH-1:0] source [DEPTH];
  logic [127:0]            data   [DEPTH];
  logic [DEPTH-1:0]        cancel_here;
  logic [DEPTH-1:0]        line_here;
  logic [DEPTH-1:0]        way_here;
  logic [DEPTH-1:0]        replay_here;
  logic [ENTRY_BITS-1:0]   entry_here [DEPTH];
  logic [DEPTH-1:0] head;
  logic [1:0]       tail;

  source_t          last_source;
  logic [127:0]     last_data;

  logic [DEPTH-1:0] at_head;
  logic [DEPTH-1:0] at_tail;
  source_t          incoming;
  logic             pop;
  source_t          head_source;

  function automatic logic [1:0] step(input logic [1:0] pointer);
    return (pointer == 2'(DEPTH - 1)) ? 2'd0 : pointer + 1'b1;
  endfunction

  for (genvar i = 0; i < DEPTH; i++) begin : g_place
    logic         place_clk;
    source_t      held_source;
    logic [127:0] held_data;

    assign at_head[i] = head[i];
    assign at_tail[i] = (tail == 2'(i));

    l2p_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && at_tail[i]),
      .scan_en   (scan_en),
      .gated_clk (place_clk)
    );

    always_ff @(posedge place_clk) begin
      held_source <= incoming;
      held_data   <= push_data;
    end

    assign source[i]      = held_source;
    assign data[i]        = held_data;
    assign cancel_here[i] = cancel && (held_source.set == cancel_set) && (held_source.way == cancel_way);
    assign line_here[i]   = same_line(held_source);
    assign way_here[i]    = (held_source.way == forward_way);
    assign replay_here[i] = held_source.replay;
    assign entry_here[i]  = held_source.entry;
  end

  // ---------------------------------------------------------------------------
  // Head
  // ---------------------------------------------------------------------------
  // A cancelled word leaves without a write, since its way now belongs to the
  // line being filled. It stays a forwarding source until it leaves.
  logic [SOURCE_WIDTH-1:0] head_bits;

  always_comb begin
    head_bits  = '0;
    write_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_bits  = head_bits | (source[i] & {SOURCE_WIDTH{at_head[i]}});
      write_data = write_data | (data[i] & {128{at_head[i]}});
    end
  end

  assign head_source = head_bits;

  assign write_request = ((valid & write & at_head) != '0);
  assign write_way     = head_source.way;
  assign write_address = {head_source.set, head_source.word};
  assign pop           = ((valid & at_head) != '0) && (!write_request || write_grant);
  assign popped        = pop;
  assign empty         = (valid == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      head  <= DEPTH'(1);
      tail  <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && at_tail[i]) begin
          valid[i] <= 1'b1;
        end else if (pop && at_head[i]) begin
          valid[i] <= 1'b0;
        end
      end
      if (push) begin
        tail <= step(tail);
      end
      if (pop) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && at_tail[i]) begin
        write[i] <= push_write && !(cancel && (push_set == cancel_set) && (push_way == cancel_way));
      end else if (cancel_here[i]) begin
        write[i] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Last word written
  // ---------------------------------------------------------------------------
  logic last_clk;

  l2p_clock_gate u_last_gate (
    .clk       (clk),
    .enable    (write_grant),
    .scan_en   (scan_en),
    .gated_clk (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_source <= head_source;
    last_data   <= write_data;
  end

  // ---------------------------------------------------------------------------
  // Forwarding, youngest source first
  // ---------------------------------------------------------------------------
  // Sources match on the line as well as the place, so a cancelled word never
  // reaches a request that read the way after the new line took it. The line
  // and word are compared a cycle early, against the sources as they will
  // stand at edge 4, and only the way is left for the response stage.
  function automatic logic same_line(input source_t candidate);
    return (candidate.ns == probe_ns) && (candidate.line == probe_line) &&
           (candidate.word == probe_word);
  endfunction

  logic [DEPTH-1:0] line_match;
  logic             last_line_match;
  logic [DEPTH-1:0] matching;
  logic [DEPTH-1:0] chosen;
  logic             last_matching;

  assign incoming = {push_set, push_way, push_word, push_ns, push_line, push_replay, push_entry};

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && at_tail[i]) begin
        line_match[i] <= same_line(incoming);
      end else begin
        line_match[i] <= valid[i] && !(pop && at_head[i]) && line_here[i];
      end
    end
    // Only the request at edge 3 in the grant cycle read the word before it
    // landed, since no read takes the slot while a write-back waits. Later
    // requests read the SRAM, whose way a refill of the same line after a
    // failed write-through may already have rewritten with the host copy.
    last_line_match <= write_grant && same_line(head_source);
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_match
    assign matching[i] = line_match[i] && way_here[i];
  end

  assign last_matching = last_line_match && (last_source.way == forward_way);

  // the place just below the tail is the youngest
  always_comb begin
    chosen = '0;
    for (int age = 0; age < DEPTH; age++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (matching[i] && head[(i + DEPTH - age) % DEPTH]) begin
          chosen = '0;
          chosen[i] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    forward_hit  = (matching != '0) || last_matching;
    forward_data = (matching != '0) ? '0 : last_data;
    for (int i = 0; i < DEPTH; i++) begin
      forward_data = forward_data | (data[i] & {128{chosen[i]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Walk entries with a replayed word still queued
  // ---------------------------------------------------------------------------
  always_comb begin
    entry_busy = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (valid[i] && replay_here[i]) begin
        entry_busy[entry_here[i]] = 1'b1;
      end
    end
  end

endmodule
