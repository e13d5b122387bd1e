// ============================================================================
// l2p_slice_walk.sv : walk queue, directory and line fetch requests
// ============================================================================
module l2p_slice_walk
  import l2p_pkg::*;
#(
  parameter  int WALK_DEPTH  = 8,
  parameter  int WT_BITS     = 3,
  localparam int ENTRY_BITS  = $clog2(WALK_DEPTH),
  localparam int WORD_BITS   = $clog2(2 * WALK_DEPTH),
  localparam int RECORD_BITS = WORD_BITS + 1 + 4 + TAG_BITS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // ---- merge compare for the request before edge 3 ------------------------------
  input  logic [3:0]             probe_ns,
  input  logic [LINE_BITS-1:0]   probe_line,
  output logic [WALK_DEPTH-1:0]  probe_match,
  output logic [WALK_DEPTH-1:0]  entry_full,
  input  logic                   probe_reserve,

  // ---- allocate or park at edge 4 -------------------------------------------------
  output logic [ENTRY_BITS-1:0]  free_index,
  input  logic                   alloc,
  input  logic                   alloc_second,
  input  logic [3:0]             alloc_ns,
  input  logic [LINE_BITS-1:0]   alloc_line,
  input  logic [SET_BITS-1:0]    alloc_set,
  input  logic                   park,
  input  logic [WALK_DEPTH-1:0]  park_target,
  output logic                   record_write,
  output logic [ENTRY_BITS-1:0]  record_write_entry,
  output logic [3:0]             record_write_slot,

  // ---- replay ---------------------------------------------------------------------
  input  logic                   replay_take,
  output logic                   replay_valid,
  output logic [ENTRY_BITS-1:0]  replay_entry,
  output logic                   replay_answer,
  output logic                   replay_unmapped,
  output logic [SET_BITS-1:0]    replay_set,
  output logic [1:0]             replay_way,
  output logic [3:0]             replay_ns,
  output logic [LINE_BITS-1:0]   replay_line,
  output logic [RECORD_BITS-1:0] replay_record,
  output logic [WALK_DEPTH-1:0]  record_read_pick,
  output logic [3:0]             record_read_head [WALK_DEPTH],
  input  logic [RECORD_BITS-1:0] record_read_data,
  input  logic [WALK_DEPTH-1:0]  entry_busy,
  output logic                   entry_freed,

  // ---- directory lookups --------------------------------------------------------------
  output logic                   dir_req_valid,
  output logic [5:0]             dir_req_id,
  output logic [3:0]             dir_req_ns,
  output logic [19:0]            dir_req_segment,
  input  logic                   dir_req_credit,
  input  logic                   wt_dir_want,
  input  logic [WT_BITS-1:0]     wt_dir_index,
  input  logic [3:0]             wt_dir_ns,
  input  logic [19:0]            wt_dir_segment,
  output logic                   wt_dir_grant,
  input  logic                   dir_rsp_valid,
  input  logic [5:0]             dir_rsp_id,
  input  logic [1:0]             dir_rsp_status,
  input  logic                   dir_rsp_flash,
  input  logic [30:0]            dir_rsp_base,

  // ---- line fetches -----------------------------------------------------------------------
  output logic                   ar_valid,
  output logic [4:0]             ar_id,
  output logic [47:6]            ar_addr,
  input  logic                   ar_credit,
  output logic [3:0]             wt_query_ns,
  output logic [LINE_BITS-1:0]   wt_query_line,
  input  logic                   wt_query_busy,
  output logic [SET_BITS-1:0]    lru_set,
  input  logic [2:0]             lru_row,

  // ---- fill beats -------------------------------------------------------------------------
  input  logic                   fill_valid,
  input  logic [4:0]             fill_id,
  input  logic                   fill_error,
  input  logic                   fill_last,
  output logic                   fill_write,
  output logic [1:0]             fill_way,
  output logic [SET_BITS-1:0]    fill_set,
  output logic [1:0]             fill_beat,
  output logic                   fill_clear,
  output logic                   fill_install,
  output logic [STORED_TAG-1:0]  fill_tag,
  output logic                   fill_flash,
  output logic                   evt_fill_error,

  output logic                   empty
);

  localparam logic [2:0] FREE     = 3'd0;
  localparam logic [2:0] DIR_SEND = 3'd1;
  localparam logic [2:0] DIR_WAIT = 3'd2;
  localparam logic [2:0] AR_WAIT  = 3'd3;
  localparam logic [2:0] FILL     = 3'd4;
  localparam logic [2:0] REPLAY   = 3'd5;
  localparam logic [2:0] ANSWER   = 3'd6;

  localparam int CREDIT_BITS = $clog2(SPINE_QUEUE_DEPTH + 1);

  typedef struct packed {
    logic [2:0]           state;
    logic [3:0]           ns;
    logic [LINE_BITS-1:0] line;
    logic [SET_BITS-1:0]  set;
    logic [30:0]          base;
    logic                 flash;
    logic [1:0]           way;
    logic [1:0]           beat;
    logic                 fill_bad;
    logic                 unmapped;
    logic [4:0]           head;
    logic [4:0]           tail;
    logic [4:0]           count;
  } entry_t;

  typedef logic [WALK_DEPTH-1:0] vector_t;

  localparam int ENTRY_WIDTH = $bits(entry_t);

  logic [ENTRY_WIDTH-1:0] entry [WALK_DEPTH];
  vector_t reserved;
  vector_t releasable;
  vector_t valid;
  vector_t holds_way;
  vector_t replayable;
  vector_t fetchable;
  vector_t asking;

  // ---------------------------------------------------------------------------
  // Selection helpers
  // ---------------------------------------------------------------------------
  function automatic vector_t first_one(input vector_t vector);
    return vector & (~vector + 1'b1);
  endfunction

  // Round robin: the lowest request above the last one served, else the lowest.
  function automatic vector_t rotate(input vector_t vector, input vector_t above);
    return ((vector & above) != '0) ? first_one(vector & above) : first_one(vector);
  endfunction

  function automatic vector_t above_of(input vector_t onehot);
    return ~(onehot | (onehot - 1'b1));
  endfunction

  function automatic logic [ENTRY_BITS-1:0] encode(input vector_t onehot);
    logic [ENTRY_BITS-1:0] result;
    result = '0;
    for (int i = 0; i < WALK_DEPTH; i++) begin
      result = result | (ENTRY_BITS'(i) & {ENTRY_BITS{onehot[i]}});
    end
    return result;
  endfunction

  function automatic vector_t decode(input logic [ENTRY_BITS-1:0] index);
    vector_t result;
    for (int i = 0; i < WALK_DEPTH; i++) begin
      result[i] = (index == ENTRY_BITS'(i));
    end
    return result;
  endfunction

  // A reservation taken before edge 3 reaches the record count one cycle
  // later, which keeps the counters off the admission path. Until then the
  // full and release checks count it separately.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= probe_match & {WALK_DEPTH{probe_reserve}};
    end
  end

  vector_t free_onehot;

  assign free_onehot = first_one(~valid);
  assign free_index  = encode(free_onehot);

  // ---------------------------------------------------------------------------
  // Record write at edge 4
  // ---------------------------------------------------------------------------
  // The place is chosen from the merge compare alone. Only the write enable
  // waits for the tag compare, which arrives late from the tag SRAMs.
  entry_t parked;

  assign record_write       = alloc || park;
  assign record_write_entry = (park_target != '0) ? encode(park_target) : free_index;
  assign record_write_slot  = (park_target != '0) ? parked.tail[3:0] : 4'd0;

  // ---------------------------------------------------------------------------
  // Replay choice
  // ---------------------------------------------------------------------------
  // A record moves into the replay register as soon as it is chosen, so the
  // entry's head and count already exclude it.
  vector_t replay_above;
  vector_t replay_pick;
  entry_t  replayed;
  logic    replay_load;

  assign replay_pick       = rotate(replayable, replay_above);
  assign replay_load       = (replayable != '0) && (!replay_valid || replay_take);
  assign record_read_pick  = replay_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
      replay_above <= '0;
    end else begin
      if (replay_load) begin
        replay_valid <= 1'b1;
        replay_above <= above_of(replay_pick);
      end else if (replay_take) begin
        replay_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (replay_load) begin
      replay_entry    <= encode(replay_pick);
      replay_answer   <= (replayed.state == ANSWER);
      replay_unmapped <= replayed.unmapped;
      replay_set      <= replayed.set;
      replay_way      <= replayed.way;
      replay_ns       <= replayed.ns;
      replay_line     <= replayed.line;
      replay_record   <= record_read_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry release, one in each cycle
  // ---------------------------------------------------------------------------
  vector_t release_pick;
  vector_t replay_holds;

  assign replay_holds = decode(replay_entry) & {WALK_DEPTH{replay_valid}};

  assign release_pick = first_one(releasable);
  assign entry_freed  = (releasable != '0);

  // ---------------------------------------------------------------------------
  // Directory requests, walks and write-through lookups in turn
  // ---------------------------------------------------------------------------
  logic [CREDIT_BITS-1:0] dir_credits;
  logic                   prefer_wt;
  vector_t                dir_pick;
  entry_t                 asked;
  logic                   walk_dir_grant;

  assign dir_pick       = first_one(asking);
  assign walk_dir_grant = (asking != '0) && (dir_credits != '0) && (!wt_dir_want || !prefer_wt);
  assign wt_dir_grant   = wt_dir_want && (dir_credits != '0) && !walk_dir_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dir_req_valid <= 1'b0;
      dir_credits   <= CREDIT_BITS'(SPINE_QUEUE_DEPTH);
      prefer_wt     <= 1'b0;
    end else begin
      dir_req_valid <= walk_dir_grant || wt_dir_grant;
      dir_credits   <= dir_credits + CREDIT_BITS'(dir_req_credit)
                                   - CREDIT_BITS'(walk_dir_grant || wt_dir_grant);
      if (walk_dir_grant || wt_dir_grant) begin
        prefer_wt <= walk_dir_grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_dir_grant) begin
      dir_req_id      <= {1'b0, 5'(encode(dir_pick))};
      dir_req_ns      <= asked.ns;
      dir_req_segment <= asked.line[30:11];
    end else if (wt_dir_grant) begin
      dir_req_id      <= {1'b1, 5'(wt_dir_index)};
      dir_req_ns      <= wt_dir_ns;
      dir_req_segment <= wt_dir_segment;
    end
  end

  vector_t answered;

  assign answered = decode(dir_rsp_id[ENTRY_BITS-1:0]) & {WALK_DEPTH{dir_rsp_valid && !dir_rsp_id[5]}};

  // ---------------------------------------------------------------------------
  // Line fetch: pick an entry, then check its set and issue
  // ---------------------------------------------------------------------------
  // The picked entry's line, base and pseudo-LRU row are latched when it is
  // picked, so the issue cycle starts from registers. The row is only a
  // preference. The claimed and pinned ways are checked in the issue cycle.
  logic                   candidate_valid;
  vector_t                candidate;
  vector_t                fetch_above;
  vector_t                fetch_pick;
  entry_t                 fetched;
  logic [3:0]             candidate_ns;
  logic [LINE_BITS-1:0]   candidate_line;
  logic [SET_BITS-1:0]    candidate_set;
  logic [30:0]            candidate_base;
  logic [2:0]             candidate_lru;
  logic [CREDIT_BITS-1:0] ar_credits;
  logic                   issue;
  logic [WAYS-1:0]        blocking [WALK_DEPTH];
  logic [WAYS-1:0]        victim_blocked;
  logic [1:0]             victim_way;
  logic                   victim_ok;
  logic                   low_ok;
  logic                   high_ok;
  logic                   take_high;

  assign fetch_pick    = rotate(fetchable, fetch_above);
  assign lru_set       = fetched.set;
  assign wt_query_ns   = candidate_ns;
  assign wt_query_line = candidate_line;

  always_comb begin
    victim_blocked = '0;
    for (int j = 0; j < WALK_DEPTH; j++) begin
      victim_blocked = victim_blocked | blocking[j];
    end
  end

  // Bit 0 of the row picks the pair (1 = ways 2 and 3), bit 1 the way in the
  // low pair and bit 2 the way in the high pair.
  assign low_ok    = !victim_blocked[0] || !victim_blocked[1];
  assign high_ok   = !victim_blocked[2] || !victim_blocked[3];
  assign take_high = high_ok && (candidate_lru[0] || !low_ok);
  assign victim_ok = low_ok || high_ok;

  always_comb begin
    if (take_high) begin
      victim_way[1] = 1'b1;
      victim_way[0] = candidate_lru[2] ? !victim_blocked[3] : victim_blocked[2];
    end else begin
      victim_way[1] = 1'b0;
      victim_way[0] = candidate_lru[1] ? !victim_blocked[1] : victim_blocked[0];
    end
  end

  // A fetch waits while a write-through to its line is outstanding, because
  // AXI does not order a read behind a write.
  assign issue = candidate_valid && ((candidate & fetchable) != '0) && victim_ok &&
                 !wt_query_busy && (ar_credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate       <= '0;
      fetch_above     <= '0;
      ar_valid        <= 1'b0;
      ar_credits      <= CREDIT_BITS'(SPINE_QUEUE_DEPTH);
    end else begin
      if (candidate_valid) begin
        candidate_valid <= 1'b0;
        fetch_above     <= above_of(candidate);
      end else if (fetchable != '0) begin
        candidate_valid <= 1'b1;
        candidate       <= fetch_pick;
      end
      ar_valid   <= issue;
      ar_credits <= ar_credits + CREDIT_BITS'(ar_credit) - CREDIT_BITS'(issue);
    end
  end

  always_ff @(posedge clk) begin
    if (!candidate_valid) begin
      candidate_ns   <= fetched.ns;
      candidate_line <= fetched.line;
      candidate_set  <= fetched.set;
      candidate_base <= fetched.base;
      candidate_lru  <= lru_row;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      ar_id   <= 5'(encode(candidate));
      ar_addr <= {candidate_base, candidate_line[10:0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Fill beats
  // ---------------------------------------------------------------------------
  vector_t filled;
  entry_t  filling;
  logic    fill_end;
  logic    fill_failed;

  assign filled       = decode(fill_id[ENTRY_BITS-1:0]) & {WALK_DEPTH{fill_valid}};
  assign fill_write   = fill_valid && (filling.state == FILL);
  assign fill_way     = filling.way;
  assign fill_set     = filling.set;
  assign fill_beat    = filling.beat;
  assign fill_clear   = fill_write && (filling.beat == 2'd0);
  assign fill_end     = fill_write && fill_last;
  assign fill_failed  = filling.fill_bad || fill_error;
  assign fill_install = fill_end && !fill_failed;
  assign fill_tag     = {1'b1, filling.ns, filling.line[30:8]};
  assign fill_flash   = filling.flash;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_fill_error <= 1'b0;
    end else begin
      evt_fill_error <= fill_end && fill_failed;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry selects
  // ---------------------------------------------------------------------------
  // Entries are read through one-hot AND-OR selects.
  logic [ENTRY_WIDTH-1:0] parked_bits;
  logic [ENTRY_WIDTH-1:0] replayed_bits;
  logic [ENTRY_WIDTH-1:0] asked_bits;
  logic [ENTRY_WIDTH-1:0] fetched_bits;
  logic [ENTRY_WIDTH-1:0] filling_bits;

  always_comb begin
    parked_bits   = '0;
    replayed_bits = '0;
    asked_bits    = '0;
    fetched_bits  = '0;
    filling_bits  = '0;
    for (int i = 0; i < WALK_DEPTH; i++) begin
      parked_bits   = parked_bits | (entry[i] & {ENTRY_WIDTH{park_target[i]}});
      replayed_bits = replayed_bits | (entry[i] & {ENTRY_WIDTH{replay_pick[i]}});
      asked_bits    = asked_bits | (entry[i] & {ENTRY_WIDTH{dir_pick[i]}});
      fetched_bits  = fetched_bits | (entry[i] & {ENTRY_WIDTH{fetch_pick[i]}});
      filling_bits  = filling_bits | (entry[i] & {ENTRY_WIDTH{filled[i]}});
    end
  end

  assign parked   = parked_bits;
  assign replayed = replayed_bits;
  assign asked    = asked_bits;
  assign fetched  = fetched_bits;
  assign filling  = filling_bits;

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < WALK_DEPTH; i++) begin : g_entry
    logic                 allocate_here;
    logic                 answer_here;
    logic                 issue_here;
    logic                 beat_here;
    logic                 take_here;
    logic                 park_here;
    logic                 reserve_here;

    logic                 alloc_clk;
    logic                 answer_clk;
    logic [2:0]           state;
    logic [3:0]           ns;
    logic [LINE_BITS-1:0] line;
    logic [SET_BITS-1:0]  set;
    logic [30:0]          base;
    logic                 flash;
    logic [1:0]           way;
    logic [1:0]           beat;
    logic                 fill_bad;
    logic                 unmapped;
    logic [4:0]           head;
    logic [4:0]           tail;
    logic [4:0]           count;

    assign allocate_here = alloc && free_onehot[i];
    assign answer_here   = answered[i] && (state == DIR_WAIT);
    assign issue_here    = issue && candidate[i];
    assign beat_here     = fill_write && filled[i];
    assign take_here     = replay_load && replay_pick[i];
    assign park_here     = park && park_target[i];
    assign reserve_here  = reserved[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= FREE;
      end else begin
        if (allocate_here) begin
          state <= DIR_SEND;
        end else if (release_pick[i]) begin
          state <= FREE;
        end else if (walk_dir_grant && dir_pick[i]) begin
          state <= DIR_WAIT;
        end else if (answer_here) begin
          state <= (dir_rsp_status == DIR_OK) ? AR_WAIT : ANSWER;
        end else if (issue_here) begin
          state <= FILL;
        end else if (beat_here && fill_last) begin
          state <= fill_failed ? ANSWER : REPLAY;
        end
      end
    end

    // line identity, loaded once at allocation
    l2p_clock_gate u_alloc_gate (
      .clk       (clk),
      .enable    (allocate_here),
      .scan_en   (scan_en),
      .gated_clk (alloc_clk)
    );

    always_ff @(posedge alloc_clk) begin
      ns   <= alloc_ns;
      line <= alloc_line;
      set  <= alloc_set;
    end

    // segment base, loaded from the directory answer
    l2p_clock_gate u_answer_gate (
      .clk       (clk),
      .enable    (answer_here),
      .scan_en   (scan_en),
      .gated_clk (answer_clk)
    );

    always_ff @(posedge answer_clk) begin
      base     <= dir_rsp_base;
      flash    <= dir_rsp_flash;
      unmapped <= (dir_rsp_status == DIR_UNMAPPED);
    end

    always_ff @(posedge clk) begin
      if (issue_here) begin
        way      <= victim_way;
        beat     <= 2'd0;
        fill_bad <= 1'b0;
      end else if (beat_here) begin
        beat     <= beat + 1'b1;
        fill_bad <= fill_failed;
      end
      if (allocate_here) begin
        head  <= '0;
        tail  <= 5'd1;
        count <= alloc_second ? 5'd2 : 5'd1;
      end else begin
        head  <= head + 5'(take_here);
        tail  <= tail + 5'(park_here);
        count <= count + 5'(reserve_here) - 5'(take_here);
      end
    end

    assign entry[i] = {state, ns, line, set, base, flash, way, beat, fill_bad, unmapped,
                       head, tail, count};

    assign valid[i]            = (state != FREE);
    assign holds_way[i]        = (state == FILL) || (state == REPLAY);
    assign replayable[i]       = ((state == REPLAY) || (state == ANSWER)) && (head != tail);
    assign fetchable[i]        = (state == AR_WAIT);
    assign asking[i]           = (state == DIR_SEND);
    assign probe_match[i]      = valid[i] && (ns == probe_ns) && (line == probe_line);
    assign entry_full[i]       = count[4] || ((count == 5'd15) && reserved[i]);
    assign record_read_head[i] = head[3:0];
    assign releasable[i]       = ((state == REPLAY) || (state == ANSWER)) && (count == '0) &&
                                 !reserved[i] && !entry_busy[i] && !replay_holds[i] &&
                                 !(probe_reserve && probe_match[i]);
    assign blocking[i]         = (holds_way[i] && (set == candidate_set)) ? (4'b0001 << way) : 4'b0000;
  end

  assign empty = (valid == '0) && !replay_valid;

endmodule
