// ============================================================================
// fes_map_context.sv : one client's counters and alarms
// ============================================================================

module fes_map_context import fes_pkg::*; #(
  parameter int CLIENT = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [7:0]                    rx_kept,
  input  logic [7:0]                    rx_dropped,
  input  logic [8*CLIENT_W-1:0]         rx_client,
  input  logic [7:0]                    tx_accepted,
  input  logic [7:0]                    tx_missing,
  input  logic [7:0]                    tx_wrong,
  input  logic [8*CLIENT_W-1:0]         tx_client,
  input  logic [3:0]                    snapshot_take,
  input  logic [1:0]                    alarm_clear,
  output logic [4*32-1:0]               count_low,
  output logic [4*8-1:0]                snapshot_high,
  output logic [1:0]                    alarm
);

  // --------------------------------------------------------------------------
  // Client match
  // --------------------------------------------------------------------------
  logic [7:0] rx_match;
  logic [7:0] tx_match;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rx_match[i] = rx_client[i*CLIENT_W +: CLIENT_W] == CLIENT_W'(CLIENT);
      tx_match[i] = tx_client[i*CLIENT_W +: CLIENT_W] == CLIENT_W'(CLIENT);
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  fes_map_counter u_txb (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .events        (tx_accepted & tx_match),
    .snapshot_take (snapshot_take[0]),
    .count_low     (count_low[0*32 +: 32]),
    .snapshot_high (snapshot_high[0*8 +: 8])
  );

  fes_map_counter u_txi (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .events        ((tx_missing | tx_wrong) & tx_match),
    .snapshot_take (snapshot_take[1]),
    .count_low     (count_low[1*32 +: 32]),
    .snapshot_high (snapshot_high[1*8 +: 8])
  );

  fes_map_counter u_rxb (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .events        (rx_kept & rx_match),
    .snapshot_take (snapshot_take[2]),
    .count_low     (count_low[2*32 +: 32]),
    .snapshot_high (snapshot_high[2*8 +: 8])
  );

  fes_map_counter u_rxd (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .events        (rx_dropped & rx_match),
    .snapshot_take (snapshot_take[3]),
    .count_low     (count_low[3*32 +: 32]),
    .snapshot_high (snapshot_high[3*8 +: 8])
  );

  // --------------------------------------------------------------------------
  // Sticky alarms
  // --------------------------------------------------------------------------
  // A new event wins over a clear in the same cycle, so it is never lost.
  logic [1:0] alarm_set;

  assign alarm_set = {|(tx_wrong & tx_match), |(tx_missing & tx_match)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm <= '0;
    end else begin
      alarm <= (alarm & ~alarm_clear) | alarm_set;
    end
  end

endmodule
