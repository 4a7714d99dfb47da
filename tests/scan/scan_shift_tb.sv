// ============================================================================
// scan_shift_tb.sv : scan shift bench for one level's netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SHIFT_CYCLES;

  logic              clk = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];

  // Shift clock, 100 MHz
  always #5 clk = ~clk;

  // Every clock port of the level takes the shift clock. Inputs that are not
  // connected stay at 0, since scan_en = 1 selects SI at every flop.
  `DUT dut (
    .clk      (clk),
`ifdef APB_CLOCK
    .apb_clk  (clk),
`endif
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift and record
  // Line t holds scan_out after t rising edges, sampled on the falling edge
  // before scan_in takes its next bit.
  initial begin
    $readmemb(`STIMULUS, stimulus);
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      $display("SO %0d %b", t, scan_out);
      scan_in = stimulus[t];
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
