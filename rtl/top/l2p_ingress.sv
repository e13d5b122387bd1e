// ============================================================================
// l2p_ingress.sv : request skid buffer, check, hash and credits
// ============================================================================
module l2p_ingress
  import l2p_pkg::*;
#(
  parameter int MALFORMED_DEPTH = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              accept_enable,

  // ---- north requests -----------------------------------------------------
  input  logic              req_valid,
  output logic              req_ready,
  input  logic [95:0]       req_data,

  // ---- slice requests, edge 1 ---------------------------------------------
  output logic [3:0]        slice_valid,
  output logic              slice_update,
  output logic [3:0]        slice_ns,
  output logic [9:0]        slice_tag,
  output logic [34:0]       slice_page,
  output logic [31:0]       slice_ppa,
  input  logic [3:0]        slice_credit,

  // ---- malformed answers to the egress ------------------------------------
  output logic              malformed_valid,
  input  logic              malformed_credit,

  output logic              idle
);

  // Entry {malformed, slice, update, ns, tag, page, ppa}
  localparam int ENTRY_BITS = 1 + 2 + 1 + NS_BITS + TAG_BITS + PAGE_BITS + PPA_BITS;
  localparam int REQ_CREDIT_BITS = $clog2(SLICE_REQ_DEPTH + 1);
  localparam int MAL_CREDIT_BITS = $clog2(MALFORMED_DEPTH + 1);

  logic [ENTRY_BITS-1:0] incoming;
  logic                  incoming_malformed;
  logic [1:0]            incoming_slice;
  logic [1:0]            opcode;
  logic [3:0]            ns;
  logic [34:0]           page;

  logic [ENTRY_BITS-1:0] head;
  logic [ENTRY_BITS-1:0] spare;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  push;
  logic                  pop;
  logic                  head_valid;
  logic                  head_malformed;
  logic [1:0]            head_slice;
  logic                  go;

  logic [3:0][REQ_CREDIT_BITS-1:0] credits;
  logic [3:0]                      credit_ok;
  logic [MAL_CREDIT_BITS-1:0]      malformed_credits;
  logic [3:0]                      send;
  logic                            send_malformed;

  // ---- request check and slice hash ---------------------------------------
  assign opcode             = req_data[95:94];
  assign ns                 = req_data[93:90];
  assign page               = req_data[79:45];
  assign incoming_malformed = opcode[1] || (req_data[44:32] != '0);
  assign incoming_slice     = page[5:4] ^ page[13:12] ^ ns[1:0];
  assign incoming           = {incoming_malformed, incoming_slice, opcode[0], ns, req_data[89:80], page, req_data[31:0]};

  // ---- two-entry skid buffer, edge 0 --------------------------------------
  assign push           = req_valid && req_ready;
  assign head_valid     = (count != 2'd0);
  assign head_malformed = head[ENTRY_BITS-1];
  assign head_slice     = head[ENTRY_BITS-2 -: 2];
  assign go             = head_malformed ? (malformed_credits != '0) : credit_ok[head_slice];
  assign pop            = head_valid && go;
  assign count_next     = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= 2'd0;
      req_ready <= 1'b0;
    end else begin
      count     <= count_next;
      req_ready <= accept_enable && (count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (count == 2'd2) begin
      if (pop) begin
        head <= spare;
      end
    end else if (push && ((count == 2'd0) || pop)) begin
      head <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (push && (count == 2'd1) && !pop) begin
      spare <= incoming;
    end
  end

  // ---- credit counters ----------------------------------------------------
  for (genvar s = 0; s < 4; s++) begin : g_credit
    assign send[s]      = pop && !head_malformed && (head_slice == 2'(s));
    assign credit_ok[s] = (credits[s] != '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[s] <= REQ_CREDIT_BITS'(SLICE_REQ_DEPTH);
      end else if (send[s] && !slice_credit[s]) begin
        credits[s] <= credits[s] - 1'b1;
      end else if (slice_credit[s] && !send[s]) begin
        credits[s] <= credits[s] + 1'b1;
      end
    end
  end

  assign send_malformed = pop && head_malformed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      malformed_credits <= MAL_CREDIT_BITS'(MALFORMED_DEPTH);
    end else if (send_malformed && !malformed_credit) begin
      malformed_credits <= malformed_credits - 1'b1;
    end else if (malformed_credit && !send_malformed) begin
      malformed_credits <= malformed_credits + 1'b1;
    end
  end

  // ---- edge 1 at the die centre -------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid     <= 4'b0;
      malformed_valid <= 1'b0;
    end else begin
      slice_valid     <= send;
      malformed_valid <= send_malformed;
    end
  end

  always_ff @(posedge clk) begin
    slice_update <= head[ENTRY_BITS-4];
    slice_ns     <= head[ENTRY_BITS-5 -: NS_BITS];
    slice_tag    <= head[PAGE_BITS+PPA_BITS +: TAG_BITS];
    slice_page   <= head[PPA_BITS +: PAGE_BITS];
    slice_ppa    <= head[PPA_BITS-1:0];
  end

  assign idle = (count == 2'd0) && (slice_valid == 4'b0) && !malformed_valid;

endmodule
