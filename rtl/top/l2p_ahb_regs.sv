// ============================================================================
// l2p_ahb_regs.sv : AHB-Lite register slave on the fabric clock
// ============================================================================
module l2p_ahb_regs
  import l2p_pkg::*;
(
  input  logic              hclk,
  input  logic              hresetn,
  input  logic              scan_en,
  output logic              fabric_up,

  // ---- AHB-Lite slave -----------------------------------------------------
  input  logic              ahb_sel,
  input  logic [11:0]       ahb_addr,
  input  logic [1:0]        ahb_trans,
  input  logic              ahb_write,
  input  logic [31:0]       ahb_wdata,
  input  logic              ahb_ready,
  output logic              ahb_readyout,
  output logic [31:0]       ahb_rdata,
  output logic              ahb_resp,

  // ---- configuration copy, held for the core ------------------------------
  output logic [15:0][31:0] hold_dir_base,
  output logic [30:0]       hold_flash_base,
  output logic              hold_enable,
  output logic              hold_changed,
  output logic              hold_go,
  output logic              hold_by_ns,
  output logic [3:0]        hold_ns,
  output logic              copy_request,
  input  logic              copy_ack,

  // ---- status from the core -----------------------------------------------
  input  logic              status_toggle,
  input  logic              status_accepting,
  input  logic              status_busy,
  input  logic              status_need_copy,
  input  logic [15:0]       status_err_r,
  input  logic [15:0]       status_err_b,
  input  logic [15:0]       status_err_malformed,
  output logic              status_ack
);

  localparam logic [9:0] WORD_FLASH_BASE = REG_FLASH_BASE[11:2];
  localparam logic [9:0] WORD_CTRL       = REG_CTRL[11:2];
  localparam logic [9:0] WORD_INVAL      = REG_INVAL[11:2];
  localparam logic [9:0] WORD_STATUS     = REG_STATUS[11:2];
  localparam logic [9:0] WORD_ERR_R      = REG_ERR_R[11:2];
  localparam logic [9:0] WORD_ERR_B      = REG_ERR_B[11:2];
  localparam logic [9:0] WORD_ERR_MAL    = REG_ERR_MALFORMED[11:2];
  localparam logic [9:0] WORD_ID         = REG_ID[11:2];

  // ==========================================================================
  // Register file
  // ==========================================================================
  logic [15:0][31:0] dir_base;
  logic [30:0]       flash_base;
  logic              enable;
  logic              changed;
  logic              command_go;
  logic              command_by_ns;
  logic [3:0]        command_ns;

  logic              view_accepting;
  logic              view_busy;
  logic              view_need_copy;
  logic [15:0]       view_err_r;
  logic [15:0]       view_err_b;
  logic [15:0]       view_err_malformed;

  logic              transfer_pending;
  logic              copy_ack_sync;
  logic              xfer;
  logic              ask_copy;

  // ==========================================================================
  // Address phase
  // ==========================================================================
  logic        access;
  logic [9:0]  word;
  logic        word_known;
  logic        word_config;
  logic [31:0] read_value;

  logic        data_write;
  logic        data_config;
  logic [9:0]  data_word;
  logic        error_second;
  logic        write_done;

  // NONSEQ and SEQ are alike here, and addresses are taken word aligned
  logic unused_bits;
  assign unused_bits = ^{ahb_trans[0], ahb_addr[1:0]};

  assign access      = ahb_sel && ahb_trans[1] && ahb_ready;
  assign word        = ahb_addr[11:2];
  assign word_known  = (word <= WORD_ID);
  assign word_config = (word <= WORD_INVAL);

  logic [31:0] base_read;
  logic        write_bypass;
  logic        xfer_next;

  // A read taken at the edge that ends a write's data phase has its data phase
  // after the write, so it takes the written value, as does the base-change
  // compare of a write behind a write to the same register.
  assign write_bypass = write_done && (data_word == word);
  assign base_read    = write_bypass ? ahb_wdata : dir_base[word[3:0]];
  assign xfer_next    = xfer || (write_done && data_config) || ask_copy;

  always_comb begin
    read_value = '0;
    if (word < 10'd16) begin
      read_value = base_read;
    end
    case (word)
      WORD_FLASH_BASE : read_value = {1'b0, write_bypass ? ahb_wdata[30:0] : flash_base};
      WORD_CTRL       : read_value = {31'b0, write_bypass ? ahb_wdata[0] : enable};
      WORD_STATUS     : read_value = {29'b0, xfer_next, view_busy, view_accepting};
      WORD_ERR_R      : read_value = {16'b0, view_err_r};
      WORD_ERR_B      : read_value = {16'b0, view_err_b};
      WORD_ERR_MAL    : read_value = {16'b0, view_err_malformed};
      WORD_ID         : read_value = ID_VALUE;
      default         : ;
    endcase
  end

  // ---- data phase state ---------------------------------------------------
  // A configuration write waits in its data phase until the previous transfer to
  // the core has finished, so the holding register never changes under the core.
  assign write_done = data_write && ahb_readyout;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_write   <= 1'b0;
      data_config  <= 1'b0;
      data_word    <= '0;
      error_second <= 1'b0;
      ahb_readyout <= 1'b1;
      ahb_resp     <= 1'b0;
    end else if (error_second) begin
      error_second <= 1'b0;
      ahb_readyout <= 1'b1;
      ahb_resp     <= 1'b1;
    end else if (data_write && !ahb_readyout) begin
      ahb_readyout <= !xfer;
    end else if (access && !word_known) begin
      data_write   <= 1'b0;
      data_config  <= 1'b0;
      error_second <= 1'b1;
      ahb_readyout <= 1'b0;
      ahb_resp     <= 1'b1;
    end else begin
      data_write   <= access && ahb_write;
      data_config  <= access && ahb_write && word_config;
      data_word    <= word;
      ahb_readyout <= !(access && ahb_write && word_config && (xfer || write_done && data_config));
      ahb_resp     <= 1'b0;
    end
  end

  // Writes load the value before their own write too, which the data phase
  // compares against.
  always_ff @(posedge hclk) begin
    if (access) begin
      ahb_rdata <= read_value;
    end
  end

  // ==========================================================================
  // Register writes (end of the data phase)
  // ==========================================================================
  logic write_base;
  logic write_flash;
  logic write_ctrl;
  logic write_inval;

  assign write_base  = write_done && (data_word < 10'd16);
  assign write_flash = write_done && (data_word == WORD_FLASH_BASE);
  assign write_ctrl  = write_done && (data_word == WORD_CTRL);
  assign write_inval = write_done && (data_word == WORD_INVAL);

  // One clock gate for each base register. The gates open in reset as well,
  // which clears the registers through the shared write data.
  logic [31:0] base_write_data;
  logic        flash_clk;

  assign base_write_data = hresetn ? ahb_wdata : 32'b0;

  for (genvar n = 0; n < 16; n++) begin : g_base
    logic base_clk;

    l2p_clock_gate u_gate (
      .clk       (hclk),
      .enable    (!hresetn || (write_base && (data_word[3:0] == 4'(n)))),
      .scan_en   (scan_en),
      .gated_clk (base_clk)
    );

    logic [31:0] value;

    always_ff @(posedge base_clk) begin
      value <= base_write_data;
    end

    assign dir_base[n] = value;
  end

  l2p_clock_gate u_flash_gate (
    .clk       (hclk),
    .enable    (!hresetn || write_flash),
    .scan_en   (scan_en),
    .gated_clk (flash_clk)
  );

  always_ff @(posedge flash_clk) begin
    flash_base <= base_write_data[30:0];
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      enable <= 1'b0;
    end else if (write_ctrl) begin
      enable <= ahb_wdata[0];
    end
  end

  // ---- base change and command for the next copy --------------------------
  logic transfer_start;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      changed       <= 1'b0;
      command_go    <= 1'b0;
      command_by_ns <= 1'b0;
      command_ns    <= '0;
    end else begin
      if (transfer_start) begin
        changed    <= 1'b0;
        command_go <= 1'b0;
      end
      if (write_base && (ahb_wdata != ahb_rdata)) begin
        changed <= 1'b1;
      end
      if (write_flash && (ahb_wdata[30:0] != ahb_rdata[30:0])) begin
        changed <= 1'b1;
      end
      if (write_inval) begin
        command_go    <= ahb_wdata[0];
        command_by_ns <= ahb_wdata[1];
        command_ns    <= ahb_wdata[7:4];
      end
    end
  end

  // ==========================================================================
  // Transfer to the core
  // ==========================================================================
  // A write loads the holding register only while the handshake is idle, and
  // hresetn leaves it alone, so the core never sees a cleared or torn set.
  logic hold_clk;
  logic skip_capture;
  logic status_capture;
  logic status_fresh;
  logic status_seen;
  logic status_sync;

  l2p_sync u_copy_ack_sync (
    .clk (hclk),
    .d   (copy_ack),
    .q   (copy_ack_sync)
  );

  assign transfer_start = transfer_pending && !copy_request && !copy_ack_sync;
  assign xfer           = transfer_pending || copy_request || copy_ack_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      transfer_pending <= 1'b0;
      copy_request     <= 1'b0;
    end else begin
      if (write_done && data_config) begin
        transfer_pending <= 1'b1;
      end else if (ask_copy) begin
        transfer_pending <= 1'b1;
      end else if (transfer_start) begin
        transfer_pending <= 1'b0;
      end
      if (transfer_start) begin
        copy_request <= 1'b1;
      end else if (copy_ack_sync) begin
        copy_request <= 1'b0;
      end
    end
  end

  l2p_clock_gate u_hold_gate (
    .clk       (hclk),
    .enable    (transfer_start),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_dir_base   <= dir_base;
    hold_flash_base <= flash_base;
    hold_enable     <= enable;
    hold_changed    <= changed;
    hold_go         <= command_go;
    hold_by_ns      <= command_by_ns;
    hold_ns         <= command_ns;
  end

  // ==========================================================================
  // Fabric reset for the core
  // ==========================================================================
  // The core's view of hresetn leaves from an hclk register, so that its
  // crossing starts at a clock edge and hresetn keeps its AHB-Lite input budget.
  always_ff @(posedge hclk) begin
    fabric_up <= hresetn;
  end

  // ==========================================================================
  // Status from the core
  // ==========================================================================
  l2p_sync u_status_sync (
    .clk (hclk),
    .d   (status_toggle),
    .q   (status_sync)
  );

  // The first word after hresetn may have left the core before the core saw
  // the reset and cleared its counters, so it is dropped.
  logic status_settled;
  logic status_take;

  assign status_capture = (status_sync != status_seen);
  assign status_take    = status_capture && status_settled;
  assign status_ack     = status_seen;

  // The core asks for a copy after its own reset. The first status word after a
  // transfer may predate it, so that one is not acted on.
  assign ask_copy = status_fresh && view_need_copy && !skip_capture && !xfer && !data_config
                    && !(access && ahb_write && word_config);

  always_ff @(posedge hclk) begin
    status_seen <= status_sync;
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_settled <= 1'b0;
      status_fresh   <= 1'b0;
      skip_capture   <= 1'b0;
    end else begin
      if (status_capture) begin
        status_settled <= 1'b1;
      end
      status_fresh <= status_take;
      if (xfer) begin
        skip_capture <= 1'b1;
      end else if (status_fresh) begin
        skip_capture <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      view_accepting     <= 1'b0;
      view_busy          <= 1'b0;
      view_need_copy     <= 1'b0;
      view_err_r         <= '0;
      view_err_b         <= '0;
      view_err_malformed <= '0;
    end else if (status_take) begin
      view_accepting     <= status_accepting;
      view_busy          <= status_busy;
      view_need_copy     <= status_need_copy;
      view_err_r         <= status_err_r;
      view_err_b         <= status_err_b;
      view_err_malformed <= status_err_malformed;
    end
  end

endmodule
