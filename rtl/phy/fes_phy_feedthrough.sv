// ============================================================================
// fes_phy_feedthrough.sv : neighbour bus stations behind one clock gate
// ============================================================================

module fes_phy_feedthrough
  import fes_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                ft_enable,
  input  logic [RX_BUS_W-1:0] ft_rx_in,
  output logic [RX_BUS_W-1:0] ft_rx_out,
  input  logic [TX_BUS_W-1:0] ft_tx_in,
  output logic [TX_BUS_W-1:0] ft_tx_out
);

  logic station_clk;

  // ft_enable is a static tie at the top, so it drives the gate directly
  // and the stations start with the first cycle after reset.
  fes_clkgate u_station_gate (
    .clk         (clk),
    .enable      (ft_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (station_clk)
  );

  always_ff @(posedge station_clk) begin
    if (!rst_n) begin
      ft_rx_out <= '0;
      ft_tx_out <= '0;
    end else begin
      ft_rx_out <= ft_rx_in;
      ft_tx_out <= ft_tx_in;
    end
  end

endmodule
