// ============================================================================
// l2p_tb_tests.svh : test sequences of l2p_tb, one task per run
// ============================================================================

  // ==========================================================================
  // Shared sequences
  // ==========================================================================

  // One request, waited for; returns the item
  task automatic request_wait(logic [1:0] opcode, logic [3:0] ns, logic [30:0] line, logic [3:0] entry,
                              bit must_hit, output int unsigned item_id);
    item_id = send_request(opcode, ns, line, entry, must_hit);
    wait_answer(item_id);
  endtask

  function automatic logic [5:0] status_of(int unsigned item_id);
    return result_status[item_seq[item_id]];
  endfunction

  function automatic logic [31:0] ppa_of(int unsigned item_id);
    return result_ppa[item_seq[item_id]];
  endfunction

  function automatic int unsigned latency_of(int unsigned item_id);
    return int'(result_latency[item_seq[item_id]]);
  endfunction

  function automatic void expect_result(int unsigned item_id, logic [5:0] status, logic [31:0] ppa, string what);
    if (!answered(item_id))
      fail($sformatf("%s: no response", what));
    else if (status_of(item_id) != status || ppa_of(item_id) != ppa)
      fail($sformatf("%s: got %s %08h, expected %s %08h", what, status_name(status_of(item_id)),
                     ppa_of(item_id), status_name(status), ppa));
  endfunction

  // Walks to lines of other segments in the same directory set, so that the
  // pair holding this segment's pointer is replaced
  task automatic evict_directory_pair(logic [3:0] ns, logic [19:0] segment, logic [1:0] avoid_slice,
                                      logic [5:0] avoid_set);
    logic [19:0] other;
    logic [30:0] line;
    int          found;
    found = 0;
    for (int i = 0; i < 200000 && found < 16; i++) begin
      other = {11'($urandom), segment[8:1], 1'($urandom)};
      if (other[19:9] != segment[19:9] && kind_of(ns, other) != KIND_UNMAPPED) begin
        line = line_for(ns, other, 2'($urandom), 6'($urandom), 3'($urandom));
        if ((slice_of(ns, line) != avoid_slice || set_of(ns, line) != avoid_set) &&
            !used_line.exists(order_key(ns, line))) begin
          used_line[order_key(ns, line)] = 1;
          void'(send_request(2'd0, ns, line, 4'($urandom), 0));
          found++;
        end
      end
    end
    if (found < 16)
      fail("not enough segments to evict a directory pair");
    wait_quiet();
  endtask

  // Lines in one fresh (slice, set), primed in order, so they fill ways in order
  task automatic prime_set(logic [3:0] ns, logic [1:0] slice, logic [5:0] set, int count,
                           ref logic [30:0] lines[$]);
    int unsigned id;
    lines.delete();
    for (int i = 0; i < count; i++) begin
      lines.push_back(fresh_line(ns, slice, set, KIND_HOST));
      request_wait(2'd0, ns, lines[i], 4'($urandom), 0, id);
    end
  endtask

  task automatic wait_held(longint unsigned key, string what);
    longint unsigned start;
    start = now;
    while (u_axi.find_held(key) < 0) begin
      @(posedge clk);
      if (now - start > 5000) begin
        fail($sformatf("%s: the line fetch never arrived", what));
        return;
      end
    end
  endtask

  function automatic void random_axi(int unsigned latency_low, int unsigned latency_high);
    u_axi.ar_ready_pct     = 50 + ($urandom % 51);
    u_axi.aw_ready_pct     = 40 + ($urandom % 61);
    u_axi.w_ready_pct      = 40 + ($urandom % 61);
    u_axi.read_latency_min = latency_low;
    u_axi.read_latency_max = latency_high;
    u_axi.b_latency_min    = 2;
    u_axi.b_latency_max    = 20 + ($urandom % 200);
    u_axi.interleave       = 1;
    u_axi.r_gap_pct        = $urandom % 20;
  endfunction

  // ==========================================================================
  // workload: hit latency, hit throughput, then mixed traffic for power
  // ==========================================================================
  task automatic test_workload();
    logic [3:0]  hot_ns[$];
    logic [30:0] hot_line[$];
    int          hot_kind[$];
    int unsigned id;
    int unsigned worst[4];
    int unsigned total[4];
    int unsigned transfer_worst[4];
    int unsigned transfer_total[4];
    int unsigned transfer;
    int unsigned hits[4];
    int unsigned latency;
    int unsigned mixed_accepts;
    longint unsigned mixed_cycles;
    int unsigned worst_all;
    int unsigned percent;
    int          pick;
    item_t       item;
    logic [3:0]  ns;

    latency_bound          = 20000;
    u_axi.read_latency_min = 20;
    u_axi.read_latency_max = 60;

    // working set, one line in each of 24 sets of every slice
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 24; k++) begin
        ns = 4'($urandom % 4);
        used_set[{s[1:0], 6'(k)}] = 1;
        hot_kind.push_back((k % 6 == 5) ? KIND_FLASH : KIND_HOST);
        hot_ns.push_back(ns);
        hot_line.push_back(fresh_line(ns, 2'(s), 6'(k), hot_kind[hot_kind.size() - 1]));
      end
    foreach (hot_line[i])
      void'(send_request(2'd0, hot_ns[i], hot_line[i], 4'($urandom), 0));
    wait_quiet();

    // uncontended hits in every slice
    for (int s = 0; s < 4; s++) begin
      worst[s]          = 0;
      total[s]          = 0;
      transfer_worst[s] = 0;
      transfer_total[s] = 0;
      hits[s]           = 0;
    end
    for (int i = 0; i < 64; i++) begin
      pick = (i % 4) * 24 + int'($urandom % 24);
      item = make_item((i % 3 == 1 && hot_kind[pick] == KIND_HOST) ? 2'd1 : 2'd0, hot_ns[pick],
                       hot_line[pick], 4'($urandom));
      item.must_hit = 1;
      item.measure  = 1;
      id = send(item);
      wait_answer(id);
      latency = latency_of(id);
      if (latency > worst[i % 4])
        worst[i % 4] = latency;
      total[i % 4] += latency;
      transfer = latency + 1 + int'(transfer_wait[item_seq[id]]);
      if (transfer > transfer_worst[i % 4])
        transfer_worst[i % 4] = transfer;
      transfer_total[i % 4] += transfer;
      hits[i % 4]++;
      idle(6);
    end

    // One line a slice. The limit counts from the acceptance edge to the edge
    // that raises rsp_valid; the transfer figures count to the response
    // transfer edge, one later while rsp_ready is high.
    worst_all = 0;
    for (int s = 0; s < 4; s++) begin
      $display("HIT_LATENCY slice=%0d hits=%0d worst=%0d mean=%.3f transfer_worst=%0d transfer_mean=%.3f limit=9",
               s, hits[s], worst[s], real'(total[s]) / real'(hits[s]), transfer_worst[s],
               real'(transfer_total[s]) / real'(hits[s]));
      if (worst[s] > worst_all)
        worst_all = worst[s];
      if (worst[s] != worst[0])
        fail($sformatf("hit latency differs between slices: slice %0d %0d, slice 0 %0d", s, worst[s], worst[0]));
    end
    if (worst_all > 9)
      fail($sformatf("uncontended hit latency %0d cycles, more than 9", worst_all));
    hit_latency_worst = worst_all;
    $display("FIGURE hit_latency_cycles %0d", worst_all);
    wait_quiet();

    // sustained hits with rsp_ready high; the power window runs from here to the end of the mixed traffic
    $display("FIGURE power_from_ns %0d", longint'($realtime));
    for (int i = 0; i < 600; i++) begin
      pick = int'($urandom % hot_line.size());
      item = make_item(2'd0, hot_ns[pick], hot_line[pick], 4'($urandom));
      item.must_hit = 1;
      drive_queue.push_back(item);
    end
    window_length = 400;
    window_armed  = 1;
    wait_quiet();
    if (window_cycles != window_length)
      fail($sformatf("throughput window ran %0d of %0d cycles", window_cycles, window_length));
    percent = (window_accepts * 100) / window_length;
    $display("THROUGHPUT window=hits cycles=%0d accepted=%0d per_cycle=%.4f", window_length, window_accepts,
             real'(window_accepts) / real'(window_length));
    $display("FIGURE hit_accept_pct %0d", percent);

    // mixed traffic: hits, misses, updates, flash lines and evictions
    foreach (hot_line[i])
      pool_add(hot_ns[i], hot_line[i]);
    pool_local(200, 8, 3);
    random_axi(20, 150);
    u_axi.ar_ready_pct = 85;
    rsp_ready_pct      = 95;
    valid_pct          = 90;
    mixed_accepts      = run_accepts;
    mixed_cycles       = cycle;
    traffic(4000, 70, 28);
    wait_quiet();
    mixed_accepts = run_accepts - mixed_accepts;
    mixed_cycles  = cycle - mixed_cycles;
    $display("THROUGHPUT window=mixed cycles=%0d accepted=%0d per_cycle=%.4f", mixed_cycles, mixed_accepts,
             real'(mixed_accepts) / real'(mixed_cycles));
    $display("FIGURE power_to_ns %0d", longint'($realtime));
  endtask

  // ==========================================================================
  // cold: 1,040 consecutive cold pages against 850 cycles of host latency
  // ==========================================================================
  task automatic test_cold();
    logic [3:0]  ns;
    logic [19:0] segment;
    logic [30:0] first_line;
    logic [34:0] page;
    item_t       item;
    int          count;

    latency_bound          = 20000;
    u_axi.read_latency_min = 830;
    u_axi.read_latency_max = 870;
    u_axi.ar_ready_pct     = 90;
    u_axi.interleave       = 1;
    ns         = 4'($urandom);
    segment    = find_segment(ns, KIND_HOST);
    first_line = {segment, 11'($urandom % 1900)};
    page       = {first_line, 4'($urandom)};
    count      = 1040;
    for (int i = 0; i < count; i++) begin
      item = make_item(($urandom % 10 == 0) ? 2'd1 : 2'd0, ns, page[34:4], page[3:0]);
      drive_queue.push_back(item);
      page++;
    end
    wait_quiet(40, 200000);
    $display("cold stream: %0d pages from %09h, %0d line fetches, at most %0d in flight",
             count, {first_line, 4'd0}, u_axi.line_reads, u_axi.max_lines_in_flight);
    $display("FIGURE walks_in_flight %0d", u_axi.max_lines_in_flight);
    // 28 of the 32 walk entries that the smallest allowed depth (8) gives
    if (u_axi.max_lines_in_flight < 28)
      fail($sformatf("only %0d line fetches in flight; the walk queues hold at least 8 a slice",
                     u_axi.max_lines_in_flight));
  endtask

  // ==========================================================================
  // walks: fifth miss into a set, merges and parking, set thrashing
  // ==========================================================================
  task automatic test_walks();
    logic [3:0]  ns;
    logic [1:0]  slice;
    logic [5:0]  set;
    logic [30:0] lines[$];
    logic [30:0] line;

    latency_bound = 20000;

    // five to seven misses into one set with interleaved beats (design review R3)
    phase("fifth miss into a set");
    u_axi.read_latency_min = 30;
    u_axi.read_latency_max = 90;
    u_axi.interleave       = 1;
    u_axi.ar_ready_pct     = 70;
    for (int trial = 0; trial < 8; trial++) begin
      ns    = 4'($urandom);
      slice = 2'(trial);
      set   = 6'(fresh_set(slice));
      lines.delete();
      for (int i = 0; i < 5 + trial % 3; i++)
        lines.push_back(fresh_line(ns, slice, set, (i == 4) ? KIND_FLASH : KIND_HOST));
      foreach (lines[i]) begin
        void'(send_request(2'd0, ns, lines[i], 4'($urandom), 0));
        void'(send_request(2'd0, ns, lines[i], 4'($urandom), 0));
        void'(send_request(i == 4 ? 2'd0 : 2'd1, ns, lines[i], 4'($urandom), 0));
      end
      wait_quiet();
    end

    // many requests parked on each line, updates among them
    phase("parking");
    u_axi.read_latency_min = 200;
    u_axi.read_latency_max = 400;
    for (int i = 0; i < 12; i++) begin
      ns   = 4'($urandom % 4);
      line = fresh_line(ns, 2'(i), 6'($urandom), KIND_HOST);
      for (int j = 0; j < 14; j++)
        void'(send_request(($urandom % 3 == 0) ? 2'd1 : 2'd0, ns, line, 4'($urandom % 6), 0));
    end
    wait_quiet();

    // AR, AW and W held off for long stretches, so that the spine queues run full
    phase("address backpressure");
    for (int i = 0; i < 60; i++) begin
      ns = 4'($urandom % 4);
      pool_add(ns, fresh_line(ns, 2'(i), 6'($urandom), KIND_HOST));
    end
    u_axi.ar_ready_pct     = 4;
    u_axi.aw_ready_pct     = 4;
    u_axi.w_ready_pct      = 6;
    u_axi.read_latency_min = 5;
    u_axi.read_latency_max = 40;
    traffic(250, 40, 60);
    wait_quiet();
    pool_ns.delete();
    pool_line.delete();

    // seven lines in each of three sets of every slice
    phase("set thrashing");
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 3; k++) begin
        set = 6'(fresh_set(2'(s)));
        for (int i = 0; i < 7; i++) begin
          ns = 4'($urandom % 3);
          pool_add(ns, fresh_line(ns, 2'(s), set, KIND_ANY));
        end
      end
    random_axi(10, 200);
    rsp_ready_pct = 85;
    valid_pct     = 90;
    traffic(2500, 65, 33);
    wait_quiet();
  endtask

  // ==========================================================================
  // updates: refusal, write-through addressing and order, stalls
  // ==========================================================================
  task automatic test_updates();
    logic [3:0]  ns;
    logic [1:0]  slice;
    logic [5:0]  set;
    logic [30:0] line;
    logic [30:0] extra[$];
    logic [3:0]  entry;
    int unsigned id;
    int unsigned first;
    int unsigned dir_before;
    longint unsigned quad;
    logic [31:0] old_value;

    latency_bound = 20000;

    // update of a cached flash-resident line: REFUSED within 9 cycles, no write (design review R1)
    phase("refused update");
    for (int s = 0; s < 4; s++) begin
      ns    = 4'($urandom);
      set   = 6'(fresh_set(2'(s)));
      line  = fresh_line(ns, 2'(s), set, KIND_FLASH);
      entry = 4'($urandom);
      request_wait(2'd0, ns, line, entry, 0, id);
      old_value = ppa_of(id);
      idle(10);
      request_wait(2'd1, ns, line, entry, 0, id);
      expect_result(id, ST_REFUSED, old_value, "update of a cached flash line");
      if (latency_of(id) > 9)
        fail($sformatf("refused update answered after %0d cycles", latency_of(id)));
      idle(10);
      request_wait(2'd0, ns, line, entry, 1, id);
      expect_result(id, ST_HIT, old_value, "lookup after a refused update");
    end

    // flash-resident and host lines sharing a set, in every way position
    phase("flash and host lines in one set");
    for (int trial = 0; trial < 8; trial++) begin
      logic [30:0] mixed[$];
      ns    = 4'($urandom);
      slice = 2'(trial);
      set   = 6'(fresh_set(slice));
      mixed.delete();
      for (int i = 0; i < 4; i++) begin
        mixed.push_back(fresh_line(ns, slice, set, ((i + trial / 4) % 2) ? KIND_FLASH : KIND_HOST));
        request_wait(2'd0, ns, mixed[i], 4'($urandom), 0, id);
      end
      for (int i = 0; i < 4; i++)
        void'(send_request(2'd1, ns, mixed[i], 4'($urandom), 1));
      wait_quiet();
    end

    // update hit on a host line whose pointer left the directory cache (design review R1)
    phase("evicted pointer");
    for (int trial = 0; trial < 2; trial++) begin
      ns    = 4'($urandom);
      slice = 2'($urandom);
      set   = 6'(fresh_set(slice));
      line  = fresh_line(ns, slice, set, KIND_HOST);
      entry = 4'($urandom);
      request_wait(2'd0, ns, line, entry, 0, id);
      evict_directory_pair(ns, line[30:11], slice, set);
      quad   = quad_key(table_of_ns[ns], ns, line[30:13]);
      dir_before = u_axi.dir_reads_of(quad);
      request_wait(2'd1, ns, line, entry, 1, id);
      wait_quiet();
      if (u_axi.dir_reads_of(quad) == dir_before)
        fail("write-through of an evicted pointer did not fetch the directory again");
      request_wait(2'd0, ns, line, entry, 1, id);
    end

    // write-through order: bursts of updates to few entries, slow and stalled B
    phase("write-through order");
    for (int i = 0; i < 8; i++) begin
      ns = 4'($urandom % 4);
      pool_add(ns, fresh_line(ns, 2'($urandom), 6'($urandom), KIND_HOST));
    end
    random_axi(10, 100);
    u_axi.aw_ready_pct  = 40;
    u_axi.w_ready_pct   = 50;
    u_axi.b_latency_min = 2;
    u_axi.b_latency_max = 120;
    traffic(800, 35, 65, 4);
    wait_quiet();

    // rsp_ready low for 160 cycles under hits and replays (design review, fixed plan, case 3)
    phase("response stall");
    extra.delete();
    for (int i = 0; i < 16; i++) begin
      ns   = 4'($urandom % 4);
      line = fresh_line(ns, 2'($urandom), 6'($urandom), KIND_HOST);
      void'(send_request(2'd0, ns, line, 4'($urandom), 0));
      extra.push_back(line);
      pool_add(ns, line);
    end
    wait_quiet();
    for (int round = 0; round < 2; round++) begin
      rsp_hold = 1;
      for (int i = 0; i < 80; i++) begin
        if (i % 4 == 3) begin
          ns   = 4'($urandom % 4);
          line = fresh_line(ns, 2'($urandom), 6'($urandom), KIND_HOST);
          void'(send_request(2'(i % 2), ns, line, 4'($urandom), 0));
          void'(send_request(2'd1, ns, line, 4'($urandom), 0));
        end else begin
          first = $urandom % pool_line.size();
          void'(send_request(2'($urandom % 2), pool_ns[first], pool_line[first], 4'($urandom), 0));
        end
      end
      idle(160);
      if (!rsp_valid)
        fail("no response waiting after 160 cycles of rsp_ready low");
      rsp_hold = 0;
      wait_quiet();
    end

    // responses drained slowly, so that every egress queue runs full at every position
    phase("slow response drain");
    rsp_ready_pct = 15;
    traffic(600, 80, 20);
    wait_quiet();
    rsp_ready_pct = 100;

    // B latency of 300 cycles under many updates (design review, fixed plan, case 3)
    phase("slow B");
    u_axi.aw_ready_pct  = 100;
    u_axi.w_ready_pct   = 100;
    u_axi.b_latency_min = 300;
    u_axi.b_latency_max = 300;
    traffic(400, 20, 80);
    wait_quiet();
    check_host_copy();
  endtask

  // ==========================================================================
  // victim: fills against update hits on the victim way (design review R2, fixed plan cases 1 and 2)
  // ==========================================================================
  task automatic test_victim();
    logic [3:0]  ns;
    logic [1:0]  slice;
    logic [5:0]  set;
    logic [30:0] resident[$];
    logic [30:0] sets[4][$];
    logic [30:0] miss;
    logic [3:0]  entry[4];
    int unsigned id;
    int unsigned probe[4];
    int          offset;
    int          guess;
    int          victim_hits;
    int          trials;

    latency_bound          = 20000;
    u_axi.read_latency_min = 10;
    u_axi.read_latency_max = 20;
    u_axi.interleave       = 0;
    u_axi.r_gap_pct        = 0;
    victim_hits            = 0;
    trials                 = 0;

    // first beat of M from 3 cycles before to 6 after an update hit and a lookup
    phase("victim sweep");
    for (int mode = 0; mode < 2; mode++)
      for (int step = 0; step < 10; step++) begin
        offset = step - 3;
        guess  = step % 4;
        ns     = 4'($urandom);
        slice  = 2'(step);
        set    = 6'(fresh_set(slice));
        prime_set(ns, slice, set, 4, resident);
        for (int i = 1; i < 4; i++)
          request_wait(2'd0, ns, resident[(guess + i) % 4], 4'($urandom), 1, id);
        miss = fresh_line(ns, slice, set, KIND_HOST);
        u_axi.hold_lines = 1;
        void'(send_request(2'd0, ns, miss, 4'($urandom), 0));
        wait_held(line_key(table_of_ns[ns], ns, miss), "victim sweep");
        u_axi.hold_lines = 0;
        @(posedge clk);
        void'(u_axi.release_line(line_key(table_of_ns[ns], ns, miss), 6 + offset));
        idle(5);
        for (int i = 0; i < 4; i++) begin
          if (mode == 1 || i == guess) begin
            entry[i] = 4'($urandom);
            void'(send_request(2'd1, ns, resident[i], entry[i], 0));
            void'(send_request(2'd0, ns, resident[i], entry[i], 0));
          end
        end
        wait_quiet();
        for (int e = 0; e < 16; e++)
          void'(send_request(2'd0, ns, miss, 4'(e), 0));
        for (int i = 0; i < 4; i++)
          if (mode == 1 || i == guess)
            probe[i] = send_request(2'd0, ns, resident[i], entry[i], 0);
        wait_quiet();
        trials++;
        if (mode == 0 && status_of(probe[guess]) == ST_FILLED)
          victim_hits++;
      end
    $display("victim sweep: the targeted line was the victim in %0d of 10 single-target trials", victim_hits);

    // three updates to one way in three sets while four beats fill a fourth set
    phase("three updates");
    u_axi.interleave = 0;
    for (int trial = 0; trial < 6; trial++) begin
      ns    = 4'($urandom);
      slice = 2'(trial);
      for (int k = 0; k < 4; k++) begin
        set = 6'(fresh_set(slice));
        prime_set(ns, slice, set, 4, resident);
        sets[k] = resident;
      end
      set  = set_of(ns, sets[3][0]);
      miss = fresh_line(ns, slice, set, KIND_HOST);
      u_axi.hold_lines = 1;
      void'(send_request(2'd0, ns, miss, 4'($urandom), 0));
      wait_held(line_key(table_of_ns[ns], ns, miss), "three updates");
      u_axi.hold_lines = 0;
      @(posedge clk);
      void'(u_axi.release_line(line_key(table_of_ns[ns], ns, miss), 2 + trial % 4));
      for (int k = 0; k < 3; k++) begin
        entry[k] = 4'($urandom);
        void'(send_request(2'd1, ns, sets[k][trial % 4], entry[k], 0));
      end
      wait_quiet();
      for (int k = 0; k < 3; k++)
        void'(send_request(2'd0, ns, sets[k][trial % 4], entry[k], 1));
      wait_quiet();
    end

    // updates and lookups of one entry while a burst of 16 fill beats holds the slice's write bus
    phase("updates under a fill burst");
    u_axi.interleave = 0;
    u_axi.r_gap_pct  = 0;
    for (int trial = 0; trial < 8; trial++) begin
      logic [30:0] target;
      logic [30:0] burst[4];
      ns     = 4'($urandom);
      slice  = 2'(trial);
      target = fresh_line(ns, slice, 6'(fresh_set(slice)), KIND_HOST);
      request_wait(2'd0, ns, target, 4'($urandom), 0, id);
      u_axi.hold_lines = 1;
      for (int k = 0; k < 4; k++) begin
        burst[k] = fresh_line(ns, slice, 6'(fresh_set(slice)), KIND_HOST);
        void'(send_request(2'd0, ns, burst[k], 4'($urandom), 0));
      end
      for (int k = 0; k < 4; k++)
        wait_held(line_key(table_of_ns[ns], ns, burst[k]), "fill burst");
      u_axi.hold_lines = 0;
      @(posedge clk);
      for (int k = 0; k < 4; k++)
        void'(u_axi.release_line(line_key(table_of_ns[ns], ns, burst[k]), 2 + trial % 3));
      for (int k = 0; k < 6; k++) begin
        entry[0] = 4'($urandom % 3);
        void'(send_request(2'd1, ns, target, entry[0], 0));
        void'(send_request(2'd0, ns, target, entry[0], 0));
      end
      wait_quiet();
      for (int e = 0; e < 3; e++)
        void'(send_request(2'd0, ns, target, 4'(e), 1));
      wait_quiet();
    end
    check_host_copy();
  endtask

  // ==========================================================================
  // inval: invalidation by namespace and of all, directed and in mid-traffic
  // ==========================================================================
  task automatic test_inval();
    logic [3:0]  ns_a;
    logic [3:0]  ns_b;
    logic [3:0]  ns_of[$];
    logic [30:0] lines[$];
    logic [3:0]  ns;
    bit          dir_set_used[int unsigned];
    int unsigned id;

    latency_bound = 20000;
    ns_a = 4'($urandom);
    ns_b = ns_a + 4'd1 + 4'($urandom % 15);
    // every line in its own directory set, so that no pointer pair is replaced
    for (int i = 0; i < 48; i++) begin
      logic [30:0] line;
      ns = ((i + i / 4) % 2) ? ns_b : ns_a;
      ns_of.push_back(ns);
      line = fresh_line(ns, 2'(i), 6'(fresh_set(2'(i))), (i % 5 == 4) ? KIND_FLASH : KIND_HOST);
      while (dir_set_used.exists(dir_set_of(ns, line[30:11])))
        line = line_for(ns, find_segment(ns, (i % 5 == 4) ? KIND_FLASH : KIND_HOST), slice_of(ns, line),
                        set_of(ns, line), 3'($urandom));
      dir_set_used[dir_set_of(ns, line[30:11])] = 1;
      used_line[order_key(ns, line)] = 1;
      lines.push_back(line);
    end
    foreach (lines[i])
      void'(send_request(2'd0, ns_of[i], lines[i], 4'($urandom), 0));
    wait_quiet();
    foreach (lines[i])
      void'(send_request(2'd0, ns_of[i], lines[i], 4'($urandom), 1));
    wait_quiet();

    // by namespace: the other namespace keeps its lines
    phase("invalidate by namespace");
    invalidate(1, ns_a);

    // a line beside a primed one needs its pointer pair again only in the invalidated namespace
    for (int i = 0; i < 16; i++) begin
      logic [1:0]      slice;
      logic [30:0]     sibling;
      longint unsigned quad;
      int unsigned     reads_before;
      slice        = 2'($urandom);
      sibling      = line_for(ns_of[i], lines[i][30:11], slice, 6'(fresh_set(slice)), 3'($urandom));
      quad         = quad_key(table_of_ns[ns_of[i]], ns_of[i], lines[i][30:13]);
      reads_before = u_axi.dir_reads_of(quad);
      used_line[order_key(ns_of[i], sibling)] = 1;
      void'(send_request(2'd0, ns_of[i], sibling, 4'($urandom), 0));
      wait_quiet();
      if (ns_of[i] == ns_b && u_axi.dir_reads_of(quad) != reads_before)
        fail($sformatf("pointer pair of namespace %0d fetched again after an invalidation of namespace %0d",
                       ns_b, ns_a));
      if (ns_of[i] == ns_a && u_axi.dir_reads_of(quad) == reads_before)
        fail($sformatf("pointer pair of namespace %0d still cached after its invalidation", ns_a));
    end
    foreach (lines[i])
      void'(send_request(2'd0, ns_of[i], lines[i], 4'($urandom), ns_of[i] == ns_b));
    wait_quiet();

    // all
    phase("invalidate all");
    invalidate(0, 0);
    foreach (lines[i])
      void'(send_request(2'd0, ns_of[i], lines[i], 4'($urandom), 0));
    wait_quiet();
    foreach (lines[i])
      void'(send_request(2'($urandom % 2), ns_of[i], lines[i], 4'($urandom), 1));
    wait_quiet();

    // four pointer pairs in one directory set after the invalidation stay cached
    phase("directory set holds four pairs");
    for (int trial = 0; trial < 2; trial++) begin
      logic [19:0]     segments[$];
      logic [19:0]     segment;
      longint unsigned quad;
      int unsigned     reads_before[4];
      ns = 4'($urandom);
      segments.delete();
      segment = find_segment(ns, KIND_HOST);
      segments.push_back(segment);
      while (segments.size() < 4) begin
        logic [19:0] other;
        bit          distinct;
        other    = {11'($urandom), segment[8:1], 1'($urandom)};
        distinct = (kind_of(ns, other) == KIND_HOST);
        foreach (segments[k])
          if (segments[k][19:9] == other[19:9])
            distinct = 0;
        if (distinct)
          segments.push_back(other);
      end
      invalidate(0, 0);
      foreach (segments[k]) begin
        logic [30:0] line;
        line = line_for(ns, segments[k], 2'($urandom), 6'($urandom), 3'($urandom));
        used_line[order_key(ns, line)] = 1;
        request_wait(2'd0, ns, line, 4'($urandom), 0, id);
      end
      foreach (segments[k])
        reads_before[k] = u_axi.dir_reads_of(quad_key(table_of_ns[ns], ns, segments[k][19:2]));
      foreach (segments[k]) begin
        logic [30:0] line;
        line = line_for(ns, segments[k], 2'($urandom), 6'($urandom), 3'($urandom));
        if (!used_line.exists(order_key(ns, line))) begin
          used_line[order_key(ns, line)] = 1;
          request_wait(2'd0, ns, line, 4'($urandom), 0, id);
        end
      end
      foreach (segments[k])
        if (u_axi.dir_reads_of(quad_key(table_of_ns[ns], ns, segments[k][19:2])) != reads_before[k])
          fail($sformatf("pointer pair of segment %05h fetched again with four pairs in its directory set",
                         segments[k]));
    end

    // a base that changes in one bit invalidates (tables 0, 1 and 2 differ in one bit)
    phase("one-bit base change");
    for (int trial = 1; trial < 3; trial++) begin
      int index;
      ns = 4'($urandom);
      foreach (lines[i])
        if (i < 12)
          void'(send_request(2'd0, ns, lines[i], 4'($urandom), 0));
      wait_quiet();
      index = invalidation_start(0, 0);
      use_table(ns, trial);
      reg_write(12'(4 * ns), dir_base_of(trial, ns));
      wait_status_idle("one-bit base change");
      invalidation_done(index);
      settle_tables();
      foreach (lines[i])
        if (i < 12)
          void'(send_request(2'd0, ns, lines[i], 4'($urandom), 0));
      wait_quiet();
      index = invalidation_start(0, 0);
      use_table(ns, 0);
      reg_write(12'(4 * ns), dir_base_of(0, ns));
      wait_status_idle("base restored");
      invalidation_done(index);
      settle_tables();
    end

    // a flash base that changes in one bit invalidates the flash-resident lines
    phase("flash base change");
    for (int trial = 0; trial < 2; trial++) begin
      int          index;
      logic [30:0] flash_lines[$];
      logic [3:0]  flash_ns[$];
      for (int i = 0; i < 12; i++) begin
        flash_ns.push_back(4'(i % 4));
        flash_lines.push_back(fresh_line(4'(i % 4), 2'(i), 6'($urandom), KIND_FLASH));
        void'(send_request(2'd0, flash_ns[i], flash_lines[i], 4'($urandom), 0));
      end
      wait_quiet();
      index      = invalidation_start(0, 0);
      flash_base = flash_base ^ 31'h0000_4000;
      reg_write(REG_FLASH_ADDRESS, {1'b0, flash_base});
      wait_status_idle("flash base change");
      invalidation_done(index);
      foreach (flash_lines[i])
        void'(send_request(2'd0, flash_ns[i], flash_lines[i], 4'($urandom), 0));
      wait_quiet();
    end

    // in mid-traffic
    phase("invalidation in mid-traffic");
    pool_local(120, 4, 3);
    random_axi(20, 250);
    rsp_ready_pct = 90;
    fork
      traffic(2000, 70, 28);
      begin
        for (int i = 0; i < 5; i++) begin
          idle(200 + int'($urandom % 300));
          invalidate(1'(i % 2), 4'($urandom % 4));
        end
      end
    join
    wait_quiet();
  endtask

  // ==========================================================================
  // rst_core: core reset alone in mid-traffic, request in the first cycle after
  // ==========================================================================
  task automatic test_rst_core(bit enable_each = 0);
    item_t       item;
    int unsigned first_id;
    int          in_flight;

    latency_bound = 20000;
    pool_local(160, 4, 4);
    random_axi(50, 400);
    rsp_ready_pct = 90;
    for (int rep = 0; rep < 3; rep++) begin
      phase($sformatf("core reset %0d", rep));
      fork
        traffic(500, 65, 33);
        begin
          longint unsigned start;
          logic [31:0]     base;
          idle(200 + int'($urandom % 300));
          // misses to fresh lines, so that walks are in flight at the reset
          for (int i = 0; i < 12; i++) begin
            logic [3:0] ns;
            ns = 4'($urandom % 4);
            drive_queue.push_front(make_item(2'd0, ns, fresh_line(ns, 2'(i), 6'($urandom), KIND_HOST),
                                             4'($urandom)));
          end
          start = now;
          while (u_axi.lines_in_flight < 3 && now - start < 3000)
            @(posedge clk);
          in_flight = u_axi.lines_in_flight;
          // a request queued while rst_n is low is presented when it rises
          item     = make_item(2'd0, pool_ns[0], pool_line[0], 4'($urandom));
          first_id = item.item_id;
          fork
            core_reset_pulse(6 + rep * 5, item);
            // a register write during the core reset completes after it
            if (rep == 1) begin
              idle(2);
              reg_write(12'h004, dir_base_of(table_of_ns[1], 4'd1));
            end
          join
          $display("core reset %0d: %0d line fetches were in flight", rep, in_flight);
          if (in_flight == 0)
            fail("core reset came with no walk in flight");
          if (!presenting || req_ready)
            fail("no request presented in the first cycle after rst_n rose");
        end
      join
      wait_answer(first_id);
      wait_quiet();
      check_host_copy();
    end
    wait_status_idle("after core resets");
    check_counters("after core resets");
    reset_after_copy(enable_each);
  endtask

  // ==========================================================================
  // rst_fabric: fabric reset alone, first-cycle register access, torn copies
  // ==========================================================================
  task automatic test_rst_fabric();
    logic [3:0]  ns;
    logic [3:0]  other;
    logic [30:0] lines[$];
    logic [3:0]  ns_of[$];
    logic [31:0] data;
    bit          error;
    int          index;
    int          table_id;
    int          final_table;
    int          in_flight;
    logic [19:0] host_segment[4];
    logic [19:0] flash_segment[4];

    latency_bound = 20000;
    for (int n = 0; n < 4; n++) begin
      host_segment[n]  = find_segment(4'(n), KIND_HOST);
      flash_segment[n] = find_segment(4'(n), KIND_FLASH);
    end

    // register map
    phase("register map");
    reg_expect(REG_ID_ADDRESS, ID_EXPECTED, "ID");
    reg_expect(REG_INVAL_ADDRESS, 32'd0, "INVAL reads zero");
    reg_expect(12'h00C, dir_base_of(0, 4'd3), "DIR_BASE3");
    @(posedge hclk);
    u_ahb.transfer(0, 12'h100, 32'd0, 3'd2, data, error);
    if (!error)
      fail("read of offset 0x100 gave OKAY, expected ERROR");
    @(posedge hclk);
    u_ahb.transfer(1, 12'h060, 32'hFFFF_FFFF, 3'd2, data, error);
    if (!error)
      fail("write of offset 0x060 gave OKAY, expected ERROR");
    @(posedge hclk);
    u_ahb.transfer(1, REG_ID_ADDRESS, 32'h0, 3'd2, data, error);
    if (error)
      fail("write to the ID register gave ERROR, expected OKAY");
    reg_expect(REG_ID_ADDRESS, ID_EXPECTED, "ID after a write");
    @(posedge hclk);
    u_ahb.transfer(1, 12'h010, 32'h0BAD_0BAD, 3'd2, data, error, 2'b01);
    if (error)
      fail("BUSY transfer gave ERROR");
    @(posedge hclk);
    u_ahb.transfer(1, 12'h010, 32'h0BAD_0BAD, 3'd2, data, error, 2'b10, 0);
    @(posedge hclk);
    u_ahb.transfer(1, 12'h010, 32'h0BAD_0BAD, 3'd2, data, error, 2'b00);
    reg_expect(12'h010, dir_base_of(0, 4'd4), "DIR_BASE4 after BUSY, IDLE and unselected writes");
    @(posedge hclk);
    u_ahb.transfer(0, 12'h100, 32'd0, 3'd2, data, error, 2'b00);
    if (error)
      fail("IDLE transfer to an unmapped offset gave ERROR");
    @(posedge hclk);
    u_ahb.transfer(1, 12'h03C, dir_base_of(0, 4'd15), 3'd0, data, error);
    if (error)
      fail("byte write to DIR_BASE15 gave ERROR");
    reg_expect(12'h03C, dir_base_of(0, 4'd15), "DIR_BASE15 after a byte write");
    wait_status_idle("byte write");

    // walks in flight across a fabric reset (design review R5)
    u_axi.read_latency_min = 600;
    u_axi.read_latency_max = 900;
    u_axi.interleave       = 1;
    phase("walks across a fabric reset");
    for (int i = 0; i < 72; i++) begin
      ns = 4'(i % 4);
      lines.push_back(line_for(ns, (i % 8 < 4) ? host_segment[ns] : flash_segment[ns], 2'(i),
                               6'(i / 4), 3'(i / 24)));
      used_line[order_key(ns, lines[i])] = 1;
      ns_of.push_back(ns);
      void'(send_request(2'd0, ns, lines[i], 4'($urandom), 0));
      void'(send_request(2'($urandom % 2), ns, lines[i], 4'($urandom), 0));
    end
    begin
      longint unsigned start;
      start = now;
      while (u_axi.lines_in_flight < 28 && now - start < 4000)
        @(posedge clk);
    end
    // 28 of the 32 walk entries that the smallest allowed depth (8) gives
    $display("fabric reset with %0d line fetches in flight", u_axi.lines_in_flight);
    if (u_axi.lines_in_flight < 28)
      fail("fewer than 28 line fetches in flight before the fabric reset");
    index = invalidation_start(0, 0);
    fabric_reset_pulse(3);
    begin
      longint unsigned start;
      start = now;
      while (outstanding.size() > 0 && now - start < 20000)
        @(posedge clk);
      if (outstanding.size() > 0)
        fail("walks in flight at the fabric reset did not finish");
    end
    reg_expect(REG_CTRL_ADDRESS, 32'd0, "CTRL after hresetn");
    reg_expect(12'h000, 32'd0, "DIR_BASE0 after hresetn");

    // write in the first hclk cycle after hresetn rises (design review R6)
    phase("first-cycle register writes");
    @(posedge hclk);
    fabric_reset_assert();
    repeat (2) @(posedge hclk);
    hresetn <= 1;
    u_ahb.write(12'h000, dir_base_of(0, 4'd0));
    reg_expect(12'h000, dir_base_of(0, 4'd0), "DIR_BASE0 written in the first cycle after hresetn");
    program_tables(0);
    invalidation_done(index);
    wait_quiet();

    // enable written in the first cycle after hresetn rises, bases cleared
    hold_requests = 1;
    index = invalidation_start(0, 0);
    @(posedge hclk);
    fabric_reset_assert();
    @(posedge hclk);
    hresetn <= 1;
    expect_closed = 0;
    fabric_closed = 0;
    u_ahb.write(REG_CTRL_ADDRESS, 32'd1);
    reg_expect(REG_CTRL_ADDRESS, 32'd1, "CTRL written in the first cycle after hresetn");
    reg_write(REG_CTRL_ADDRESS, 32'd0);
    program_tables(0);
    invalidation_done(index);
    hold_requests = 0;
    foreach (lines[i])
      void'(send_request(2'd0, ns_of[i], lines[i], 4'($urandom), 0));
    wait_quiet();

    // hresetn at every hclk cycle of a transfer, traffic on other namespaces (design review R5)
    u_axi.read_latency_min = 20;
    u_axi.read_latency_max = 120;
    phase("fabric reset across a transfer");
    for (int j = 0; j < 8; j++) begin
      ns          = 4'(j);
      table_id    = 1 + j % 3;
      final_table = (j % 2) ? 0 : 3;
      pool_ns.delete();
      pool_line.delete();
      for (int i = 0; i < 16; i++) begin
        other = ns + 4'd1 + 4'($urandom % 15);
        pool_add(other, fresh_line(other, 2'($urandom), 6'($urandom), KIND_ANY));
      end
      index = invalidation_start(0, 0);
      fork
        traffic(120, 75, 25);
        begin
          idle(60);
          use_table(ns, table_id);
          @(posedge hclk);
          u_ahb.write(12'(4 * ns), dir_base_of(table_id, ns));
          repeat (j) @(posedge hclk);
          fabric_reset_assert();
          @(posedge hclk);
          hresetn <= 1;
          idle(100);
          program_tables(final_table);
          invalidation_done(index);
        end
      join
      wait_quiet();
      foreach (pool_line[i])
        void'(send_request(2'd0, pool_ns[i], pool_line[i], 4'($urandom), 0));
      wait_quiet();
    end

    // hresetn alone while walks are in flight, and a register write in the
    // first hclk cycle after it (design review R5 and R6)
    phase("fabric reset in mid-traffic");
    u_axi.read_latency_min = 150;
    u_axi.read_latency_max = 300;
    pool_ns.delete();
    pool_line.delete();
    for (int i = 0; i < 48; i++) begin
      ns = 4'($urandom % 4);
      pool_add(ns, fresh_line(ns, 2'(i), 6'($urandom), KIND_ANY));
    end
    index = invalidation_start(0, 0);
    fork
      traffic(400, 65, 33);
      begin
        longint unsigned start;
        idle(150);
        start = now;
        while (u_axi.lines_in_flight < 4 && now - start < 3000)
          @(posedge clk);
        in_flight = u_axi.lines_in_flight;
        @(posedge hclk);
        fabric_reset_assert();
        repeat (2) @(posedge hclk);
        hresetn <= 1;
        ns = 4'($urandom);
        u_ahb.write(12'(4 * ns), dir_base_of(0, ns));
        $display("fabric reset with %0d line fetches in flight", in_flight);
        if (in_flight == 0)
          fail("fabric reset came with no walk in flight");
        reg_expect(12'(4 * ns), dir_base_of(0, ns), "DIR_BASE written in the first cycle after hresetn, in mid-traffic");
        reg_expect(REG_CTRL_ADDRESS, 32'd0, "CTRL after hresetn in mid-traffic");
        program_tables(0);
        invalidation_done(index);
      end
    join
    wait_quiet();
    check_host_copy();

    // new tables after a fabric reset, cached pages show the new entries (design review, fixed plan, case 5)
    phase("new tables after a fabric reset");
    program_tables(0, 1, 0);
    pool_ns.delete();
    pool_line.delete();
    for (int i = 0; i < 24; i++) begin
      ns = 4'($urandom % 4);
      pool_add(ns, fresh_line(ns, 2'(i), 6'(fresh_set(2'(i))), KIND_HOST));
      void'(send_request(2'd0, ns, pool_line[i], 4'(i), 0));
    end
    wait_quiet();
    foreach (pool_line[i])
      void'(send_request(2'd0, pool_ns[i], pool_line[i], 4'(i), 1));
    wait_quiet();
    fabric_reset_pulse(3);
    idle(30);
    index = invalidation_start(0, 0);
    for (int n = 0; n < 16; n++) begin
      use_table(4'(n), 2);
      reg_write(12'(4 * n), dir_base_of(2, 4'(n)));
    end
    reg_write(REG_FLASH_ADDRESS, {1'b0, flash_base});
    reg_write(REG_INVAL_ADDRESS, 32'd1);
    fabric_closed = 0;
    reg_write(REG_CTRL_ADDRESS, 32'd1);
    wait_status_idle("new tables");
    invalidation_done(index);
    settle_tables();
    foreach (pool_line[i])
      void'(send_request(2'd0, pool_ns[i], pool_line[i], 4'(i), 0));
    wait_quiet();
    foreach (pool_line[i])
      void'(send_request(2'd1, pool_ns[i], pool_line[i], 4'(i), 0));
    wait_quiet();
  endtask

  // ==========================================================================
  // errors: R and B errors, unmapped, malformed, refused, counters
  // ==========================================================================
  task automatic test_errors();
    logic [3:0]  ns;
    logic [1:0]  slice;
    logic [5:0]  set;
    logic [30:0] line;
    logic [3:0]  entry;
    logic [31:0] old_value;
    int unsigned id;
    int unsigned dir_before;
    longint unsigned quad;
    item_t       item;

    latency_bound = 20000;
    check_counters("after reset");

    // B error on an answered update: the line is refetched from the host (design review R8)
    phase("B error");
    for (int trial = 0; trial < 4; trial++) begin
      ns    = 4'($urandom);
      line  = fresh_line(ns, 2'(trial), 6'(fresh_set(2'(trial))), KIND_HOST);
      entry = 4'($urandom);
      request_wait(2'd0, ns, line, entry, 0, id);
      old_value = ppa_of(id);
      u_axi.force_b_error     = 1;
      u_axi.force_b_error_key = order_key(ns, line);
      request_wait(2'd1, ns, line, entry, 1, id);
      expect_result(id, ST_HIT, old_value, "update before a B error");
      wait_quiet();
      if (u_axi.force_b_error)
        fail("the B error was never injected");
      idle(100);
      request_wait(2'd0, ns, line, entry, 0, id);
      expect_result(id, ST_FILLED, old_value, "lookup after a B error");
      check_counters("after a B error");
    end

    // failed pointer lookup of a write-through (design review, fixed plan, case 4)
    phase("failed pointer lookup");
    for (int trial = 0; trial < 2; trial++) begin
      ns    = 4'($urandom);
      slice = 2'($urandom);
      set   = 6'(fresh_set(slice));
      line  = fresh_line(ns, slice, set, KIND_HOST);
      entry = 4'($urandom);
      request_wait(2'd0, ns, line, entry, 0, id);
      old_value = ppa_of(id);
      evict_directory_pair(ns, line[30:11], slice, set);
      quad   = quad_key(table_of_ns[ns], ns, line[30:13]);
      dir_before = u_axi.dir_reads_of(quad);
      u_axi.force_dir_error     = 1;
      u_axi.force_dir_error_key = quad;
      request_wait(2'd1, ns, line, entry, 1, id);
      expect_result(id, ST_HIT, old_value, "update whose pointer lookup fails");
      wait_quiet();
      idle(100);
      if (u_axi.dir_reads_of(quad) == dir_before || u_axi.force_dir_error)
        fail("the write-through did not fetch its pointer, so the directory error was not injected");
      u_axi.force_dir_error = 0;
      request_wait(2'd0, ns, line, entry, 0, id);
      expect_result(id, ST_FILLED, old_value, "lookup after a failed write-through lookup");
      check_counters("after a failed write-through lookup");
      invalidate(0, 0);
    end

    // R error on a line and on a directory fetch
    phase("R errors");
    for (int trial = 0; trial < 4; trial++) begin
      ns   = 4'($urandom);
      line = fresh_line(ns, 2'(trial), 6'($urandom), KIND_HOST);
      u_axi.force_line_error     = 1;
      u_axi.force_line_error_key = line_key(table_of_ns[ns], ns, line);
      request_wait(2'd0, ns, line, 4'($urandom), 0, id);
      for (int i = 0; i < 3; i++)
        void'(send_request(2'(i % 2), ns, line, 4'($urandom), 0));
      wait_quiet();
      if (status_of(id) != ST_BUS_ERROR)
        fail($sformatf("lookup of a line fetched with an R error: got %s", status_name(status_of(id))));
      line = fresh_line(ns, 2'(trial), 6'($urandom), KIND_HOST);
      quad = quad_key(table_of_ns[ns], ns, line[30:13]);
      if (u_axi.dir_reads_of(quad) == 0) begin
        u_axi.force_dir_error     = 1;
        u_axi.force_dir_error_key = quad;
        request_wait(2'd0, ns, line, 4'($urandom), 0, id);
        if (status_of(id) != ST_BUS_ERROR)
          fail($sformatf("lookup with a failed directory fetch: got %s", status_name(status_of(id))));
        u_axi.force_dir_error = 0;
      end
      wait_quiet();
      check_counters("after R errors");
    end

    // unmapped segments, malformed requests, refused updates
    phase("unmapped, malformed, refused");
    for (int i = 0; i < 8; i++) begin
      ns   = 4'($urandom);
      line = fresh_line(ns, 2'($urandom), 6'($urandom), KIND_UNMAPPED);
      request_wait(2'(i % 2), ns, line, 4'($urandom), 0, id);
      expect_result(id, ST_UNMAPPED, 32'd0, "request to an unmapped segment");
      line = fresh_line(ns, 2'($urandom), 6'($urandom), KIND_FLASH);
      void'(send_request(2'd1, ns, line, 4'($urandom), 0));
      item = make_item(2'd2 + 2'(i % 2), ns, line, 4'($urandom));
      void'(send(item));
      item = make_item(2'(i % 2), ns, line, 4'($urandom));
      item.reserved = 13'(1 << (i % 13));
      void'(send(item));
    end
    wait_quiet();
    check_counters("after malformed requests");

    // random errors of every kind
    phase("random errors");
    pool_random(90, 6, KIND_ANY);
    random_axi(10, 150);
    u_axi.line_error_per_1000 = 30;
    u_axi.dir_error_per_1000  = 30;
    u_axi.b_error_per_1000    = 40;
    u_axi.exokay_pct          = 5;
    rsp_ready_pct = 90;
    traffic(2500, 60, 35);
    wait_quiet();
    check_counters("after random errors");
    invalidate(0, 0);
  endtask

  // ==========================================================================
  // sets: every set of every slice, flash and host lines in every way
  // ==========================================================================
  task automatic test_sets();
    logic [19:0]  host_segment[4];
    logic [19:0]  flash_segment[4];
    logic [30:0]  lines[4][64][5];
    logic [3:0]   ns;
    int unsigned  id;

    latency_bound          = 20000;
    u_axi.read_latency_min = 8;
    u_axi.read_latency_max = 24;
    u_axi.interleave       = 1;
    for (int n = 0; n < 4; n++) begin
      host_segment[n]  = find_segment(4'(n), KIND_HOST);
      flash_segment[n] = find_segment(4'(n), KIND_FLASH);
    end
    for (int round = 0; round < 2; round++) begin
      phase($sformatf("every set, round %0d", round));
      if (round == 1)
        invalidate(0, 0);

      // four lines a set, flash and host alternating, in the other order in the second round.
      // The lines of one set are fetched one after another, so that a pseudo-LRU victim
      // choice fills the four ways of the empty set.
      for (int s = 0; s < 4; s++)
        for (int k = 0; k < 64; k++) begin
          ns = 4'(k % 4);
          for (int i = 0; i < 5; i++)
            lines[s][k][i] = line_for(ns, (i < 4 && (i + round) % 2 == 1) ? flash_segment[ns] : host_segment[ns],
                                      2'(s), 6'(k), 3'(i / 2 + 3 * round));
        end
      for (int i = 0; i < 4; i++) begin
        for (int s = 0; s < 4; s++)
          for (int k = 0; k < 64; k++) begin
            while (drive_queue.size() >= 8)
              @(posedge clk);
            void'(send_request(2'd0, 4'(k % 4), lines[s][k][i], 4'($urandom), 0));
          end
        wait_quiet(5);
      end

      // every line resident: updates hit, refused on flash lines
      for (int s = 0; s < 4; s++)
        for (int k = 0; k < 64; k++)
          for (int i = 0; i < 4; i++) begin
            while (drive_queue.size() >= 8)
              @(posedge clk);
            void'(send_request(2'd1, 4'(k % 4), lines[s][k][i], 4'($urandom), 1));
          end
      wait_quiet();

      // the most recently used line survives a fifth fill of its set
      if (round == 1)
        break;
      for (int s = 0; s < 4; s++)
        for (int k = 0; k < 64; k++) begin
          while (drive_queue.size() >= 8)
            @(posedge clk);
          void'(send_request(2'd0, 4'(k % 4), lines[s][k][3], 4'($urandom), 1));
        end
      wait_quiet();
      for (int s = 0; s < 4; s++)
        for (int k = 0; k < 64; k++) begin
          while (drive_queue.size() >= 8)
            @(posedge clk);
          void'(send_request(2'd0, 4'(k % 4), lines[s][k][4], 4'($urandom), 0));
        end
      wait_quiet();
      for (int s = 0; s < 4; s++)
        for (int k = 0; k < 64; k++) begin
          while (drive_queue.size() >= 8)
            @(posedge clk);
          void'(send_request(2'($urandom % 2), 4'(k % 4), lines[s][k][3], 4'($urandom), 1));
        end
      wait_quiet();
    end

    // responses drained slowly from every slice
    phase("slow drain of every slice");
    rsp_ready_pct = 10;
    for (int i = 0; i < 300; i++) begin
      while (drive_queue.size() >= 8)
        @(posedge clk);
      void'(send_request(2'd0, 4'((i / 4) % 4), lines[i % 4][(i / 4) % 64][3], 4'($urandom), 1));
    end
    wait_quiet();
    rsp_ready_pct = 100;
    check_host_copy();
  endtask

  // ==========================================================================
  // random: everything at once
  // ==========================================================================
  task automatic test_random();
    latency_bound = 20000;
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 6; k++) begin
        logic [5:0] set;
        logic [3:0] ns;
        set = 6'($urandom);
        for (int i = 0; i < 6; i++) begin
          ns = 4'($urandom % 6);
          pool_add(ns, fresh_line(ns, 2'(s), set, KIND_ANY));
        end
      end
    pool_random(40, 16, KIND_ANY);
    random_axi(5, 300);
    u_axi.interleave          = $urandom % 2;
    u_axi.line_error_per_1000 = $urandom % 8;
    u_axi.dir_error_per_1000  = $urandom % 8;
    u_axi.b_error_per_1000    = $urandom % 8;
    u_axi.exokay_pct          = $urandom % 4;
    rsp_ready_pct             = 70 + $urandom % 31;
    valid_pct                 = 60 + $urandom % 41;
    fork
      traffic(2200, 60, 36);
      begin
        for (int i = 0; i < 3; i++) begin
          idle(600 + int'($urandom % 600));
          invalidate(1'($urandom % 2), 4'($urandom % 6));
          idle(200);
          rsp_hold = 1;
          idle(120);
          rsp_hold = 0;
        end
      end
    join
    wait_quiet();
    check_counters("end of run");
  endtask

  // ==========================================================================
  // limits: parking limits, the page store, write-through failures, fetch order
  // ==========================================================================
  // Every queued request taken by the ingress, or 3,000 cycles gone
  task automatic wait_presented();
    longint unsigned start;
    start = now;
    while ((drive_queue.size() > 0 || presenting) && now - start < 3000)
      @(posedge clk);
  endtask

  task automatic test_limits();
    logic [3:0]  ns;
    logic [5:0]  sets[8];
    logic [30:0] lines[$];
    logic [30:0] target;
    logic [30:0] other;
    logic [30:0] resident[4][4];
    logic [3:0]  set_ns[4];
    logic [30:0] miss[4];
    logic [30:0] beside[4];
    logic [3:0]  entry[4];
    int unsigned id;
    int unsigned updated[4];
    int unsigned probe[4];
    int          chosen[4];
    longint unsigned key;

    latency_bound          = 20000;
    u_axi.read_latency_min = 8;
    u_axi.read_latency_max = 24;
    u_axi.interleave       = 1;

    // Walk entry k parks 16 requests of a stream and no more, for every k. Eight
    // parked updates of another line, in entry 0 (1 when k is 0), hold the lower
    // half of the page store, so the stream's own updates take the upper half, in
    // its first or its last 8 records.
    phase("parked records at the limit");
    for (int k = 0; k < 8; k++)
      sets[k] = 6'(fresh_set(2'(0)));
    for (int k = 0; k < 8; k++)
      for (int half = 0; half < 2; half++) begin
        ns = 4'($urandom);
        lines.delete();
        for (int i = 0; i + 1 < k; i++)
          lines.push_back(fresh_line(ns, 2'(0), sets[i], KIND_HOST));
        other  = fresh_line(ns, 2'(0), sets[(k + 1) % 8], KIND_HOST);
        target = fresh_line(ns, 2'(0), sets[k], KIND_HOST);
        u_axi.hold_lines = 1;
        if (k == 0)
          void'(send_request(2'd0, ns, target, 4'd0, 0));
        for (int j = 0; j < 8; j++)
          void'(send_request(2'd1, ns, other, 4'(j % 2), 0));
        foreach (lines[i])
          void'(send_request(2'd0, ns, lines[i], 4'($urandom), 0));
        lines.push_back(target);
        for (int j = (k == 0) ? 1 : 0; j < 19; j++)
          void'(send_request((j / 8 == half && j < 16) ? 2'd1 : 2'd0, ns, target, 4'(j % 3), 0));
        foreach (lines[i])
          wait_held(line_key(table_of_ns[ns], ns, lines[i]), "parked records");
        wait_held(line_key(table_of_ns[ns], ns, other), "parked records");
        u_axi.hold_lines = 0;
        wait_presented();
        idle(20);
        u_axi.release_all();
        wait_quiet(20);
        for (int e = 0; e < 3; e++)
          void'(send_request(2'd0, ns, target, 4'(e), 1));
        for (int e = 0; e < 2; e++)
          void'(send_request(2'd0, ns, other, 4'(e), 1));
        wait_quiet(20);
      end

    // the first beat of a fill, 60 cycles ahead of the second, clears the victim's tag
    phase("first beat alone");
    for (int s = 0; s < 4; s++) begin
      ns = 4'($urandom);
      prime_set(ns, 2'(s), 6'(fresh_set(2'(s))), 4, lines);
      miss[0] = fresh_line(ns, 2'(s), set_of(ns, lines[0]), KIND_HOST);
      u_axi.hold_lines = 1;
      void'(send_request(2'd0, ns, miss[0], 4'($urandom), 0));
      wait_held(line_key(table_of_ns[ns], ns, miss[0]), "first beat alone");
      u_axi.hold_lines = 0;
      u_axi.beat_gap   = 60;
      void'(u_axi.release_line(line_key(table_of_ns[ns], ns, miss[0]), 2));
      while (u_axi.beats_taken(line_key(table_of_ns[ns], ns, miss[0])) < 1)
        @(posedge clk);
      for (int e = 0; e < 8; e++)
        foreach (lines[i])
          void'(send_request(2'd0, ns, lines[i], 4'(e), 0));
      wait_quiet();
      u_axi.beat_gap = 0;
      for (int e = 0; e < 16; e++)
        void'(send_request(2'd0, ns, miss[0], 4'(e), 0));
      wait_quiet();
    end

    // A line fetch does not wait for write-throughs to other lines of its namespace.
    // Eight updates of one line, B held 1,500 cycles, then a miss to another line of
    // the same segment and slice must be answered before those B responses return.
    phase("fetch beside write-throughs");
    u_axi.b_latency_min = 1500;
    u_axi.b_latency_max = 1500;
    for (int s = 0; s < 4; s++) begin
      set_ns[s] = 4'($urandom);
      miss[s]   = fresh_line(set_ns[s], 2'(s), 6'(fresh_set(2'(s))), KIND_HOST);
      beside[s] = line_for(set_ns[s], miss[s][30:11], 2'(s), 6'(fresh_set(2'(s))), miss[s][10:8] + 3'd1);
      used_line[order_key(set_ns[s], beside[s])] = 1;
      request_wait(2'd0, set_ns[s], miss[s], 4'($urandom), 0, id);
    end
    for (int j = 0; j < 8; j++)
      for (int s = 0; s < 4; s++)
        updated[s] = send_request(2'd1, set_ns[s], miss[s], 4'(j), 1);
    for (int s = 0; s < 4; s++) begin
      key = line_key(table_of_ns[set_ns[s]], set_ns[s], miss[s]);
      for (int wait_cycles = 0; !u_axi.writes_open.exists(key) || u_axi.writes_open[key] < 8; wait_cycles++) begin
        @(posedge clk);
        if (wait_cycles == 2000) begin
          fail($sformatf("slice %0d: the write-throughs of 8 update hits never went out", s));
          break;
        end
      end
    end
    for (int s = 0; s < 4; s++)
      probe[s] = send_request(2'd0, set_ns[s], beside[s], 4'($urandom), 0);
    for (int s = 0; s < 4; s++) begin
      wait_answer(probe[s]);
      key = line_key(table_of_ns[set_ns[s]], set_ns[s], miss[s]);
      if (u_axi.writes_open[key] == 0)
        fail($sformatf("slice %0d: a fetch of another line waited for the B responses of a write-through", s));
      if (status_of(probe[s]) != ST_FILLED)
        fail($sformatf("slice %0d: fetch beside a write-through answered %s", s, status_name(status_of(probe[s]))));
    end
    wait_quiet(40, 20000);
    u_axi.b_latency_min = 4;
    u_axi.b_latency_max = 30;

    // Every B an error, on random lines of a full set in each slice. The line of a
    // failed write-through is cleared within 32 cycles of its B, so a lookup 36 cycles
    // after the write-throughs have finished refetches it. The AW leaves about 16
    // cycles after the update, once the directory has given the segment base.
    phase("B error in every table place");
    u_axi.b_error_per_1000 = 1000;
    for (int s = 0; s < 4; s++) begin
      set_ns[s] = 4'($urandom);
      prime_set(set_ns[s], 2'(s), 6'(fresh_set(2'(s))), 4, lines);
      foreach (lines[i])
        resident[s][i] = lines[i];
    end
    for (int n = 0; n < 40; n++) begin
      for (int s = 0; s < 4; s++) begin
        chosen[s]  = $urandom % 4;
        entry[s]   = 4'($urandom);
        updated[s] = send_request(2'd1, set_ns[s], resident[s][chosen[s]], entry[s], 0);
      end
      wait_quiet(20);
      idle(36);
      for (int s = 0; s < 4; s++)
        probe[s] = send_request(2'd0, set_ns[s], resident[s][chosen[s]], entry[s], 0);
      wait_quiet(4);
      for (int s = 0; s < 4; s++)
        if (status_of(updated[s]) inside {ST_HIT, ST_FILLED})
          expect_result(probe[s], ST_FILLED, ppa_of(updated[s]), "lookup after a B error");
    end

    // A failed update's line refilled into the same way must give the host copy,
    // never the merged word of the failed update.
    phase("refill after a B error");
    for (int round = 0; round < 8; round++) begin
      set_ns[0] = 4'($urandom);
      prime_set(set_ns[0], 2'(round % 4), 6'(fresh_set(2'(round % 4))), 4, lines);
      wait_quiet(40);
      entry[0] = 4'($urandom);
      u_axi.b_error_per_1000 = 1000;
      updated[0] = send_request(2'd1, set_ns[0], lines[0], entry[0], 0);
      wait_quiet(60);
      idle(60);
      u_axi.b_error_per_1000 = 0;
      for (int k = 0; k < 3; k++)
        for (int i = 1; i < 4; i++) begin
          request_wait(2'd0, set_ns[0], lines[i], 4'($urandom), 0, id);
          idle(4);
        end
      wait_quiet(40);
      probe[0] = send_request(2'd0, set_ns[0], lines[0], entry[0], 0);
      wait_quiet(40);
      expect_result(probe[0], ST_FILLED, ppa_of(updated[0]), "refill after a B error");
    end
    u_axi.b_error_per_1000 = 0;
    check_counters("after the B errors");
    test_corners();
  endtask

  // ==========================================================================
  // full_sets_together: the full-set pass with the four misses of a set together
  // ==========================================================================
  task automatic test_full_sets_together();
    latency_bound          = 20000;
    u_axi.read_latency_min = 8;
    u_axi.read_latency_max = 24;
    u_axi.interleave       = 0;
    u_axi.r_gap_pct        = 0;
    full_sets_pass(1);
  endtask

  // ==========================================================================
  // Register transfers back to back
  // ==========================================================================
  bit stream_on = 0;

  // Requests kept queued while stream_on is set: lookups only in the namespace
  // whose base changes, lookups and updates elsewhere
  task automatic stream(logic [3:0] changing_ns, int update_pct);
    item_t item;
    int    pick;
    bit    update;
    while (stream_on) begin
      if (drive_queue.size() < 4) begin
        pick   = $urandom % pool_line.size();
        update = (pool_ns[pick] != changing_ns) && (($urandom % 100) < update_pct);
        item   = make_item(update ? 2'd1 : 2'd0, pool_ns[pick], pool_line[pick], 4'($urandom));
        void'(send(item));
      end
      @(posedge clk);
    end
  endtask

  // A host segment in tables 0 and 1, so that both give entries for its lines
  function automatic logic [19:0] segment_in_both(logic [3:0] ns);
    logic [19:0] segment;
    logic [31:0] first;
    logic [31:0] second;
    for (int i = 0; i < 100000; i++) begin
      segment = 20'($urandom);
      first   = pointer(0, ns, segment);
      second  = pointer(1, ns, segment);
      if (first[31] && !first[30] && second[31] && !second[30])
        return segment;
    end
    fail("no segment on the host in both tables");
    return 0;
  endfunction

  function automatic void check_behind(string name, logic [31:0] value, logic [31:0] written);
    if (value !== written)
      fail($sformatf("read behind a write: %s reads %08h, written %08h", name, value, written));
  endfunction

  // ==========================================================================
  // read_behind_write: a read in the address phase after a write's data phase
  // ==========================================================================
  task automatic test_read_behind_write();
    logic [31:0] base;
    logic [30:0] moved;
    int          index;

    latency_bound = 20000;
    wait_status_idle("before the reads behind writes");
    index = invalidation_start(0, 0);

    phase("DIR_BASE1 behind its write");
    base = dir_base_of(table_of_ns[1], 4'd1);
    pipe_add(1, 12'h004, 32'h1357_2468);
    pipe_add(0, 12'h004);
    pipe_run();
    check_behind("DIR_BASE1", pipe_read[1], 32'h1357_2468);
    reg_expect(12'h004, 32'h1357_2468, "DIR_BASE1 after its write");
    wait_status_idle("DIR_BASE1 written");

    phase("STATUS behind a write");
    pipe_add(1, 12'h004, base);
    pipe_add(0, REG_STATUS_ADDRESS);
    pipe_run();
    if (!pipe_read[1][2])
      fail($sformatf("read behind a write: STATUS reads %08h behind a DIR_BASE1 write, XFER clear", pipe_read[1]));
    wait_status_idle("DIR_BASE1 restored");

    // each changed, then restored, the second write of a pair waiting on the first's copy
    phase("FLASH_BASE and CTRL behind their writes");
    moved = flash_base ^ 31'h0000_4000;
    pipe_add(1, REG_FLASH_ADDRESS, {1'b0, moved});
    pipe_add(0, REG_FLASH_ADDRESS);
    pipe_add(1, REG_FLASH_ADDRESS, {1'b0, flash_base});
    pipe_add(0, REG_FLASH_ADDRESS);
    pipe_add(1, REG_CTRL_ADDRESS, 32'd0);
    pipe_add(0, REG_CTRL_ADDRESS);
    pipe_add(1, REG_CTRL_ADDRESS, 32'd1);
    pipe_add(0, REG_CTRL_ADDRESS);
    pipe_run();
    check_behind("FLASH_BASE", pipe_read[1], {1'b0, moved});
    check_behind("FLASH_BASE", pipe_read[3], {1'b0, flash_base});
    check_behind("CTRL", pipe_read[5], 32'd0);
    check_behind("CTRL", pipe_read[7], 32'd1);
    wait_status_idle("FLASH_BASE and CTRL restored");
    invalidation_done(index);

    // requests served from the restored registers
    pool_random(24, 4, KIND_ANY);
    foreach (pool_line[i])
      void'(send_request(2'($urandom % 2), pool_ns[i], pool_line[i], 4'($urandom), 0));
    wait_quiet();
  endtask

  // ==========================================================================
  // base_round_trip: a base written away and back by two writes back to back
  // ==========================================================================
  task automatic test_base_round_trip();
    logic [3:0]  ns;
    logic [19:0] segment;
    logic [30:0] line;
    logic [3:0]  entry;
    int unsigned id;
    logic [47:0] address;
    int          index;

    latency_bound          = 20000;
    u_axi.read_latency_min = 2;
    u_axi.read_latency_max = 6;
    ns      = 4'($urandom);
    segment = segment_in_both(ns);
    for (int i = 0; i < 12; i++) begin
      line = line_for(ns, segment, 2'(i), 6'($urandom), 3'(i));
      used_line[order_key(ns, line)] = 1;
      pool_add(ns, line);
    end

    for (int round = 0; round < 6; round++) begin
      phase($sformatf("base written away and back, round %0d", round));
      foreach (pool_line[i])
        void'(send_request(2'd0, ns, pool_line[i], 4'($urandom), 0));
      wait_quiet(20);

      // table 1, then table 0 again, the second write's address phase taken
      // at the edge that ends the first one's data phase
      index = invalidation_start(0, 0);
      use_table(ns, 1);
      use_table(ns, 0);
      either_tables[ns] = 4'b0011;
      stream_on = 1;
      fork
        stream(ns, 0);
        begin
          idle(20 + 7 * round);
          pipe_add(1, 12'(4 * ns), dir_base_of(1, ns));
          pipe_add(1, 12'(4 * ns), dir_base_of(0, ns));
          pipe_run();
          wait_status_idle("base written away and back");
          stream_on = 0;
        end
      join
      wait_quiet(20);
      invalidation_done(index);
      settle_tables();
      either_tables[ns] = 4'b0000;

      // after the second copy, table 0's entries only
      foreach (pool_line[i]) begin
        entry = 4'($urandom);
        request_wait(2'd0, ns, pool_line[i], entry, 0, id);
        address = line_address(0, ns, pool_line[i]) + {42'd0, entry, 2'b00};
        if (answered(id) && ppa_of(id) != read_word(address))
          fail($sformatf("base written away and back: ns %0d line %08h entry %0d reads %08h, table 0 holds %08h",
                         ns, pool_line[i], entry, ppa_of(id), read_word(address)));
      end
    end
  endtask

  // ==========================================================================
  // status_exclusive: STATUS read every hclk cycle across copies back to back
  // ==========================================================================
  task automatic test_status_exclusive();
    logic [3:0]  ns;
    logic [3:0]  other;
    logic [19:0] segment;
    logic [31:0] status;
    logic [11:0] addresses[$];
    int          table_id;
    int          index;
    int          both;

    latency_bound          = 20000;
    u_axi.read_latency_min = 4;
    u_axi.read_latency_max = 30;
    ns      = 4'($urandom % 4);
    segment = segment_in_both(ns);
    for (int i = 0; i < 48; i++) begin
      other = 4'(i % 4);
      if (other == ns)
        pool_add(ns, line_for(ns, segment, 2'($urandom), 6'($urandom), 3'($urandom)));
      else
        pool_add(other, fresh_line(other, 2'($urandom), 6'($urandom), KIND_ANY));
    end

    // Each pair is a base change, whose copy runs the passes, and a FLASH_BASE
    // write of its own value, whose copy waits in the core until they end. The
    // core stays in acceptance for one cycle between the two, which the status
    // return sees about one time in ten, so the pair is repeated.
    phase("STATUS across copies");
    index = invalidation_start(0, 0);
    either_tables[ns] = 4'b0011;
    for (int pair = 0; pair < 24; pair++) begin
      table_id = (pair % 2 == 0) ? 1 : 0;
      pipe_add(1, 12'(4 * ns), dir_base_of(table_id, ns));
      pipe_add(1, REG_FLASH_ADDRESS, {1'b0, flash_base});
      for (int k = 0; k < ((pair == 23) ? 400 : 220); k++)
        pipe_add(0, REG_STATUS_ADDRESS);
    end
    addresses = pipe_address;
    use_table(ns, 1);
    use_table(ns, 0);
    rsp_hold  = 1;
    stream_on = 1;
    fork
      stream(ns, 40);
      begin
        idle(60);
        fork
          pipe_run();
          begin
            idle(300);
            rsp_hold = 0;
          end
        join
        stream_on = 0;
      end
    join

    both = 0;
    foreach (pipe_read[k]) begin
      status = pipe_read[k];
      if (addresses[k] == REG_STATUS_ADDRESS && status[0] && status[1]) begin
        both++;
        fail($sformatf("STATUS %08h shows ACCEPTING and BUSY together (transfer %0d)", status, k));
      end
    end
    if (pipe_read[pipe_read.size() - 1][2])
      fail("STATUS still shows XFER at the last read");
    $display("status_exclusive: %0d STATUS reads with ACCEPTING and BUSY together", both);
    wait_status_idle("copies back to back");
    wait_quiet(20);
    invalidation_done(index);
    settle_tables();
    either_tables[ns] = 4'b0000;
  endtask

  `include "l2p_tb_corners.svh"
