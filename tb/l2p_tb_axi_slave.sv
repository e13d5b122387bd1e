// ============================================================================
// l2p_tb_axi_slave.sv : host memory and flash window AXI4 slave
// ============================================================================
`timescale 1ns/1ps
module l2p_tb_axi_slave (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         checking,

  input  logic [7:0]   m_axi_arid,
  input  logic [47:0]  m_axi_araddr,
  input  logic [7:0]   m_axi_arlen,
  input  logic [2:0]   m_axi_arsize,
  input  logic [1:0]   m_axi_arburst,
  input  logic         m_axi_arvalid,
  output logic         m_axi_arready,

  output logic [7:0]   m_axi_rid,
  output logic [127:0] m_axi_rdata,
  output logic [1:0]   m_axi_rresp,
  output logic         m_axi_rlast,
  output logic         m_axi_rvalid,
  input  logic         m_axi_rready,

  input  logic [7:0]   m_axi_awid,
  input  logic [47:0]  m_axi_awaddr,
  input  logic [7:0]   m_axi_awlen,
  input  logic [2:0]   m_axi_awsize,
  input  logic [1:0]   m_axi_awburst,
  input  logic         m_axi_awvalid,
  output logic         m_axi_awready,

  input  logic [127:0] m_axi_wdata,
  input  logic [15:0]  m_axi_wstrb,
  input  logic         m_axi_wlast,
  input  logic         m_axi_wvalid,
  output logic         m_axi_wready,

  output logic [7:0]   m_axi_bid,
  output logic [1:0]   m_axi_bresp,
  output logic         m_axi_bvalid,
  input  logic         m_axi_bready
);
  import l2p_host_memory::*;
  import l2p_model::*;

  // ---- knobs, set by the test -----------------------------------------------
  int unsigned ar_ready_pct        = 100;
  int unsigned aw_ready_pct        = 100;
  int unsigned w_ready_pct         = 100;
  int unsigned read_latency_min    = 8;
  int unsigned read_latency_max    = 40;
  int unsigned flash_latency       = 24;
  int unsigned b_latency_min       = 4;
  int unsigned b_latency_max       = 30;
  int unsigned r_gap_pct           = 0;
  bit          interleave          = 1;
  int unsigned line_error_per_1000 = 0;
  int unsigned dir_error_per_1000  = 0;
  int unsigned b_error_per_1000    = 0;
  bit          hold_lines          = 0;
  int unsigned exokay_pct          = 0;
  int unsigned beat_gap            = 0;

  // one-shot directed errors
  bit              force_line_error     = 0;
  longint unsigned force_line_error_key = 0;
  bit              force_dir_error      = 0;
  longint unsigned force_dir_error_key  = 0;
  bit              force_b_error        = 0;
  longint unsigned force_b_error_key    = 0;

  // ---- statistics -------------------------------------------------------------
  int unsigned lines_in_flight     = 0;
  int unsigned max_lines_in_flight = 0;
  int unsigned line_reads          = 0;
  int unsigned dirs_in_flight      = 0;
  int unsigned max_dirs_in_flight  = 0;
  int unsigned dir_reads           = 0;
  int unsigned flash_reads         = 0;
  int unsigned interleaved_beats   = 0;
  int unsigned injected_r_errors   = 0;
  int unsigned injected_b_errors   = 0;
  int unsigned writes_done         = 0;
  longint unsigned last_activity   = 0;
  int unsigned dir_read_count[longint unsigned];

  // ---- transactions -----------------------------------------------------------
  localparam logic [1:0] KIND_HOST  = 2'd0;
  localparam logic [1:0] KIND_FLASH = 2'd1;
  localparam logic [1:0] KIND_DIR   = 2'd2;

  typedef struct packed {
    logic [7:0]  id;
    logic [47:0] address;
    logic [1:0]  kind;
    logic [2:0]  beats;
    logic [2:0]  sent;
    logic [63:0] ready_cycle;
    logic        hold;
    logic [2:0]  error_beat;
    logic [1:0]  error_code;
    logic        error_seen;
    logic [1:0]  table_id;
    logic [3:0]  ns;
    logic [30:0] line;
    logic [19:0] segment;
  } read_t;

  typedef struct packed {
    logic [7:0]  id;
    logic [47:0] address;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic [63:0] key;
    logic        key_valid;
  } write_address_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  strobe;
    logic         last;
  } write_data_t;

  typedef struct packed {
    logic [7:0]  id;
    logic [47:0] address;
    logic [63:0] seq;
    logic [63:0] ready_cycle;
    logic [1:0]  resp;
    logic [63:0] key;
    logic        key_valid;
  } write_response_t;

  read_t           reads[$];
  write_address_t  aw_queue[$];
  write_data_t     w_queue[$];
  write_response_t b_queue[$];
  int unsigned     writes_open[longint unsigned];
  longint unsigned flash_next_free = 0;
  logic [7:0]      current_id      = 0;
  bit              current_busy    = 0;
  logic [7:0]      last_beat_id    = 0;

  // previous-cycle copies for the stability checks
  logic         ar_wait = 0;
  logic [7:0]   ar_id_q;
  logic [47:0]  ar_addr_q;
  logic [7:0]   ar_len_q;
  logic         aw_wait = 0;
  logic [7:0]   aw_id_q;
  logic [47:0]  aw_addr_q;
  logic         w_wait  = 0;
  logic [127:0] w_data_q;
  logic [15:0]  w_strb_q;

  initial begin
    m_axi_arready = 0;
    m_axi_awready = 0;
    m_axi_wready  = 0;
    m_axi_rvalid  = 0;
    m_axi_rid     = 0;
    m_axi_rdata   = 0;
    m_axi_rresp   = 0;
    m_axi_rlast   = 0;
    m_axi_bvalid  = 0;
    m_axi_bid     = 0;
    m_axi_bresp   = 0;
  end

  // ---- helpers ------------------------------------------------------------------
  function automatic bit chance(int unsigned pct);
    return ($urandom % 100) < pct;
  endfunction

  function automatic int find_read(logic [7:0] id);
    foreach (reads[i])
      if (reads[i].id == id)
        return i;
    return -1;
  endfunction

  function automatic int find_held(longint unsigned key);
    foreach (reads[i])
      if (reads[i].hold && reads[i].kind != KIND_DIR &&
          line_key(reads[i].table_id, reads[i].ns, reads[i].line) == key)
        return i;
    return -1;
  endfunction

  function automatic int same_set_in_flight(logic [1:0] slice, logic [5:0] set);
    int n;
    n = 0;
    foreach (reads[i])
      if (reads[i].kind != KIND_DIR && reads[i].id[6:5] == slice && set_of(reads[i].ns, reads[i].line) == set)
        n++;
    return n;
  endfunction

  function automatic int unsigned dir_reads_of(longint unsigned key);
    return dir_read_count.exists(key) ? dir_read_count[key] : 0;
  endfunction

  // Beats of a line fetch taken so far, -1 when no fetch of the line is open
  function automatic int beats_taken(longint unsigned key);
    foreach (reads[i])
      if (reads[i].kind != KIND_DIR && line_key(reads[i].table_id, reads[i].ns, reads[i].line) == key)
        return int'(reads[i].sent);
    return -1;
  endfunction

  function automatic int held_count();
    int n;
    n = 0;
    foreach (reads[i])
      if (reads[i].hold)
        n++;
    return n;
  endfunction

  // Release a held line fetch so that its first beat is due after delay cycles
  function automatic bit release_line(longint unsigned key, int unsigned delay);
    int i;
    i = find_held(key);
    if (i < 0)
      return 0;
    reads[i].hold        = 0;
    reads[i].ready_cycle = now + delay;
    return 1;
  endfunction

  function automatic void release_all();
    foreach (reads[i])
      if (reads[i].hold) begin
        reads[i].hold        = 0;
        reads[i].ready_cycle = now + 1 + ($urandom % 8);
      end
  endfunction

  function automatic bit quiet();
    return reads.size() == 0 && aw_queue.size() == 0 && w_queue.size() == 0 && b_queue.size() == 0 &&
           !m_axi_rvalid && !m_axi_bvalid;
  endfunction

  function automatic int unsigned latency_draw(int unsigned low, int unsigned high);
    if (high <= low)
      return low;
    return low + ($urandom % (high - low + 1));
  endfunction

  // ---- read address ------------------------------------------------------------------
  function automatic void take_ar();
    read_t       t;
    int          table_id;
    logic [3:0]  ns;
    logic [30:0] line;
    logic [19:0] segment;
    bit          flash;
    bit          ok;
    string       what;

    what = $sformatf("AR id %02h addr %012h len %0d", m_axi_arid, m_axi_araddr, m_axi_arlen);
    if (find_read(m_axi_arid) >= 0)
      fail($sformatf("%s: ID already outstanding", what));
    t.id          = m_axi_arid;
    t.address     = m_axi_araddr;
    t.sent        = 0;
    t.hold        = 0;
    t.error_beat  = 3'd4;
    t.error_code  = 2'd0;
    t.error_seen  = 0;
    t.table_id    = 0;
    t.ns          = 0;
    t.line        = 0;
    t.segment     = 0;
    t.ready_cycle = now + latency_draw(read_latency_min, read_latency_max);

    if (m_axi_arid[7:5] == 3'd4) begin
      // directory fetch
      t.kind  = KIND_DIR;
      t.beats = 3'd1;
      dir_reads++;
      dirs_in_flight++;
      if (dirs_in_flight > max_dirs_in_flight)
        max_dirs_in_flight = dirs_in_flight;
      if (m_axi_arlen != 0 || m_axi_arsize != 3'd4 || m_axi_arburst != 2'd1 || m_axi_araddr[3:0] != 0)
        fail($sformatf("%s: directory fetch must be one aligned 16-byte beat (size %0d burst %0d)", what,
                       m_axi_arsize, m_axi_arburst));
      ok = decode_dir(m_axi_araddr, table_id, ns, segment);
      if (!ok)
        fail($sformatf("%s: directory fetch outside every table", what));
      else if (!allowed_tables[ns][table_id])
        fail($sformatf("%s: table %0d is not programmed for namespace %0d", what, table_id, ns));
      t.table_id = 2'(table_id);
      t.ns       = ns;
      t.segment  = segment;
      if (!dir_read_count.exists(quad_key(table_id, ns, segment[19:2])))
        dir_read_count[quad_key(table_id, ns, segment[19:2])] = 0;
      dir_read_count[quad_key(table_id, ns, segment[19:2])]++;
      if (force_dir_error && quad_key(table_id, ns, segment[19:2]) == force_dir_error_key) begin
        force_dir_error = 0;
        t.error_beat    = 3'd0;
      end else if (($urandom % 1000) < dir_error_per_1000) begin
        t.error_beat = 3'd0;
      end
    end else if (m_axi_arid[7:5] < 3'd4) begin
      // map line fetch
      t.beats = 3'd4;
      line_reads++;
      if (m_axi_arlen != 8'd3 || m_axi_arsize != 3'd4 || m_axi_arburst != 2'd1 || m_axi_araddr[5:0] != 0)
        fail($sformatf("%s: map line fetch must be four 16-byte INCR beats, line aligned (size %0d burst %0d)",
                       what, m_axi_arsize, m_axi_arburst));
      ok = decode_line(m_axi_araddr, table_id, ns, line, flash);
      t.kind = flash ? KIND_FLASH : KIND_HOST;
      if (!ok) begin
        fail($sformatf("%s: not the address of a line in a mapped segment", what));
      end else begin
        if (!allowed_tables[ns][table_id])
          fail($sformatf("%s: table %0d is not programmed for namespace %0d", what, table_id, ns));
        if (m_axi_arid[7:5] != {1'b0, slice_of(ns, line)})
          fail($sformatf("%s: line of ns %0d %08h belongs to slice %0d", what, ns, line, slice_of(ns, line)));
        if (!flash && writes_open.exists(line_key(table_id, ns, line)) &&
            writes_open[line_key(table_id, ns, line)] > 0)
          fail($sformatf("%s: line fetch while a write-through to the line is outstanding", what));
        if (!flash && write_pending(table_id, ns, line))
          fail($sformatf("%s: line fetch while an answered update of the line is not yet written", what));
        foreach (reads[i])
          if (reads[i].kind != KIND_DIR && reads[i].table_id == 2'(table_id) && reads[i].ns == ns &&
              reads[i].line == line)
            fail($sformatf("%s: second fetch of a line already in flight (ID %02h)", what, reads[i].id));
      end
      t.table_id = 2'(table_id);
      t.ns       = ns;
      t.line     = line;
      if (ok && same_set_in_flight(m_axi_arid[6:5], set_of(ns, line)) >= 4)
        fail($sformatf("%s: fifth line fetch in flight for slice %0d set %0d", what, m_axi_arid[6:5],
                       set_of(ns, line)));
      if (flash) begin
        flash_reads++;
        t.ready_cycle = (now + flash_latency > flash_next_free) ? now + flash_latency : flash_next_free;
        flash_next_free = t.ready_cycle + 4;
      end else begin
        t.hold = hold_lines;
      end
      if (force_line_error && line_key(table_id, ns, line) == force_line_error_key) begin
        force_line_error = 0;
        t.error_beat     = 3'($urandom % 4);
      end else if (($urandom % 1000) < line_error_per_1000) begin
        t.error_beat = 3'($urandom % 4);
      end
      lines_in_flight++;
      if (lines_in_flight > max_lines_in_flight)
        max_lines_in_flight = lines_in_flight;
    end else begin
      t.kind  = KIND_HOST;
      t.beats = 3'(m_axi_arlen + 1);
      fail($sformatf("%s: source field %0d is neither a slice nor the directory", what, m_axi_arid[7:5]));
    end
    if (t.error_beat != 3'd4) begin
      t.error_code = ($urandom % 2) ? 2'b10 : 2'b11;
      injected_r_errors++;
    end
    reads.push_back(t);
  endfunction

  // ---- read data ---------------------------------------------------------------------
  function automatic void beat_taken();
    int i;
    i = find_read(m_axi_rid);
    if (i < 0)
      return;
    if (m_axi_rresp[1])
      reads[i].error_seen = 1;
    reads[i].sent++;
    if (reads[i].sent == reads[i].beats) begin
      if (reads[i].kind == KIND_DIR) begin
        dirs_in_flight--;
        if (reads[i].error_seen)
          note_dir_error(reads[i].table_id, reads[i].ns, reads[i].segment[19:2]);
      end else begin
        if (reads[i].error_seen)
          note_line_error(reads[i].table_id, reads[i].ns, reads[i].line);
        else
          note_fill(reads[i].table_id, reads[i].ns, reads[i].line);
        lines_in_flight--;
      end
      if (current_busy && current_id == reads[i].id)
        current_busy = 0;
      reads.delete(i);
    end
  endfunction

  function automatic void offer_beat();
    int          chosen;
    int          candidates[$];
    read_t       t;
    logic [47:0] beat_address;

    chosen = -1;
    foreach (reads[i])
      if (reads[i].kind == KIND_FLASH && !reads[i].hold && reads[i].ready_cycle + reads[i].sent <= now) begin
        chosen = i;
        break;
      end
    if (chosen < 0) begin
      if (r_gap_pct != 0 && chance(r_gap_pct))
        return;
      if (!interleave && current_busy) begin
        chosen = find_read(current_id);
      end else begin
        foreach (reads[i])
          if (reads[i].kind != KIND_FLASH && !reads[i].hold && reads[i].ready_cycle <= now)
            candidates.push_back(i);
        if (candidates.size() == 0)
          return;
        chosen = candidates[$urandom % candidates.size()];
      end
    end
    if (chosen < 0)
      return;
    t = reads[chosen];
    if (current_busy && current_id != t.id)
      interleaved_beats++;
    current_id   = t.id;
    current_busy = (t.sent + 1 < t.beats);

    // spaced beats of host lines keep each quarter of the line alone for a while
    if (beat_gap != 0 && t.kind == KIND_HOST && t.sent + 1 < t.beats)
      reads[chosen].ready_cycle = now + beat_gap;
    beat_address = (t.kind == KIND_DIR) ? t.address : t.address + 48'(16 * t.sent);
    m_axi_rvalid <= 1;
    m_axi_rid    <= t.id;
    m_axi_rdata  <= read_beat(beat_address);
    m_axi_rresp  <= (t.error_beat == t.sent) ? t.error_code : (chance(exokay_pct) ? 2'b01 : 2'b00);
    m_axi_rlast  <= (t.sent + 1 == t.beats);
  endfunction

  // ---- writes ------------------------------------------------------------------------
  function automatic void take_aw();
    write_address_t a;
    int             table_id;
    logic [3:0]     ns;
    logic [30:0]    line;
    bit             flash;
    a.id        = m_axi_awid;
    a.address   = m_axi_awaddr;
    a.len       = m_axi_awlen;
    a.size      = m_axi_awsize;
    a.burst     = m_axi_awburst;
    a.key_valid = decode_line({m_axi_awaddr[47:6], 6'd0}, table_id, ns, line, flash);
    a.key       = line_key(table_id, ns, line);
    if (a.key_valid) begin
      if (!writes_open.exists(a.key))
        writes_open[a.key] = 0;
      writes_open[a.key]++;
    end
    aw_queue.push_back(a);
  endfunction

  function automatic void pair_writes();
    write_address_t  a;
    write_data_t     w;
    write_response_t b;
    int              table_id;
    logic [3:0]      ns;
    logic [30:0]     line;
    bit              flash;
    while (aw_queue.size() > 0 && w_queue.size() > 0) begin
      a = aw_queue.pop_front();
      w = w_queue.pop_front();
      b.id          = a.id;
      b.address     = a.address;
      b.seq         = match_write(a.id, a.address, a.len, a.size, a.burst, w.data, w.strobe, w.last);
      b.ready_cycle = now + latency_draw(b_latency_min, b_latency_max);
      b.key         = a.key;
      b.key_valid   = a.key_valid;
      b.resp        = 2'b00;
      void'(decode_line({a.address[47:6], 6'd0}, table_id, ns, line, flash));
      if (force_b_error && a.key_valid && order_key(ns, line) == force_b_error_key) begin
        force_b_error = 0;
        b.resp        = 2'b10;
      end else if (($urandom % 1000) < b_error_per_1000) begin
        b.resp = ($urandom % 2) ? 2'b10 : 2'b11;
      end else if (chance(exokay_pct)) begin
        b.resp = 2'b01;
      end
      if (b.resp[1])
        injected_b_errors++;
      b_queue.push_back(b);
    end
  endfunction

  function automatic void response_taken();
    foreach (b_queue[i])
      if (b_queue[i].id == m_axi_bid) begin
        write_done(b_queue[i].seq, b_queue[i].address, !b_queue[i].resp[1]);
        if (b_queue[i].key_valid && writes_open.exists(b_queue[i].key))
          writes_open[b_queue[i].key]--;
        writes_done++;
        b_queue.delete(i);
        break;
      end
  endfunction

  // B in order per ID, any order across IDs
  function automatic void offer_response();
    int         candidates[$];
    bit [255:0] seen;
    int         chosen;
    seen = 0;
    foreach (b_queue[i]) begin
      if (!seen[b_queue[i].id]) begin
        seen[b_queue[i].id] = 1;
        if (b_queue[i].ready_cycle <= now)
          candidates.push_back(i);
      end
    end
    if (candidates.size() == 0)
      return;
    chosen = candidates[$urandom % candidates.size()];
    m_axi_bvalid <= 1;
    m_axi_bid    <= b_queue[chosen].id;
    m_axi_bresp  <= b_queue[chosen].resp;
  endfunction

  // ---- reset --------------------------------------------------------------------------
  function automatic void clear();
    reads.delete();
    aw_queue.delete();
    w_queue.delete();
    b_queue.delete();
    writes_open.delete();
    lines_in_flight = 0;
    dirs_in_flight  = 0;
    current_busy    = 0;
    ar_wait         = 0;
    aw_wait         = 0;
    w_wait          = 0;
  endfunction

  // ---- per cycle ----------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      clear();
      m_axi_rvalid  <= 0;
      m_axi_bvalid  <= 0;
      m_axi_arready <= 0;
      m_axi_awready <= 0;
      m_axi_wready  <= 0;
    end else begin
      // handshake stability
      if (checking && ar_wait && (!m_axi_arvalid || m_axi_arid != ar_id_q || m_axi_araddr != ar_addr_q ||
                                  m_axi_arlen != ar_len_q))
        fail("AR changed or dropped before ARREADY");
      if (checking && aw_wait && (!m_axi_awvalid || m_axi_awid != aw_id_q || m_axi_awaddr != aw_addr_q))
        fail("AW changed or dropped before AWREADY");
      if (checking && w_wait && (!m_axi_wvalid || m_axi_wdata != w_data_q || m_axi_wstrb != w_strb_q))
        fail("W changed or dropped before WREADY");
      ar_wait   = m_axi_arvalid && !m_axi_arready;
      ar_id_q   = m_axi_arid;
      ar_addr_q = m_axi_araddr;
      ar_len_q  = m_axi_arlen;
      aw_wait   = m_axi_awvalid && !m_axi_awready;
      aw_id_q   = m_axi_awid;
      aw_addr_q = m_axi_awaddr;
      w_wait    = m_axi_wvalid && !m_axi_wready;
      w_data_q  = m_axi_wdata;
      w_strb_q  = m_axi_wstrb;

      // read data
      if (m_axi_rvalid && m_axi_rready) begin
        beat_taken();
        m_axi_rvalid <= 0;
        last_activity = now;
      end else if (m_axi_rvalid && checking) begin
        fail("RREADY low while a beat is offered");
      end

      // read address
      if (m_axi_arvalid && m_axi_arready) begin
        take_ar();
        last_activity = now;
      end

      // write address, data and response
      if (m_axi_awvalid && m_axi_awready)
        take_aw();
      if (m_axi_wvalid && m_axi_wready) begin
        write_data_t w;
        w.data   = m_axi_wdata;
        w.strobe = m_axi_wstrb;
        w.last   = m_axi_wlast;
        w_queue.push_back(w);
      end
      pair_writes();
      if (m_axi_bvalid && m_axi_bready) begin
        response_taken();
        m_axi_bvalid <= 0;
        last_activity = now;
      end

      if (!m_axi_rvalid || m_axi_rready)
        offer_beat();
      if (!m_axi_bvalid || m_axi_bready)
        offer_response();

      m_axi_arready <= chance(ar_ready_pct);
      m_axi_awready <= chance(aw_ready_pct);
      m_axi_wready  <= chance(w_ready_pct);
    end
  end

endmodule
