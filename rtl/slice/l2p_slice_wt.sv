// ============================================================================
// l2p_slice_wt.sv : write-through table and AW/W requests
// ============================================================================
module l2p_slice_wt
  import l2p_pkg::*;
#(
  parameter  int DEPTH       = 8,
  localparam int INDEX_BITS  = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // ---- updates that hit a host line -------------------------------------------
  input  logic                  push,
  input  logic [3:0]            push_ns,
  input  logic [LINE_BITS-1:0]  push_line,
  input  logic [3:0]            push_entry,
  input  logic [31:0]           push_data,
  input  logic [SET_BITS-1:0]   push_set,
  input  logic [1:0]            push_way,
  output logic                  freed,

  // ---- segment base lookup ------------------------------------------------------
  output logic                  dir_want,
  output logic [INDEX_BITS-1:0] dir_index,
  output logic [3:0]            dir_ns,
  output logic [19:0]           dir_segment,
  input  logic                  dir_grant,
  input  logic                  dir_valid,
  input  logic [INDEX_BITS-1:0] dir_rsp_index,
  input  logic [1:0]            dir_status,
  input  logic                  dir_flash,
  input  logic [30:0]           dir_base,

  // ---- write channel ------------------------------------------------------------
  output logic                  wt_valid,
  output logic [47:2]           wt_addr,
  output logic [31:0]           wt_data,
  input  logic                  wt_credit,
  input  logic                  done_valid,
  input  logic                  done_error,

  // ---- invalidation after a failure ---------------------------------------------
  output logic                  clear_want,
  output logic [SET_BITS-1:0]   clear_set,
  output logic [1:0]            clear_way,
  input  logic                  clear_grant,
  output logic                  evt_error,

  // ---- line fetch check -----------------------------------------------------------
  input  logic [3:0]            query_ns,
  input  logic [LINE_BITS-1:0]  query_line,
  output logic                  query_busy,

  output logic                  empty
);

  localparam logic [2:0] FREE   = 3'd0;
  localparam logic [2:0] LOOKUP = 3'd1;
  localparam logic [2:0] WAIT   = 3'd2;
  localparam logic [2:0] READY  = 3'd3;
  localparam logic [2:0] SENT   = 3'd4;
  localparam logic [2:0] DONE   = 3'd5;
  localparam logic [2:0] FAILED = 3'd6;
  localparam logic [2:0] ERROR  = 3'd7;

  localparam int CREDIT_BITS = $clog2(SPINE_QUEUE_DEPTH + 1);

  logic [2:0]           state     [DEPTH];
  logic [3:0]           entry_ns  [DEPTH];
  logic [LINE_BITS-1:0] line      [DEPTH];
  logic [3:0]           index     [DEPTH];
  logic [31:0]          data      [DEPTH];
  logic [SET_BITS-1:0]  set       [DEPTH];
  logic [1:0]           way       [DEPTH];
  logic [30:0]          base      [DEPTH];

  logic [INDEX_BITS-1:0]  head;
  logic [INDEX_BITS-1:0]  tail;
  logic [INDEX_BITS-1:0]  send_pointer;
  logic [INDEX_BITS:0]    count;
  logic [CREDIT_BITS-1:0] credits;

  logic [INDEX_BITS-1:0]  sent [DEPTH];
  logic [INDEX_BITS-1:0]  sent_head;
  logic [INDEX_BITS-1:0]  sent_tail;

  function automatic logic [INDEX_BITS-1:0] step(input logic [INDEX_BITS-1:0] pointer);
    return (pointer == INDEX_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Base lookup, lowest waiting entry first
  // ---------------------------------------------------------------------------
  logic [DEPTH-1:0] asking;
  logic [DEPTH-1:0] dir_pick;

  for (genvar i = 0; i < DEPTH; i++) begin : g_asking
    assign asking[i] = (state[i] == LOOKUP);
  end

  assign dir_pick = asking & (~asking + 1'b1);
  assign dir_want = (asking != '0);

  always_comb begin
    dir_index   = '0;
    dir_ns      = '0;
    dir_segment = '0;
    for (int i = 0; i < DEPTH; i++) begin
      dir_index   = dir_index | (INDEX_BITS'(i) & {INDEX_BITS{dir_pick[i]}});
      dir_ns      = dir_ns | (entry_ns[i] & {4{dir_pick[i]}});
      dir_segment = dir_segment | (line[i][30:11] & {20{dir_pick[i]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Sending in table order
  // ---------------------------------------------------------------------------
  logic                  send;
  logic                  skip;
  logic                  done;
  logic [INDEX_BITS-1:0] done_index;

  assign send       = (state[send_pointer] == READY) && (credits != '0);
  assign skip       = (state[send_pointer] == FAILED);
  assign done       = done_valid;
  assign done_index = sent[sent_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wt_valid <= 1'b0;
    end else begin
      wt_valid <= send;
    end
  end

  logic [45:0] send_addr;
  logic [31:0] send_data;

  always_comb begin
    send_addr = '0;
    send_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      send_addr = send_addr | ({base[i], line[i][10:0], index[i]} & {46{send_pointer == INDEX_BITS'(i)}});
      send_data = send_data | (data[i] & {32{send_pointer == INDEX_BITS'(i)}});
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      wt_addr <= send_addr;
      wt_data <= send_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Retirement in table order
  // ---------------------------------------------------------------------------
  logic retire;

  assign clear_want = (count != '0) && (state[head] == ERROR);
  assign clear_set  = set[head];
  assign clear_way  = way[head];
  assign retire     = (count != '0) && ((state[head] == DONE) || clear_grant);
  assign freed      = retire;
  assign empty      = (count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_error <= 1'b0;
    end else begin
      evt_error <= clear_grant;
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers and credits
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head         <= '0;
      tail         <= '0;
      send_pointer <= '0;
      count        <= '0;
      sent_head    <= '0;
      sent_tail    <= '0;
      credits      <= CREDIT_BITS'(SPINE_QUEUE_DEPTH);
    end else begin
      if (push) begin
        tail <= step(tail);
      end
      if (retire) begin
        head <= step(head);
      end
      if (send || skip) begin
        send_pointer <= step(send_pointer);
      end
      if (send) begin
        sent_tail <= step(sent_tail);
      end
      if (done) begin
        sent_head <= step(sent_head);
      end
      count   <= count + (INDEX_BITS+1)'(push) - (INDEX_BITS+1)'(retire);
      credits <= credits + CREDIT_BITS'(wt_credit) - CREDIT_BITS'(send);
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      sent[sent_tail] <= send_pointer;
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        state[i] <= FREE;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && (tail == INDEX_BITS'(i))) begin
          state[i] <= LOOKUP;
        end else if (retire && (head == INDEX_BITS'(i))) begin
          state[i] <= FREE;
        end else if (dir_grant && (dir_index == INDEX_BITS'(i))) begin
          state[i] <= WAIT;
        end else if (dir_valid && (dir_rsp_index == INDEX_BITS'(i)) && (state[i] == WAIT)) begin
          // a flash-resident or missing segment has no host copy to write
          state[i] <= ((dir_status == DIR_OK) && !dir_flash) ? READY : FAILED;
        end else if (send && (send_pointer == INDEX_BITS'(i))) begin
          state[i] <= SENT;
        end else if (skip && (send_pointer == INDEX_BITS'(i))) begin
          state[i] <= ERROR;
        end else if (done && (done_index == INDEX_BITS'(i))) begin
          state[i] <= done_error ? ERROR : DONE;
        end
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                 push_clk;
    logic                 base_clk;
    logic [3:0]           held_ns;
    logic [LINE_BITS-1:0] held_line;
    logic [3:0]           held_index;
    logic [31:0]          held_data;
    logic [SET_BITS-1:0]  held_set;
    logic [1:0]           held_way;
    logic [30:0]          held_base;

    l2p_clock_gate u_push_gate (
      .clk       (clk),
      .enable    (push && (tail == INDEX_BITS'(i))),
      .scan_en   (scan_en),
      .gated_clk (push_clk)
    );

    always_ff @(posedge push_clk) begin
      held_ns    <= push_ns;
      held_line  <= push_line;
      held_index <= push_entry;
      held_data  <= push_data;
      held_set   <= push_set;
      held_way   <= push_way;
    end

    l2p_clock_gate u_base_gate (
      .clk       (clk),
      .enable    (dir_valid && (dir_rsp_index == INDEX_BITS'(i))),
      .scan_en   (scan_en),
      .gated_clk (base_clk)
    );

    always_ff @(posedge base_clk) begin
      held_base <= dir_base;
    end

    assign entry_ns[i] = held_ns;
    assign line[i]     = held_line;
    assign index[i]    = held_index;
    assign data[i]     = held_data;
    assign set[i]      = held_set;
    assign way[i]      = held_way;
    assign base[i]     = held_base;
  end

  // ---------------------------------------------------------------------------
  // Outstanding write to a line
  // ---------------------------------------------------------------------------
  always_comb begin
    query_busy = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if ((state[i] != FREE) && (entry_ns[i] == query_ns) && (line[i] == query_line)) begin
        query_busy = 1'b1;
      end
    end
  end

endmodule
