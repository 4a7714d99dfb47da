// ============================================================================
// fes_phy_crc16.sv : registered CRC-16 of an overhead block
// ============================================================================

module fes_phy_crc16
  import fes_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [65:2] block,
  output logic [15:0] crc
);

  // Block bit 2 enters first. The CRC is linear with a zero start, so each
  // result bit is written as the parity of a fixed set of block bits, which
  // synthesis builds as a balanced tree instead of a 64-stage chain.
  function automatic logic [16*64-1:0] crc16_masks();
    logic [16*64-1:0]  masks;
    logic [15:0]       value;
    logic              feedback;
    masks = '0;
    for (int source = 2; source <= 65; source++) begin
      value = '0;
      for (int n = 2; n <= 65; n++) begin
        feedback = value[15] ^ (n == source);
        value    = {value[14:0], 1'b0} ^ (feedback ? CRC_POLY : 16'h0000);
      end
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        masks[bit_index*64 + source - 2] = value[bit_index];
      end
    end
    return masks;
  endfunction

  localparam logic [16*64-1:0] CRC_MASKS = crc16_masks();

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc <= '0;
    end else begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        crc[bit_index] <= ^(block & CRC_MASKS[bit_index*64 +: 64]);
      end
    end
  end

endmodule
