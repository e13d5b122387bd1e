// ============================================================================
// fakeram7_64x28.sv : behavioural model of the 64x28 tag SRAM
// ============================================================================
module fakeram7_64x28 (
  output reg  [27:0] rd_out,
  input  wire [5:0]  addr_in,
  input  wire        we_in,
  input  wire [27:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [27:0] mem [0:63];

  // Read returns the old word on a write, as the 256-word models do
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
