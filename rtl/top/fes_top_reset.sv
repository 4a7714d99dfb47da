// ============================================================================
// fes_top_reset.sv : reset synchronizers and reset stations
// ============================================================================

module fes_top_reset #(
  parameter int COPIES = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              apb_clk,
  input  logic              apb_rst_n,
  output logic [COPIES-1:0] core_rst_n,
  output logic              apb_sync_rst_n
);

  logic core_sync_rst_n;

  fes_reset_sync u_core_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (core_sync_rst_n)
  );

  fes_reset_sync u_apb_sync (
    .clk    (apb_clk),
    .arst_n (apb_rst_n),
    .rst_n  (apb_sync_rst_n)
  );

  // --------------------------------------------------------------------------
  // Reset stations, one per destination
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < COPIES; i++) begin : g_station
    fes_top_station #(
      .WIDTH (1)
    ) u_station (
      .clk (clk),
      .d   (core_sync_rst_n),
      .q   (core_rst_n[i])
    );
  end

endmodule
