// ============================================================================
// l2p_tb_ahb_master.sv : AHB-Lite master for the register port
// ============================================================================
`timescale 1ns/1ps
module l2p_tb_ahb_master (
  input  logic        hclk,
  output logic        ahb_sel,
  output logic [11:0] ahb_addr,
  output logic [1:0]  ahb_trans,
  output logic        ahb_write,
  output logic [2:0]  ahb_size,
  output logic [31:0] ahb_wdata,
  input  logic        ahb_readyout,
  input  logic [31:0] ahb_rdata,
  input  logic        ahb_resp
);
  import l2p_model::*;

  int unsigned transfers   = 0;
  int unsigned wait_states = 0;

  initial begin
    ahb_sel   = 0;
    ahb_addr  = 0;
    ahb_trans = 2'b00;
    ahb_write = 0;
    ahb_size  = 3'd2;
    ahb_wdata = 0;
  end

  // One NONSEQ transfer. Call it right after a rising hclk edge: the address
  // phase is driven from that edge, so it is sampled at the next one.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] read_data, output bit error,
                          input logic [1:0] trans = 2'b10, input bit select = 1);
    bit first_error;
    bit done;

    // address phase
    ahb_sel   <= select;
    ahb_trans <= trans;
    ahb_write <= write;
    ahb_addr  <= address;
    ahb_size  <= size;
    @(posedge hclk);
    while (!ahb_readyout) begin
      wait_states++;
      @(posedge hclk);
    end

    // data phase
    ahb_sel   <= 0;
    ahb_trans <= 2'b00;
    if (write)
      ahb_wdata <= data;
    first_error = 0;
    done        = 0;
    while (!done) begin
      @(posedge hclk);
      if (ahb_readyout) begin
        done = 1;
      end else begin
        wait_states++;
        if (ahb_resp)
          first_error = 1;
      end
    end
    read_data = ahb_rdata;
    error     = ahb_resp;
    if (error && !first_error)
      fail($sformatf("AHB %s 0x%03h: ERROR response without its first cycle", write ? "write" : "read", address));
    if (!error && first_error)
      fail($sformatf("AHB %s 0x%03h: ERROR first cycle without its second", write ? "write" : "read", address));
    transfers++;
  endtask

  // Transfers back to back: the address phase of each is taken at the edge
  // that ends the data phase of the one before. Call it right after a rising
  // hclk edge, as for transfer. Every output changes 100 ps after the edge,
  // because a change made by a task resumed at the edge can reach the slave's
  // flops before they sample under Verilator, and here the next address phase
  // differs from the one just taken.
  task automatic pipeline(input bit write[$], input logic [11:0] address[$], input logic [31:0] data[$],
                          output logic [31:0] read_data[$]);
    read_data.delete();
    if (address.size() == 0)
      return;

    // first address phase
    #0.1;
    ahb_sel   <= 1;
    ahb_trans <= 2'b10;
    ahb_write <= write[0];
    ahb_addr  <= address[0];
    ahb_size  <= 3'd2;
    @(posedge hclk);
    while (!ahb_readyout) begin
      wait_states++;
      @(posedge hclk);
    end

    // data phase of one, address phase of the next
    for (int k = 0; k < address.size(); k++) begin
      #0.1;
      if (write[k])
        ahb_wdata <= data[k];
      if (k + 1 < address.size()) begin
        ahb_write <= write[k + 1];
        ahb_addr  <= address[k + 1];
      end else begin
        ahb_sel   <= 0;
        ahb_trans <= 2'b00;
      end
      @(posedge hclk);
      while (!ahb_readyout) begin
        wait_states++;
        @(posedge hclk);
      end
      if (ahb_resp)
        fail($sformatf("AHB %s 0x%03h in a pipeline: ERROR response", write[k] ? "write" : "read", address[k]));
      read_data.push_back(ahb_rdata);
      transfers++;
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    transfer(1, address, data, 3'd2, unused, error);
    if (error)
      fail($sformatf("AHB write 0x%03h: ERROR response", address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    transfer(0, address, 32'd0, 3'd2, data, error);
    if (error)
      fail($sformatf("AHB read 0x%03h: ERROR response", address));
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

endmodule
