// ============================================================================
// l2p_slice_lines.sv : pseudo-LRU and flash-resident line state
// ============================================================================
module l2p_slice_lines
  import l2p_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // ---- use by a hit -----------------------------------------------------------
  input  logic                hit_touch,
  input  logic [SET_BITS-1:0] hit_set,
  input  logic [1:0]          hit_way,

  // ---- install ----------------------------------------------------------------
  input  logic                install,
  input  logic [SET_BITS-1:0] install_set,
  input  logic [1:0]          install_way,
  input  logic                install_flash,

  // ---- flash bits of one set ------------------------------------------------
  input  logic [SET_BITS-1:0] flash_set,
  output logic [WAYS-1:0]     flash_bits,

  // ---- pseudo-LRU row for the victim choice ----------------------------------------
  input  logic [SET_BITS-1:0] lru_set,
  output logic [2:0]          lru_row
);

  logic [2:0]      lru   [SETS];
  logic [WAYS-1:0] flash [SETS];

  // Bit 0 picks the pair (1 = ways 2 and 3), bit 1 the way in the low pair and
  // bit 2 the way in the high pair. A use points every bit on its path away.
  function automatic logic [2:0] touch(input logic [2:0] state, input logic [1:0] way);
    logic [2:0] result;
    result    = state;
    result[0] = ~way[1];
    if (way[1]) begin
      result[2] = ~way[0];
    end else begin
      result[1] = ~way[0];
    end
    return result;
  endfunction

  // An install takes effect one cycle late, which keeps the fill beat's entry
  // lookup apart from the set decode. The first replay of the line reads its
  // flash bit two cycles after the install at the earliest.
  logic                installed;
  logic [SET_BITS-1:0] installed_set;
  logic [1:0]          installed_way;
  logic                installed_flash;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      installed <= 1'b0;
    end else begin
      installed <= install;
    end
  end

  always_ff @(posedge clk) begin
    installed_set   <= install_set;
    installed_way   <= install_way;
    installed_flash <= install_flash;
  end

  logic [SETS-1:0] hit_here;
  logic [SETS-1:0] install_here;
  logic [SETS-1:0] flash_here;
  logic [SETS-1:0] row_here;

  for (genvar s = 0; s < SETS; s++) begin : g_decode
    assign hit_here[s]     = hit_touch && (hit_set == SET_BITS'(s));
    assign install_here[s] = installed && (installed_set == SET_BITS'(s));
    assign flash_here[s]   = (flash_set == SET_BITS'(s));
    assign row_here[s]     = (lru_set == SET_BITS'(s));
  end

  // ---------------------------------------------------------------------------
  // Pseudo-LRU
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SETS; s++) begin
        lru[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SETS; s++) begin
        logic [2:0] state;
        state = lru[s];
        if (hit_here[s]) begin
          state = touch(state, hit_way);
        end
        if (install_here[s]) begin
          state = touch(state, installed_way);
        end
        lru[s] <= state;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Flash-resident bits
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (install_here[s] && (installed_way == 2'(w))) begin
          flash[s][w] <= installed_flash;
        end
      end
    end
  end

  always_comb begin
    flash_bits = '0;
    for (int s = 0; s < SETS; s++) begin
      flash_bits = flash_bits | (flash[s] & {WAYS{flash_here[s]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Row for the victim choice
  // ---------------------------------------------------------------------------
  always_comb begin
    lru_row = '0;
    for (int s = 0; s < SETS; s++) begin
      lru_row = lru_row | (lru[s] & {3{row_here[s]}});
    end
  end

endmodule
