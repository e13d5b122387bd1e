// ============================================================================
// l2p_top.sv : map walker top level, four slices around the spine
// ============================================================================
module l2p_top
  import l2p_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 hclk,
  input  logic                 hresetn,

  // ---- test ---------------------------------------------------------------
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [21:0]          scan_in,
  output logic [21:0]          scan_out,

  // ---- north requests -----------------------------------------------------
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [95:0]          req_data,

  // ---- south responses ----------------------------------------------------
  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [47:0]          rsp_data,

  // ---- AXI4 master, read address ------------------------------------------
  output logic [7:0]           m_axi_arid,
  output logic [47:0]          m_axi_araddr,
  output logic [7:0]           m_axi_arlen,
  output logic [2:0]           m_axi_arsize,
  output logic [1:0]           m_axi_arburst,
  output logic                 m_axi_arvalid,
  input  logic                 m_axi_arready,

  // ---- AXI4 master, read data ---------------------------------------------
  input  logic [7:0]           m_axi_rid,
  input  logic [127:0]         m_axi_rdata,
  input  logic [1:0]           m_axi_rresp,
  input  logic                 m_axi_rlast,
  input  logic                 m_axi_rvalid,
  output logic                 m_axi_rready,

  // ---- AXI4 master, write address -----------------------------------------
  output logic [7:0]           m_axi_awid,
  output logic [47:0]          m_axi_awaddr,
  output logic [7:0]           m_axi_awlen,
  output logic [2:0]           m_axi_awsize,
  output logic [1:0]           m_axi_awburst,
  output logic                 m_axi_awvalid,
  input  logic                 m_axi_awready,

  // ---- AXI4 master, write data --------------------------------------------
  output logic [127:0]         m_axi_wdata,
  output logic [15:0]          m_axi_wstrb,
  output logic                 m_axi_wlast,
  output logic                 m_axi_wvalid,
  input  logic                 m_axi_wready,

  // ---- AXI4 master, write response ----------------------------------------
  input  logic [7:0]           m_axi_bid,
  input  logic [1:0]           m_axi_bresp,
  input  logic                 m_axi_bvalid,
  output logic                 m_axi_bready,

  // ---- AHB-Lite slave, fabric clock ---------------------------------------
  input  logic                 ahb_sel,
  input  logic [11:0]          ahb_addr,
  input  logic [1:0]           ahb_trans,
  input  logic                 ahb_write,
  input  logic [2:0]           ahb_size,
  input  logic [31:0]          ahb_wdata,
  input  logic                 ahb_ready,
  output logic                 ahb_readyout,
  output logic [31:0]          ahb_rdata,
  output logic                 ahb_resp
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_rst_n;

  l2p_reset_sync u_reset_sync (
    .clk         (clk),
    .test_mode   (test_mode),
    .reset_in_n  (rst_n),
    .reset_out_n (core_rst_n)
  );

  // ---- south edge port gate ---------------------------------------------------
  // rsp_valid is gated by a synchronizer of its own beside the egress, so the
  // gate does not wait for the north synchronizer's output to cross the die.
  logic south_rst_n;

  l2p_reset_sync u_reset_sync_south (
    .clk         (clk),
    .test_mode   (test_mode),
    .reset_in_n  (rst_n),
    .reset_out_n (south_rst_n)
  );

  // ---- reset registers near each slice and unit ----------------------------
  // Each slice and each large unit has its own reset register, kept apart in
  // synthesis, so that no single reset tree spans the die. They release one
  // cycle after the synchronizer, all in the same cycle.
  logic [3:0] slice_rst_n;
  logic       ingress_rst_n;
  logic       egress_rst_n;
  logic       dir_rst_n;
  logic       axi_rst_n;
  logic       control_rst_n;

  for (genvar s = 0; s < 4; s++) begin : g_slice_reset
    logic value;

    (* keep *)
    always_ff @(posedge clk) begin
      value <= core_rst_n;
    end

    assign slice_rst_n[s] = value;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    ingress_rst_n <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    egress_rst_n <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    dir_rst_n <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    axi_rst_n <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    control_rst_n <= core_rst_n;
  end

  // ---- handshake outputs gated by the core reset ---------------------------
  // The synchronizer asserts at once, so these fall in the cycle in which rst_n
  // falls, ahead of the units' own reset registers.
  logic ingress_ready;
  logic egress_valid;
  logic axi_arvalid;
  logic axi_rready;
  logic axi_awvalid;
  logic axi_wvalid;
  logic axi_bready;

  assign req_ready     = ingress_ready && core_rst_n;
  assign rsp_valid     = egress_valid && south_rst_n;
  assign m_axi_arvalid = axi_arvalid && core_rst_n;
  assign m_axi_rready  = axi_rready && core_rst_n;
  assign m_axi_awvalid = axi_awvalid && core_rst_n;
  assign m_axi_wvalid  = axi_wvalid && core_rst_n;
  assign m_axi_bready  = axi_bready && core_rst_n;

  // ==========================================================================
  // Slice pins
  // ==========================================================================
  logic [3:0]        slice_req_credit;
  logic [3:0]        slice_rsp_valid;
  logic [3:0][47:0]  slice_rsp_data;
  logic [3:0]        slice_rsp_credit;
  logic [3:0]        slice_dir_req_valid;
  logic [3:0][5:0]   slice_dir_req_id;
  logic [3:0][3:0]   slice_dir_req_ns;
  logic [3:0][19:0]  slice_dir_req_segment;
  logic [3:0]        slice_dir_req_credit;
  logic [3:0]        slice_ar_valid;
  logic [3:0][4:0]   slice_ar_id;
  logic [3:0][41:0]  slice_ar_addr;
  logic [3:0]        slice_ar_credit;
  logic [3:0]        slice_wt_valid;
  logic [3:0][45:0]  slice_wt_addr;
  logic [3:0][31:0]  slice_wt_data;
  logic [3:0]        slice_wt_credit;
  logic [3:0]        slice_wt_done_valid;
  logic [3:0]        slice_wt_done_error;
  logic [3:0]        slice_inval_start;
  logic [3:0]        slice_inval_by_ns;
  logic [3:0][3:0]   slice_inval_ns;
  logic [3:0]        slice_inval_busy;
  logic [3:0]        slice_idle;
  logic [3:0]        slice_evt_fill_error;
  logic [3:0]        slice_evt_wt_error;

  // ---- shared centre registers that drive every slice ---------------------
  logic [3:0]        request_valid;
  logic              request_update;
  logic [3:0]        request_ns;
  logic [9:0]        request_tag;
  logic [34:0]       request_page;
  logic [31:0]       request_ppa;
  logic [3:0]        dir_rsp_valid;
  logic [5:0]        dir_rsp_id;
  logic [1:0]        dir_rsp_status;
  logic              dir_rsp_flash;
  logic [30:0]       dir_rsp_base;
  logic [3:0]        fill_valid;
  logic [4:0]        fill_id;
  logic [127:0]      fill_data;
  logic              fill_error;
  logic              fill_last;

  // ==========================================================================
  // Slices
  // ==========================================================================
  l2p_slice u_slice_nw (
    .clk             (clk),
    .rst_n           (slice_rst_n[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .req_valid       (request_valid[0]),
    .req_update      (request_update),
    .req_ns          (request_ns),
    .req_tag         (request_tag),
    .req_page        (request_page),
    .req_ppa         (request_ppa),
    .req_credit      (slice_req_credit[0]),
    .rsp_valid       (slice_rsp_valid[0]),
    .rsp_data        (slice_rsp_data[0]),
    .rsp_credit      (slice_rsp_credit[0]),
    .dir_req_valid   (slice_dir_req_valid[0]),
    .dir_req_id      (slice_dir_req_id[0]),
    .dir_req_ns      (slice_dir_req_ns[0]),
    .dir_req_segment (slice_dir_req_segment[0]),
    .dir_req_credit  (slice_dir_req_credit[0]),
    .dir_rsp_valid   (dir_rsp_valid[0]),
    .dir_rsp_id      (dir_rsp_id),
    .dir_rsp_status  (dir_rsp_status),
    .dir_rsp_flash   (dir_rsp_flash),
    .dir_rsp_base    (dir_rsp_base),
    .ar_valid        (slice_ar_valid[0]),
    .ar_id           (slice_ar_id[0]),
    .ar_addr         (slice_ar_addr[0]),
    .ar_credit       (slice_ar_credit[0]),
    .fill_valid      (fill_valid[0]),
    .fill_id         (fill_id),
    .fill_data       (fill_data),
    .fill_error      (fill_error),
    .fill_last       (fill_last),
    .wt_valid        (slice_wt_valid[0]),
    .wt_addr         (slice_wt_addr[0]),
    .wt_data         (slice_wt_data[0]),
    .wt_credit       (slice_wt_credit[0]),
    .wt_done_valid   (slice_wt_done_valid[0]),
    .wt_done_error   (slice_wt_done_error[0]),
    .inval_start     (slice_inval_start[0]),
    .inval_by_ns     (slice_inval_by_ns[0]),
    .inval_ns        (slice_inval_ns[0]),
    .inval_busy      (slice_inval_busy[0]),
    .idle            (slice_idle[0]),
    .evt_fill_error  (slice_evt_fill_error[0]),
    .evt_wt_error    (slice_evt_wt_error[0])
  );

  l2p_slice u_slice_ne (
    .clk             (clk),
    .rst_n           (slice_rst_n[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .req_valid       (request_valid[1]),
    .req_update      (request_update),
    .req_ns          (request_ns),
    .req_tag         (request_tag),
    .req_page        (request_page),
    .req_ppa         (request_ppa),
    .req_credit      (slice_req_credit[1]),
    .rsp_valid       (slice_rsp_valid[1]),
    .rsp_data        (slice_rsp_data[1]),
    .rsp_credit      (slice_rsp_credit[1]),
    .dir_req_valid   (slice_dir_req_valid[1]),
    .dir_req_id      (slice_dir_req_id[1]),
    .dir_req_ns      (slice_dir_req_ns[1]),
    .dir_req_segment (slice_dir_req_segment[1]),
    .dir_req_credit  (slice_dir_req_credit[1]),
    .dir_rsp_valid   (dir_rsp_valid[1]),
    .dir_rsp_id      (dir_rsp_id),
    .dir_rsp_status  (dir_rsp_status),
    .dir_rsp_flash   (dir_rsp_flash),
    .dir_rsp_base    (dir_rsp_base),
    .ar_valid        (slice_ar_valid[1]),
    .ar_id           (slice_ar_id[1]),
    .ar_addr         (slice_ar_addr[1]),
    .ar_credit       (slice_ar_credit[1]),
    .fill_valid      (fill_valid[1]),
    .fill_id         (fill_id),
    .fill_data       (fill_data),
    .fill_error      (fill_error),
    .fill_last       (fill_last),
    .wt_valid        (slice_wt_valid[1]),
    .wt_addr         (slice_wt_addr[1]),
    .wt_data         (slice_wt_data[1]),
    .wt_credit       (slice_wt_credit[1]),
    .wt_done_valid   (slice_wt_done_valid[1]),
    .wt_done_error   (slice_wt_done_error[1]),
    .inval_start     (slice_inval_start[1]),
    .inval_by_ns     (slice_inval_by_ns[1]),
    .inval_ns        (slice_inval_ns[1]),
    .inval_busy      (slice_inval_busy[1]),
    .idle            (slice_idle[1]),
    .evt_fill_error  (slice_evt_fill_error[1]),
    .evt_wt_error    (slice_evt_wt_error[1])
  );

  l2p_slice u_slice_sw (
    .clk             (clk),
    .rst_n           (slice_rst_n[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .req_valid       (request_valid[2]),
    .req_update      (request_update),
    .req_ns          (request_ns),
    .req_tag         (request_tag),
    .req_page        (request_page),
    .req_ppa         (request_ppa),
    .req_credit      (slice_req_credit[2]),
    .rsp_valid       (slice_rsp_valid[2]),
    .rsp_data        (slice_rsp_data[2]),
    .rsp_credit      (slice_rsp_credit[2]),
    .dir_req_valid   (slice_dir_req_valid[2]),
    .dir_req_id      (slice_dir_req_id[2]),
    .dir_req_ns      (slice_dir_req_ns[2]),
    .dir_req_segment (slice_dir_req_segment[2]),
    .dir_req_credit  (slice_dir_req_credit[2]),
    .dir_rsp_valid   (dir_rsp_valid[2]),
    .dir_rsp_id      (dir_rsp_id),
    .dir_rsp_status  (dir_rsp_status),
    .dir_rsp_flash   (dir_rsp_flash),
    .dir_rsp_base    (dir_rsp_base),
    .ar_valid        (slice_ar_valid[2]),
    .ar_id           (slice_ar_id[2]),
    .ar_addr         (slice_ar_addr[2]),
    .ar_credit       (slice_ar_credit[2]),
    .fill_valid      (fill_valid[2]),
    .fill_id         (fill_id),
    .fill_data       (fill_data),
    .fill_error      (fill_error),
    .fill_last       (fill_last),
    .wt_valid        (slice_wt_valid[2]),
    .wt_addr         (slice_wt_addr[2]),
    .wt_data         (slice_wt_data[2]),
    .wt_credit       (slice_wt_credit[2]),
    .wt_done_valid   (slice_wt_done_valid[2]),
    .wt_done_error   (slice_wt_done_error[2]),
    .inval_start     (slice_inval_start[2]),
    .inval_by_ns     (slice_inval_by_ns[2]),
    .inval_ns        (slice_inval_ns[2]),
    .inval_busy      (slice_inval_busy[2]),
    .idle            (slice_idle[2]),
    .evt_fill_error  (slice_evt_fill_error[2]),
    .evt_wt_error    (slice_evt_wt_error[2])
  );

  l2p_slice u_slice_se (
    .clk             (clk),
    .rst_n           (slice_rst_n[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .req_valid       (request_valid[3]),
    .req_update      (request_update),
    .req_ns          (request_ns),
    .req_tag         (request_tag),
    .req_page        (request_page),
    .req_ppa         (request_ppa),
    .req_credit      (slice_req_credit[3]),
    .rsp_valid       (slice_rsp_valid[3]),
    .rsp_data        (slice_rsp_data[3]),
    .rsp_credit      (slice_rsp_credit[3]),
    .dir_req_valid   (slice_dir_req_valid[3]),
    .dir_req_id      (slice_dir_req_id[3]),
    .dir_req_ns      (slice_dir_req_ns[3]),
    .dir_req_segment (slice_dir_req_segment[3]),
    .dir_req_credit  (slice_dir_req_credit[3]),
    .dir_rsp_valid   (dir_rsp_valid[3]),
    .dir_rsp_id      (dir_rsp_id),
    .dir_rsp_status  (dir_rsp_status),
    .dir_rsp_flash   (dir_rsp_flash),
    .dir_rsp_base    (dir_rsp_base),
    .ar_valid        (slice_ar_valid[3]),
    .ar_id           (slice_ar_id[3]),
    .ar_addr         (slice_ar_addr[3]),
    .ar_credit       (slice_ar_credit[3]),
    .fill_valid      (fill_valid[3]),
    .fill_id         (fill_id),
    .fill_data       (fill_data),
    .fill_error      (fill_error),
    .fill_last       (fill_last),
    .wt_valid        (slice_wt_valid[3]),
    .wt_addr         (slice_wt_addr[3]),
    .wt_data         (slice_wt_data[3]),
    .wt_credit       (slice_wt_credit[3]),
    .wt_done_valid   (slice_wt_done_valid[3]),
    .wt_done_error   (slice_wt_done_error[3]),
    .inval_start     (slice_inval_start[3]),
    .inval_by_ns     (slice_inval_by_ns[3]),
    .inval_ns        (slice_inval_ns[3]),
    .inval_busy      (slice_inval_busy[3]),
    .idle            (slice_idle[3]),
    .evt_fill_error  (slice_evt_fill_error[3]),
    .evt_wt_error    (slice_evt_wt_error[3])
  );

  // Top-level chains are stitched by the flow
  assign scan_out[21:16] = 6'b0;

  // ==========================================================================
  // Spine registers beside each slice
  // ==========================================================================
  logic [3:0]        port_rsp_valid;
  logic [3:0][47:0]  port_rsp_data;
  logic [3:0]        port_dir_req_valid;
  logic [3:0][5:0]   port_dir_req_id;
  logic [3:0][3:0]   port_dir_req_ns;
  logic [3:0][19:0]  port_dir_req_segment;
  logic [3:0]        port_ar_valid;
  logic [3:0][4:0]   port_ar_id;
  logic [3:0][41:0]  port_ar_addr;
  logic [3:0]        port_wt_valid;
  logic [3:0][45:0]  port_wt_addr;
  logic [3:0][31:0]  port_wt_data;
  logic [3:0]        port_req_credit;
  logic [3:0]        port_inval_busy;
  logic [3:0]        port_idle;
  logic [3:0]        port_evt_fill_error;
  logic [3:0]        port_evt_wt_error;

  logic [3:0]        rsp_credit;
  logic [3:0]        dir_req_credit;
  logic [3:0]        ar_credit;
  logic [3:0]        wt_credit;
  logic [3:0]        wt_done_valid;
  logic              wt_done_error;
  logic              inval_start;
  logic              inval_by_ns;
  logic [3:0]        inval_ns;

  for (genvar s = 0; s < 4; s++) begin : g_port
    l2p_slice_port u_port (
      .clk                   (clk),
      .rst_n                 (slice_rst_n[s]),
      .slice_rsp_valid       (slice_rsp_valid[s]),
      .slice_rsp_data        (slice_rsp_data[s]),
      .slice_dir_req_valid   (slice_dir_req_valid[s]),
      .slice_dir_req_id      (slice_dir_req_id[s]),
      .slice_dir_req_ns      (slice_dir_req_ns[s]),
      .slice_dir_req_segment (slice_dir_req_segment[s]),
      .slice_ar_valid        (slice_ar_valid[s]),
      .slice_ar_id           (slice_ar_id[s]),
      .slice_ar_addr         (slice_ar_addr[s]),
      .slice_wt_valid        (slice_wt_valid[s]),
      .slice_wt_addr         (slice_wt_addr[s]),
      .slice_wt_data         (slice_wt_data[s]),
      .slice_req_credit      (slice_req_credit[s]),
      .slice_inval_busy      (slice_inval_busy[s]),
      .slice_idle            (slice_idle[s]),
      .slice_evt_fill_error  (slice_evt_fill_error[s]),
      .slice_evt_wt_error    (slice_evt_wt_error[s]),
      .rsp_valid             (port_rsp_valid[s]),
      .rsp_data              (port_rsp_data[s]),
      .dir_req_valid         (port_dir_req_valid[s]),
      .dir_req_id            (port_dir_req_id[s]),
      .dir_req_ns            (port_dir_req_ns[s]),
      .dir_req_segment       (port_dir_req_segment[s]),
      .ar_valid              (port_ar_valid[s]),
      .ar_id                 (port_ar_id[s]),
      .ar_addr               (port_ar_addr[s]),
      .wt_valid              (port_wt_valid[s]),
      .wt_addr               (port_wt_addr[s]),
      .wt_data               (port_wt_data[s]),
      .req_credit            (port_req_credit[s]),
      .inval_busy            (port_inval_busy[s]),
      .idle                  (port_idle[s]),
      .evt_fill_error        (port_evt_fill_error[s]),
      .evt_wt_error          (port_evt_wt_error[s]),
      .rsp_credit            (rsp_credit[s]),
      .dir_req_credit        (dir_req_credit[s]),
      .ar_credit             (ar_credit[s]),
      .wt_credit             (wt_credit[s]),
      .wt_done_valid         (wt_done_valid[s]),
      .wt_done_error         (wt_done_error),
      .inval_start           (inval_start),
      .inval_by_ns           (inval_by_ns),
      .inval_ns              (inval_ns),
      .slice_rsp_credit      (slice_rsp_credit[s]),
      .slice_dir_req_credit  (slice_dir_req_credit[s]),
      .slice_ar_credit       (slice_ar_credit[s]),
      .slice_wt_credit       (slice_wt_credit[s]),
      .slice_wt_done_valid   (slice_wt_done_valid[s]),
      .slice_wt_done_error   (slice_wt_done_error[s]),
      .slice_inval_start     (slice_inval_start[s]),
      .slice_inval_by_ns     (slice_inval_by_ns[s]),
      .slice_inval_ns        (slice_inval_ns[s])
    );
  end

  // ==========================================================================
  // Ingress
  // ==========================================================================
  localparam int MALFORMED_DEPTH = 2;

  logic accept_enable;
  logic ingress_idle;
  logic malformed_valid;
  logic malformed_credit;

  l2p_ingress #(
    .MALFORMED_DEPTH (MALFORMED_DEPTH)
  ) u_ingress (
    .clk              (clk),
    .rst_n            (ingress_rst_n),
    .accept_enable    (accept_enable),
    .req_valid        (req_valid),
    .req_ready        (ingress_ready),
    .req_data         (req_data),
    .slice_valid      (request_valid),
    .slice_update     (request_update),
    .slice_ns         (request_ns),
    .slice_tag        (request_tag),
    .slice_page       (request_page),
    .slice_ppa        (request_ppa),
    .slice_credit     (port_req_credit),
    .malformed_valid  (malformed_valid),
    .malformed_credit (malformed_credit),
    .idle             (ingress_idle)
  );

  // ==========================================================================
  // Egress
  // ==========================================================================
  l2p_egress #(
    .MALFORMED_DEPTH (MALFORMED_DEPTH)
  ) u_egress (
    .clk              (clk),
    .rst_n            (egress_rst_n),
    .scan_en          (scan_en),
    .slice_valid      (port_rsp_valid),
    .slice_data       (port_rsp_data),
    .slice_credit     (rsp_credit),
    .malformed_valid  (malformed_valid),
    .malformed_tag    (request_tag),
    .malformed_credit (malformed_credit),
    .rsp_valid        (egress_valid),
    .rsp_ready        (rsp_ready),
    .rsp_data         (rsp_data)
  );

  // ==========================================================================
  // Directory cache
  // ==========================================================================
  logic [15:0][31:0] dir_base;
  logic [30:0]       flash_base;
  logic              dir_ar_valid;
  logic [1:0]        dir_ar_entry;
  logic [43:0]       dir_ar_beat;
  logic              dir_ar_pop;
  logic              dir_fill_valid;
  logic              dir_pass_busy;
  logic              dir_idle;
  logic              dir_fetch_error;

  l2p_dir_cache u_dir_cache (
    .clk             (clk),
    .rst_n           (dir_rst_n),
    .scan_en         (scan_en),
    .req_valid       (port_dir_req_valid),
    .req_id          (port_dir_req_id),
    .req_ns          (port_dir_req_ns),
    .req_segment     (port_dir_req_segment),
    .req_credit      (dir_req_credit),
    .rsp_valid       (dir_rsp_valid),
    .rsp_id          (dir_rsp_id),
    .rsp_status      (dir_rsp_status),
    .rsp_flash       (dir_rsp_flash),
    .rsp_base        (dir_rsp_base),
    .dir_base        (dir_base),
    .flash_base      (flash_base),
    .ar_valid        (dir_ar_valid),
    .ar_entry        (dir_ar_entry),
    .ar_addr         (dir_ar_beat),
    .ar_pop          (dir_ar_pop),
    .fetch_valid     (dir_fill_valid),
    .fetch_entry     (fill_id[1:0]),
    .fetch_data      (fill_data),
    .fetch_error     (fill_error),
    .pass_start      (inval_start),
    .pass_by_ns      (inval_by_ns),
    .pass_ns         (inval_ns),
    .pass_busy       (dir_pass_busy),
    .idle            (dir_idle),
    .evt_fetch_error (dir_fetch_error)
  );

  // ==========================================================================
  // AXI4 master
  // ==========================================================================
  l2p_axi_master u_axi_master (
    .clk            (clk),
    .rst_n          (axi_rst_n),
    .scan_en        (scan_en),
    .ar_valid       (port_ar_valid),
    .ar_id          (port_ar_id),
    .ar_line        (port_ar_addr),
    .ar_credit      (ar_credit),
    .dir_ar_valid   (dir_ar_valid),
    .dir_ar_entry   (dir_ar_entry),
    .dir_ar_beat    (dir_ar_beat),
    .dir_ar_pop     (dir_ar_pop),
    .wt_valid       (port_wt_valid),
    .wt_word        (port_wt_addr),
    .wt_data        (port_wt_data),
    .wt_credit      (wt_credit),
    .fill_valid     (fill_valid),
    .fill_id        (fill_id),
    .fill_data      (fill_data),
    .fill_error     (fill_error),
    .fill_last      (fill_last),
    .dir_fill_valid (dir_fill_valid),
    .wt_done_valid  (wt_done_valid),
    .wt_done_error  (wt_done_error),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arvalid  (axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (axi_rready),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awvalid  (axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (axi_bready)
  );

  // ==========================================================================
  // Registers and the configuration crossing
  // ==========================================================================
  logic [15:0][31:0] hold_dir_base;
  logic [30:0]       hold_flash_base;
  logic              hold_enable;
  logic              hold_changed;
  logic              hold_go;
  logic              hold_by_ns;
  logic [3:0]        hold_ns;
  logic              copy_request;
  logic              copy_ack;
  logic              status_toggle;
  logic              status_accepting;
  logic              status_busy;
  logic              status_need_copy;
  logic [15:0]       status_err_r;
  logic [15:0]       status_err_b;
  logic [15:0]       status_err_malformed;
  logic              status_ack;
  logic              fabric_up;

  l2p_ahb_regs u_ahb_regs (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .scan_en              (scan_en),
    .fabric_up            (fabric_up),
    .ahb_sel              (ahb_sel),
    .ahb_addr             (ahb_addr),
    .ahb_trans            (ahb_trans),
    .ahb_write            (ahb_write),
    .ahb_wdata            (ahb_wdata),
    .ahb_ready            (ahb_ready),
    .ahb_readyout         (ahb_readyout),
    .ahb_rdata            (ahb_rdata),
    .ahb_resp             (ahb_resp),
    .hold_dir_base        (hold_dir_base),
    .hold_flash_base      (hold_flash_base),
    .hold_enable          (hold_enable),
    .hold_changed         (hold_changed),
    .hold_go              (hold_go),
    .hold_by_ns           (hold_by_ns),
    .hold_ns              (hold_ns),
    .copy_request         (copy_request),
    .copy_ack             (copy_ack),
    .status_toggle        (status_toggle),
    .status_accepting     (status_accepting),
    .status_busy          (status_busy),
    .status_need_copy     (status_need_copy),
    .status_err_r         (status_err_r),
    .status_err_b         (status_err_b),
    .status_err_malformed (status_err_malformed),
    .status_ack           (status_ack)
  );

  // ==========================================================================
  // Control
  // ==========================================================================
  l2p_control u_control (
    .clk                  (clk),
    .rst_n                (control_rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .fabric_up            (fabric_up),
    .hold_dir_base        (hold_dir_base),
    .hold_flash_base      (hold_flash_base),
    .hold_enable          (hold_enable),
    .hold_changed         (hold_changed),
    .hold_go              (hold_go),
    .hold_by_ns           (hold_by_ns),
    .hold_ns              (hold_ns),
    .copy_request         (copy_request),
    .copy_ack             (copy_ack),
    .status_toggle        (status_toggle),
    .status_accepting     (status_accepting),
    .status_busy          (status_busy),
    .status_need_copy     (status_need_copy),
    .status_err_r         (status_err_r),
    .status_err_b         (status_err_b),
    .status_err_malformed (status_err_malformed),
    .status_ack           (status_ack),
    .dir_base             (dir_base),
    .flash_base           (flash_base),
    .accept_enable        (accept_enable),
    .ingress_idle         (ingress_idle),
    .slice_idle           (port_idle),
    .slice_inval_busy     (port_inval_busy),
    .dir_idle             (dir_idle),
    .dir_pass_busy        (dir_pass_busy),
    .inval_start          (inval_start),
    .inval_by_ns          (inval_by_ns),
    .inval_ns             (inval_ns),
    .evt_fill_error       (port_evt_fill_error),
    .evt_wt_error         (port_evt_wt_error),
    .evt_dir_error        (dir_fetch_error),
    .evt_malformed        (malformed_valid)
  );

  // Byte and halfword writes are taken as word writes. The top's own scan
  // inputs reach their chains only when the flow stitches them.
  logic unused_inputs;
  assign unused_inputs = ^{ahb_size, scan_in[21:16]};

endmodule
