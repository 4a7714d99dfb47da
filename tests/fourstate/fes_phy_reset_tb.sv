// ============================================================================
// fes_phy_reset_tb.sv : four-state reset bench of the PHY instance partition
// ============================================================================

`timescale 1ns/1ps

module fes_phy_reset_tb;

  import fes_pkg::*;

  localparam real CLK_PERIOD   = 0.941;
  localparam int  RESET_CYCLES = 16;
  localparam int  CHECK_CYCLES = 64;

  // --------------------------------------------------------------------------
  // Clock, reset and inputs
  // --------------------------------------------------------------------------
  // The feedthrough is held off (ft_enable = 0), as in u_phy0 and u_phy3, so
  // only the reset opens its clock gate.
  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  logic                       scan_en      = 1'b0;
  logic [PHY_SCAN_CHAINS-1:0] scan_in      = '0;
  logic [131:0]               phy_rx_data  = '0;
  logic [1:0]                 phy_rx_valid = '0;
  logic [TX_BUS_W-1:0]        bus_tx       = '0;
  logic                       ft_enable    = 1'b0;
  logic [RX_BUS_W-1:0]        ft_rx_in     = '0;
  logic [TX_BUS_W-1:0]        ft_tx_in     = '0;
  logic [ROUNDS_W-1:0]        cfg_rounds   = ROUNDS_W'(ROUNDS_DEFAULT);
  logic                       dsk_arm      = 1'b0;
  logic                       dsk_rd       = 1'b0;
  logic                       oh_tx_cr     = 1'b0;
  logic                       oh_tx_ca     = 1'b0;
  logic                       reg_req      = 1'b0;
  logic                       reg_write    = 1'b0;
  logic [REG_ADDR_W-1:0]      reg_addr     = '0;
  logic [31:0]                reg_wdata    = '0;

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  logic [PHY_SCAN_CHAINS-1:0] scan_out;
  logic [131:0]               phy_tx_data;
  logic [1:0]                 phy_tx_valid;
  logic [RX_BUS_W-1:0]        bus_rx;
  logic [RX_BUS_W-1:0]        ft_rx_out;
  logic [TX_BUS_W-1:0]        ft_tx_out;
  logic                       dsk_locked;
  logic [4:0]                 dsk_frame;
  logic                       dsk_writing;
  logic                       dsk_cbit0;
  logic                       dsk_cbit;
  logic [DSK_FILL_W-1:0]      dsk_fill;
  logic                       dsk_overflow;
  logic                       dsk_rd_mfs;
  logic                       oh_rx_valid;
  logic                       oh_rx_c;
  logic                       oh_rx_cr;
  logic                       oh_rx_ca;
  logic                       reg_ack;
  logic                       reg_err;
  logic [31:0]                reg_rdata;

  fes_phy dut (.*);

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

  function automatic void check_controls();
    check("scan_out", $isunknown(scan_out));
    check("phy_tx_valid", $isunknown(phy_tx_valid));
    check("bus_rx flags", $isunknown(bus_rx[RX_BUS_W-1:RX_VALID_LSB]));
    check("ft_rx_out flags", $isunknown(ft_rx_out[RX_BUS_W-1:RX_VALID_LSB]));
    check("ft_tx_out flags", $isunknown(ft_tx_out[TX_BUS_W-1:TX_VALID_LSB]));
    check("dsk_locked", $isunknown(dsk_locked));
    check("dsk_frame", $isunknown(dsk_frame));
    check("dsk_writing", $isunknown(dsk_writing));
    check("dsk_cbit0", $isunknown(dsk_cbit0));
    check("dsk_cbit", $isunknown(dsk_cbit));
    check("dsk_fill", $isunknown(dsk_fill));
    check("dsk_overflow", $isunknown(dsk_overflow));
    check("dsk_rd_mfs", $isunknown(dsk_rd_mfs));
    check("oh_rx_valid", $isunknown(oh_rx_valid));
    check("oh_rx_c", $isunknown(oh_rx_c));
    check("oh_rx_cr", $isunknown(oh_rx_cr));
    check("oh_rx_ca", $isunknown(oh_rx_ca));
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
    if (!$isunknown({dsk_locked, dsk_fill, oh_rx_valid, reg_ack, phy_tx_valid})) begin
      $display("RESET CHECK FAIL fes_phy, outputs are known before any clock edge");
      $finish;
    end

    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;

    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      check_controls();
    end

    if ($isunknown(phy_tx_data) || $isunknown(bus_rx) || $isunknown(reg_rdata)) begin
      $display("RESET NOTE data outputs still unknown (not a control output)");
    end
    if (errors == 0) begin
      $display("RESET CHECK PASS fes_phy after %0d cycles of reset", RESET_CYCLES);
    end else begin
      $display("RESET CHECK FAIL fes_phy, %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
