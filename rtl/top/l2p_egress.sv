// ============================================================================
// l2p_egress.sv : response queues, merge and south output register
// ============================================================================
module l2p_egress
  import l2p_pkg::*;
#(
  parameter int MALFORMED_DEPTH = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // ---- slice responses, edge 6 --------------------------------------------
  input  logic [3:0]        slice_valid,
  input  logic [3:0][47:0]  slice_data,
  output logic [3:0]        slice_credit,

  // ---- malformed requests from the ingress --------------------------------
  input  logic              malformed_valid,
  input  logic [9:0]        malformed_tag,
  output logic              malformed_credit,

  // ---- south responses ----------------------------------------------------
  output logic              rsp_valid,
  input  logic              rsp_ready,
  output logic [47:0]       rsp_data
);

  localparam int SOURCES = 5;

  logic [3:0]              stage_valid;
  logic [3:0][47:0]        stage_data;
  logic                    stage_malformed_valid;
  logic [9:0]              stage_malformed_tag;

  logic [SOURCES-1:0]      queue_empty;
  logic [SOURCES-1:0]      queue_push;
  logic [SOURCES-1:0]      queue_pop;
  logic [3:0][47:0]        queue_head;
  logic [9:0]              malformed_head;

  logic [SOURCES-1:0]      candidate_valid;
  logic [SOURCES-1:0][47:0] candidate_data;
  logic [SOURCES-1:0]      grant;
  logic [SOURCES-1:0]      taken;
  logic                    space;
  logic                    send;
  logic [47:0]             merged;

  logic                    out_free;
  logic                    spare_valid;
  logic [47:0]             spare_data;

  logic [SOURCES-1:0]      credit_south;
  logic [SOURCES-1:0]      credit_middle;

  // ---- edge 7, mid-spine or matching stage --------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid           <= 4'b0;
      stage_malformed_valid <= 1'b0;
    end else begin
      stage_valid           <= slice_valid;
      stage_malformed_valid <= malformed_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_data          <= slice_data;
    stage_malformed_tag <= malformed_tag;
  end

  // ---- one queue for each source ------------------------------------------
  // Each slice queue is a head register with a FIFO behind it, twelve places
  // in all. The merge reads only registers. A response that wins the merge
  // while its queue is empty goes straight to the output register, so an
  // uncontended hit spends one cycle here.
  logic [3:0]       head_valid;
  logic [3:0][47:0] head_data;

  for (genvar s = 0; s < 4; s++) begin : g_queue
    logic head_taken;
    logic head_refill;

    assign candidate_valid[s] = head_valid[s] || stage_valid[s];
    assign candidate_data[s]  = head_valid[s] ? head_data[s] : stage_data[s];
    assign head_taken         = taken[s] && head_valid[s];

    // the head takes the FIFO's oldest entry, else the stage, when it is free
    assign head_refill   = !head_valid[s] || head_taken;
    assign queue_pop[s]  = head_refill && !queue_empty[s];
    assign queue_push[s] = stage_valid[s] && !(taken[s] && !head_valid[s])
                           && !(head_refill && queue_empty[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[s] <= 1'b0;
      end else if (head_refill) begin
        head_valid[s] <= !queue_empty[s] || (stage_valid[s] && !(taken[s] && !head_valid[s]));
      end
    end

    always_ff @(posedge clk) begin
      if (head_refill) begin
        head_data[s] <= queue_empty[s] ? stage_data[s] : queue_head[s];
      end
    end

    l2p_fifo #(
      .WIDTH (RSP_BITS),
      .DEPTH (RSP_QUEUE_DEPTH - 1)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (queue_push[s]),
      .push_data (stage_data[s]),
      .pop       (queue_pop[s]),
      .empty     (queue_empty[s]),
      .head_data (queue_head[s])
    );
  end

  assign queue_pop[4]       = taken[4] && !queue_empty[4];
  assign queue_push[4]      = stage_malformed_valid && !(taken[4] && queue_empty[4]);
  assign candidate_valid[4] = stage_malformed_valid || !queue_empty[4];
  assign candidate_data[4]  = {(queue_empty[4] ? stage_malformed_tag : malformed_head), 32'b0, ST_MALFORMED};

  l2p_fifo #(
    .WIDTH (TAG_BITS),
    .DEPTH (MALFORMED_DEPTH)
  ) u_malformed_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (queue_push[4]),
    .push_data (stage_malformed_tag),
    .pop       (queue_pop[4]),
    .empty     (queue_empty[4]),
    .head_data (malformed_head)
  );

  // ---- merge --------------------------------------------------------------
  assign space = !spare_valid;
  assign send  = space && (candidate_valid != '0);
  assign taken = grant & {SOURCES{space}};

  l2p_rr_arbiter #(
    .COUNT (SOURCES)
  ) u_merge (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (candidate_valid),
    .advance (space),
    .grant   (grant)
  );

  always_comb begin
    merged = '0;
    for (int i = 0; i < SOURCES; i++) begin
      merged = merged | (candidate_data[i] & {48{grant[i]}});
    end
  end

  // ---- edge 8, output and skid registers ----------------------------------
  assign out_free = !rsp_valid || rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_free) begin
      rsp_valid   <= spare_valid || send;
      spare_valid <= 1'b0;
    end else if (send) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      rsp_data <= spare_valid ? spare_data : merged;
    end
  end

  // The spare register follows the merge while it is free, which keeps
  // rsp_ready off its load enable.
  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_data <= merged;
    end
  end

  // ---- credits up the spine -----------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_south  <= '0;
      credit_middle <= '0;
    end else begin
      credit_south  <= taken;
      credit_middle <= credit_south;
    end
  end

  assign slice_credit     = credit_middle[3:0];
  assign malformed_credit = credit_middle[4];

endmodule
