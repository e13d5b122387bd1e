// ============================================================================
// l2p_slice.sv : hardened map-cache slice
// ============================================================================
module l2p_slice
  import l2p_pkg::*;
#(
  parameter int WALK_DEPTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // ---- test ---------------------------------------------------------------
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,

  // ---- requests from the spine --------------------------------------------
  input  logic                 req_valid,
  input  logic                 req_update,
  input  logic [3:0]           req_ns,
  input  logic [9:0]           req_tag,
  input  logic [34:0]          req_page,
  input  logic [31:0]          req_ppa,
  output logic                 req_credit,

  // ---- responses to the egress --------------------------------------------
  output logic                 rsp_valid,
  output logic [47:0]          rsp_data,
  input  logic                 rsp_credit,

  // ---- directory lookups ----------------------------------------------------
  output logic                 dir_req_valid,
  output logic [5:0]           dir_req_id,
  output logic [3:0]           dir_req_ns,
  output logic [19:0]          dir_req_segment,
  input  logic                 dir_req_credit,
  input  logic                 dir_rsp_valid,
  input  logic [5:0]           dir_rsp_id,
  input  logic [1:0]           dir_rsp_status,
  input  logic                 dir_rsp_flash,
  input  logic [30:0]          dir_rsp_base,

  // ---- line fetches ---------------------------------------------------------
  output logic                 ar_valid,
  output logic [4:0]           ar_id,
  output logic [47:6]          ar_addr,
  input  logic                 ar_credit,
  input  logic                 fill_valid,
  input  logic [4:0]           fill_id,
  input  logic [127:0]         fill_data,
  input  logic                 fill_error,
  input  logic                 fill_last,

  // ---- write-through --------------------------------------------------------
  output logic                 wt_valid,
  output logic [47:2]          wt_addr,
  output logic [31:0]          wt_data,
  input  logic                 wt_credit,
  input  logic                 wt_done_valid,
  input  logic                 wt_done_error,

  // ---- control --------------------------------------------------------------
  input  logic                 inval_start,
  input  logic                 inval_by_ns,
  input  logic [3:0]           inval_ns,
  output logic                 inval_busy,
  output logic                 idle,
  output logic                 evt_fill_error,
  output logic                 evt_wt_error
);

  localparam int WT_DEPTH    = 8;
  localparam int WT_BITS     = $clog2(WT_DEPTH);
  localparam int ENTRY_BITS  = $clog2(WALK_DEPTH);
  localparam int WORD_BITS   = $clog2(2 * WALK_DEPTH);
  localparam int RECORD_BITS = WORD_BITS + 1 + 4 + TAG_BITS;

  // Chains are stitched by the flow.
  assign scan_out = '0;

  // ===========================================================================
  // Input registers
  // ===========================================================================
  logic         rsp_credit_q;
  logic         dir_req_credit_q;
  logic         dir_rsp_valid_q;
  logic [5:0]   dir_rsp_id_q;
  logic [1:0]   dir_rsp_status_q;
  logic         dir_rsp_flash_q;
  logic [30:0]  dir_rsp_base_q;
  logic         ar_credit_q;
  logic         fill_valid_q;
  logic [4:0]   fill_id_q;
  logic [127:0] fill_data_q;
  logic         fill_error_q;
  logic         fill_last_q;
  logic         wt_credit_q;
  logic         wt_done_valid_q;
  logic         wt_done_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credit_q     <= 1'b0;
      dir_req_credit_q <= 1'b0;
      dir_rsp_valid_q  <= 1'b0;
      ar_credit_q      <= 1'b0;
      fill_valid_q     <= 1'b0;
      wt_credit_q      <= 1'b0;
      wt_done_valid_q  <= 1'b0;
    end else begin
      rsp_credit_q     <= rsp_credit;
      dir_req_credit_q <= dir_req_credit;
      dir_rsp_valid_q  <= dir_rsp_valid;
      ar_credit_q      <= ar_credit;
      fill_valid_q     <= fill_valid;
      wt_credit_q      <= wt_credit;
      wt_done_valid_q  <= wt_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    dir_rsp_id_q     <= dir_rsp_id;
    dir_rsp_status_q <= dir_rsp_status;
    dir_rsp_flash_q  <= dir_rsp_flash;
    dir_rsp_base_q   <= dir_rsp_base;
    fill_id_q        <= fill_id;
    fill_data_q      <= fill_data;
    fill_error_q     <= fill_error;
    fill_last_q      <= fill_last;
    wt_done_error_q  <= wt_done_error;
  end

  // ===========================================================================
  // Input queue
  // ===========================================================================
  logic        head_valid;
  logic        head_update;
  logic [3:0]  head_ns;
  logic [9:0]  head_tag;
  logic [34:0] head_page;
  logic [31:0] head_ppa;
  logic        head_pop;

  l2p_slice_input u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .req_valid   (req_valid),
    .req_update  (req_update),
    .req_ns      (req_ns),
    .req_tag     (req_tag),
    .req_page    (req_page),
    .req_ppa     (req_ppa),
    .req_credit  (req_credit),
    .head_valid  (head_valid),
    .head_update (head_update),
    .head_ns     (head_ns),
    .head_tag    (head_tag),
    .head_page   (head_page),
    .head_ppa    (head_ppa),
    .pop         (head_pop)
  );

  // ===========================================================================
  // Lookup pipeline
  // ===========================================================================
  logic [3:0]             probe_ns;
  logic [LINE_BITS-1:0]   probe_line;
  logic [WALK_DEPTH-1:0]  probe_match;
  logic [WALK_DEPTH-1:0]  entry_full;
  logic                   probe_reserve;
  logic [ENTRY_BITS-1:0]  free_index;
  logic                   entry_freed;
  logic                   alloc;
  logic                   alloc_second;
  logic [3:0]             alloc_ns;
  logic [LINE_BITS-1:0]   alloc_line;
  logic [SET_BITS-1:0]    alloc_set;
  logic                   park;
  logic [WALK_DEPTH-1:0]  park_target;
  logic [RECORD_BITS-1:0] record_data;
  logic                   record_write;
  logic [ENTRY_BITS-1:0]  record_write_entry;
  logic [3:0]             record_write_slot;
  logic [WALK_DEPTH-1:0]  record_read_pick;
  logic [3:0]             record_read_head [WALK_DEPTH];
  logic [RECORD_BITS-1:0] record_read_data;

  logic                   word_available;
  logic [WORD_BITS-1:0]   word_free_index;
  logic                   word_reserve;
  logic                   word_write;
  logic                   word_unreserve;
  logic [WORD_BITS-1:0]   word_write_index;
  logic [31:0]            word_write_data;
  logic                   word_release;
  logic [WORD_BITS-1:0]   word_read_index;
  logic [31:0]            word_read_data;

  logic                   replay_valid;
  logic [ENTRY_BITS-1:0]  replay_entry;
  logic                   replay_answer;
  logic                   replay_unmapped;
  logic [SET_BITS-1:0]    replay_set;
  logic [1:0]             replay_way;
  logic [3:0]             replay_ns;
  logic [LINE_BITS-1:0]   replay_line;
  logic [RECORD_BITS-1:0] replay_record;
  logic                   replay_take;
  logic [WALK_DEPTH-1:0]  pipe_busy;
  logic [WALK_DEPTH-1:0]  queue_busy;

  logic                   fill_write;
  logic [1:0]             fill_way;
  logic [SET_BITS-1:0]    fill_set;
  logic [1:0]             fill_beat;
  logic                   fill_clear;
  logic                   fill_install;
  logic [STORED_TAG-1:0]  fill_tag;
  logic                   fill_flash;

  logic [SET_BITS-1:0]    flash_set;
  logic [WAYS-1:0]        flash_bits;
  logic                   hit_touch;
  logic [SET_BITS-1:0]    hit_set;
  logic [1:0]             hit_way;
  logic [SET_BITS-1:0]    lru_set;
  logic [2:0]             lru_row;

  logic                   wb_push;
  logic                   wb_push_write;
  logic [SET_BITS-1:0]    wb_push_set;
  logic [1:0]             wb_push_way;
  logic [1:0]             wb_push_word;
  logic [127:0]           wb_push_data;
  logic                   wb_push_replay;
  logic [ENTRY_BITS-1:0]  wb_push_entry;
  logic                   wb_write_request;
  logic [1:0]             wb_write_way;
  logic [7:0]             wb_write_address;
  logic [127:0]           wb_write_data;
  logic                   wb_write_grant;
  logic                   wb_popped;
  logic                   wb_empty;
  logic [3:0]             wb_push_ns;
  logic [LINE_BITS-1:0]   wb_push_line;
  logic [1:0]             forward_way;
  logic [3:0]             probe_next_ns;
  logic [LINE_BITS-1:0]   probe_next_line;
  logic [1:0]             probe_next_word;
  logic                   forward_hit;
  logic [127:0]           forward_data;

  logic                   wt_push;
  logic [3:0]             wt_push_index;
  logic [31:0]            wt_push_data;
  logic                   wt_freed;
  logic                   clear_want;
  logic [SET_BITS-1:0]    clear_set;
  logic [1:0]             clear_way;
  logic                   clear_grant;
  logic                   wt_dir_want;
  logic [WT_BITS-1:0]     wt_dir_index;
  logic [3:0]             wt_dir_ns;
  logic [19:0]            wt_dir_segment;
  logic                   wt_dir_grant;
  logic [3:0]             wt_query_ns;
  logic [LINE_BITS-1:0]   wt_query_line;
  logic                   wt_query_busy;
  logic                   wt_empty;

  logic                   pass_busy;
  logic [WAYS-1:0]        pass_tag_enable;
  logic [WAYS-1:0]        pass_tag_write;
  logic [SET_BITS-1:0]    pass_tag_set;
  logic [STORED_TAG-1:0]  tag_read [WAYS];

  logic                   lookup_empty;
  logic                   walk_empty;

  l2p_slice_lookup #(
    .WALK_DEPTH (WALK_DEPTH),
    .WT_DEPTH   (WT_DEPTH)
  ) u_lookup (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_update      (head_update),
    .head_ns          (head_ns),
    .head_tag         (head_tag),
    .head_page        (head_page),
    .head_ppa         (head_ppa),
    .head_pop         (head_pop),
    .probe_ns         (probe_ns),
    .probe_line       (probe_line),
    .probe_match      (probe_match),
    .entry_full       (entry_full),
    .probe_reserve    (probe_reserve),
    .free_index       (free_index),
    .entry_freed      (entry_freed),
    .alloc            (alloc),
    .alloc_second     (alloc_second),
    .alloc_ns         (alloc_ns),
    .alloc_line       (alloc_line),
    .alloc_set        (alloc_set),
    .park             (park),
    .park_target      (park_target),
    .record_data      (record_data),
    .word_available   (word_available),
    .word_free_index  (word_free_index),
    .word_reserve     (word_reserve),
    .word_write       (word_write),
    .word_unreserve   (word_unreserve),
    .word_write_index (word_write_index),
    .word_write_data  (word_write_data),
    .word_release     (word_release),
    .word_read_index  (word_read_index),
    .word_read_data   (word_read_data),
    .replay_valid     (replay_valid),
    .replay_entry     (replay_entry),
    .replay_answer    (replay_answer),
    .replay_unmapped  (replay_unmapped),
    .replay_set       (replay_set),
    .replay_way       (replay_way),
    .replay_ns        (replay_ns),
    .replay_line      (replay_line),
    .replay_record    (replay_record),
    .replay_take      (replay_take),
    .pipe_busy        (pipe_busy),
    .fill_pending     (fill_valid_q),
    .fill_write       (fill_write),
    .fill_way         (fill_way),
    .fill_set         (fill_set),
    .fill_beat        (fill_beat),
    .fill_clear       (fill_clear),
    .fill_install     (fill_install),
    .fill_tag         (fill_tag),
    .fill_data        (fill_data_q),
    .flash_set        (flash_set),
    .flash_bits       (flash_bits),
    .hit_touch        (hit_touch),
    .hit_set          (hit_set),
    .hit_way          (hit_way),
    .wb_push          (wb_push),
    .wb_push_write    (wb_push_write),
    .wb_push_set      (wb_push_set),
    .wb_push_way      (wb_push_way),
    .wb_push_word     (wb_push_word),
    .wb_push_data     (wb_push_data),
    .wb_push_replay   (wb_push_replay),
    .wb_push_entry    (wb_push_entry),
    .wb_write_request (wb_write_request),
    .wb_write_way     (wb_write_way),
    .wb_write_address (wb_write_address),
    .wb_write_data    (wb_write_data),
    .wb_write_grant   (wb_write_grant),
    .wb_popped        (wb_popped),
    .wb_push_ns       (wb_push_ns),
    .wb_push_line     (wb_push_line),
    .forward_way      (forward_way),
    .probe_next_ns    (probe_next_ns),
    .probe_next_line  (probe_next_line),
    .probe_next_word  (probe_next_word),
    .forward_hit      (forward_hit),
    .forward_data     (forward_data),
    .wt_push          (wt_push),
    .wt_push_index    (wt_push_index),
    .wt_push_data     (wt_push_data),
    .wt_freed         (wt_freed),
    .clear_want       (clear_want),
    .clear_set        (clear_set),
    .clear_way        (clear_way),
    .clear_grant      (clear_grant),
    .inval_busy       (pass_busy),
    .inval_tag_enable (pass_tag_enable),
    .inval_tag_write  (pass_tag_write),
    .inval_tag_set    (pass_tag_set),
    .tag_read         (tag_read),
    .rsp_valid        (rsp_valid),
    .rsp_data         (rsp_data),
    .rsp_credit       (rsp_credit_q),
    .empty            (lookup_empty)
  );

  // ===========================================================================
  // Walk queue and parked requests
  // ===========================================================================
  l2p_slice_walk #(
    .WALK_DEPTH (WALK_DEPTH),
    .WT_BITS    (WT_BITS)
  ) u_walk (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .probe_ns           (probe_ns),
    .probe_line         (probe_line),
    .probe_match        (probe_match),
    .entry_full         (entry_full),
    .probe_reserve      (probe_reserve),
    .free_index         (free_index),
    .alloc              (alloc),
    .alloc_second       (alloc_second),
    .alloc_ns           (alloc_ns),
    .alloc_line         (alloc_line),
    .alloc_set          (alloc_set),
    .park               (park),
    .park_target        (park_target),
    .record_write       (record_write),
    .record_write_entry (record_write_entry),
    .record_write_slot  (record_write_slot),
    .replay_take        (replay_take),
    .replay_valid       (replay_valid),
    .replay_entry       (replay_entry),
    .replay_answer      (replay_answer),
    .replay_unmapped    (replay_unmapped),
    .replay_set         (replay_set),
    .replay_way         (replay_way),
    .replay_ns          (replay_ns),
    .replay_line        (replay_line),
    .replay_record      (replay_record),
    .record_read_pick   (record_read_pick),
    .record_read_head   (record_read_head),
    .record_read_data   (record_read_data),
    .entry_busy         (pipe_busy | queue_busy),
    .entry_freed        (entry_freed),
    .dir_req_valid      (dir_req_valid),
    .dir_req_id         (dir_req_id),
    .dir_req_ns         (dir_req_ns),
    .dir_req_segment    (dir_req_segment),
    .dir_req_credit     (dir_req_credit_q),
    .wt_dir_want        (wt_dir_want),
    .wt_dir_index       (wt_dir_index),
    .wt_dir_ns          (wt_dir_ns),
    .wt_dir_segment     (wt_dir_segment),
    .wt_dir_grant       (wt_dir_grant),
    .dir_rsp_valid      (dir_rsp_valid_q),
    .dir_rsp_id         (dir_rsp_id_q),
    .dir_rsp_status     (dir_rsp_status_q),
    .dir_rsp_flash      (dir_rsp_flash_q),
    .dir_rsp_base       (dir_rsp_base_q),
    .ar_valid           (ar_valid),
    .ar_id              (ar_id),
    .ar_addr            (ar_addr),
    .ar_credit          (ar_credit_q),
    .wt_query_ns        (wt_query_ns),
    .wt_query_line      (wt_query_line),
    .wt_query_busy      (wt_query_busy),
    .lru_set            (lru_set),
    .lru_row            (lru_row),
    .fill_valid         (fill_valid_q),
    .fill_id            (fill_id_q),
    .fill_error         (fill_error_q),
    .fill_last          (fill_last_q),
    .fill_write         (fill_write),
    .fill_way           (fill_way),
    .fill_set           (fill_set),
    .fill_beat          (fill_beat),
    .fill_clear         (fill_clear),
    .fill_install       (fill_install),
    .fill_tag           (fill_tag),
    .fill_flash         (fill_flash),
    .evt_fill_error     (evt_fill_error),
    .empty              (walk_empty)
  );

  l2p_slice_park #(
    .WALK_DEPTH (WALK_DEPTH)
  ) u_park (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .record_write       (record_write),
    .record_write_entry (record_write_entry),
    .record_write_slot  (record_write_slot),
    .record_write_data  (record_data),
    .record_read_pick   (record_read_pick),
    .record_read_head   (record_read_head),
    .record_read_data   (record_read_data),
    .word_available     (word_available),
    .word_free_index    (word_free_index),
    .word_reserve       (word_reserve),
    .word_write         (word_write),
    .word_unreserve     (word_unreserve),
    .word_write_index   (word_write_index),
    .word_write_data    (word_write_data),
    .word_release       (word_release),
    .word_read_index    (word_read_index),
    .word_read_data     (word_read_data)
  );

  // ===========================================================================
  // Line state
  // ===========================================================================
  l2p_slice_lines u_lines (
    .clk            (clk),
    .rst_n          (rst_n),
    .hit_touch      (hit_touch),
    .hit_set        (hit_set),
    .hit_way        (hit_way),
    .install        (fill_install),
    .install_set    (fill_set),
    .install_way    (fill_way),
    .install_flash  (fill_flash),
    .flash_set      (flash_set),
    .flash_bits     (flash_bits),
    .lru_set        (lru_set),
    .lru_row        (lru_row)
  );

  // ===========================================================================
  // Write-back queue
  // ===========================================================================
  l2p_slice_writeback #(
    .WALK_DEPTH (WALK_DEPTH)
  ) u_writeback (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (wb_push),
    .push_write    (wb_push_write),
    .push_set      (wb_push_set),
    .push_way      (wb_push_way),
    .push_word     (wb_push_word),
    .push_ns       (wb_push_ns),
    .push_line     (wb_push_line),
    .push_data     (wb_push_data),
    .push_replay   (wb_push_replay),
    .push_entry    (wb_push_entry),
    .cancel        (fill_clear),
    .cancel_set    (fill_set),
    .cancel_way    (fill_way),
    .write_request (wb_write_request),
    .write_way     (wb_write_way),
    .write_address (wb_write_address),
    .write_data    (wb_write_data),
    .write_grant   (wb_write_grant),
    .popped        (wb_popped),
    .probe_ns      (probe_next_ns),
    .probe_line    (probe_next_line),
    .probe_word    (probe_next_word),
    .forward_way   (forward_way),
    .forward_hit   (forward_hit),
    .forward_data  (forward_data),
    .entry_busy    (queue_busy),
    .empty         (wb_empty)
  );

  // ===========================================================================
  // Write-through
  // ===========================================================================
  l2p_slice_wt #(
    .DEPTH (WT_DEPTH)
  ) u_wt (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (wt_push),
    .push_ns       (wb_push_ns),
    .push_line     (wb_push_line),
    .push_entry    (wt_push_index),
    .push_data     (wt_push_data),
    .push_set      (wb_push_set),
    .push_way      (wb_push_way),
    .freed         (wt_freed),
    .dir_want      (wt_dir_want),
    .dir_index     (wt_dir_index),
    .dir_ns        (wt_dir_ns),
    .dir_segment   (wt_dir_segment),
    .dir_grant     (wt_dir_grant),
    .dir_valid     (dir_rsp_valid_q && dir_rsp_id_q[5]),
    .dir_rsp_index (dir_rsp_id_q[WT_BITS-1:0]),
    .dir_status    (dir_rsp_status_q),
    .dir_flash     (dir_rsp_flash_q),
    .dir_base      (dir_rsp_base_q),
    .wt_valid      (wt_valid),
    .wt_addr       (wt_addr),
    .wt_data       (wt_data),
    .wt_credit     (wt_credit_q),
    .done_valid    (wt_done_valid_q),
    .done_error    (wt_done_error_q),
    .clear_want    (clear_want),
    .clear_set     (clear_set),
    .clear_way     (clear_way),
    .clear_grant   (clear_grant),
    .evt_error     (evt_wt_error),
    .query_ns      (wt_query_ns),
    .query_line    (wt_query_line),
    .query_busy    (wt_query_busy),
    .empty         (wt_empty)
  );

  // ===========================================================================
  // Invalidation pass
  // ===========================================================================
  l2p_slice_inval u_inval (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (inval_start),
    .by_ns      (inval_by_ns),
    .ns         (inval_ns),
    .busy       (pass_busy),
    .tag_enable (pass_tag_enable),
    .tag_write  (pass_tag_write),
    .tag_set    (pass_tag_set),
    .tag_read   (tag_read)
  );

  assign inval_busy = pass_busy;

  // ===========================================================================
  // Idle
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !head_valid && lookup_empty && walk_empty && wb_empty && wt_empty &&
              !pass_busy && !fill_valid_q && !req_valid;
    end
  end

endmodule
