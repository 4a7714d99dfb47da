// ============================================================================
// fes_top_station.sv : one pipeline register stage
// ============================================================================

module fes_top_station #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Keep every copy, because stations with the same input serve different
  // partitions and must not be merged by synthesis.
  (* keep *)
  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
