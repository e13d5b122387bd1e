// ============================================================================
// l2p_slice_lookup.sv : admission, tag and data ways, hit pipeline
// ============================================================================
module l2p_slice_lookup
  import l2p_pkg::*;
#(
  parameter  int WALK_DEPTH  = 8,
  parameter  int WT_DEPTH    = 8,
  localparam int ENTRY_BITS  = $clog2(WALK_DEPTH),
  localparam int WORD_BITS   = $clog2(2 * WALK_DEPTH),
  localparam int RECORD_BITS = WORD_BITS + 1 + 4 + TAG_BITS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // ---- input queue head --------------------------------------------------------
  input  logic                   head_valid,
  input  logic                   head_update,
  input  logic [3:0]             head_ns,
  input  logic [9:0]             head_tag,
  input  logic [34:0]            head_page,
  input  logic [31:0]            head_ppa,
  output logic                   head_pop,

  // ---- walk queue: merge compare, allocate, park ----------------------------------
  output logic [3:0]             probe_ns,
  output logic [LINE_BITS-1:0]   probe_line,
  input  logic [WALK_DEPTH-1:0]  probe_match,
  input  logic [WALK_DEPTH-1:0]  entry_full,
  output logic                   probe_reserve,
  input  logic [ENTRY_BITS-1:0]  free_index,
  input  logic                   entry_freed,
  output logic                   alloc,
  output logic                   alloc_second,
  output logic [3:0]             alloc_ns,
  output logic [LINE_BITS-1:0]   alloc_line,
  output logic [SET_BITS-1:0]    alloc_set,
  output logic                   park,
  output logic [WALK_DEPTH-1:0]  park_target,
  output logic [RECORD_BITS-1:0] record_data,

  // ---- parked update pages --------------------------------------------------------
  input  logic                   word_available,
  input  logic [WORD_BITS-1:0]   word_free_index,
  output logic                   word_reserve,
  output logic                   word_write,
  output logic                   word_unreserve,
  output logic [WORD_BITS-1:0]   word_write_index,
  output logic [31:0]            word_write_data,
  output logic                   word_release,
  output logic [WORD_BITS-1:0]   word_read_index,
  input  logic [31:0]            word_read_data,

  // ---- replay ---------------------------------------------------------------------
  input  logic                   replay_valid,
  input  logic [ENTRY_BITS-1:0]  replay_entry,
  input  logic                   replay_answer,
  input  logic                   replay_unmapped,
  input  logic [SET_BITS-1:0]    replay_set,
  input  logic [1:0]             replay_way,
  input  logic [3:0]             replay_ns,
  input  logic [LINE_BITS-1:0]   replay_line,
  input  logic [RECORD_BITS-1:0] replay_record,
  output logic                   replay_take,
  output logic [WALK_DEPTH-1:0]  pipe_busy,

  // ---- fill -----------------------------------------------------------------------
  input  logic                   fill_pending,
  input  logic                   fill_write,
  input  logic [1:0]             fill_way,
  input  logic [SET_BITS-1:0]    fill_set,
  input  logic [1:0]             fill_beat,
  input  logic                   fill_clear,
  input  logic                   fill_install,
  input  logic [STORED_TAG-1:0]  fill_tag,
  input  logic [127:0]           fill_data,

  // ---- line state -------------------------------------------------------------------
  output logic [SET_BITS-1:0]    flash_set,
  input  logic [WAYS-1:0]        flash_bits,
  output logic                   hit_touch,
  output logic [SET_BITS-1:0]    hit_set,
  output logic [1:0]             hit_way,

  // ---- write-back queue ---------------------------------------------------------------
  output logic                   wb_push,
  output logic                   wb_push_write,
  output logic [SET_BITS-1:0]    wb_push_set,
  output logic [1:0]             wb_push_way,
  output logic [1:0]             wb_push_word,
  output logic [127:0]           wb_push_data,
  output logic                   wb_push_replay,
  output logic [ENTRY_BITS-1:0]  wb_push_entry,
  input  logic                   wb_write_request,
  input  logic [1:0]             wb_write_way,
  input  logic [7:0]             wb_write_address,
  input  logic [127:0]           wb_write_data,
  output logic                   wb_write_grant,
  input  logic                   wb_popped,
  output logic [3:0]             wb_push_ns,
  output logic [LINE_BITS-1:0]   wb_push_line,
  output logic [1:0]             forward_way,
  output logic [3:0]             probe_next_ns,
  output logic [LINE_BITS-1:0]   probe_next_line,
  output logic [1:0]             probe_next_word,
  input  logic                   forward_hit,
  input  logic [127:0]           forward_data,

  // ---- write-through ------------------------------------------------------------------
  output logic                   wt_push,
  output logic [3:0]             wt_push_index,
  output logic [31:0]            wt_push_data,
  input  logic                   wt_freed,
  input  logic                   clear_want,
  input  logic [SET_BITS-1:0]    clear_set,
  input  logic [1:0]             clear_way,
  output logic                   clear_grant,

  // ---- invalidation pass --------------------------------------------------------------
  input  logic                   inval_busy,
  input  logic [WAYS-1:0]        inval_tag_enable,
  input  logic [WAYS-1:0]        inval_tag_write,
  input  logic [SET_BITS-1:0]    inval_tag_set,
  output logic [STORED_TAG-1:0]  tag_read [WAYS],

  // ---- responses ----------------------------------------------------------------------
  output logic                   rsp_valid,
  output logic [RSP_BITS-1:0]    rsp_data,
  input  logic                   rsp_credit,

  output logic                   empty
);

  localparam int RSP_CREDIT_BITS   = $clog2(RSP_QUEUE_DEPTH + 1);
  localparam int ENTRY_COUNT_BITS  = $clog2(WALK_DEPTH + 1);
  localparam int WB_DEPTH          = 3;
  localparam int WT_COUNT_BITS     = $clog2(WT_DEPTH + 1);

  function automatic logic [SET_BITS-1:0] set_of(input logic [3:0] ns, input logic [LINE_BITS-1:0] line);
    return line[7:2] ^ line[13:8] ^ {2'b00, ns};
  endfunction

  // ===========================================================================
  // Edge 2 to edge 3: admission
  // ===========================================================================
  logic [LINE_BITS-1:0]        head_line;
  logic [3:0]                  head_entry;
  logic [SET_BITS-1:0]         head_set;

  logic [RSP_CREDIT_BITS-1:0]  rsp_credits;
  logic [ENTRY_COUNT_BITS-1:0] entries_free;
  logic [1:0]                  wb_free;
  logic [WT_COUNT_BITS-1:0]    wt_free;

  logic                        slot_free;
  logic                        replay_update;
  logic [3:0]                  replay_index;
  logic                        replay_read;
  logic                        replay_go;
  logic                        same_as_next;
  logic                        need_entry;
  logic                        record_full;
  logic                        new_read;
  logic                        new_go;

  // stage 3 registers
  logic                        s3_valid;
  logic                        s3_replay;
  logic                        s3_answer;
  logic                        s3_unmapped;
  logic                        s3_update;
  logic [9:0]                  s3_tag;
  logic [3:0]                  s3_ns;
  logic [LINE_BITS-1:0]        s3_line;
  logic [3:0]                  s3_index;
  logic [31:0]                 s3_page;
  logic [SET_BITS-1:0]         s3_set;
  logic [1:0]                  s3_way;
  logic [ENTRY_BITS-1:0]       s3_entry;
  logic [WALK_DEPTH-1:0]       s3_match;
  logic [WORD_BITS-1:0]        s3_word_index;
  logic                        s3_same;
  logic                        s3_need_entry;

  assign head_line  = head_page[34:4];
  assign head_entry = head_page[3:0];
  assign head_set   = set_of(head_ns, head_line);

  assign replay_update = replay_record[14];
  assign replay_index  = replay_record[13:10];

  // The SRAM reads start as soon as the slot is free. The reservations only
  // decide whether the request enters edge 3, which keeps the SRAM address
  // path short.
  assign slot_free   = !fill_pending && !wb_write_request && !clear_want && !inval_busy;
  assign replay_read = replay_valid && !replay_answer && slot_free;
  assign replay_go   = replay_valid && (rsp_credits != '0) &&
                       (replay_answer ||
                        (slot_free && (!replay_update || ((wb_free != '0) && (wt_free != '0)))));

  // A request whose line equals the one now at edge 3 either hits with it or
  // parks behind the entry that it allocates at the coming edge.
  assign same_as_next = s3_valid && !s3_replay && (s3_ns == head_ns) && (s3_line == head_line);
  assign need_entry   = (probe_match == '0) && !same_as_next;
  assign record_full  = ((probe_match & entry_full) != '0);

  assign new_read = head_valid && !replay_valid && slot_free;
  assign new_go   = new_read && (rsp_credits != '0) &&
                    (!need_entry || (entries_free != '0)) && !record_full &&
                    (!head_update || (word_available && (wb_free != '0) && (wt_free != '0)));

  assign head_pop      = new_go;
  assign probe_reserve = new_go;
  assign probe_ns      = head_ns;
  assign probe_line    = head_line;
  assign replay_take   = replay_go;

  assign word_reserve    = new_go && head_update;
  assign word_release    = replay_go && replay_update;
  assign word_read_index = replay_record[RECORD_BITS-1 -: WORD_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= replay_go || new_go;
    end
  end

  always_ff @(posedge clk) begin
    s3_replay     <= replay_valid;
    s3_answer     <= replay_valid && replay_answer;
    s3_unmapped   <= replay_unmapped;
    s3_update     <= replay_valid ? replay_update : head_update;
    s3_tag        <= replay_valid ? replay_record[9:0] : head_tag;
    s3_ns         <= replay_valid ? replay_ns : head_ns;
    s3_line       <= replay_valid ? replay_line : head_line;
    s3_index      <= replay_valid ? replay_index : head_entry;
    s3_page       <= replay_valid ? word_read_data : head_ppa;
    s3_set        <= replay_valid ? replay_set : head_set;
    s3_way        <= replay_way;
    s3_entry      <= replay_entry;
    s3_match      <= probe_match;
    s3_word_index <= word_free_index;
    s3_same       <= same_as_next;
    s3_need_entry <= need_entry;
  end

  // ===========================================================================
  // Tag and data ways
  // ===========================================================================
  logic [STORED_TAG-1:0] tag_data   [WAYS];
  logic [127:0]          data_read  [WAYS];
  logic [127:0]          write_bus;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic                  tag_enable;
    logic                  tag_write;
    logic [SET_BITS-1:0]   tag_address;
    logic [STORED_TAG-1:0] tag_write_data;
    logic                  data_enable;
    logic                  data_write;
    logic [7:0]            data_address;

    // tag slot: pass, fill, failed write-through, new request
    always_comb begin
      tag_enable     = 1'b0;
      tag_write      = 1'b0;
      tag_address    = head_set;
      tag_write_data = '0;
      if (inval_busy) begin
        tag_enable  = inval_tag_enable[w];
        tag_write   = inval_tag_write[w];
        tag_address = inval_tag_set;
      end else if ((fill_clear || fill_install) && (fill_way == 2'(w))) begin
        tag_enable     = 1'b1;
        tag_write      = 1'b1;
        tag_address    = fill_set;
        tag_write_data = fill_install ? fill_tag : '0;
      end else if (clear_grant && (clear_way == 2'(w))) begin
        tag_enable  = 1'b1;
        tag_write   = 1'b1;
        tag_address = clear_set;
      end else if (new_read) begin
        tag_enable = 1'b1;
      end
    end

    // data slot: fill beat, write-back, replay, new request
    always_comb begin
      data_enable  = 1'b0;
      data_write   = 1'b0;
      data_address = {head_set, head_entry[3:2]};
      if (fill_write && (fill_way == 2'(w))) begin
        data_enable  = 1'b1;
        data_write   = 1'b1;
        data_address = {fill_set, fill_beat};
      end else if (wb_write_grant && (wb_write_way == 2'(w))) begin
        data_enable  = 1'b1;
        data_write   = 1'b1;
        data_address = wb_write_address;
      end else if (replay_read && (replay_way == 2'(w))) begin
        data_enable  = 1'b1;
        data_address = {replay_set, replay_index[3:2]};
      end else if (new_read) begin
        data_enable = 1'b1;
      end
    end

    l2p_sram_64x28 u_tag (
      .clk        (clk),
      .enable     (tag_enable),
      .write      (tag_write),
      .address    (tag_address),
      .write_data (tag_write_data),
      .read_data  (tag_data[w])
    );

    l2p_sram_256x128 u_data (
      .clk        (clk),
      .enable     (data_enable),
      .write      (data_write),
      .address    (data_address),
      .write_data (write_bus),
      .read_data  (data_read[w])
    );

    assign tag_read[w] = tag_data[w];
  end

  // A write-back waits for a cycle without a fill beat, so that all four data
  // ways share one write bus.
  assign wb_write_grant = wb_write_request && !fill_write;
  assign write_bus      = fill_write ? fill_data : wb_write_data;
  assign clear_grant    = clear_want && !fill_pending && !inval_busy;

  // ===========================================================================
  // Edge 3 to edge 4: tag compare, way select, merge and allocate
  // ===========================================================================
  logic [STORED_TAG-1:0] expected_tag;
  logic [WAYS-1:0]       hit_ways;
  logic [WAYS-1:0]       way_select;
  logic                  s3_new;
  logic                  s3_hit;
  logic                  s3_respond;
  logic [1:0]            s3_hit_way;
  logic [127:0]          s3_word;
  logic [WALK_DEPTH-1:0] chained;

  // stage 4 registers
  logic                  s4_valid;
  logic                  s4_alloc;
  logic [ENTRY_BITS-1:0] s4_alloc_entry;
  logic                  s4_replay;
  logic                  s4_answer;
  logic                  s4_unmapped;
  logic                  s4_update;
  logic [9:0]            s4_tag;
  logic [3:0]            s4_ns;
  logic [LINE_BITS-1:0]  s4_line;
  logic [3:0]            s4_index;
  logic [31:0]           s4_page;
  logic [SET_BITS-1:0]   s4_set;
  logic [1:0]            s4_way;
  logic [ENTRY_BITS-1:0] s4_entry;
  logic [127:0]          s4_word;
  logic [WAYS-1:0]       s4_flash;
  logic                  s4_cancel;

  assign expected_tag = {1'b1, s3_ns, s3_line[30:8]};
  assign s3_new       = s3_valid && !s3_replay;

  for (genvar w = 0; w < WAYS; w++) begin : g_compare
    assign hit_ways[w]   = (tag_data[w] == expected_tag);
    assign way_select[w] = s3_replay ? (s3_way == 2'(w)) : hit_ways[w];
  end

  assign s3_hit     = (hit_ways != '0);
  assign s3_hit_way = {hit_ways[3] || hit_ways[2], hit_ways[3] || hit_ways[1]};

  always_comb begin
    s3_word = '0;
    for (int w = 0; w < WAYS; w++) begin
      s3_word = s3_word | (data_read[w] & {128{way_select[w]}});
    end
  end

  // A line still in the walk queue parks even when its tag hits, so that its
  // requests are answered in order. The entry allocated one cycle earlier is
  // not in the compare made before edge 3, hence the chained term.
  always_comb begin
    chained = '0;
    if (s3_same && s4_alloc) begin
      chained[s4_alloc_entry] = 1'b1;
    end
  end

  assign park_target  = s3_match | chained;
  assign park         = s3_new && (park_target != '0);
  assign alloc        = s3_new && (park_target == '0) && !s3_hit;
  assign alloc_second = new_go && same_as_next;
  assign alloc_ns     = s3_ns;
  assign alloc_line   = s3_line;
  assign alloc_set    = s3_set;
  assign record_data  = {s3_word_index, s3_update, s3_index, s3_tag};

  assign word_write       = (park || alloc) && s3_update;
  assign word_unreserve   = s3_new && s3_update && !(park || alloc);
  assign word_write_index = s3_word_index;
  assign word_write_data  = s3_page;

  assign s3_respond = s3_valid && (s3_replay || (s3_hit && (park_target == '0)));
  assign flash_set  = s3_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_alloc <= 1'b0;
    end else begin
      s4_valid <= s3_respond;
      s4_alloc <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    s4_alloc_entry <= free_index;
    s4_replay      <= s3_replay;
    s4_answer      <= s3_answer;
    s4_unmapped    <= s3_unmapped;
    s4_update      <= s3_update;
    s4_tag         <= s3_tag;
    s4_ns          <= s3_ns;
    s4_line        <= s3_line;
    s4_index       <= s3_index;
    s4_page        <= s3_page;
    s4_set         <= s3_set;
    s4_way         <= s3_replay ? s3_way : s3_hit_way;
    s4_entry       <= s3_entry;
    s4_flash       <= flash_bits;
    // an update that read the way before a fill's first beat keeps its word
    // for forwarding, but must not write it back
    s4_cancel      <= fill_clear && (fill_set == s3_set) && way_select[fill_way];
  end

  // SRAM read data is only valid in the cycle after an enabled read.
  logic word_clk;

  l2p_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (s3_respond && !s3_answer),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    s4_word <= s3_word;
  end

  // ===========================================================================
  // Edge 4 to edge 5: forwarding, entry select, merge, response
  // ===========================================================================
  logic [127:0] current_word;
  logic [31:0]  current_entry;
  logic         refused;
  logic         writes;
  logic [5:0]   status;
  logic [127:0] merged_word;

  assign probe_next_ns   = s3_ns;
  assign probe_next_line = s3_line;
  assign probe_next_word = s3_index[3:2];

  assign forward_way = s4_way;

  assign current_word  = forward_hit ? forward_data : s4_word;
  assign refused       = s4_valid && s4_update && !s4_answer && s4_flash[s4_way];
  assign writes        = s4_valid && s4_update && !s4_answer && !s4_flash[s4_way];

  always_comb begin
    if (s4_answer) begin
      status = s4_unmapped ? ST_UNMAPPED : ST_BUS_ERROR;
    end else if (s4_update && s4_flash[s4_way]) begin
      status = ST_REFUSED;
    end else if (s4_replay) begin
      status = ST_FILLED;
    end else begin
      status = ST_HIT;
    end
  end

  // Lanes are selected with constant slices. A variable part-select write
  // becomes a shift by a negative amount in the netlist that Yosys writes,
  // which simulators read as out of range.
  always_comb begin
    current_entry = '0;
    for (int k = 0; k < 4; k++) begin
      current_entry = current_entry | (current_word[32*k +: 32] & {32{s4_index[1:0] == 2'(k)}});
      merged_word[32*k +: 32] = (s4_index[1:0] == 2'(k)) ? s4_page : current_word[32*k +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= s4_valid;
    end
  end

  logic response_clk;

  l2p_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (s4_valid),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_data <= {s4_tag, s4_answer ? 32'd0 : current_entry, status};
  end

  assign wb_push        = writes;
  assign wb_push_write  = !s4_cancel;
  assign wb_push_set    = s4_set;
  assign wb_push_way    = s4_way;
  assign wb_push_word   = s4_index[3:2];
  assign wb_push_ns     = s4_ns;
  assign wb_push_line   = s4_line;
  assign wb_push_data   = merged_word;
  assign wb_push_replay = s4_replay;
  assign wb_push_entry  = s4_entry;

  assign wt_push       = writes;
  assign wt_push_index = s4_index;
  assign wt_push_data  = s4_page;

  assign hit_touch = s4_valid && !s4_replay;
  assign hit_set   = s4_set;
  assign hit_way   = s4_way;

  // ===========================================================================
  // Reservations
  // ===========================================================================
  // Everything a request may need is taken before edge 3 and given back at
  // edge 4 or 5 when it turns out not to be needed, so that no stage after
  // edge 3 ever waits.
  logic parked_new;
  logic entry_unused;
  logic reserve_write;

  assign parked_new     = park || alloc;
  assign entry_unused   = s3_new && s3_need_entry && !alloc;
  assign reserve_write  = (new_go && head_update) || (replay_go && replay_update && !replay_answer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credits  <= RSP_CREDIT_BITS'(RSP_QUEUE_DEPTH);
      entries_free <= ENTRY_COUNT_BITS'(WALK_DEPTH);
      wb_free      <= 2'(WB_DEPTH);
      wt_free      <= WT_COUNT_BITS'(WT_DEPTH);
    end else begin
      rsp_credits  <= rsp_credits
                      + RSP_CREDIT_BITS'(rsp_credit)
                      + RSP_CREDIT_BITS'(parked_new)
                      - RSP_CREDIT_BITS'(replay_go || new_go);
      entries_free <= entries_free
                      + ENTRY_COUNT_BITS'(entry_freed)
                      + ENTRY_COUNT_BITS'(entry_unused)
                      - ENTRY_COUNT_BITS'(new_go && need_entry);
      wb_free      <= wb_free
                      + 2'(wb_popped)
                      + 2'(parked_new && s3_update)
                      + 2'(refused)
                      - 2'(reserve_write);
      wt_free      <= wt_free
                      + WT_COUNT_BITS'(wt_freed)
                      + WT_COUNT_BITS'(parked_new && s3_update)
                      + WT_COUNT_BITS'(refused)
                      - WT_COUNT_BITS'(reserve_write);
    end
  end

  // ===========================================================================
  // Walk entries with a replay in the pipeline
  // ===========================================================================
  always_comb begin
    pipe_busy = '0;
    if (s3_valid && s3_replay) begin
      pipe_busy[s3_entry] = 1'b1;
    end
    if (s4_valid && s4_replay) begin
      pipe_busy[s4_entry] = 1'b1;
    end
  end

  assign empty = !s3_valid && !s4_valid && !rsp_valid;

endmodule
