// ============================================================================
// fes_map_reset_tb.sv : four-state reset bench of the client mapper
// ============================================================================

`timescale 1ns/1ps

module fes_map_reset_tb;

  import fes_pkg::*;

  localparam real CLK_PERIOD   = 0.941;
  localparam int  RESET_CYCLES = 16;
  localparam int  CHECK_CYCLES = 64;

  // --------------------------------------------------------------------------
  // Clock, reset and inputs
  // --------------------------------------------------------------------------
  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  logic                       scan_en       = 1'b0;
  logic [MAP_SCAN_CHAINS-1:0] scan_in       = '0;
  logic [4*RX_BUS_W-1:0]      bus_rx_in     = '0;
  logic [7:0]                 rx_sel_used   = '0;
  logic [8*CLIENT_W-1:0]      rx_sel_client = '0;
  logic                       tx_word_valid = 1'b0;
  logic [1:0]                 tx_word_hole  = '0;
  logic                       tx_word_mfs   = 1'b0;
  logic                       tx_word_cbit  = 1'b0;
  logic [7:0]                 tx_sel_used   = '0;
  logic [8*CLIENT_W-1:0]      tx_sel_client = '0;
  logic [8*BLOCK_W-1:0]       cli_tx_data   = '0;
  logic [8*CLIENT_W-1:0]      cli_tx_client = '0;
  logic [7:0]                 cli_tx_valid  = '0;
  logic                       reg_req       = 1'b0;
  logic                       reg_write     = 1'b0;
  logic [REG_ADDR_W-1:0]      reg_addr      = '0;
  logic [31:0]                reg_wdata     = '0;

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  logic [MAP_SCAN_CHAINS-1:0] scan_out;
  logic [4*TX_BUS_W-1:0]      bus_tx_out;
  logic [8*BLOCK_W-1:0]       cli_rx_data;
  logic [8*CLIENT_W-1:0]      cli_rx_client;
  logic [7:0]                 cli_rx_valid;
  logic [7:0]                 cli_tx_ready;
  logic [8*CLIENT_W-1:0]      cli_tx_ready_client;
  logic                       reg_ack;
  logic                       reg_err;
  logic [31:0]                reg_rdata;

  fes_map dut (.*);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int errors = 0;

  function automatic void check(input string name, input logic unknown);
    if (unknown) begin
      errors++;
      if (errors <= 20) begin
        $display("RESET CHECK %s is unknown at %0.3f ns", name, $realtime);
      end
    end
  endfunction

  // Each instance word's flags are copied out first, because Icarus reports
  // $isunknown of a variable part-select as unknown whatever its value.
  function automatic void check_controls();
    logic [TX_BUS_W-TX_VALID_LSB-1:0] flags;
    check("scan_out", $isunknown(scan_out));
    for (int k = 0; k < NUM_PHYS; k++) begin
      flags = bus_tx_out[k*TX_BUS_W+TX_VALID_LSB +: TX_BUS_W-TX_VALID_LSB];
      check($sformatf("bus_tx_out word %0d flags", k), $isunknown(flags));
    end
    check("cli_rx_valid", $isunknown(cli_rx_valid));
    check("cli_tx_ready", $isunknown(cli_tx_ready));
    check("reg_ack", $isunknown(reg_ack));
    check("reg_err", $isunknown(reg_err));
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // The run starts from unknown flops, so some control output must be
  // unknown before the first clock edge, or the simulation is not four-state.
  initial begin
    #(CLK_PERIOD / 4);
    if (!$isunknown({cli_rx_valid, cli_tx_ready, reg_ack, bus_tx_out})) begin
      $display("RESET CHECK FAIL fes_map, outputs are known before any clock edge");
      $finish;
    end

    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;

    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      check_controls();
    end

    if ($isunknown(cli_rx_data) || $isunknown(cli_rx_client) || $isunknown(cli_tx_ready_client)
        || $isunknown(bus_tx_out) || $isunknown(reg_rdata)) begin
      $display("RESET NOTE data outputs still unknown (not a control output)");
    end
    if (errors == 0) begin
      $display("RESET CHECK PASS fes_map after %0d cycles of reset", RESET_CYCLES);
    end else begin
      $display("RESET CHECK FAIL fes_map, %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
