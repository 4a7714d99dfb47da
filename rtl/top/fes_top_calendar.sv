// ============================================================================
// fes_top_calendar.sv : one 80-slot calendar table
// ============================================================================

module fes_top_calendar
  import fes_pkg::*;
#(
  parameter int ENTRY_W = CLIENT_W + 1
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           write,
  input  logic [6:0]                     write_slot,
  input  logic [ENTRY_W-1:0]             write_entry,
  output logic [NUM_SLOTS*ENTRY_W-1:0]   entries
);

  logic gated_clk;

  // The gate stays open during reset so that the synchronous reset reaches
  // every entry.
  fes_clkgate u_gate (
    .clk         (clk),
    .enable      (write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      entries <= '0;
    end else begin
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        if (write && write_slot == 7'(slot)) begin
          entries[slot*ENTRY_W +: ENTRY_W] <= write_entry;
        end
      end
    end
  end

endmodule
