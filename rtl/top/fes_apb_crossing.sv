// ============================================================================
// fes_apb_crossing.sv : core side of the APB request handshake
// ============================================================================

module fes_apb_crossing (
  input  logic clk,
  input  logic rst_n,
  input  logic req,
  output logic ack,
  output logic access,
  input  logic done
);

  logic req_sync;
  logic busy;

  fes_sync #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // --------------------------------------------------------------------------
  // Four-phase handshake
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
      busy   <= 1'b0;
      ack    <= 1'b0;
    end else begin
      access <= req_sync && !ack && !busy;

      if (req_sync && !ack && !busy) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end

      if (busy && done) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

endmodule
