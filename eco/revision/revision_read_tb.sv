// ============================================================================
// revision_read_tb.sv : PHY_REVISION read on a fes_phy netlist
// ============================================================================

`timescale 1ns/1ps

module revision_read_tb;

  import fes_pkg::*;

  localparam real                   CLK_PERIOD   = 0.941;
  localparam int                    RESET_CYCLES = 16;
  localparam int                    IDLE_CYCLES  = 4;
  localparam int                    ACK_CYCLES   = 2;
  localparam int                    WATCH_CYCLES = 6;
  localparam logic [REG_ADDR_W-1:0] PHY_REVISION = 10'h003;

  // --------------------------------------------------------------------------
  // Clock, reset and inputs
  // --------------------------------------------------------------------------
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
  // Read of PHY_REVISION
  // --------------------------------------------------------------------------
  // Inputs change and outputs are sampled on the falling edge, so the
  // zero-delay netlist sees no race with its clock tree. The value sampled
  // before rising edge c belongs to cycle c, the request's being cycle 0.
  int          expected;
  int          errors = 0;
  logic [31:0] value  = 'x;

  initial begin
    if (!$value$plusargs("expected=%d", expected)) begin
      $display("REVISION READ FAIL no +expected=VALUE given");
      $finish;
    end

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    reg_req  = 1'b1;
    reg_addr = PHY_REVISION;
    for (int cycle = 1; cycle <= WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      reg_req  = 1'b0;
      reg_addr = '0;
      if (cycle == ACK_CYCLES) begin
        value = reg_rdata;
        if (reg_ack !== 1'b1 || reg_err !== 1'b0) begin
          errors++;
          $display("REVISION READ no clean ack in cycle %0d (ack %b, err %b)", cycle, reg_ack, reg_err);
        end
      end else if (reg_ack !== 1'b0) begin
        errors++;
        $display("REVISION READ ack %b in cycle %0d, expected only in cycle %0d", reg_ack, cycle, ACK_CYCLES);
      end
    end

    if (value !== 32'(expected)) begin
      errors++;
    end
    if (errors == 0) begin
      $display("REVISION READ PASS PHY_REVISION 0x%08h, expected 0x%08h", value, 32'(expected));
    end else begin
      $display("REVISION READ FAIL PHY_REVISION 0x%08h, expected 0x%08h", value, 32'(expected));
    end
    $finish;
  end

endmodule
