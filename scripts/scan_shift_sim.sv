// ============================================================================
// scan_shift_sim.sv : shift harness for scan_shift_sim
// ============================================================================
`timescale 1ns/1ps

module scan_shift_sim;

  // ---- device under test, declared by the script ------------------------------
  `include "scan_shift_dut.svh"

  logic [SCAN_WIDTH-1:0] pattern [0:CYCLES-1];
  integer                cycle;
  integer                log;

  // ---- shift at 100 MHz -----------------------------------------------------------
  // Every clock rises at once, and scan_out is sampled 3 ns after the edge.
  initial begin
    $readmemb("scan_shift_pattern.mem", pattern);
    log = $fopen("scan_shift_out.txt", "w");
    clock_level(1'b0);
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      scan_in_value = pattern[cycle];
      #2;
      clock_level(1'b1);
      #3;
      $fdisplay(log, "%b", scan_out_value);
      clock_level(1'b0);
      #5;
    end
    $fclose(log);
    $finish;
  end

endmodule
