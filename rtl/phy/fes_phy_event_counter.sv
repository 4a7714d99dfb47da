// ============================================================================
// fes_phy_event_counter.sv : gated 32-bit saturating event counter
// ============================================================================

module fes_phy_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        event_pulse,
  input  logic        clear,
  output logic [31:0] count
);

  logic counter_clk;
  logic low_full;
  logic full;

  fes_clkgate u_gate (
    .clk         (clk),
    .enable      (event_pulse || clear || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  // The carry into the upper half and the saturation are kept as flags that
  // are set one count ahead, so no 32-bit carry chain is needed. A clearing
  // write wins over an event in the same cycle.
  always_ff @(posedge counter_clk) begin
    if (!rst_n || clear) begin
      count    <= '0;
      low_full <= 1'b0;
      full     <= 1'b0;
    end else if (!full) begin
      count[15:0]  <= count[15:0] + 16'd1;
      count[31:16] <= count[31:16] + 16'(low_full);
      low_full     <= count[15:0] == 16'hFFFE;
      full         <= count == 32'hFFFF_FFFE;
    end
  end

endmodule
