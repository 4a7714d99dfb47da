// ============================================================================
// fes_top_reset_tb.sv : four-state reset bench of the top level
// ============================================================================

`timescale 1ns/1ps

module fes_top_reset_tb;

  import fes_pkg::*;

  localparam real CLK_PERIOD     = 0.941;
  localparam real APB_PERIOD     = 10.0;
  localparam real APB_PHASE      = 3.3;
  localparam int  CORE_RESET_APB = 8;
  localparam int  APB_RESET_APB  = 4;
  localparam int  CHECK_APB      = 32;

  // --------------------------------------------------------------------------
  // Clocks, resets and inputs
  // --------------------------------------------------------------------------
  logic clk       = 1'b0;
  logic apb_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic apb_rst_n = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(APB_PHASE);
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  logic                          apb_psel      = 1'b0;
  logic                          apb_penable   = 1'b0;
  logic                          apb_pwrite    = 1'b0;
  logic [15:0]                   apb_paddr     = '0;
  logic [31:0]                   apb_pwdata    = '0;
  logic                          scan_en       = 1'b0;
  logic [SCAN_CHAINS-1:0]        scan_in       = '0;
  logic [131:0]                  phy0_rx_data  = '0;
  logic [1:0]                    phy0_rx_valid = '0;
  logic [131:0]                  phy1_rx_data  = '0;
  logic [1:0]                    phy1_rx_valid = '0;
  logic [131:0]                  phy2_rx_data  = '0;
  logic [1:0]                    phy2_rx_valid = '0;
  logic [131:0]                  phy3_rx_data  = '0;
  logic [1:0]                    phy3_rx_valid = '0;
  logic [NUM_LANES*BLOCK_W-1:0]  cli_tx_data   = '0;
  logic [NUM_LANES*CLIENT_W-1:0] cli_tx_client = '0;
  logic [NUM_LANES-1:0]          cli_tx_valid  = '0;

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  logic [31:0]                   apb_prdata;
  logic                          apb_pready;
  logic                          apb_pslverr;
  logic [SCAN_CHAINS-1:0]        scan_out;
  logic [131:0]                  phy0_tx_data;
  logic [1:0]                    phy0_tx_valid;
  logic [131:0]                  phy1_tx_data;
  logic [1:0]                    phy1_tx_valid;
  logic [131:0]                  phy2_tx_data;
  logic [1:0]                    phy2_tx_valid;
  logic [131:0]                  phy3_tx_data;
  logic [1:0]                    phy3_tx_valid;
  logic [NUM_LANES*BLOCK_W-1:0]  cli_rx_data;
  logic [NUM_LANES*CLIENT_W-1:0] cli_rx_client;
  logic [NUM_LANES-1:0]          cli_rx_valid;
  logic [NUM_LANES-1:0]          cli_tx_ready;
  logic [NUM_LANES*CLIENT_W-1:0] cli_tx_ready_client;

  fes_top dut (.*);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // APB outputs are checked from the end of apb_rst_n, core outputs from the
  // end of rst_n, on the falling edge of their own clock.
  int errors        = 0;
  bit apb_checking  = 1'b0;
  bit core_checking = 1'b0;

  function automatic void check(input string name, input logic unknown);
    if (unknown) begin
      errors++;
      if (errors <= 20) begin
        $display("RESET CHECK %s is unknown at %0.3f ns", name, $realtime);
      end
    end
  endfunction

  always @(negedge apb_clk) begin
    if (apb_checking) begin
      check("apb_pready", $isunknown(apb_pready));
      check("apb_pslverr", $isunknown(apb_pslverr));
      check("apb_prdata", $isunknown(apb_prdata));
    end
  end

  always @(negedge clk) begin
    if (core_checking) begin
      check("cli_rx_valid", $isunknown(cli_rx_valid));
      check("cli_tx_ready", $isunknown(cli_tx_ready));
      check("phy0_tx_valid", $isunknown(phy0_tx_valid));
      check("phy1_tx_valid", $isunknown(phy1_tx_valid));
      check("phy2_tx_valid", $isunknown(phy2_tx_valid));
      check("phy3_tx_valid", $isunknown(phy3_tx_valid));
      check("scan_out", $isunknown(scan_out));
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Both resets are asserted from the start. apb_rst_n is released after 4
  // apb_clk cycles (over 8 clk cycles), rst_n after 8.
  initial begin
    #(CLK_PERIOD / 4);
    if (!$isunknown({apb_pready, cli_rx_valid, cli_tx_ready, phy0_tx_valid})) begin
      $display("RESET CHECK FAIL fes_top, outputs are known before any clock edge");
      $finish;
    end

    repeat (APB_RESET_APB) @(posedge apb_clk);
    apb_rst_n <= 1'b1;
    apb_checking <= 1'b1;

    repeat (CORE_RESET_APB - APB_RESET_APB) @(posedge apb_clk);
    rst_n <= 1'b1;
    core_checking <= 1'b1;

    repeat (CHECK_APB) @(posedge apb_clk);
    if ($isunknown({phy0_tx_data, phy1_tx_data, phy2_tx_data, phy3_tx_data})
        || $isunknown({cli_rx_data, cli_rx_client, cli_tx_ready_client})) begin
      $display("RESET NOTE data outputs still unknown (not a control output)");
    end
    if (errors == 0) begin
      $display("RESET CHECK PASS fes_top after %0d apb_clk cycles of rst_n and %0d of apb_rst_n",
               CORE_RESET_APB, APB_RESET_APB);
    end else begin
      $display("RESET CHECK FAIL fes_top, %0d unknown samples", errors);
    end
    $finish;
  end

endmodule
