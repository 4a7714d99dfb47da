// ============================================================================
// fes_phy_tx_overhead.sv : transmit overhead insertion and PHY port
// ============================================================================

module fes_phy_tx_overhead
  import fes_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [TX_BUS_W-1:0]       bus_tx,
  input  logic                      oh_tx_cr,
  input  logic                      oh_tx_ca,
  input  logic                      rx_mf_locked,
  input  logic [7:0]                phy_number,
  input  logic [19:0]               group_number,
  input  logic [PHY_SLOTS-1:0][7:0] tx_cal_a,
  input  logic [PHY_SLOTS-1:0][7:0] tx_cal_b,
  output logic [2*BLOCK_W-1:0]      phy_tx_data,
  output logic [1:0]                phy_tx_valid
);

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  logic [TX_BUS_W-1:0] tx_word;
  logic                cr;
  logic                ca;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_word <= '0;
      cr      <= 1'b0;
      ca      <= 1'b0;
    end else begin
      tx_word <= bus_tx;
      cr      <= oh_tx_cr;
      ca      <= oh_tx_ca;
    end
  end

  // --------------------------------------------------------------------------
  // Hole count
  // --------------------------------------------------------------------------
  // The counters hold the index and frame of the next hole. They start at 0
  // from reset, as if a multiframe start had been seen then.
  logic [1:0] hole;
  logic       hole_seen;
  logic       restart;
  logic [2:0] next_index;
  logic [4:0] next_frame;
  logic       multiframe_c;
  logic [2:0] index;
  logic [4:0] frame;
  logic       cbit;

  assign hole      = tx_word[TX_HOLE_LSB +: 2];
  assign hole_seen = |hole;
  assign restart   = hole_seen && tx_word[TX_MFS_BIT];
  assign index     = restart ? '0 : next_index;
  assign frame     = restart ? '0 : next_frame;
  assign cbit      = restart ? tx_word[TX_CBIT_BIT] : multiframe_c;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_index   <= '0;
      next_frame   <= '0;
      multiframe_c <= 1'b0;
    end else if (hole_seen) begin
      {next_frame, next_index} <= {frame, index} + 8'd1;
      multiframe_c             <= cbit;
    end
  end

  // --------------------------------------------------------------------------
  // Overhead block
  // --------------------------------------------------------------------------
  logic [7:0]         entry_a;
  logic [7:0]         entry_b;
  logic [15:0]        tx_crc;
  logic [BLOCK_W-1:0] block_next;
  logic [BLOCK_W-1:0] overhead_block;
  logic               overhead_clk;
  logic               rpf;

  // Remote PHY fault: 1 while this instance's own receive side
  // is out of multiframe lock as block 0 is formed. It stays in the held
  // block 0, so that the CRC of block 1 covers the bit that was sent.
  assign rpf = !rx_mf_locked;

  always_comb begin
    entry_a = '0;
    entry_b = '0;
    for (int slot = 0; slot < PHY_SLOTS; slot++) begin
      if (frame == 5'(slot)) begin
        entry_a = tx_cal_a[slot];
        entry_b = tx_cal_b[slot];
      end
    end
  end

  always_comb begin
    case (index)
      3'd0:    block_next = {2'b00, entry_b, entry_a, phy_number, OCODE_FRAME, group_number,
                             1'b0, ca, cr, rpf, frame[4], cbit, TYPE_ORDERED, SYNC_CONTROL};
      3'd1:    block_next = {26'h0, OCODE_OTHER, 10'h0, tx_crc, TYPE_ORDERED, SYNC_CONTROL};
      default: block_next = {26'h0, OCODE_OTHER, 26'h0, TYPE_ORDERED, SYNC_CONTROL};
    endcase
  end

  fes_clkgate u_overhead_gate (
    .clk         (clk),
    .enable      (hole_seen || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (overhead_clk)
  );

  always_ff @(posedge overhead_clk) begin
    if (!rst_n) begin
      overhead_block <= '0;
    end else begin
      overhead_block <= block_next;
    end
  end

  // Block 1 comes at least ten cycles after block 0, long after the CRC of
  // the held block 0 has settled.
  fes_phy_crc16 u_crc (
    .clk   (clk),
    .rst_n (rst_n),
    .block (overhead_block[65:2]),
    .crc   (tx_crc)
  );

  // --------------------------------------------------------------------------
  // Hole fill and PHY port register
  // --------------------------------------------------------------------------
  logic [2*BLOCK_W-1:0] stage_data;
  logic [1:0]           stage_valid;
  logic [1:0]           stage_hole;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_data  <= '0;
      stage_valid <= '0;
      stage_hole  <= '0;
    end else begin
      stage_data  <= tx_word[TX_DATA_LSB +: 2*BLOCK_W];
      stage_valid <= tx_word[TX_VALID_LSB +: 2];
      stage_hole  <= hole;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_tx_data  <= '0;
      phy_tx_valid <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        phy_tx_data[half*BLOCK_W +: BLOCK_W] <= stage_hole[half] ? overhead_block
                                                                 : stage_data[half*BLOCK_W +: BLOCK_W];
      end
      phy_tx_valid <= stage_valid;
    end
  end

endmodule
