// ============================================================================
// l2p_slice_park.sv : parked records and parked update pages
// ============================================================================
module l2p_slice_park
  import l2p_pkg::*;
#(
  parameter  int WALK_DEPTH  = 8,
  localparam int ENTRY_BITS  = $clog2(WALK_DEPTH),
  localparam int WORDS       = 2 * WALK_DEPTH,
  localparam int WORD_BITS   = $clog2(WORDS),
  localparam int RECORD_BITS = WORD_BITS + 1 + 4 + TAG_BITS
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // ---- records ----------------------------------------------------------------
  input  logic                    record_write,
  input  logic [ENTRY_BITS-1:0]   record_write_entry,
  input  logic [3:0]              record_write_slot,
  input  logic [RECORD_BITS-1:0]  record_write_data,
  input  logic [WALK_DEPTH-1:0]   record_read_pick,
  input  logic [3:0]              record_read_head [WALK_DEPTH],
  output logic [RECORD_BITS-1:0]  record_read_data,

  // ---- update pages -------------------------------------------------------------
  output logic                    word_available,
  output logic [WORD_BITS-1:0]    word_free_index,
  input  logic                    word_reserve,
  input  logic                    word_write,
  input  logic                    word_unreserve,
  input  logic [WORD_BITS-1:0]    word_write_index,
  input  logic [31:0]             word_write_data,
  input  logic                    word_release,
  input  logic [WORD_BITS-1:0]    word_read_index,
  output logic [31:0]             word_read_data
);

  localparam int SLOTS = 16;

  // ---------------------------------------------------------------------------
  // Record banks, one clock gate per record
  // ---------------------------------------------------------------------------
  // Every entry presents its own head record from registers, so the replay
  // choice only drives the last select. Reads use one-hot AND-OR terms, which
  // map onto AO cells far more cheaply than a tree of 2:1 multiplexers.
  logic [RECORD_BITS-1:0] record     [WALK_DEPTH][SLOTS];
  logic [RECORD_BITS-1:0] entry_head [WALK_DEPTH];
  logic [SLOTS-1:0]       write_slot;
  logic [WALK_DEPTH-1:0]  write_entry;

  for (genvar j = 0; j < SLOTS; j++) begin : g_slot_select
    assign write_slot[j] = (record_write_slot == 4'(j));
  end

  for (genvar i = 0; i < WALK_DEPTH; i++) begin : g_entry
    logic [SLOTS-1:0] read_slot;

    assign write_entry[i] = record_write && (record_write_entry == ENTRY_BITS'(i));

    for (genvar j = 0; j < SLOTS; j++) begin : g_read_slot
      assign read_slot[j] = (record_read_head[i] == 4'(j));
    end

    for (genvar j = 0; j < SLOTS; j++) begin : g_slot
      logic                   slot_clk;
      logic [RECORD_BITS-1:0] held;

      l2p_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_entry[i] && write_slot[j]),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        held <= record_write_data;
      end

      assign record[i][j] = held;
    end

    always_comb begin
      entry_head[i] = '0;
      for (int j = 0; j < SLOTS; j++) begin
        entry_head[i] = entry_head[i] | (record[i][j] & {RECORD_BITS{read_slot[j]}});
      end
    end
  end

  always_comb begin
    record_read_data = '0;
    for (int i = 0; i < WALK_DEPTH; i++) begin
      record_read_data = record_read_data | (entry_head[i] & {RECORD_BITS{record_read_pick[i]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Update page store
  // ---------------------------------------------------------------------------
  logic [31:0]      word [WORDS];
  logic [WORDS-1:0] word_used;
  logic [WORDS-1:0] word_selected;

  for (genvar k = 0; k < WORDS; k++) begin : g_word
    logic        word_clk;
    logic [31:0] held;

    l2p_clock_gate u_gate (
      .clk       (clk),
      .enable    (word_write && (word_write_index == WORD_BITS'(k))),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      held <= word_write_data;
    end

    assign word[k]          = held;
    assign word_selected[k] = (word_read_index == WORD_BITS'(k));
  end

  always_comb begin
    word_read_data = '0;
    for (int k = 0; k < WORDS; k++) begin
      word_read_data = word_read_data | (word[k] & {32{word_selected[k]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Page reservation
  // ---------------------------------------------------------------------------
  // A page is taken before edge 3 by every update that may park, and given
  // back at edge 4 if the update did not park, or when its replay reads it.
  always_comb begin
    word_free_index = '0;
    for (int k = WORDS - 1; k >= 0; k--) begin
      if (!word_used[k]) begin
        word_free_index = WORD_BITS'(k);
      end
    end
  end

  assign word_available = (word_used != '1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_used <= '0;
    end else begin
      for (int k = 0; k < WORDS; k++) begin
        if (word_reserve && (word_free_index == WORD_BITS'(k))) begin
          word_used[k] <= 1'b1;
        end else if ((word_unreserve && (word_write_index == WORD_BITS'(k))) ||
                     (word_release && (word_read_index == WORD_BITS'(k)))) begin
          word_used[k] <= 1'b0;
        end
      end
    end
  end

endmodule
