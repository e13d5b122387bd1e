// ============================================================================
// l2p_slice_inval.sv : tag invalidation pass over the 64 sets
// ============================================================================
module l2p_slice_inval
  import l2p_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  start,
  input  logic                  by_ns,
  input  logic [3:0]            ns,
  output logic                  busy,

  // ---- tag SRAM ports, owned while busy -------------------------------------------
  output logic [WAYS-1:0]       tag_enable,
  output logic [WAYS-1:0]       tag_write,
  output logic [SET_BITS-1:0]   tag_set,
  input  logic [STORED_TAG-1:0] tag_read [WAYS]
);

  logic                running;
  logic                scoped;
  logic [3:0]          scope_ns;
  logic                write_phase;
  logic [SET_BITS-1:0] set;
  logic                last_set;

  // A pass by namespace reads a set and clears the matching ways in the next
  // cycle. A full pass clears every way of one set in each cycle.

  assign last_set = (set == SET_BITS'(SETS - 1)) && (!scoped || write_phase);
  assign busy     = running;
  assign tag_set  = set;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (!scoped) begin
        tag_enable[w] = running;
        tag_write[w]  = running;
      end else if (!write_phase) begin
        tag_enable[w] = running;
        tag_write[w]  = 1'b0;
      end else begin
        tag_enable[w] = running && tag_read[w][27] && (tag_read[w][26:23] == scope_ns);
        tag_write[w]  = tag_enable[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      scoped      <= 1'b0;
      scope_ns    <= '0;
      write_phase <= 1'b0;
      set         <= '0;
    end else if (!running) begin
      if (start) begin
        running     <= 1'b1;
        scoped      <= by_ns;
        scope_ns    <= ns;
        write_phase <= 1'b0;
        set         <= '0;
      end
    end else begin
      if (last_set) begin
        running <= 1'b0;
      end
      if (scoped) begin
        write_phase <= !write_phase;
      end
      if (!scoped || write_phase) begin
        set <= set + 1'b1;
      end
    end
  end

endmodule
