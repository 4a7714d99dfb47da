// ============================================================================
// ICGx1_ASAP7_75t_R.v : simulation model of the ASAP7 clock gate
// ============================================================================

// The Liberty view describes this cell by a state table, which the Liberty
// readers of the simulators skip, so the latch and gate are written out here.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
