// ============================================================================
// l2p_slice_port.sv : spine registers beside one slice
// ============================================================================
module l2p_slice_port (
  input  logic         clk,
  input  logic         rst_n,

  // ---- from the slice -----------------------------------------------------
  input  logic         slice_rsp_valid,
  input  logic [47:0]  slice_rsp_data,
  input  logic         slice_dir_req_valid,
  input  logic [5:0]   slice_dir_req_id,
  input  logic [3:0]   slice_dir_req_ns,
  input  logic [19:0]  slice_dir_req_segment,
  input  logic         slice_ar_valid,
  input  logic [4:0]   slice_ar_id,
  input  logic [47:6]  slice_ar_addr,
  input  logic         slice_wt_valid,
  input  logic [47:2]  slice_wt_addr,
  input  logic [31:0]  slice_wt_data,
  input  logic         slice_req_credit,
  input  logic         slice_inval_busy,
  input  logic         slice_idle,
  input  logic         slice_evt_fill_error,
  input  logic         slice_evt_wt_error,

  // ---- to the spine units -------------------------------------------------
  output logic         rsp_valid,
  output logic [47:0]  rsp_data,
  output logic         dir_req_valid,
  output logic [5:0]   dir_req_id,
  output logic [3:0]   dir_req_ns,
  output logic [19:0]  dir_req_segment,
  output logic         ar_valid,
  output logic [4:0]   ar_id,
  output logic [47:6]  ar_addr,
  output logic         wt_valid,
  output logic [47:2]  wt_addr,
  output logic [31:0]  wt_data,
  output logic         req_credit,
  output logic         inval_busy,
  output logic         idle,
  output logic         evt_fill_error,
  output logic         evt_wt_error,

  // ---- from the spine units -----------------------------------------------
  input  logic         rsp_credit,
  input  logic         dir_req_credit,
  input  logic         ar_credit,
  input  logic         wt_credit,
  input  logic         wt_done_valid,
  input  logic         wt_done_error,
  input  logic         inval_start,
  input  logic         inval_by_ns,
  input  logic [3:0]   inval_ns,

  // ---- to the slice -------------------------------------------------------
  output logic         slice_rsp_credit,
  output logic         slice_dir_req_credit,
  output logic         slice_ar_credit,
  output logic         slice_wt_credit,
  output logic         slice_wt_done_valid,
  output logic         slice_wt_done_error,
  output logic         slice_inval_start,
  output logic         slice_inval_by_ns,
  output logic [3:0]   slice_inval_ns
);

  // ---- slice outputs ------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid      <= 1'b0;
      dir_req_valid  <= 1'b0;
      ar_valid       <= 1'b0;
      wt_valid       <= 1'b0;
      req_credit     <= 1'b0;
      inval_busy     <= 1'b1;
      idle           <= 1'b0;
      evt_fill_error <= 1'b0;
      evt_wt_error   <= 1'b0;
    end else begin
      rsp_valid      <= slice_rsp_valid;
      dir_req_valid  <= slice_dir_req_valid;
      ar_valid       <= slice_ar_valid;
      wt_valid       <= slice_wt_valid;
      req_credit     <= slice_req_credit;
      inval_busy     <= slice_inval_busy;
      idle           <= slice_idle;
      evt_fill_error <= slice_evt_fill_error;
      evt_wt_error   <= slice_evt_wt_error;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data        <= slice_rsp_data;
    dir_req_id      <= slice_dir_req_id;
    dir_req_ns      <= slice_dir_req_ns;
    dir_req_segment <= slice_dir_req_segment;
    ar_id           <= slice_ar_id;
    ar_addr         <= slice_ar_addr;
    wt_addr         <= slice_wt_addr;
    wt_data         <= slice_wt_data;
  end

  // ---- slice inputs -------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_rsp_credit     <= 1'b0;
      slice_dir_req_credit <= 1'b0;
      slice_ar_credit      <= 1'b0;
      slice_wt_credit      <= 1'b0;
      slice_wt_done_valid  <= 1'b0;
      slice_inval_start    <= 1'b0;
    end else begin
      slice_rsp_credit     <= rsp_credit;
      slice_dir_req_credit <= dir_req_credit;
      slice_ar_credit      <= ar_credit;
      slice_wt_credit      <= wt_credit;
      slice_wt_done_valid  <= wt_done_valid;
      slice_inval_start    <= inval_start;
    end
  end

  always_ff @(posedge clk) begin
    slice_wt_done_error <= wt_done_error;
    slice_inval_by_ns   <= inval_by_ns;
    slice_inval_ns      <= inval_ns;
  end

endmodule
