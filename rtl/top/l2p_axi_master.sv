// ============================================================================
// l2p_axi_master.sv : AXI4 master shared by the slices and directory
// ============================================================================
module l2p_axi_master
  import l2p_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // ---- line fetches from the slice ports ----------------------------------
  input  logic [3:0]        ar_valid,
  input  logic [3:0][4:0]   ar_id,
  input  logic [3:0][41:0]  ar_line,
  output logic [3:0]        ar_credit,

  // ---- directory fetches --------------------------------------------------
  input  logic              dir_ar_valid,
  input  logic [1:0]        dir_ar_entry,
  input  logic [43:0]       dir_ar_beat,
  output logic              dir_ar_pop,

  // ---- write-through from the slice ports ---------------------------------
  input  logic [3:0]        wt_valid,
  input  logic [3:0][45:0]  wt_word,
  input  logic [3:0][31:0]  wt_data,
  output logic [3:0]        wt_credit,

  // ---- R beats at the die centre ------------------------------------------
  output logic [3:0]        fill_valid,
  output logic [4:0]        fill_id,
  output logic [127:0]      fill_data,
  output logic              fill_error,
  output logic              fill_last,
  output logic              dir_fill_valid,

  // ---- B at the die centre ------------------------------------------------
  output logic [3:0]        wt_done_valid,
  output logic              wt_done_error,

  // ---- AXI4 master --------------------------------------------------------
  output logic [7:0]        m_axi_arid,
  output logic [47:0]       m_axi_araddr,
  output logic [7:0]        m_axi_arlen,
  output logic [2:0]        m_axi_arsize,
  output logic [1:0]        m_axi_arburst,
  output logic              m_axi_arvalid,
  input  logic              m_axi_arready,
  input  logic [7:0]        m_axi_rid,
  input  logic [127:0]      m_axi_rdata,
  input  logic [1:0]        m_axi_rresp,
  input  logic              m_axi_rlast,
  input  logic              m_axi_rvalid,
  output logic              m_axi_rready,
  output logic [7:0]        m_axi_awid,
  output logic [47:0]       m_axi_awaddr,
  output logic [7:0]        m_axi_awlen,
  output logic [2:0]        m_axi_awsize,
  output logic [1:0]        m_axi_awburst,
  output logic              m_axi_awvalid,
  input  logic              m_axi_awready,
  output logic [127:0]      m_axi_wdata,
  output logic [15:0]       m_axi_wstrb,
  output logic              m_axi_wlast,
  output logic              m_axi_wvalid,
  input  logic              m_axi_wready,
  input  logic [7:0]        m_axi_bid,
  input  logic [1:0]        m_axi_bresp,
  input  logic              m_axi_bvalid,
  output logic              m_axi_bready
);

  localparam int AR_BITS = 5 + 42;
  localparam int WT_BITS = 46 + 32;

  // ==========================================================================
  // Queues at the die centre
  // ==========================================================================
  logic [3:0]               ar_queue_empty;
  logic [3:0][AR_BITS-1:0]  ar_queue_head;
  logic [3:0]               ar_queue_pop;
  logic [3:0]               wt_queue_empty;
  logic [3:0][WT_BITS-1:0]  wt_queue_head;
  logic [3:0]               wt_queue_pop;

  for (genvar s = 0; s < 4; s++) begin : g_queue
    l2p_fifo #(
      .WIDTH (AR_BITS),
      .DEPTH (SPINE_QUEUE_DEPTH)
    ) u_ar_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (ar_valid[s]),
      .push_data ({ar_id[s], ar_line[s]}),
      .pop       (ar_queue_pop[s]),
      .empty     (ar_queue_empty[s]),
      .head_data (ar_queue_head[s])
    );

    l2p_fifo #(
      .WIDTH (WT_BITS),
      .DEPTH (SPINE_QUEUE_DEPTH)
    ) u_wt_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (wt_valid[s]),
      .push_data ({wt_word[s], wt_data[s]}),
      .pop       (wt_queue_pop[s]),
      .empty     (wt_queue_empty[s]),
      .head_data (wt_queue_head[s])
    );
  end

  // ---- credits back to the slice ports ------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_credit <= 4'b0;
      wt_credit <= 4'b0;
    end else begin
      ar_credit <= ar_queue_pop;
      wt_credit <= wt_queue_pop;
    end
  end

  // ==========================================================================
  // AR from the slices and the directory
  // ==========================================================================
  // The arbiter fills a two-entry stage beside the output register. ARREADY
  // then only moves the stage head into the output register, which reloads in
  // the cycle that ARREADY takes its content, so an address is never presented
  // twice.
  localparam int AR_STAGE_BITS = 8 + 44 + 1;
  localparam int WT_STAGE_BITS = 2 + 46 + 32;

  logic [4:0]               ar_request;
  logic [4:0]               ar_grant;
  logic                     ar_room;
  logic                     ar_push;
  logic                     ar_pop;
  logic                     ar_load;
  logic [1:0]               ar_count;
  logic [1:0]               ar_count_next;
  logic                     ar_stage_empty;
  logic [AR_STAGE_BITS-1:0] ar_stage_head;
  logic [7:0]               ar_next_id;
  logic [43:0]              ar_next_beat;
  logic                     ar_next_line;
  logic                     ar_line_q;
  logic [43:0]              ar_beat_q;

  // The winner waits in a select register at the die centre, so that the
  // round-robin and the word select stay local and only registers cross the
  // spine to the stage.
  logic                     ar_select_valid;
  logic [AR_STAGE_BITS-1:0] ar_select;
  logic                     ar_select_load;

  assign ar_request     = {dir_ar_valid, ~ar_queue_empty};
  assign ar_push        = ar_room && ar_select_valid;
  assign ar_select_load = !ar_select_valid || ar_push;

  l2p_rr_arbiter #(
    .COUNT (5)
  ) u_ar_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (ar_request),
    .advance (ar_select_load),
    .grant   (ar_grant)
  );

  assign ar_queue_pop = ar_grant[3:0] & {4{ar_select_load}};
  assign dir_ar_pop   = ar_grant[4] && ar_select_load;

  logic [1:0]         ar_slice;
  logic [AR_BITS-1:0] ar_head;

  always_comb begin
    ar_slice = '0;
    for (int s = 0; s < 4; s++) begin
      if (ar_grant[s]) begin
        ar_slice = 2'(s);
      end
    end
  end

  assign ar_head      = ar_queue_head[ar_slice];
  assign ar_next_line = !ar_grant[4];
  assign ar_next_id   = ar_next_line ? {1'b0, ar_slice, ar_head[AR_BITS-1 -: 5]} : {SRC_DIRECTORY, 3'b0, dir_ar_entry};
  assign ar_next_beat = ar_next_line ? {ar_head[41:0], 2'b00} : dir_ar_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_select_valid <= 1'b0;
    end else if (ar_select_load) begin
      ar_select_valid <= (ar_request != 5'b0);
    end
  end

  always_ff @(posedge clk) begin
    if (ar_select_load) begin
      ar_select <= {ar_next_id, ar_next_beat, ar_next_line};
    end
  end

  l2p_fifo #(
    .WIDTH (AR_STAGE_BITS),
    .DEPTH (2)
  ) u_ar_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (ar_push),
    .push_data (ar_select),
    .pop       (ar_pop),
    .empty     (ar_stage_empty),
    .head_data (ar_stage_head)
  );

  assign ar_load       = !m_axi_arvalid || m_axi_arready;
  assign ar_pop        = ar_load && !ar_stage_empty;
  assign ar_count_next = ar_count + {1'b0, ar_push} - {1'b0, ar_pop};

  // Room for one more next cycle, written out by count so that ARREADY
  // passes through as few cells as possible
  logic ar_room_next;

  assign ar_room_next = (ar_count == 2'd0) || ((ar_count == 2'd1) && !(ar_push && !ar_pop))
                        || ((ar_count == 2'd2) && ar_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_count      <= 2'd0;
      ar_room       <= 1'b0;
      m_axi_arvalid <= 1'b0;
    end else begin
      ar_count <= ar_count_next;
      ar_room  <= ar_room_next;
      if (ar_load) begin
        m_axi_arvalid <= !ar_stage_empty;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      {m_axi_arid, ar_beat_q, ar_line_q} <= ar_stage_head;
    end
  end

  assign m_axi_araddr  = {ar_beat_q, 4'b0};
  assign m_axi_arlen   = {6'b0, ar_line_q, ar_line_q};
  assign m_axi_arsize  = 3'd4;
  assign m_axi_arburst = 2'b01;

  // ==========================================================================
  // AW and W, one AWID for each slice
  // ==========================================================================
  // Same arrangement as AR. AW and W load together, when both are free.
  logic [3:0]               wt_grant;
  logic                     wt_room;
  logic                     wt_push;
  logic                     wt_pop;
  logic                     aw_free;
  logic                     w_free;
  logic                     wt_load;
  logic [1:0]               wt_count;
  logic [1:0]               wt_count_next;
  logic                     wt_stage_empty;
  logic [WT_STAGE_BITS-1:0] wt_stage_head;
  logic [1:0]               wt_slice;
  logic [WT_BITS-1:0]       wt_head;
  logic [1:0]               aw_slice;
  logic [45:0]              aw_word;
  logic [31:0]              w_data;
  logic [45:0]              aw_word_q;
  logic [31:0]              w_data_q;

  assign wt_push = wt_room && (wt_queue_empty != 4'hF);

  l2p_rr_arbiter #(
    .COUNT (4)
  ) u_wt_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (~wt_queue_empty),
    .advance (wt_room),
    .grant   (wt_grant)
  );

  assign wt_queue_pop = wt_grant & {4{wt_room}};

  always_comb begin
    wt_slice = '0;
    for (int s = 0; s < 4; s++) begin
      if (wt_grant[s]) begin
        wt_slice = 2'(s);
      end
    end
  end

  assign wt_head = wt_queue_head[wt_slice];

  l2p_fifo #(
    .WIDTH (WT_STAGE_BITS),
    .DEPTH (2)
  ) u_wt_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (wt_push),
    .push_data ({wt_slice, wt_head}),
    .pop       (wt_pop),
    .empty     (wt_stage_empty),
    .head_data (wt_stage_head)
  );

  assign aw_free       = !m_axi_awvalid || m_axi_awready;
  assign w_free        = !m_axi_wvalid || m_axi_wready;
  assign wt_load       = aw_free && w_free;
  assign wt_pop        = wt_load && !wt_stage_empty;
  assign wt_count_next = wt_count + {1'b0, wt_push} - {1'b0, wt_pop};

  logic wt_room_next;

  assign wt_room_next = (wt_count == 2'd0) || ((wt_count == 2'd1) && !(wt_push && !wt_pop))
                        || ((wt_count == 2'd2) && wt_pop);
  assign {aw_slice, aw_word, w_data} = wt_stage_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wt_count      <= 2'd0;
      wt_room       <= 1'b0;
      m_axi_awvalid <= 1'b0;
      m_axi_wvalid  <= 1'b0;
    end else begin
      wt_count <= wt_count_next;
      wt_room  <= wt_room_next;
      if (wt_pop) begin
        m_axi_awvalid <= 1'b1;
      end else if (m_axi_awready) begin
        m_axi_awvalid <= 1'b0;
      end
      if (wt_pop) begin
        m_axi_wvalid <= 1'b1;
      end else if (m_axi_wready) begin
        m_axi_wvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wt_pop) begin
      m_axi_awid  <= {1'b0, aw_slice, 5'b0};
      aw_word_q   <= aw_word;
      w_data_q    <= w_data;
      m_axi_wstrb <= 16'h000F << {aw_word[1:0], 2'b00};
    end
  end

  assign m_axi_awaddr  = {aw_word_q, 2'b00};
  assign m_axi_awlen   = 8'd0;
  assign m_axi_awsize  = 3'd2;
  assign m_axi_awburst = 2'b01;
  assign m_axi_wdata   = {4{w_data_q}};
  assign m_axi_wlast   = 1'b1;

  // ==========================================================================
  // R routing by ID
  // ==========================================================================
  logic         r_valid_q;
  logic [7:0]   r_id_q;
  logic [127:0] r_data_q;
  logic         r_error_q;
  logic         r_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_rready <= 1'b0;
      m_axi_bready <= 1'b0;
      r_valid_q    <= 1'b0;
    end else begin
      m_axi_rready <= 1'b1;
      m_axi_bready <= 1'b1;
      r_valid_q    <= m_axi_rvalid && m_axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    r_id_q    <= m_axi_rid;
    r_data_q  <= m_axi_rdata;
    r_error_q <= m_axi_rresp[1];
    r_last_q  <= m_axi_rlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid     <= 4'b0;
      dir_fill_valid <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        fill_valid[s] <= r_valid_q && (r_id_q[7:5] == 3'(s));
      end
      dir_fill_valid <= r_valid_q && (r_id_q[7:5] == SRC_DIRECTORY);
    end
  end

  always_ff @(posedge clk) begin
    fill_id    <= r_id_q[4:0];
    fill_data  <= r_data_q;
    fill_error <= r_error_q;
    fill_last  <= r_last_q;
  end

  // ==========================================================================
  // B routing by ID
  // ==========================================================================
  logic       b_valid_q;
  logic [2:0] b_source_q;
  logic       b_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid_q     <= 1'b0;
      wt_done_valid <= 4'b0;
    end else begin
      b_valid_q <= m_axi_bvalid && m_axi_bready;
      for (int s = 0; s < 4; s++) begin
        wt_done_valid[s] <= b_valid_q && (b_source_q == 3'(s));
      end
    end
  end

  // Response bit 0 and the walk bits of BID carry nothing for the master
  logic unused_bits;
  assign unused_bits = ^{m_axi_rresp[0], m_axi_bresp[0], m_axi_bid[4:0]};

  always_ff @(posedge clk) begin
    b_source_q    <= m_axi_bid[7:5];
    b_error_q     <= m_axi_bresp[1];
    wt_done_error <= b_error_q;
  end

endmodule
