// ============================================================================
// l2p_tb.sv : self-checking top-level testbench
// ============================================================================
`timescale 1ns/1ps
module l2p_tb;
  import l2p_host_memory::*;
  import l2p_model::*;

  // ==========================================================================
  // Run options
  // ==========================================================================
  string           test_name    = "workload";
  int unsigned     seed         = 1;
  real             clk_period   = 1.176;
  real             hclk_period  = 3.0;
  real             hclk_phase   = 0.0;
  longint unsigned cycle_limit  = 400000;
  longint unsigned stall_limit  = 20000;
  int unsigned     status_gap   = 0;
  longint unsigned scan_en_at   = 0;
  longint unsigned test_mode_at = 0;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] REG_FLASH_ADDRESS   = 12'h040;
  localparam logic [11:0] REG_CTRL_ADDRESS    = 12'h044;
  localparam logic [11:0] REG_INVAL_ADDRESS   = 12'h048;
  localparam logic [11:0] REG_STATUS_ADDRESS  = 12'h04C;
  localparam logic [11:0] REG_ERR_R_ADDRESS   = 12'h050;
  localparam logic [11:0] REG_ERR_B_ADDRESS   = 12'h054;
  localparam logic [11:0] REG_ERR_MAL_ADDRESS = 12'h058;
  localparam logic [11:0] REG_ID_ADDRESS      = 12'h05C;
  localparam logic [31:0] ID_EXPECTED         = 32'h4C32_5001;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk     = 0;
  logic hclk    = 0;
  logic rst_n   = 0;
  logic hresetn = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.176;
    if (!$value$plusargs("status_gap=%d", status_gap))
      status_gap = 0;
    if (!$value$plusargs("scan_en_at=%d", scan_en_at))
      scan_en_at = 0;
    if (!$value$plusargs("test_mode_at=%d", test_mode_at))
      test_mode_at = 0;
    void'($urandom(seed));
    content_seed = content_seed ^ (64'(seed) << 20);
    if (test_name == "errors") begin
      unmapped_per_256 = 40;
      flash_per_256    = 40;
    end
    // hclk within 0.5% of 3 ns and a random phase, so the two clocks drift
    hclk_period = 3.0 * (1.0 + (real'($urandom % 1001) - 500.0) / 100000.0);
    hclk_phase  = real'($urandom % 3000) / 1000.0;
  end

  initial begin
    #0.001;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #0.001;
    #(hclk_phase);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // cycle count, stable at every rising edge
  longint unsigned cycle = 0;
  always @(negedge clk) begin
    cycle++;
    now = cycle;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  // Scan controls stay low, except for the bad inputs +scan_en_at=CYCLE and
  // +test_mode_at=CYCLE, which the check below must reject. The functional
  // SDC cuts setup from scan_in, which holds only while both are low.
  logic         scan_en   = 0;
  logic         test_mode = 0;

  always @(negedge clk) begin
    if (scan_en_at != 0 && cycle >= scan_en_at)
      scan_en <= 1;
    if (test_mode_at != 0 && cycle >= test_mode_at)
      test_mode <= 1;
  end

  always @(posedge clk) begin
    assert (scan_en === 1'b0 && test_mode === 1'b0)
      else $error("test pins: scan_en %b test_mode %b at the l2p_top ports in functional operation", scan_en,
                  test_mode);
  end

  logic         req_valid;
  logic         req_ready;
  logic [95:0]  req_data;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [47:0]  rsp_data;

  logic [7:0]   m_axi_arid;
  logic [47:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [7:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [7:0]   m_axi_awid;
  logic [47:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [7:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;

  logic         ahb_sel;
  logic [11:0]  ahb_addr;
  logic [1:0]   ahb_trans;
  logic         ahb_write;
  logic [2:0]   ahb_size;
  logic [31:0]  ahb_wdata;
  logic         ahb_readyout;
  logic [31:0]  ahb_rdata;
  logic         ahb_resp;
  logic [21:0]  scan_out;

  l2p_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (22'd0),
    .scan_out      (scan_out),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_data      (rsp_data),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .ahb_sel       (ahb_sel),
    .ahb_addr      (ahb_addr),
    .ahb_trans     (ahb_trans),
    .ahb_write     (ahb_write),
    .ahb_size      (ahb_size),
    .ahb_wdata     (ahb_wdata),
    .ahb_ready     (ahb_readyout),
    .ahb_readyout  (ahb_readyout),
    .ahb_rdata     (ahb_rdata),
    .ahb_resp      (ahb_resp)
  );

  // ==========================================================================
  // Host memory slave and register master
  // ==========================================================================
  logic checking = 0;

  l2p_tb_axi_slave u_axi (
    .clk           (clk),
    .rst_n         (rst_n),
    .checking      (checking),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready)
  );

  l2p_tb_ahb_master u_ahb (
    .hclk         (hclk),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp)
  );

  // ==========================================================================
  // Request driver
  // ==========================================================================
  typedef struct packed {
    logic [1:0]  opcode;
    logic [3:0]  ns;
    logic [34:0] page;
    logic [12:0] reserved;
    logic [31:0] ppa;
    logic        must_hit;
    logic        measure;
    logic [31:0] item_id;
  } item_t;

  item_t           drive_queue[$];
  int unsigned     free_tags[$];
  longint unsigned item_seq[int unsigned];
  int unsigned     next_item       = 1;
  int unsigned     valid_pct       = 100;
  int unsigned     rsp_ready_pct   = 100;
  bit              rsp_hold        = 0;
  bit              presenting      = 0;
  item_t           presented;
  logic [9:0]      presented_tag   = 0;
  bit              hold_requests   = 0;
  bit              expect_closed   = 0;
  bit              fabric_closed   = 0;
  longint unsigned fabric_closed_from = 0;
  longint unsigned last_response   = 0;

  // acceptance window for the throughput figure
  bit              window_armed    = 0;
  bit              window_running  = 0;
  int unsigned     window_length   = 400;
  int unsigned     window_cycles   = 0;
  int unsigned     window_accepts  = 0;
  int unsigned     run_accepts     = 0;

  // cycles from rsp_valid to the response transfer, by model sequence
  longint unsigned transfer_wait[longint unsigned];

  // reset observation
  int unsigned     rst_low_edges   = 0;
  int unsigned     since_release   = 1000;
  bit              rsp_wait        = 0;
  logic [47:0]     rsp_data_q      = 0;
  longint unsigned rsp_first_seen  = 0;
  bit              req_wait        = 0;
  logic [95:0]     req_data_q      = 0;

  initial begin
    req_valid = 0;
    req_data  = 0;
    rsp_ready = 0;
    for (int t = 0; t < 1024; t++)
      free_tags.push_back(t);
  end

  function automatic logic [95:0] pack_request(item_t item, logic [9:0] tag);
    return {item.opcode, item.ns, tag, item.page, item.reserved, item.ppa};
  endfunction

  // Tags of requests lost in a core reset return to the pool
  function automatic void reclaim_tags();
    free_tags.delete();
    for (int t = 0; t < 1024; t++)
      if (!presenting || 10'(t) != presented_tag)
        free_tags.push_back(t);
  endfunction

  always @(posedge clk) begin
    longint unsigned seq;

    // ---- reset observation ----------------------------------------------------
    if (!rst_n) begin
      rst_low_edges++;
      since_release = 0;
    end else begin
      rst_low_edges = 0;
      if (since_release < 1000)
        since_release++;
    end
    if (checking && rst_low_edges >= 1) begin
      if (req_ready)
        fail("req_ready high while rst_n is low");
      if (rsp_valid)
        fail("rsp_valid high while rst_n is low");
      if (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid)
        fail("AXI valid high while rst_n is low");
    end
    if (checking && rst_n && since_release <= 64 && req_ready)
      fail($sformatf("req_ready high %0d cycles after rst_n rose, before the 64-set pass can end", since_release));
    if (checking && rst_n && since_release > 5 && (!m_axi_rready || !m_axi_bready))
      fail("RREADY or BREADY low out of reset");

    // The synchronizer releases at the second edge after rst_n rises and the
    // units one edge later, so the gated ready outputs stay low through the
    // third. A reset bypass left on with test_mode low raises them earlier.
    if (checking && rst_n && since_release <= 3 && (m_axi_rready || m_axi_bready))
      fail($sformatf("RREADY or BREADY high %0d cycles after rst_n rose, before the core leaves reset", since_release));

    if (rst_n) begin
      // ---- requests -------------------------------------------------------------
      if (checking && req_wait && (!req_valid || req_data != req_data_q))
        fail("bench request changed before acceptance");
      if (window_running) begin
        window_cycles++;
        if (req_valid && req_ready)
          window_accepts++;
        if (window_cycles == window_length)
          window_running = 0;
      end
      if (req_valid && req_ready && checking) begin
        // The stall count restarts at an acceptance into an empty model, so
        // that a long spell of register work is not taken for a hang.
        if (outstanding.size() == 0)
          last_response = now;
        run_accepts++;
        if (expect_closed || fabric_closed && now >= fabric_closed_from)
          fail("request accepted while the enable is clear");
        seq = accept(req_data, presented.must_hit, presented.measure);
        item_seq[presented.item_id] = seq;
        presenting = 0;
        req_valid <= 0;
      end

      // ---- responses ------------------------------------------------------------
      if (checking && rsp_wait && (!rsp_valid || rsp_data != rsp_data_q))
        fail("response changed or dropped before rsp_ready");
      if (rsp_valid && !rsp_wait)
        rsp_first_seen = now;
      if (rsp_valid && rsp_ready && checking) begin
        seq = respond(rsp_data, rsp_first_seen);
        transfer_wait[seq] = now - rsp_first_seen;
        free_tags.push_back(int'(rsp_data[47:38]));
        last_response = now;
      end
      rsp_wait   = rsp_valid && !rsp_ready;
      rsp_data_q = rsp_data;
    end else begin
      rsp_wait = 0;
    end

    // ---- next request -----------------------------------------------------------
    if (!presenting && !hold_requests && drive_queue.size() > 0 && free_tags.size() > 0 &&
        (valid_pct >= 100 || ($urandom % 100) < valid_pct)) begin
      presented  = drive_queue.pop_front();
      presenting = 1;
      if (window_armed) begin
        window_armed   = 0;
        window_running = 1;
        window_cycles  = 0;
        window_accepts = 0;
      end
      presented_tag = 10'(free_tags.pop_front());
      req_valid <= 1;
      req_data  <= pack_request(presented, presented_tag);
    end
    req_wait   = presenting;
    req_data_q = pack_request(presented, presented_tag);

    rsp_ready <= !rsp_hold && (rsp_ready_pct >= 100 || ($urandom % 100) < rsp_ready_pct);
  end

  // ==========================================================================
  // Progress report, with +progress=CYCLES
  // ==========================================================================
  int unsigned progress_every = 0;
  initial begin
    if (!$value$plusargs("progress=%d", progress_every))
      progress_every = 0;
  end

  always @(posedge clk) begin
    if (progress_every != 0 && cycle % progress_every == 0)
      $display("progress cycle %0d: %0d responses, %0d outstanding, %0d queued, %0d reads and %0d writes in flight, req_ready %0d",
               cycle, count_responses, outstanding.size(), drive_queue.size(), u_axi.reads.size(),
               u_axi.b_queue.size(), req_ready);
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      finish_run();
    end
    if (checking && outstanding.size() > 0 && now > last_response + stall_limit &&
        now > u_axi.last_activity + stall_limit) begin
      fail($sformatf("watchdog: %0d requests outstanding and no response for %0d cycles",
                     outstanding.size(), stall_limit));
      finish_run();
    end
    if (error_count > error_limit) begin
      $display("too many mismatches, stopping");
      finish_run();
    end
  end

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================
  localparam int KIND_HOST     = 0;
  localparam int KIND_FLASH    = 1;
  localparam int KIND_UNMAPPED = 2;
  localparam int KIND_ANY      = 3;

  logic [3:0]  pool_ns[$];
  logic [30:0] pool_line[$];
  bit          used_set[int unsigned];
  bit          used_line[longint unsigned];

  function automatic int kind_of(logic [3:0] ns, logic [19:0] segment);
    logic [31:0] ptr;
    ptr = pointer(table_of_ns[ns], ns, segment);
    if (!ptr[31])
      return KIND_UNMAPPED;
    return ptr[30] ? KIND_FLASH : KIND_HOST;
  endfunction

  function automatic logic [19:0] find_segment(logic [3:0] ns, int kind);
    logic [19:0] segment;
    for (int i = 0; i < 100000; i++) begin
      segment = 20'($urandom);
      if (kind == KIND_ANY || kind_of(ns, segment) == kind)
        return segment;
    end
    fail("no segment of the wanted kind");
    return 0;
  endfunction

  function automatic logic [30:0] line_for(logic [3:0] ns, logic [19:0] segment, logic [1:0] slice,
                                           logic [5:0] set, logic [2:0] high);
    logic [30:0] line;
    line[30:11] = segment;
    line[10:8]  = high;
    line[7:2]   = set ^ line[13:8] ^ {2'b00, ns};
    line[1:0]   = slice ^ line[9:8] ^ ns[1:0];
    return line;
  endfunction

  // A line of the wanted kind in a given slice and set, not used before
  function automatic logic [30:0] fresh_line(logic [3:0] ns, logic [1:0] slice, logic [5:0] set, int kind);
    logic [30:0] line;
    for (int i = 0; i < 1000; i++) begin
      line = line_for(ns, find_segment(ns, kind), slice, set, 3'($urandom));
      if (!used_line.exists(order_key(ns, line))) begin
        used_line[order_key(ns, line)] = 1;
        return line;
      end
    end
    fail("no fresh line");
    return 0;
  endfunction

  // A (slice, set) that no earlier case has used
  function automatic int fresh_set(logic [1:0] slice);
    int unsigned key;
    for (int i = 0; i < 1000; i++) begin
      key = {slice, 6'($urandom)};
      if (!used_set.exists(key)) begin
        used_set[key] = 1;
        return int'(key[5:0]);
      end
    end
    fail("no fresh set");
    return 0;
  endfunction

  function automatic item_t make_item(logic [1:0] opcode, logic [3:0] ns, logic [30:0] line, logic [3:0] entry);
    item_t item;
    item.opcode   = opcode;
    item.ns       = ns;
    item.page     = {line, entry};
    item.reserved = 0;
    item.ppa      = (opcode == 2'd1) ? $urandom : 32'd0;
    item.must_hit = 0;
    item.measure  = 0;
    item.item_id  = next_item;
    next_item++;
    return item;
  endfunction

  function automatic void phase(string name);
    $display("phase %s at cycle %0d", name, cycle);
  endfunction

  function automatic int unsigned send(item_t item);
    drive_queue.push_back(item);
    return item.item_id;
  endfunction

  function automatic int unsigned send_request(logic [1:0] opcode, logic [3:0] ns, logic [30:0] line,
                                               logic [3:0] entry, bit must_hit);
    item_t item;
    item          = make_item(opcode, ns, line, entry);
    item.must_hit = must_hit;
    return send(item);
  endfunction

  function automatic bit answered(int unsigned item_id);
    return item_seq.exists(item_id) && result_status.exists(item_seq[item_id]);
  endfunction

  task automatic wait_answer(int unsigned item_id);
    longint unsigned start;
    start = now;
    while (!answered(item_id)) begin
      @(posedge clk);
      if (now - start > 20000) begin
        fail($sformatf("item %0d never answered", item_id));
        return;
      end
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Nothing queued, outstanding or in flight on AXI
  task automatic wait_quiet(int settle = 40, longint unsigned timeout = 100000);
    longint unsigned start;
    int              calm;
    start = now;
    calm  = 0;
    while (calm < settle) begin
      @(posedge clk);
      if (drive_queue.size() == 0 && !presenting && outstanding.size() == 0 && u_axi.quiet() &&
          !m_axi_arvalid && !m_axi_awvalid && !m_axi_wvalid)
        calm++;
      else
        calm = 0;
      if (now - start > timeout) begin
        fail($sformatf("not quiet after %0d cycles: %0d queued, %0d outstanding, %0d reads in flight",
                       timeout, drive_queue.size(), outstanding.size(), u_axi.reads.size()));
        finish_run();
      end
    end
  endtask

  // Random requests from the pool
  task automatic traffic(int count, int lookup_pct, int update_pct, int entries = 16);
    item_t       item;
    int          pick;
    int          roll;
    logic [3:0]  entry;
    for (int i = 0; i < count; i++) begin
      while (drive_queue.size() >= 4)
        @(posedge clk);
      pick  = $urandom % pool_line.size();
      roll  = $urandom % 100;
      entry = 4'($urandom % entries);
      if (roll < lookup_pct) begin
        item = make_item(2'd0, pool_ns[pick], pool_line[pick], entry);
      end else if (roll < lookup_pct + update_pct) begin
        item = make_item(2'd1, pool_ns[pick], pool_line[pick], entry);
      end else begin
        item = make_item(2'($urandom % 2), pool_ns[pick], pool_line[pick], entry);
        if ($urandom % 2)
          item.opcode = 2'd2 + 2'($urandom % 2);
        else
          item.reserved = 13'($urandom | 1);
      end
      void'(send(item));
    end
  endtask

  function automatic void pool_add(logic [3:0] ns, logic [30:0] line);
    pool_ns.push_back(ns);
    pool_line.push_back(line);
  endfunction

  // Lines drawn from a few segments of each namespace, as a drive's locality gives
  function automatic void pool_local(int count, int ns_count, int segments);
    logic [3:0]  ns;
    logic [19:0] segment[16][$];
    logic [19:0] chosen;
    logic [30:0] line;
    for (int n = 0; n < ns_count; n++)
      for (int k = 0; k < segments; k++)
        segment[n].push_back(find_segment(4'(n), KIND_ANY));
    for (int i = 0; i < count; i++) begin
      ns     = 4'($urandom % ns_count);
      chosen = segment[ns][$urandom % segments];
      line   = line_for(ns, chosen, 2'($urandom), 6'($urandom), 3'($urandom));
      if (!used_line.exists(order_key(ns, line))) begin
        used_line[order_key(ns, line)] = 1;
        pool_add(ns, line);
      end
    end
  endfunction

  function automatic void pool_random(int count, int ns_count, int kind);
    logic [3:0] ns;
    for (int i = 0; i < count; i++) begin
      ns = 4'($urandom % ns_count);
      pool_add(ns, fresh_line(ns, 2'($urandom), 6'($urandom), kind));
    end
  endfunction

  // ==========================================================================
  // Register helpers
  // ==========================================================================
  task automatic ahb_edge();
    @(posedge hclk);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    @(posedge hclk);
    u_ahb.write(address, data);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    u_ahb.read(address, data);
  endtask

  // Transfers queued with pipe_add, then run back to back by pipe_run
  bit          pipe_write[$];
  logic [11:0] pipe_address[$];
  logic [31:0] pipe_data[$];
  logic [31:0] pipe_read[$];

  function automatic void pipe_add(bit write, logic [11:0] address, logic [31:0] data = 32'd0);
    pipe_write.push_back(write);
    pipe_address.push_back(address);
    pipe_data.push_back(data);
  endfunction

  task automatic pipe_run();
    @(posedge hclk);
    u_ahb.pipeline(pipe_write, pipe_address, pipe_data, pipe_read);
    pipe_write.delete();
    pipe_address.delete();
    pipe_data.delete();
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  // STATUS lags the core by up to 16 hclk cycles: once XFER has cleared, wait
  // out the lag, then take accepting and not busy, twice in a row, as done.
  bit seen_busy = 0;

  task automatic wait_status_idle(string what, int timeout = 40000);
    logic [31:0] status;
    int          calm;
    longint unsigned start;
    calm      = 0;
    start     = now;
    status    = 32'h4;
    seen_busy = 0;
    while (status[2]) begin
      repeat (status_gap) @(posedge hclk);
      reg_read(REG_STATUS_ADDRESS, status);
      if (status[1] && !status[0])
        seen_busy = 1;
      if (now - start > timeout) begin
        fail($sformatf("%s: STATUS %08h, transfer never ended", what, status));
        finish_run();
      end
    end
    repeat (20) @(posedge hclk);
    while (calm < 2) begin
      reg_read(REG_STATUS_ADDRESS, status);
      if (status[1] && !status[0])
        seen_busy = 1;
      if (status[0] && !status[1] && !status[2])
        calm++;
      else
        calm = 0;
      if (now - start > timeout) begin
        fail($sformatf("%s: STATUS %08h, not accepting after %0d cycles", what, status, timeout));
        finish_run();
      end
      repeat (4) @(posedge hclk);
    end
  endtask

  // Bases of the given table for every namespace, flash base, then enable
  // expect_pass: the enable rises or a base changes, so the passes must show in STATUS
  task automatic program_tables(int table_id, bit enable = 1, bit expect_pass = 1);
    int index;
    index = invalidation_start(0, 0);
    for (int n = 0; n < 16; n++) begin
      use_table(4'(n), table_id);
      reg_write(12'(4 * n), dir_base_of(table_id, 4'(n)));
    end
    reg_write(REG_FLASH_ADDRESS, {1'b0, flash_base});
    if (enable) begin
      expect_closed = 0;
      fabric_closed = 0;
      reg_write(REG_CTRL_ADDRESS, 32'd1);
      wait_status_idle("enable");
      invalidation_done(index);
      settle_tables();
      if (expect_pass && !seen_busy)
        fail("STATUS never showed BUSY without ACCEPTING while the enable took effect");
      for (int n = 0; n < 16; n++)
        reg_expect(12'(4 * n), dir_base_of(table_id, 4'(n)), "DIR_BASE read back");
      reg_expect(REG_FLASH_ADDRESS, {1'b0, flash_base}, "FLASH_BASE read back");
      reg_expect(REG_CTRL_ADDRESS, 32'd1, "CTRL read back");
    end
  endtask

  task automatic invalidate(bit by_ns, logic [3:0] ns);
    int index;
    index = invalidation_start(by_ns, ns);
    reg_write(REG_INVAL_ADDRESS, {24'd0, ns, 2'b00, by_ns, 1'b1});
    wait_status_idle(by_ns ? "invalidate by namespace" : "invalidate all");
    invalidation_done(index);
    // the passes last over 100 hclk cycles, so polling must see them
    if (!seen_busy)
      fail("STATUS never showed BUSY without ACCEPTING during an invalidation");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic core_reset_pulse(int low_cycles, item_t first);
    // assert between edges: the port reset is asynchronous
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 0;
    core_reset();
    reclaim_tags();
    drive_queue.push_front(first);
    repeat (low_cycles) @(posedge clk);
    #(clk_period * 0.2);
    rst_n = 1;
  endtask

  // Acceptance must stop within 8 clk cycles of the first hclk edge that
  // samples hresetn low, and stays stopped until ENABLE is written again.
  // Called at an hclk edge; returns one edge later, with hresetn sampled low
  task automatic fabric_reset_assert();
    hresetn <= 0;
    @(posedge hclk);
    fabric_closed      = 1;
    fabric_closed_from = now + 9;
    clear_counters();
  endtask

  task automatic fabric_reset_pulse(int low_cycles);
    @(posedge hclk);
    fabric_reset_assert();
    repeat (low_cycles - 1) @(posedge hclk);
    hresetn <= 1;
  endtask

  // AHB-Lite slave idle while hresetn is sampled low
  bit hresetn_q = 0;
  always @(posedge hclk) begin
    if (checking && !hresetn && !hresetn_q && (!ahb_readyout || ahb_resp))
      fail("ahb_readyout low or ahb_resp high during hresetn");
    hresetn_q = hresetn;
  end

  task automatic start_up();
    rst_n   = 0;
    hresetn = 0;
    repeat (6) @(posedge hclk);
    checking = 1;
    @(posedge hclk);
    hresetn <= 1;
    @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1;
    repeat (3) @(posedge hclk);
    reg_expect(REG_ID_ADDRESS, ID_EXPECTED, "ID after reset");
    reg_expect(REG_CTRL_ADDRESS, 32'd0, "CTRL after reset");
    program_tables(0);
  endtask

  // ==========================================================================
  // Figures and checks
  // ==========================================================================
  int unsigned hit_latency_worst = 0;

  function automatic void check_host_copy();
    logic [47:0] address;
    foreach (overlay[key]) begin
      address = 48'(key);
      if (!indeterminate.exists(key) && read_word(address) != overlay[key])
        fail($sformatf("host word %012h holds %08h, the last answered update wrote %08h", address,
                       read_word(address), overlay[key]));
    end
  endfunction

  task automatic check_counters(string what);
    int unsigned lost;
    repeat (20) @(posedge hclk);
    lost = 0;
    foreach (updates[s])
      if (updates[s].answered && updates[s].success && !updates[s].written && updates[s].may_fail)
        lost++;
    reg_expect(REG_ERR_R_ADDRESS, count_r_errors, {what, ": ERR_R"});
    reg_expect(REG_ERR_B_ADDRESS, count_b_errors + lost, {what, ": ERR_B"});
    reg_expect(REG_ERR_MAL_ADDRESS, count_malformed, {what, ": ERR_MALFORMED"});
  endtask

  function automatic void finish_run();
    final_check();
    $display("summary: %0d responses (%0d hit, %0d filled), %0d write-throughs, %0d line and %0d directory reads",
             count_responses, count_hits, count_filled, count_writes, u_axi.line_reads, u_axi.dir_reads);
    $display("summary: %0d R errors and %0d B errors injected, %0d interleaved beats, %0d cycles",
             u_axi.injected_r_errors, u_axi.injected_b_errors, u_axi.interleaved_beats, cycle);
    $display("summary: at most %0d line and %0d directory fetches in flight", u_axi.max_lines_in_flight,
             u_axi.max_dirs_in_flight);
    $display("THROUGHPUT window=run cycles=%0d accepted=%0d per_cycle=%.4f", cycle, run_accepts,
             real'(run_accepts) / real'(cycle));
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================
  `include "l2p_tb_tests.svh"

  initial begin
    wait (seed != 0);
    #0.01;
    $display("test %s seed %0d clk %.4f ns hclk %.4f ns phase %.3f ns", test_name, seed, clk_period,
             hclk_period, hclk_phase);
    start_up();
    phase(test_name);
    case (test_name)
      "workload":           test_workload();
      "cold":               test_cold();
      "walks":              test_walks();
      "updates":            test_updates();
      "victim":             test_victim();
      "inval":              test_inval();
      "rst_core":           test_rst_core();
      "rst_fabric":         test_rst_fabric();
      "errors":             test_errors();
      "random":             test_random();
      "sets":               test_sets();
      "limits":             test_limits();
      "full_sets_together": test_full_sets_together();
      "rst_core_enable":    test_rst_core(1);
      "read_behind_write":  test_read_behind_write();
      "base_round_trip":    test_base_round_trip();
      "status_exclusive":   test_status_exclusive();
      default:              fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet();
    check_host_copy();
    finish_run();
  end

endmodule
