// ============================================================================
// l2p_dir_cache.sv : shared segment-pointer cache with miss queue
// ============================================================================
module l2p_dir_cache
  import l2p_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // ---- lookups from the slice ports ---------------------------------------
  input  logic [3:0]        req_valid,
  input  logic [3:0][5:0]   req_id,
  input  logic [3:0][3:0]   req_ns,
  input  logic [3:0][19:0]  req_segment,
  output logic [3:0]        req_credit,

  // ---- answers to the slices ----------------------------------------------
  output logic [3:0]        rsp_valid,
  output logic [5:0]        rsp_id,
  output logic [1:0]        rsp_status,
  output logic              rsp_flash,
  output logic [30:0]       rsp_base,

  // ---- table bases --------------------------------------------------------
  input  logic [15:0][31:0] dir_base,
  input  logic [30:0]       flash_base,

  // ---- directory fetches --------------------------------------------------
  output logic              ar_valid,
  output logic [1:0]        ar_entry,
  output logic [47:4]       ar_addr,
  input  logic              ar_pop,
  input  logic              fetch_valid,
  input  logic [1:0]        fetch_entry,
  input  logic [127:0]      fetch_data,
  input  logic              fetch_error,

  // ---- invalidation pass --------------------------------------------------
  input  logic              pass_start,
  input  logic              pass_by_ns,
  input  logic [3:0]        pass_ns,
  output logic              pass_busy,

  output logic              idle,
  output logic              evt_fetch_error
);

  localparam int ENTRIES     = 4;
  localparam int WAITERS     = 16;
  localparam int PAIR_BITS   = NS_BITS + SEGMENT_BITS - 1;
  localparam int QUEUE_BITS  = 6 + NS_BITS + SEGMENT_BITS;

  // ==========================================================================
  // Request queues and arbitration
  // ==========================================================================
  logic [3:0]                  queue_empty;
  logic [3:0][QUEUE_BITS-1:0]  queue_head;
  logic [3:0]                  queue_pop;
  logic [3:0]                  lookup_grant;
  logic [5:0]                  head_id;
  logic [3:0]                  head_ns;
  logic [19:0]                 head_segment;
  logic [1:0]                  head_slice;

  for (genvar s = 0; s < 4; s++) begin : g_queue
    l2p_fifo #(
      .WIDTH (QUEUE_BITS),
      .DEPTH (SPINE_QUEUE_DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (req_valid[s]),
      .push_data ({req_id[s], req_ns[s], req_segment[s]}),
      .pop       (queue_pop[s]),
      .empty     (queue_empty[s]),
      .head_data (queue_head[s])
    );
  end

  logic issue_lookup;
  logic issue_fill;
  logic issue_pass;
  logic issue_any;

  // The granted lookup waits in a register, so that the SRAM address comes
  // from registers only.
  logic        grant_load;
  logic        grant_valid;
  logic [1:0]  grant_slice;
  logic [5:0]  grant_id;
  logic [3:0]  grant_ns;
  logic [19:0] grant_segment;
  logic [7:0]  grant_set;

  l2p_rr_arbiter #(
    .COUNT (4)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (~queue_empty),
    .advance (grant_load),
    .grant   (lookup_grant)
  );

  assign grant_load = !grant_valid || issue_lookup;
  assign queue_pop  = lookup_grant & {4{grant_load}};

  always_comb begin
    head_id      = '0;
    head_ns      = '0;
    head_segment = '0;
    head_slice   = '0;
    for (int s = 0; s < 4; s++) begin
      if (lookup_grant[s]) begin
        {head_id, head_ns, head_segment} = queue_head[s];
        head_slice                       = 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit  <= 4'b0;
      grant_valid <= 1'b0;
    end else begin
      req_credit <= queue_pop;
      if (grant_load) begin
        grant_valid <= (queue_empty != 4'hF);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_load) begin
      grant_slice   <= head_slice;
      grant_id      <= head_id;
      grant_ns      <= head_ns;
      grant_segment <= head_segment;
      grant_set     <= head_segment[8:1] ^ {head_ns, 4'b0};
    end
  end

  // ==========================================================================
  // Miss entries and waiting lookups
  // ==========================================================================
  logic [ENTRIES-1:0]                entry_valid;
  logic [ENTRIES-1:0]                entry_issued;
  logic [ENTRIES-1:0]                entry_returned;
  logic [ENTRIES-1:0]                entry_error;
  logic [ENTRIES-1:0]                entry_install_issued;
  logic [ENTRIES-1:0]                entry_installed;
  logic [ENTRIES-1:0][PAIR_BITS-1:0] entry_pair;
  logic [ENTRIES-1:0][63:0]          entry_data;

  logic [WAITERS-1:0]                waiter_valid;
  logic [WAITERS-1:0][1:0]           waiter_entry;
  logic [WAITERS-1:0][1:0]           waiter_slice;
  logic [WAITERS-1:0][5:0]           waiter_id;
  logic [WAITERS-1:0]                waiter_half;

  // ==========================================================================
  // Lookup pipeline (A read, B compare, C answer or victim, D write)
  // ==========================================================================
  logic              b_valid;
  logic              b_lookup;
  logic              b_fill;
  logic              b_pass;
  logic [7:0]        b_set;
  logic [15:0]       b_tag;
  logic              b_half;
  logic [1:0]        b_slice;
  logic [5:0]        b_id;
  logic [PAIR_BITS-1:0] b_pair;
  logic [1:0]        b_entry;
  logic [2:0]        lru_state [DIR_SETS];

  logic              c_valid;
  logic              c_lookup;
  logic              c_fill;
  logic              c_pass;
  logic              c_hit;
  logic [7:0]        c_set;
  logic [15:0]       c_tag;
  logic [63:0]       c_tag_read;
  logic [3:0]        c_match;
  logic [3:0]        c_invalid;
  logic [31:0]       c_pointer;
  logic              c_half;
  logic [1:0]        c_slice;
  logic [5:0]        c_id;
  logic [PAIR_BITS-1:0] c_pair;
  logic [1:0]        c_entry;

  logic              d_write;
  logic              d_fill;
  logic              d_lru_update;
  logic [2:0]        d_lru_data;
  logic [7:0]        d_set;
  logic [1:0]        d_way;
  logic [63:0]       d_tag_word;
  logic [1:0]        d_entry;

  logic              pass_issuing;
  logic [7:0]        pass_set;
  logic              pass_by_ns_q;
  logic [3:0]        pass_ns_q;

  logic              slot_free;
  logic              lookup_room;
  logic [2:0]        lookups_in_flight;
  logic [2:0]        free_entries;
  logic [4:0]        free_waiters;
  logic              answer_ready;
  logic              answer_wait;

  logic [ENTRIES-1:0]   fill_candidate;
  logic [1:0]           fill_entry;
  logic [PAIR_BITS-1:0] fill_pair;
  logic                 fill_ready_q;
  logic [1:0]           fill_entry_q;
  logic [PAIR_BITS-1:0] fill_pair_q;
  logic                 fill_ready;
  logic [1:0]           fill_next_entry;
  logic [PAIR_BITS-1:0] fill_next_pair;
  logic [7:0]           fill_next_set;

  logic [PAIR_BITS-1:0] a_pair;
  logic [7:0]        a_set;
  logic [15:0]       a_tag;

  // ---- issue --------------------------------------------------------------
  // Fills and passes write the SRAMs from stage D, and no read is issued into
  // that slot. A fill waits until no other fill is in B, C or D, so it always
  // reads the tags that the previous fill wrote.
  logic fill_free;

  assign slot_free = !d_write;
  assign fill_free = !(b_valid && b_fill) && !(c_valid && c_fill) && !(d_write && d_fill);

  always_comb begin
    fill_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (fill_candidate[e]) begin
        fill_entry = 2'(e);
      end
    end
  end

  assign fill_candidate    = entry_valid & entry_returned & ~entry_error & ~entry_install_issued;
  assign fill_pair         = entry_pair[fill_entry];
  assign lookups_in_flight = 3'd1 + {2'b0, b_valid && b_lookup} + {2'b0, c_valid && c_lookup};
  assign lookup_room       = (free_entries >= lookups_in_flight) && (free_waiters >= {2'b0, lookups_in_flight});

  // The next fill is chosen two cycles ahead. Fills are four cycles apart at
  // least, so the choice has caught up before the next one goes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready_q <= 1'b0;
      fill_ready   <= 1'b0;
    end else begin
      fill_ready_q <= (fill_candidate != '0);
      fill_ready   <= fill_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    fill_entry_q    <= fill_entry;
    fill_pair_q     <= fill_pair;
    fill_next_entry <= fill_entry_q;
    fill_next_pair  <= fill_pair_q;
    fill_next_set   <= fill_pair_q[7:0] ^ {fill_pair_q[PAIR_BITS-1 -: NS_BITS], 4'b0};
  end

  assign issue_pass   = pass_issuing && slot_free;
  assign issue_fill   = !pass_issuing && slot_free && fill_free && fill_ready;
  assign issue_lookup = !pass_issuing && slot_free && !fill_ready && !answer_wait
                        && lookup_room && grant_valid;
  assign issue_any    = issue_pass || issue_fill || issue_lookup;

  // ---- set and tag of the issued op ---------------------------------------
  assign a_pair = issue_fill ? fill_next_pair : {grant_ns, grant_segment[19:1]};
  assign a_set  = issue_pass ? pass_set : (issue_fill ? fill_next_set : grant_set);
  assign a_tag  = {1'b1, a_pair[PAIR_BITS-1 -: NS_BITS], a_pair[18:8]};

  // ---- SRAMs --------------------------------------------------------------
  logic        tag_enable;
  logic [7:0]  sram_address;
  logic [63:0] tag_read;
  logic [3:0]  way_enable;
  logic [3:0]  way_write;
  logic [3:0][63:0] way_read;
  logic [63:0] fill_word;

  assign tag_enable   = issue_any || d_write;
  assign sram_address = d_write ? d_set : a_set;
  assign fill_word    = entry_data[d_entry];

  l2p_sram_256x64 u_tags (
    .clk        (clk),
    .enable     (tag_enable),
    .write      (d_write),
    .address    (sram_address),
    .write_data (d_tag_word),
    .read_data  (tag_read)
  );

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign way_write[w]  = d_write && d_fill && (d_way == 2'(w));
    assign way_enable[w] = issue_lookup || way_write[w];

    l2p_sram_256x64 u_way (
      .clk        (clk),
      .enable     (way_enable[w]),
      .write      (way_write[w]),
      .address    (sram_address),
      .write_data (fill_word),
      .read_data  (way_read[w])
    );
  end

  // ---- stage B register ---------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid  <= 1'b0;
      b_lookup <= 1'b0;
      b_fill   <= 1'b0;
      b_pass   <= 1'b0;
    end else begin
      b_valid  <= issue_any;
      b_lookup <= issue_lookup;
      b_fill   <= issue_fill;
      b_pass   <= issue_pass;
    end
  end

  always_ff @(posedge clk) begin
    b_set   <= a_set;
    b_tag   <= a_tag;
    b_half  <= grant_segment[0];
    b_slice <= grant_slice;
    b_id    <= grant_id;
    b_pair  <= a_pair;
    b_entry <= fill_next_entry;
  end

  // ---- stage B: compare and pointer select ---------------------------------
  logic [3:0][15:0] way_tag;
  logic [3:0]       match;
  logic [3:0]       invalid;
  logic             hit;
  logic [31:0]      pointer;
  logic [3:0][31:0] way_pointer;

  for (genvar w = 0; w < 4; w++) begin : g_compare
    assign way_tag[w]     = tag_read[16*w +: 16];
    assign match[w]       = (way_tag[w] == b_tag);
    assign invalid[w]     = !way_tag[w][15];
    assign way_pointer[w] = (b_half ? way_read[w][63:32] : way_read[w][31:0]) & {32{match[w]}};
  end

  assign hit     = (match != 4'b0);
  assign pointer = way_pointer[0] | way_pointer[1] | way_pointer[2] | way_pointer[3];

  // ---- stage C register ---------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid  <= 1'b0;
      c_lookup <= 1'b0;
      c_fill   <= 1'b0;
      c_pass   <= 1'b0;
    end else begin
      c_valid  <= b_valid;
      c_lookup <= b_lookup;
      c_fill   <= b_fill;
      c_pass   <= b_pass;
    end
  end

  // SRAM read data is only taken in the cycle after an enabled read.
  always_ff @(posedge clk) begin
    c_hit <= b_valid && hit;
    if (b_valid) begin
      c_tag_read <= tag_read;
      c_match    <= match;
      c_invalid  <= invalid;
    end
    if (b_lookup) begin
      c_pointer <= pointer;
    end
  end

  // The tree bits of the set are read at stage B, with the stage-D write of
  // that cycle forwarded, and again forwarded from stage D at stage C.
  logic [2:0] c_lru_read;

  always_ff @(posedge clk) begin
    c_lru_read <= (d_lru_update && (d_set == b_set)) ? d_lru_data : lru_state[b_set];
    c_set      <= b_set;
    c_tag      <= b_tag;
    c_half  <= b_half;
    c_slice <= b_slice;
    c_id    <= b_id;
    c_pair  <= b_pair;
    c_entry <= b_entry;
  end

  // ---- stage C: victim, new tag word and pseudo-LRU ------------------------
  logic [1:0]       hit_way;
  logic [1:0]       invalid_way;
  logic [1:0]       lru_way;
  logic [1:0]       victim;
  logic [2:0]       lru_old;
  logic [2:0]       lru_new;
  logic [63:0]      fill_tag_word;
  logic [63:0]      pass_tag_word;
  logic [3:0][15:0] pass_way_tag;

  always_comb begin
    hit_way     = '0;
    invalid_way = '0;
    for (int w = 3; w >= 0; w--) begin
      if (c_match[w]) begin
        hit_way = 2'(w);
      end
      if (c_invalid[w]) begin
        invalid_way = 2'(w);
      end
    end
  end

  assign lru_old = (d_lru_update && (d_set == c_set)) ? d_lru_data : c_lru_read;
  assign lru_way = {lru_old[0], lru_old[0] ? lru_old[2] : lru_old[1]};

  // A fill overwrites the way that already holds its pair, else an invalid way.
  assign victim = c_hit ? hit_way : ((c_invalid != 4'b0) ? invalid_way : lru_way);

  assign lru_new[0] = !victim[1];
  assign lru_new[1] = victim[1] ? lru_old[1] : !victim[0];
  assign lru_new[2] = victim[1] ? !victim[0] : lru_old[2];

  always_comb begin
    fill_tag_word = c_tag_read;
    case (victim)
      2'd0    : fill_tag_word[15:0]  = c_tag;
      2'd1    : fill_tag_word[31:16] = c_tag;
      2'd2    : fill_tag_word[47:32] = c_tag;
      default : fill_tag_word[63:48] = c_tag;
    endcase
  end

  for (genvar w = 0; w < 4; w++) begin : g_pass
    assign pass_way_tag[w] = {c_tag_read[16*w+15] && (c_tag_read[16*w+11 +: 4] != pass_ns_q), c_tag_read[16*w +: 15]};
  end

  assign pass_tag_word = pass_by_ns_q ? pass_way_tag : 64'b0;

  // ---- stage D register and pseudo-LRU state ----------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_write      <= 1'b0;
      d_fill       <= 1'b0;
      d_lru_update <= 1'b0;
    end else begin
      d_write      <= c_valid && (c_fill || c_pass);
      d_fill       <= c_valid && c_fill;
      d_lru_update <= c_valid && (c_pass || c_fill || (c_lookup && c_hit));
    end
  end

  always_ff @(posedge clk) begin
    d_set      <= c_set;
    d_way      <= victim;
    d_tag_word <= c_pass ? pass_tag_word : fill_tag_word;
    d_entry    <= c_entry;
    d_lru_data <= c_pass ? 3'b000 : lru_new;
  end

  // One clock gate for each set
  for (genvar i = 0; i < DIR_SETS; i++) begin : g_lru
    logic       set_clk;
    logic [2:0] value;

    l2p_clock_gate u_gate (
      .clk       (clk),
      .enable    (d_lru_update && (d_set == 8'(i))),
      .scan_en   (scan_en),
      .gated_clk (set_clk)
    );

    always_ff @(posedge set_clk) begin
      value <= d_lru_data;
    end

    assign lru_state[i] = value;
  end

  // ==========================================================================
  // Miss allocation and merge
  // ==========================================================================
  logic                 c_miss;
  logic [ENTRIES-1:0]   merge_match;
  logic                 merged;
  logic [1:0]           merge_entry;
  logic [1:0]           free_entry;
  logic [1:0]           target_entry;
  logic [3:0]           free_waiter;
  logic [ENTRIES-1:0]   entry_alloc;
  logic [WAITERS-1:0]   waiter_alloc;

  assign c_miss = c_valid && c_lookup && !c_hit;

  always_comb begin
    merge_entry = '0;
    free_entry  = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      merge_match[e] = entry_valid[e] && !entry_error[e] && (entry_pair[e] == c_pair);
      if (merge_match[e]) begin
        merge_entry = 2'(e);
      end
      if (!entry_valid[e]) begin
        free_entry = 2'(e);
      end
    end
  end

  always_comb begin
    free_waiter = '0;
    for (int w = WAITERS - 1; w >= 0; w--) begin
      if (!waiter_valid[w]) begin
        free_waiter = 4'(w);
      end
    end
  end

  assign merged       = (merge_match != '0);
  assign target_entry = merged ? merge_entry : free_entry;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_alloc
    assign entry_alloc[e] = c_miss && !merged && (free_entry == 2'(e));
  end

  for (genvar w = 0; w < WAITERS; w++) begin : g_waiter_alloc
    assign waiter_alloc[w] = c_miss && (free_waiter == 4'(w));
  end

  // ==========================================================================
  // Answers from waiting lookups
  // ==========================================================================
  logic [WAITERS-1:0] answer_candidate;
  logic [3:0]         answer_waiter;
  logic [WAITERS-1:0] waiter_done;
  logic [1:0]         answer_entry;
  logic [63:0]        answer_word;
  logic [31:0]        answer_pointer;
  logic               answer_error;
  logic               answer_take;

  always_comb begin
    answer_waiter = '0;
    for (int w = WAITERS - 1; w >= 0; w--) begin
      answer_candidate[w] = waiter_valid[w] && entry_returned[waiter_entry[w]];
      if (answer_candidate[w]) begin
        answer_waiter = 4'(w);
      end
    end
  end

  // Lookups stop issuing while an answer waits, so a slot opens at stage C.
  assign answer_ready   = (answer_candidate != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_wait <= 1'b0;
    end else begin
      answer_wait <= answer_ready;
    end
  end

  assign answer_take    = answer_ready && !(c_valid && c_lookup && c_hit);
  assign answer_entry   = waiter_entry[answer_waiter];
  assign answer_error   = entry_error[answer_entry];
  assign answer_word    = entry_data[answer_entry];
  assign answer_pointer = waiter_half[answer_waiter] ? answer_word[63:32] : answer_word[31:0];

  for (genvar w = 0; w < WAITERS; w++) begin : g_waiter
    assign waiter_done[w] = answer_take && (answer_waiter == 4'(w));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiter_valid[w] <= 1'b0;
      end else if (waiter_alloc[w]) begin
        waiter_valid[w] <= 1'b1;
      end else if (waiter_done[w]) begin
        waiter_valid[w] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (waiter_alloc[w]) begin
        waiter_entry[w] <= target_entry;
        waiter_slice[w] <= c_slice;
        waiter_id[w]    <= c_id;
        waiter_half[w]  <= c_half;
      end
    end
  end

  // ==========================================================================
  // Miss entry state
  // ==========================================================================
  logic [ENTRIES-1:0] entry_referenced;
  logic [ENTRIES-1:0] entry_free;
  logic [ENTRIES-1:0] entry_issue;
  logic [ENTRIES-1:0] entry_fetched;
  logic [1:0]         issue_entry;
  logic               ar_load;
  logic               prep_load;
  logic               prep_valid;
  logic               pick_load;
  logic               pick_valid;

  always_comb begin
    entry_referenced = '0;
    for (int w = 0; w < WAITERS; w++) begin
      if (waiter_valid[w]) begin
        entry_referenced[waiter_entry[w]] = 1'b1;
      end
    end
  end

  always_comb begin
    issue_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (entry_valid[e] && !entry_issued[e]) begin
        issue_entry = 2'(e);
      end
    end
  end

  // An entry goes through two address stages into the AR register. Each loads
  // only when empty, which keeps ARREADY out of this logic.
  assign ar_load    = prep_valid && !ar_valid;
  assign prep_load  = pick_valid && !prep_valid;
  assign pick_load  = ((entry_valid & ~entry_issued) != '0) && !pick_valid;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign entry_free[e]    = entry_valid[e] && entry_returned[e] && (entry_error[e] || entry_installed[e])
                              && !entry_referenced[e] && !(c_miss && merged && (merge_entry == 2'(e)));
    assign entry_issue[e]   = pick_load && (issue_entry == 2'(e));
    assign entry_fetched[e] = fetch_valid && (fetch_entry == 2'(e));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e]          <= 1'b0;
        entry_issued[e]         <= 1'b0;
        entry_returned[e]       <= 1'b0;
        entry_error[e]          <= 1'b0;
        entry_install_issued[e] <= 1'b0;
        entry_installed[e]      <= 1'b0;
      end else if (entry_alloc[e]) begin
        entry_valid[e]          <= 1'b1;
        entry_issued[e]         <= 1'b0;
        entry_returned[e]       <= 1'b0;
        entry_error[e]          <= 1'b0;
        entry_install_issued[e] <= 1'b0;
        entry_installed[e]      <= 1'b0;
      end else if (entry_free[e]) begin
        entry_valid[e]          <= 1'b0;
      end else begin
        if (entry_issue[e]) begin
          entry_issued[e] <= 1'b1;
        end
        if (entry_fetched[e]) begin
          entry_returned[e] <= 1'b1;
          entry_error[e]    <= fetch_error;
        end
        if (issue_fill && (fill_next_entry == 2'(e))) begin
          entry_install_issued[e] <= 1'b1;
        end
        if (d_write && d_fill && (d_entry == 2'(e))) begin
          entry_installed[e] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (entry_alloc[e]) begin
        entry_pair[e] <= c_pair;
      end
    end

    always_ff @(posedge clk) begin
      if (entry_fetched[e]) begin
        entry_data[e] <= entry_pair[e][0] ? fetch_data[127:64] : fetch_data[63:0];
      end
    end
  end

  // ---- free entries and waiters, counted --------------------------------
  logic [2:0] entries_freed;

  always_comb begin
    entries_freed = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      entries_freed = entries_freed + {2'b0, entry_free[e]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_entries <= 3'(ENTRIES);
      free_waiters <= 5'(WAITERS);
    end else begin
      free_entries <= free_entries - {2'b0, entry_alloc != '0} + entries_freed;
      free_waiters <= free_waiters - {4'b0, waiter_alloc != '0} + {4'b0, waiter_done != '0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_fetch_error <= 1'b0;
    end else begin
      evt_fetch_error <= fetch_valid && fetch_error;
    end
  end

  // ---- fetch address: {DIR_BASE[ns], 16'h0} + {segment[19:2], 4'h0} -------
  logic [PAIR_BITS-1:0] issue_entry_pair;
  logic [1:0]           prep_entry;
  logic [31:0]          prep_base;
  logic [17:0]          prep_segment;

  assign issue_entry_pair = entry_pair[issue_entry];

  // The fetch reads the whole 16-byte beat, so the half bit is not in the address
  logic unused_half;
  assign unused_half = issue_entry_pair[0];

  logic [1:0]  pick_entry;
  logic [3:0]  pick_ns;
  logic [17:0] pick_segment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      prep_valid <= 1'b0;
      ar_valid   <= 1'b0;
    end else begin
      if (pick_load) begin
        pick_valid <= 1'b1;
      end else if (prep_load) begin
        pick_valid <= 1'b0;
      end
      if (prep_load) begin
        prep_valid <= 1'b1;
      end else if (ar_load) begin
        prep_valid <= 1'b0;
      end
      if (ar_load) begin
        ar_valid <= 1'b1;
      end else if (ar_pop) begin
        ar_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_entry   <= issue_entry;
      pick_ns      <= issue_entry_pair[PAIR_BITS-1 -: NS_BITS];
      pick_segment <= issue_entry_pair[18:1];
    end
  end

  always_ff @(posedge clk) begin
    if (prep_load) begin
      prep_entry   <= pick_entry;
      prep_base    <= dir_base[pick_ns];
      prep_segment <= pick_segment;
    end
  end

  // The segment adds into the low six bits of the base. The carry out of them
  // increments the rest, written per bit so that it does not ripple.
  logic [6:0]  low_sum;
  logic [25:0] high_sum;

  assign low_sum = {1'b0, prep_base[5:0]} + {1'b0, prep_segment[17:12]};

  for (genvar i = 0; i < 26; i++) begin : g_increment
    if (i == 0) begin : g_first
      assign high_sum[i] = prep_base[6] ^ low_sum[6];
    end else begin : g_rest
      assign high_sum[i] = prep_base[6+i] ^ (low_sum[6] && (&prep_base[6+i-1:6]));
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      ar_entry <= prep_entry;
      ar_addr  <= {high_sum, low_sum[5:0], prep_segment[11:0]};
    end
  end

  // ==========================================================================
  // Answer register, then the base add beside the slices
  // ==========================================================================
  logic        answer_valid;
  logic [1:0]  answer_slice_q;
  logic [5:0]  answer_id_q;
  logic [1:0]  answer_status_q;
  logic        answer_flash_q;
  logic [29:0] answer_offset_q;
  logic [31:0] chosen_pointer;
  logic        chosen_error;

  assign chosen_pointer = answer_take ? answer_pointer : c_pointer;
  assign chosen_error   = answer_take && answer_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= answer_take || (c_valid && c_lookup && c_hit);
    end
  end

  always_ff @(posedge clk) begin
    answer_slice_q  <= answer_take ? waiter_slice[answer_waiter] : c_slice;
    answer_id_q     <= answer_take ? waiter_id[answer_waiter] : c_id;
    answer_status_q <= chosen_error ? DIR_BUS_ERROR : (chosen_pointer[31] ? DIR_OK : DIR_UNMAPPED);
    answer_flash_q  <= chosen_pointer[30];
    answer_offset_q <= chosen_pointer[29:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 4'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        rsp_valid[s] <= answer_valid && (answer_slice_q == 2'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    rsp_id     <= answer_id_q;
    rsp_status <= answer_status_q;
    rsp_flash  <= answer_flash_q;
    rsp_base   <= answer_flash_q ? (flash_base + {1'b0, answer_offset_q}) : {1'b0, answer_offset_q};
  end

  // ==========================================================================
  // Invalidation pass over the 256 sets
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_issuing <= 1'b0;
      pass_set     <= '0;
      pass_by_ns_q <= 1'b0;
      pass_ns_q    <= '0;
    end else if (pass_start) begin
      pass_issuing <= 1'b1;
      pass_set     <= '0;
      pass_by_ns_q <= pass_by_ns;
      pass_ns_q    <= pass_ns;
    end else if (issue_pass) begin
      pass_set <= pass_set + 1'b1;
      if (pass_set == 8'hFF) begin
        pass_issuing <= 1'b0;
      end
    end
  end

  assign pass_busy = pass_issuing || (b_valid && b_pass) || (c_valid && c_pass) || d_write;

  assign idle = (queue_empty == 4'hF) && !grant_valid && !b_valid && !c_valid && !d_write && (entry_valid == '0)
                && (waiter_valid == '0) && !pick_valid && !prep_valid && !ar_valid && !answer_valid && (rsp_valid == 4'b0);

endmodule
