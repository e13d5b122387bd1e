// ============================================================================
// l2p_model.sv : reference model and scoreboard state
// ============================================================================
package l2p_model;
  import l2p_host_memory::*;

  // ---- status codes -------------------------------------------------------
  localparam logic [5:0] ST_HIT       = 6'h01;
  localparam logic [5:0] ST_FILLED    = 6'h02;
  localparam logic [5:0] ST_UNMAPPED  = 6'h04;
  localparam logic [5:0] ST_BUS_ERROR = 6'h08;
  localparam logic [5:0] ST_MALFORMED = 6'h10;
  localparam logic [5:0] ST_REFUSED   = 6'h20;

  // ---- run-wide state -----------------------------------------------------
  longint unsigned now           = 0;
  int unsigned     error_count   = 0;
  int unsigned     error_limit   = 25;
  longint unsigned latency_bound = 4000;

  int unsigned table_of_ns[16];
  bit [3:0]    allowed_tables[16];
  bit [3:0]    either_tables[16];

  // ---- requests -----------------------------------------------------------
  typedef struct packed {
    logic [63:0] seq;
    logic [63:0] accept_cycle;
    logic [1:0]  opcode;
    logic        malformed;
    logic [3:0]  ns;
    logic [9:0]  tag;
    logic [34:0] page;
    logic [31:0] new_ppa;
    logic [1:0]  table_id;
    logic [3:0]  other_tables;
    logic        must_hit;
    logic        measure;
  } request_t;

  typedef struct packed {
    logic [63:0] seq;
    logic [1:0]  table_id;
    logic [3:0]  ns;
    logic [30:0] line;
    logic [3:0]  entry;
    logic [31:0] value;
    logic        answered;
    logic        success;
    logic        written;
    logic        may_fail;
    logic        failed;
    logic        b_done;
  } update_t;

  typedef struct packed {
    logic [63:0] start_cycle;
    logic [63:0] certain_cycle;
    logic        certain;
    logic        by_ns;
    logic [3:0]  ns;
  } invalidation_t;

  longint unsigned next_seq = 1;
  request_t        outstanding[longint unsigned];
  longint unsigned tag_seq[1024];
  bit              tag_busy[1024];
  longint unsigned line_queue[longint unsigned][$];

  update_t         updates[longint unsigned];
  longint unsigned line_updates[longint unsigned][$];
  longint unsigned last_written_seq[longint unsigned];

  logic [31:0]     overlay[longint unsigned];
  bit              indeterminate[longint unsigned];
  longint unsigned fill_cycle[longint unsigned];
  longint unsigned line_error_cycle[longint unsigned];
  longint unsigned dir_error_cycle[longint unsigned];
  longint unsigned last_ok_accept[longint unsigned];
  invalidation_t   invalidations[$];

  // ---- results for directed checks and counters ---------------------------
  logic [5:0]      result_status[longint unsigned];
  logic [31:0]     result_ppa[longint unsigned];
  longint unsigned result_latency[longint unsigned];
  int unsigned     count_malformed = 0;
  int unsigned     count_r_errors  = 0;
  int unsigned     count_b_errors  = 0;
  int unsigned     count_wt_lost   = 0;
  int unsigned     count_responses = 0;
  int unsigned     count_hits      = 0;
  int unsigned     count_filled    = 0;
  int unsigned     count_writes    = 0;

  // ---- reporting ------------------------------------------------------------
  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit)
      $display("MISMATCH cycle %0d: %s", now, message);
  endfunction

  function automatic string status_name(logic [5:0] status);
    case (status)
      ST_HIT:       return "HIT";
      ST_FILLED:    return "FILLED";
      ST_UNMAPPED:  return "UNMAPPED";
      ST_BUS_ERROR: return "BUS_ERROR";
      ST_MALFORMED: return "MALFORMED";
      ST_REFUSED:   return "REFUSED";
      default:      return $sformatf("0x%02h", status);
    endcase
  endfunction

  // ---- keys -----------------------------------------------------------------
  // Order key {ns, line}; memory keys also carry the table
  function automatic longint unsigned order_key(logic [3:0] ns, logic [30:0] line);
    return {29'd0, ns, line};
  endfunction

  function automatic longint unsigned line_key(int table_id, logic [3:0] ns, logic [30:0] line);
    return {27'd0, 2'(table_id), ns, line};
  endfunction

  function automatic longint unsigned quad_key(int table_id, logic [3:0] ns, logic [17:0] quad);
    return {40'd0, 2'(table_id), ns, quad};
  endfunction

  function automatic longint unsigned word_key(logic [47:0] address);
    return {16'd0, address[47:2], 2'b00};
  endfunction

  // ---- configuration ----------------------------------------------------------
  function automatic void use_table(logic [3:0] ns, int table_id);
    table_of_ns[ns]    = table_id;
    allowed_tables[ns] = allowed_tables[ns] | (4'b0001 << table_id);
  endfunction

  // Drop tables other than the current one once a change is known complete
  function automatic void settle_tables();
    for (int n = 0; n < 16; n++)
      allowed_tables[n] = 4'b0001 << table_of_ns[n];
  endfunction

  // ---- invalidations and resets -------------------------------------------------
  function automatic int invalidation_start(bit by_ns, logic [3:0] ns);
    invalidation_t record;
    record.start_cycle   = now;
    record.certain_cycle = 0;
    record.certain       = 0;
    record.by_ns         = by_ns;
    record.ns            = ns;
    invalidations.push_back(record);
    return invalidations.size() - 1;
  endfunction

  function automatic void invalidation_done(int index);
    invalidations[index].certain       = 1;
    invalidations[index].certain_cycle = now;
  endfunction

  // A fill counts for a request only if no invalidation of its namespace,
  // known complete before the request was accepted, began after the fill.
  function automatic bit fill_counts(request_t r, longint unsigned line);
    longint unsigned key;
    longint unsigned barrier;
    key     = line_key(r.table_id, r.ns, 31'(line));
    barrier = 0;
    for (int i = 0; i < invalidations.size(); i++) begin
      if (invalidations[i].certain && invalidations[i].certain_cycle <= r.accept_cycle &&
          (!invalidations[i].by_ns || invalidations[i].ns == r.ns) &&
          invalidations[i].start_cycle > barrier)
        barrier = invalidations[i].start_cycle;
    end
    return fill_cycle.exists(key) && fill_cycle[key] >= barrier;
  endfunction

  function automatic void clear_counters();
    count_malformed = 0;
    count_r_errors  = 0;
    count_b_errors  = 0;
  endfunction

  // Core reset: every request, cached line and queued write-through is gone
  function automatic void core_reset();
    int index;
    clear_counters();
    outstanding.delete();
    line_queue.delete();
    updates.delete();
    line_updates.delete();
    last_written_seq.delete();
    overlay.delete();
    indeterminate.delete();
    last_ok_accept.delete();
    for (int t = 0; t < 1024; t++)
      tag_busy[t] = 0;
    index = invalidation_start(0, 0);
    invalidation_done(index);
  endfunction

  // ---- acceptance -----------------------------------------------------------------
  function automatic longint unsigned accept(logic [95:0] data, bit must_hit, bit measure);
    request_t r;
    update_t  u;
    r.seq          = next_seq;
    r.accept_cycle = now;
    r.opcode       = data[95:94];
    r.ns           = data[93:90];
    r.tag          = data[89:80];
    r.page         = data[79:45];
    r.new_ppa      = data[31:0];
    r.malformed    = data[95] || (data[44:32] != 13'd0);
    r.table_id     = 2'(table_of_ns[r.ns]);
    r.other_tables = (r.opcode == 2'd0) ? either_tables[r.ns] : 4'd0;
    r.must_hit     = must_hit;
    r.measure      = measure;
    next_seq++;
    if (tag_busy[r.tag])
      fail($sformatf("tag %0d accepted while still outstanding", r.tag));
    tag_busy[r.tag] = 1;
    tag_seq[r.tag]  = r.seq;
    outstanding[r.seq] = r;
    if (!r.malformed) begin
      line_queue[order_key(r.ns, r.page[34:4])].push_back(r.seq);
      if (r.opcode == 2'd1) begin
        u.seq      = r.seq;
        u.table_id = r.table_id;
        u.ns       = r.ns;
        u.line     = r.page[34:4];
        u.entry    = r.page[3:0];
        u.value    = r.new_ppa;
        u.answered = 0;
        u.success  = 0;
        u.written  = 0;
        u.may_fail = 0;
        u.failed   = 0;
        u.b_done   = 0;
        updates[r.seq] = u;
        line_updates[order_key(r.ns, r.page[34:4])].push_back(r.seq);
      end
    end
    return r.seq;
  endfunction

  // ---- responses --------------------------------------------------------------------
  // Table whose entry a lookup returned, of those it may be answered from
  function automatic logic [1:0] answering_table(request_t r, logic [31:0] ppa);
    logic [30:0] line;
    logic [31:0] ptr;
    logic [47:0] address;
    line = r.page[34:4];
    for (int t = 0; t < TABLES; t++) begin
      ptr = pointer(t, r.ns, line[30:11]);
      if ((t != int'(r.table_id) && !r.other_tables[t]) || !ptr[31])
        continue;
      address = line_address(t, r.ns, line) + {42'd0, r.page[3:0], 2'b00};
      if (ppa == host_view(address, r.seq))
        return 2'(t);
    end
    return r.table_id;
  endfunction

  function automatic longint unsigned respond(logic [47:0] data, longint unsigned first_seen);
    logic [9:0]      tag;
    logic [31:0]     ppa;
    logic [5:0]      status;
    longint unsigned seq;
    request_t        r;
    longint unsigned okey;
    longint unsigned lkey;
    logic [30:0]     line;
    logic [3:0]      entry;
    logic [31:0]     ptr;
    logic [47:0]     address;
    logic [31:0]     cached;
    logic [31:0]     host;
    bit              may_be_host;
    bit              error_allowed;
    bit              value_ok;
    bit              is_update;
    longint unsigned window;
    string           what;

    tag    = data[47:38];
    ppa    = data[37:6];
    status = data[5:0];
    count_responses++;
    if (!tag_busy[tag]) begin
      fail($sformatf("response with tag %0d that has no outstanding request", tag));
      return 0;
    end
    seq = tag_seq[tag];
    r   = outstanding[seq];
    outstanding.delete(seq);
    tag_busy[tag] = 0;
    result_status[seq]  = status;
    result_ppa[seq]     = ppa;
    result_latency[seq] = first_seen - r.accept_cycle - 1;
    what = $sformatf("seq %0d tag %0d op %0d ns %0d page %09h", seq, tag, r.opcode, r.ns, r.page);

    if (now - r.accept_cycle > latency_bound)
      fail($sformatf("%s answered after %0d cycles (bound %0d)", what, now - r.accept_cycle, latency_bound));

    // malformed
    if (r.malformed) begin
      count_malformed++;
      if (status != ST_MALFORMED || ppa != 0)
        fail($sformatf("%s malformed: got %s ppa %08h", what, status_name(status), ppa));
      return seq;
    end

    // A lookup accepted while its namespace's base changes may be answered
    // from either table, chosen here by its entry
    if (r.other_tables != 0 && (status == ST_HIT || status == ST_FILLED))
      r.table_id = answering_table(r, ppa);

    // order within a line
    line  = r.page[34:4];
    entry = r.page[3:0];
    okey  = order_key(r.ns, line);
    lkey  = line_key(r.table_id, r.ns, line);
    if (line_queue[okey].size() == 0 || line_queue[okey][0] != seq) begin
      fail($sformatf("%s answered out of order in its line (oldest outstanding is seq %0d)",
                     what, line_queue[okey].size() ? line_queue[okey][0] : 0));
      foreach (line_queue[okey][i])
        if (line_queue[okey][i] == seq) begin
          line_queue[okey].delete(i);
          break;
        end
    end else begin
      void'(line_queue[okey].pop_front());
    end

    // bus errors are allowed after an injected R error on the line or its directory
    window = last_ok_accept.exists(okey) ? last_ok_accept[okey] : 0;
    error_allowed = (line_error_cycle.exists(lkey) && line_error_cycle[lkey] >= window) ||
                    (dir_error_cycle.exists(quad_key(r.table_id, r.ns, line[30:13])) &&
                     dir_error_cycle[quad_key(r.table_id, r.ns, line[30:13])] >= window);
    is_update = (r.opcode == 2'd1);
    ptr       = pointer(r.table_id, r.ns, line[30:11]);

    if (status == ST_BUS_ERROR) begin
      if (!error_allowed)
        fail($sformatf("%s BUS_ERROR with no R error injected on its line or directory", what));
      if (ppa != 0)
        fail($sformatf("%s BUS_ERROR with ppa %08h", what, ppa));
      if (r.must_hit)
        fail($sformatf("%s must hit, got BUS_ERROR", what));
      if (is_update)
        update_answered(seq, 0);
      return seq;
    end
    last_ok_accept[okey] = r.accept_cycle;

    // unmapped segment
    if (!ptr[31]) begin
      if (status != ST_UNMAPPED || ppa != 0)
        fail($sformatf("%s unmapped segment: got %s ppa %08h", what, status_name(status), ppa));
      if (is_update)
        update_answered(seq, 0);
      return seq;
    end

    // entry value: cached view, and the host view where a write-through failed
    address     = line_address(r.table_id, r.ns, line) + {42'd0, entry, 2'b00};
    host        = host_view(address, seq);
    cached      = overlay.exists(word_key(address)) ? overlay[word_key(address)] : host;
    may_be_host = indeterminate.exists(word_key(address));
    value_ok    = (ppa == cached) || (may_be_host && ppa == host);

    if (r.must_hit && status != (is_update && ptr[30] ? ST_REFUSED : ST_HIT))
      fail($sformatf("%s must hit, got %s", what, status_name(status)));
    if (is_update && ptr[30]) begin
      if (status != ST_REFUSED)
        fail($sformatf("%s update to a flash-resident line: got %s", what, status_name(status)));
      else if (!fill_counts(r, line))
        fail($sformatf("%s REFUSED without a fill of the line since its last invalidation", what));
    end else if (status != ST_HIT && status != ST_FILLED) begin
      fail($sformatf("%s mapped line: got %s", what, status_name(status)));
    end else if (!fill_counts(r, line)) begin
      fail($sformatf("%s %s without a fill of the line since its last invalidation", what, status_name(status)));
    end
    if (!value_ok)
      fail($sformatf("%s %s ppa %08h, expected %08h%s", what, status_name(status), ppa, cached,
                     may_be_host ? $sformatf(" or host %08h", host) : ""));

    if (status == ST_HIT)
      count_hits++;
    if (status == ST_FILLED)
      count_filled++;

    // a refetch after a failed write-through shows the host value
    if (may_be_host && ppa == host && ppa != cached && status == ST_FILLED) begin
      overlay[word_key(address)] = host;
      indeterminate.delete(word_key(address));
    end

    if (is_update) begin
      if (status == ST_HIT || status == ST_FILLED) begin
        overlay[word_key(address)] = r.new_ppa;
        if (updates.exists(seq) && updates[seq].may_fail)
          indeterminate[word_key(address)] = 1;
        update_answered(seq, 1);
      end else begin
        update_answered(seq, 0);
      end
    end
    return seq;
  endfunction

  // ---- write-throughs -------------------------------------------------------------------
  function automatic void update_answered(longint unsigned seq, bit success);
    if (!updates.exists(seq))
      return;
    updates[seq].answered = 1;
    updates[seq].success  = success;
    if (!success && updates[seq].written)
      fail($sformatf("update seq %0d was written through but answered without success", seq));
    if (!success || updates[seq].b_done)
      retire_update(seq);
  endfunction

  function automatic void retire_update(longint unsigned seq);
    longint unsigned okey;
    okey = order_key(updates[seq].ns, updates[seq].line);
    foreach (line_updates[okey][i])
      if (line_updates[okey][i] == seq) begin
        line_updates[okey].delete(i);
        break;
      end
    updates.delete(seq);
  endfunction

  // AW and W paired: returns the update's sequence number, or 0
  function automatic longint unsigned match_write(logic [7:0] awid, logic [47:0] awaddr, logic [7:0] awlen,
                                                  logic [2:0] awsize, logic [1:0] awburst, logic [127:0] wdata,
                                                  logic [15:0] wstrb, logic wlast);
    int              table_id;
    logic [3:0]      ns;
    logic [30:0]     line;
    bit              flash;
    logic [3:0]      entry;
    logic [31:0]     value;
    longint unsigned okey;
    longint unsigned found;
    string           what;

    count_writes++;
    what = $sformatf("write-through id %02h addr %012h", awid, awaddr);
    if (awlen != 0 || awsize != 3'd2 || awburst != 2'd1 || !wlast)
      fail($sformatf("%s: len %0d size %0d burst %0d last %0d", what, awlen, awsize, awburst, wlast));
    if (awaddr[1:0] != 0)
      fail($sformatf("%s: unaligned", what));
    if (!decode_line({awaddr[47:6], 6'd0}, table_id, ns, line, flash)) begin
      fail($sformatf("%s: address is not in a mapped host segment", what));
      return 0;
    end
    if (flash)
      fail($sformatf("%s: write to the flash window", what));
    if (!allowed_tables[ns][table_id])
      fail($sformatf("%s: table %0d is not programmed for namespace %0d", what, table_id, ns));
    if (awid != {1'b0, slice_of(ns, line), 5'd0})
      fail($sformatf("%s: AWID should be %02h", what, {1'b0, slice_of(ns, line), 5'd0}));
    entry = awaddr[5:2];
    if (wstrb != (16'h000F << (4 * entry[1:0])))
      fail($sformatf("%s: WSTRB %04h", what, wstrb));
    value = wdata[32 * entry[1:0] +: 32];
    if (wdata != {4{value}})
      fail($sformatf("%s: WDATA %032h is not one entry in all four lanes", what, wdata));

    okey  = order_key(ns, line);
    found = 0;
    foreach (line_updates[okey][i]) begin
      longint unsigned s;
      s = line_updates[okey][i];
      if (!updates[s].written && !(updates[s].answered && !updates[s].success) &&
          updates[s].entry == entry && updates[s].value == value && updates[s].table_id == 2'(table_id)) begin
        found = s;
        break;
      end
    end
    if (found == 0) begin
      fail($sformatf("%s: data %08h entry %0d matches no pending update of ns %0d line %08h",
                     what, value, entry, ns, line));
      return 0;
    end
    if (last_written_seq.exists(okey) && last_written_seq[okey] > found)
      fail($sformatf("%s: update seq %0d written after seq %0d of the same line", what, found,
                     last_written_seq[okey]));
    last_written_seq[okey] = found;
    updates[found].written = 1;
    return found;
  endfunction

  // B handshake for a matched write
  function automatic void write_done(longint unsigned seq, logic [47:0] awaddr, bit ok);
    logic [47:0] address;
    if (!ok)
      count_b_errors++;
    if (!updates.exists(seq))
      return;
    address = {awaddr[47:2], 2'b00};
    if (ok) begin
      commit_write(address, seq, updates[seq].value);
    end else begin
      updates[seq].failed   = 1;
      updates[seq].may_fail = 1;
      if (updates[seq].answered && updates[seq].success)
        indeterminate[word_key(address)] = 1;
    end
    updates[seq].b_done = 1;
    if (updates[seq].answered)
      retire_update(seq);
  endfunction

  // ---- events from the AXI slave ------------------------------------------------------------
  function automatic void note_fill(int table_id, logic [3:0] ns, logic [30:0] line);
    fill_cycle[line_key(table_id, ns, line)] = now;
  endfunction

  function automatic void note_line_error(int table_id, logic [3:0] ns, logic [30:0] line);
    count_r_errors++;
    line_error_cycle[line_key(table_id, ns, line)] = now;
  endfunction

  // A failed directory beat also fails write-through lookups waiting on it
  function automatic void note_dir_error(int table_id, logic [3:0] ns, logic [17:0] quad);
    count_r_errors++;
    dir_error_cycle[quad_key(table_id, ns, quad)] = now;
    foreach (updates[s]) begin
      if (!updates[s].written && updates[s].table_id == 2'(table_id) && updates[s].ns == ns &&
          updates[s].line[30:13] == quad) begin
        updates[s].may_fail = 1;
        if (updates[s].answered && updates[s].success)
          indeterminate[word_key(line_address(table_id, ns, updates[s].line) +
                                 {42'd0, updates[s].entry, 2'b00})] = 1;
      end
    end
  endfunction

  // Any line of this table and namespace with a pending write-through
  function automatic bit write_pending(int table_id, logic [3:0] ns, logic [30:0] line);
    longint unsigned okey;
    okey = order_key(ns, line);
    if (!line_updates.exists(okey))
      return 0;
    foreach (line_updates[okey][i]) begin
      longint unsigned s;
      s = line_updates[okey][i];
      if (updates.exists(s) && updates[s].table_id == 2'(table_id) && !updates[s].written &&
          updates[s].answered && updates[s].success && !updates[s].may_fail)
        return 1;
    end
    return 0;
  endfunction

  // ---- end of run --------------------------------------------------------------------------------
  function automatic void final_check();
    foreach (outstanding[s])
      fail($sformatf("request seq %0d tag %0d ns %0d page %09h never answered", s, outstanding[s].tag,
                     outstanding[s].ns, outstanding[s].page));
    foreach (updates[s]) begin
      if (updates[s].answered && updates[s].success && !updates[s].written) begin
        if (updates[s].may_fail)
          count_wt_lost++;
        else
          fail($sformatf("update seq %0d ns %0d line %08h entry %0d never written through", s,
                         updates[s].ns, updates[s].line, updates[s].entry));
      end
    end
  endfunction

endpackage
