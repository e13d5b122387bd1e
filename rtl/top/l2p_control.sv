// ============================================================================
// l2p_control.sv : core sequencing, configuration copy and status
// ============================================================================
module l2p_control
  import l2p_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic              fabric_up,

  // ---- configuration from the fabric clock --------------------------------
  input  logic [15:0][31:0] hold_dir_base,
  input  logic [30:0]       hold_flash_base,
  input  logic              hold_enable,
  input  logic              hold_changed,
  input  logic              hold_go,
  input  logic              hold_by_ns,
  input  logic [3:0]        hold_ns,
  input  logic              copy_request,
  output logic              copy_ack,

  // ---- status to the fabric clock -----------------------------------------
  output logic              status_toggle,
  output logic              status_accepting,
  output logic              status_busy,
  output logic              status_need_copy,
  output logic [15:0]       status_err_r,
  output logic [15:0]       status_err_b,
  output logic [15:0]       status_err_malformed,
  input  logic              status_ack,

  // ---- core bases ---------------------------------------------------------
  output logic [15:0][31:0] dir_base,
  output logic [30:0]       flash_base,

  // ---- sequencing ---------------------------------------------------------
  output logic              accept_enable,
  input  logic              ingress_idle,
  input  logic [3:0]        slice_idle,
  input  logic [3:0]        slice_inval_busy,
  input  logic              dir_idle,
  input  logic              dir_pass_busy,
  output logic              inval_start,
  output logic              inval_by_ns,
  output logic [3:0]        inval_ns,

  // ---- error events -------------------------------------------------------
  input  logic [3:0]        evt_fill_error,
  input  logic [3:0]        evt_wt_error,
  input  logic              evt_dir_error,
  input  logic              evt_malformed
);

  typedef enum logic [1:0] {
    ST_PASS,
    ST_IDLE,
    ST_RUN,
    ST_DRAIN
  } state_t;

  localparam logic [3:0] SETTLE_CYCLES = 4'd15;
  localparam logic [2:0] GUARD_CYCLES  = 3'd7;

  state_t      state;
  logic        enabled;
  logic        need_copy;
  logic        reset_pass_pending;
  logic [3:0]  settle;
  logic [2:0]  guard;

  logic        copy_request_sync;
  logic        status_ack_sync;
  logic        fabric_up_sync;
  logic        fabric_up_synced;
  logic        fabric_hold;

  logic        copy_held;
  logic        copy_enable;
  logic        copy_changed;
  logic        copy_go;
  logic        copy_by_ns;
  logic [3:0]  copy_ns;
  logic        copy_new;
  logic        copy_live;
  logic        copy_drop;
  logic        copy_clear_done;
  logic        copy_load_done;
  logic        drained_now;
  logic        passes_done;
  logic        load_bases;
  logic        invalidate_all;
  logic        invalidate_any;
  logic        pass_now;
  logic        pass_by_ns_now;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================
  l2p_sync u_copy_request_sync (
    .clk (clk),
    .d   (copy_request),
    .q   (copy_request_sync)
  );

  l2p_sync u_status_ack_sync (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  l2p_sync u_fabric_reset_sync (
    .clk (clk),
    .d   (fabric_up),
    .q   (fabric_up_synced)
  );

  // Under test_mode the fabric reset's view bypasses the synchronizer, so that
  // in scan test it is controlled through the hclk chain, although the
  // synchronizer's two stages are off the chains.
  assign fabric_up_sync = test_mode ? fabric_up : fabric_up_synced;

  // A fabric reset withdraws the request on the fabric side through its own
  // synchronizer. Copies stay blocked a few cycles after the reset view ends,
  // so that a withdrawal still in flight is never taken as a new transfer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard <= GUARD_CYCLES;
    end else if (!fabric_up_sync) begin
      guard <= GUARD_CYCLES;
    end else if (guard != 3'd0) begin
      guard <= guard - 1'b1;
    end
  end

  assign fabric_hold = !fabric_up_sync || (guard != 3'd0);

  // ==========================================================================
  // Copy handshake
  // ==========================================================================
  assign copy_new        = copy_request_sync && !copy_ack && !copy_held && !fabric_hold;
  assign copy_live       = copy_held && copy_request_sync && !fabric_hold;
  assign copy_drop       = copy_held && !(copy_request_sync && !fabric_hold);
  assign copy_clear_done = copy_live && !copy_enable;
  assign copy_load_done  = copy_live && copy_enable && (state == ST_DRAIN) && (settle == SETTLE_CYCLES);
  assign load_bases      = copy_load_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_held <= 1'b0;
      copy_ack  <= 1'b0;
    end else begin
      if (copy_new) begin
        copy_held <= 1'b1;
      end else if (copy_drop || copy_clear_done || copy_load_done) begin
        copy_held <= 1'b0;
      end
      if (copy_clear_done || copy_load_done) begin
        copy_ack <= 1'b1;
      end else if (!copy_request_sync) begin
        copy_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_enable  <= 1'b0;
      copy_changed <= 1'b0;
      copy_go      <= 1'b0;
      copy_by_ns   <= 1'b0;
      copy_ns      <= '0;
    end else if (copy_new) begin
      copy_enable  <= hold_enable;
      copy_changed <= hold_changed;
      copy_go      <= hold_go;
      copy_by_ns   <= hold_by_ns;
      copy_ns      <= hold_ns;
    end
  end

  // ---- bases, loaded only from a whole copy with the enable set -----------
  logic base_clk;

  l2p_clock_gate u_base_gate (
    .clk       (clk),
    .enable    (load_bases),
    .scan_en   (scan_en),
    .gated_clk (base_clk)
  );

  always_ff @(posedge base_clk) begin
    dir_base   <= hold_dir_base;
    flash_base <= hold_flash_base;
  end

  // ==========================================================================
  // Sequencing
  // ==========================================================================
  assign drained_now    = ingress_idle && (slice_idle == 4'hF) && dir_idle;
  assign passes_done    = (settle == SETTLE_CYCLES) && (slice_inval_busy == 4'b0) && !dir_pass_busy;
  assign invalidate_all = !enabled || copy_changed;
  assign invalidate_any = invalidate_all || copy_go;
  assign pass_now       = (reset_pass_pending && (state == ST_PASS)) || (copy_load_done && invalidate_any);
  assign pass_by_ns_now = !reset_pass_pending && !invalidate_all && copy_by_ns;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state              <= ST_PASS;
      enabled            <= 1'b0;
      need_copy          <= 1'b1;
      reset_pass_pending <= 1'b1;
      settle             <= '0;
      inval_start        <= 1'b0;
      inval_by_ns        <= 1'b0;
      inval_ns           <= '0;
    end else begin
      inval_start <= pass_now;
      if (pass_now) begin
        reset_pass_pending <= 1'b0;
        inval_by_ns        <= pass_by_ns_now;
        inval_ns           <= copy_ns;
      end

      // settle counts drained cycles in DRAIN and cycles since the start in PASS
      if (pass_now || (state == ST_RUN) || (state == ST_IDLE)) begin
        settle <= '0;
      end else if ((state == ST_DRAIN) && !drained_now) begin
        settle <= '0;
      end else if (settle != SETTLE_CYCLES) begin
        settle <= settle + 1'b1;
      end

      if (copy_clear_done || copy_load_done) begin
        need_copy <= 1'b0;
      end

      if (fabric_hold || copy_clear_done) begin
        enabled <= 1'b0;
      end else if (copy_load_done) begin
        enabled <= 1'b1;
      end

      case (state)
        ST_PASS : begin
          if (!reset_pass_pending && passes_done && enabled && !fabric_hold) begin
            state <= ST_RUN;
          end else if (!reset_pass_pending && passes_done) begin
            state <= ST_IDLE;
          end
        end
        ST_IDLE, ST_RUN : begin
          if (copy_live && copy_enable) begin
            state <= ST_DRAIN;
          end else if (fabric_hold || copy_clear_done) begin
            state <= ST_IDLE;
          end
        end
        ST_DRAIN : begin
          if (copy_load_done && invalidate_any) begin
            state <= ST_PASS;
          end else if (copy_load_done) begin
            state <= ST_RUN;
          end else if (copy_drop) begin
            state <= ST_IDLE;
          end
        end
      endcase
    end
  end

  assign accept_enable = (state == ST_RUN);

  // ==========================================================================
  // Error counters, 16-bit saturating
  // ==========================================================================
  logic [15:0] err_r;
  logic [15:0] err_b;
  logic [15:0] err_malformed;
  logic [2:0]  err_r_add;
  logic [2:0]  err_b_add;
  logic [16:0] err_r_sum;
  logic [16:0] err_b_sum;
  logic [16:0] err_malformed_sum;

  always_comb begin
    err_r_add = {2'b0, evt_dir_error};
    err_b_add = '0;
    for (int s = 0; s < 4; s++) begin
      err_r_add = err_r_add + {2'b0, evt_fill_error[s]};
      err_b_add = err_b_add + {2'b0, evt_wt_error[s]};
    end
  end

  assign err_r_sum         = {1'b0, err_r} + {14'b0, err_r_add};
  assign err_b_sum         = {1'b0, err_b} + {14'b0, err_b_add};
  assign err_malformed_sum = {1'b0, err_malformed} + {16'b0, evt_malformed};

  // The counters clear on either reset
  always_ff @(posedge clk) begin
    if (!rst_n || !fabric_up_sync) begin
      err_r         <= '0;
      err_b         <= '0;
      err_malformed <= '0;
    end else begin
      err_r         <= err_r_sum[16] ? 16'hFFFF : err_r_sum[15:0];
      err_b         <= err_b_sum[16] ? 16'hFFFF : err_b_sum[15:0];
      err_malformed <= err_malformed_sum[16] ? 16'hFFFF : err_malformed_sum[15:0];
    end
  end

  // ==========================================================================
  // Status snapshot to the fabric clock
  // ==========================================================================
  logic status_load;

  assign status_load = (status_ack_sync == status_toggle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_toggle <= 1'b0;
    end else if (status_load) begin
      status_toggle <= !status_toggle;
    end
  end

  // The word holds during a core reset, so the fabric side sees no change then
  always_ff @(posedge clk) begin
    if (status_load && rst_n) begin
      status_accepting     <= (state == ST_RUN);
      status_busy          <= (state == ST_PASS) || (state == ST_DRAIN) || (copy_held && (state == ST_IDLE));
      status_need_copy     <= need_copy && !copy_held;
      status_err_r         <= err_r;
      status_err_b         <= err_b;
      status_err_malformed <= err_malformed;
    end
  end

endmodule
