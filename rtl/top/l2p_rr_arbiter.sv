// ============================================================================
// l2p_rr_arbiter.sv : round-robin arbiter, one-hot grant
// ============================================================================
module l2p_rr_arbiter #(
  parameter int COUNT = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [COUNT-1:0] request,
  input  logic             advance,
  output logic [COUNT-1:0] grant
);

  logic [COUNT-1:0] priority_mask;
  logic [COUNT-1:0] masked_request;
  logic [COUNT-1:0] masked_grant;
  logic [COUNT-1:0] plain_grant;

  // ---- lowest request from the pointer ------------------------------------
  assign masked_request = request & priority_mask;
  assign masked_grant   = masked_request & (~masked_request + 1'b1);
  assign plain_grant    = request & (~request + 1'b1);
  assign grant          = (masked_request != '0) ? masked_grant : plain_grant;

  // ---- pointer past the winner --------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (advance && (request != '0)) begin
      priority_mask <= ~((grant << 1) - 1'b1) & ~grant;
    end
  end

endmodule
