// ============================================================================
// fes_phy_rx_overhead.sv : multiframe lock, CRC check and overhead fields
// ============================================================================

module fes_phy_rx_overhead
  import fes_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [2*BLOCK_W-1:0]  align_data,
  input  logic [1:0]            align_data_valid,
  input  logic [1:0]            align_block0,
  input  logic [1:0]            align_block1,
  input  logic                  align_locked,
  input  logic                  align_lost,
  output logic [2*BLOCK_W-1:0]  stream_data,
  output logic [1:0]            stream_valid,
  output logic [1:0]            stream_mfs,
  output logic                  stream_cbit,
  output logic                  mf_locked,
  output logic [4:0]            frame,
  output logic                  oh_rx_valid,
  output logic                  oh_rx_c,
  output logic                  oh_rx_cr,
  output logic                  oh_rx_ca,
  output logic                  oh_rx_rpf,
  output logic [7:0]            rx_phy_number,
  output logic [19:0]           rx_group_number,
  output logic                  crc_error,
  output logic                  cal_write,
  output logic [4:0]            cal_index,
  output logic [7:0]            cal_a,
  output logic [7:0]            cal_b
);

  // --------------------------------------------------------------------------
  // Overhead blocks of this word
  // --------------------------------------------------------------------------
  logic         block0_seen;
  logic [65:2]  block0;
  logic         block1_seen;
  logic [15:0]  block1_crc;

  assign block0_seen = |align_block0;
  assign block0      = align_block0[1] ? align_data[BLOCK_W+65 : BLOCK_W+2] : align_data[65:2];
  assign block1_seen = |align_block1;
  assign block1_crc  = align_block1[1] ? align_data[BLOCK_W+25 : BLOCK_W+10] : align_data[25:10];

  // --------------------------------------------------------------------------
  // Multiframe lock
  // --------------------------------------------------------------------------
  // An OMF change against the previous block 0 starts a candidate with frame
  // 0 (change to 0) or 16 (change to 1). The candidate counts at each block 0
  // and gives multiframe lock at the block 0 that completes 16 frames of the
  // expected OMF, which is the next change. A block 0 with another OMF ends
  // the candidate, and starts a new one if it is itself a change.
  //
  // In lock, mismatch_history holds the OMF mismatches of the last 16 block
  // 0s, bit 0 the most recent. A mismatch loses the lock when the block 0
  // before it, or the one 16 frames before it, also had one. The history is
  // all ones when lock is given, so one mismatch in the 16 frames after lock,
  // up to and including the next frame 0 or 16, loses it. A lock one frame
  // off sees a mismatch at every OMF change of the stream, 16 frames apart,
  // and is lost; a lock that is right survives a single error once those 16
  // frames have passed.
  //
  // After a loss of frame lock, and after a loss of multiframe lock, the
  // next block 0 gives the reference again, so the OMF of the losing block 0
  // is not compared.
  logic       omf;
  logic       omf_last;
  logic       omf_seen;
  logic       mismatch;
  logic [15:0] mismatch_history;
  logic       candidate;
  logic [4:0] candidate_frame;
  logic [4:0] frame_step;
  logic [4:0] candidate_step;
  logic       mf_locked_next;
  logic [4:0] frame_next;
  logic [15:0] mismatch_history_next;
  logic       candidate_next;
  logic [4:0] candidate_frame_next;
  logic       mf_lost;
  logic       frame_zero;

  assign omf            = block0[11];
  assign mismatch       = omf != frame_step[4];
  assign frame_step     = frame + 5'd1;
  assign candidate_step = candidate_frame + 5'd1;

  always_comb begin
    mf_locked_next       = mf_locked;
    frame_next           = frame;
    mismatch_history_next = mismatch_history;
    candidate_next       = candidate;
    candidate_frame_next = candidate_frame;
    mf_lost              = 1'b0;
    if (align_lost) begin
      mf_locked_next       = 1'b0;
      frame_next           = '0;
      mismatch_history_next = '0;
      candidate_next       = 1'b0;
      candidate_frame_next = '0;
    end else if (block0_seen) begin
      if (mf_locked) begin
        if (mismatch && (mismatch_history[0] || mismatch_history[15])) begin
          mf_locked_next        = 1'b0;
          frame_next            = '0;
          mismatch_history_next = '0;
          mf_lost               = 1'b1;
        end else begin
          frame_next            = frame_step;
          mismatch_history_next = {mismatch_history[14:0], mismatch};
        end
      end else if (candidate && omf == candidate_step[4]) begin
        if (candidate_step[3:0] == 4'd0) begin
          mf_locked_next       = 1'b1;
          frame_next           = candidate_step;
          mismatch_history_next = '1;
          candidate_next       = 1'b0;
          candidate_frame_next = '0;
        end else begin
          candidate_frame_next = candidate_step;
        end
      end else if (omf_seen && omf != omf_last) begin
        candidate_next       = 1'b1;
        candidate_frame_next = omf ? 5'd16 : 5'd0;
      end else begin
        candidate_next       = 1'b0;
        candidate_frame_next = '0;
      end
    end
  end

  assign frame_zero = block0_seen && mf_locked_next && frame_next == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mf_locked       <= 1'b0;
      frame           <= '0;
      mismatch_history <= '0;
      candidate       <= 1'b0;
      candidate_frame <= '0;
      omf_last        <= 1'b0;
      omf_seen        <= 1'b0;
    end else begin
      mf_locked       <= mf_locked_next;
      frame           <= frame_next;
      mismatch_history <= mismatch_history_next;
      candidate       <= candidate_next;
      candidate_frame <= candidate_frame_next;
      if (align_lost || mf_lost) begin
        omf_seen <= 1'b0;
      end else if (block0_seen) begin
        omf_last <= omf;
        omf_seen <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Multiframe start flag
  // --------------------------------------------------------------------------
  // The flag waits for the first data block after block 0 of frame 0, which
  // can be the other half of the same word or a later word.
  logic pending;
  logic pending_c;
  logic pending_mid;
  logic pending_next;
  logic mfs0;
  logic mfs1;
  logic mfs_c;

  assign mfs0         = align_data_valid[0] && pending;
  assign pending_mid  = (pending && !align_data_valid[0]) || (align_block0[0] && frame_zero);
  assign mfs1         = align_data_valid[1] && pending_mid;
  assign pending_next = (pending_mid && !align_data_valid[1]) || (align_block0[1] && frame_zero);
  assign mfs_c        = (align_block0[0] && frame_zero) ? block0[10] : pending_c;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending   <= 1'b0;
      pending_c <= 1'b0;
    end else begin
      pending <= pending_next && !align_lost;
      if (frame_zero) begin
        pending_c <= block0[10];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_data  <= '0;
      stream_valid <= '0;
      stream_mfs   <= '0;
      stream_cbit  <= 1'b0;
    end else begin
      stream_data  <= align_data;
      stream_valid <= align_data_valid;
      stream_mfs   <= {mfs1, mfs0};
      stream_cbit  <= (mfs0 || mfs1) && mfs_c;
    end
  end

  // --------------------------------------------------------------------------
  // Block 0 capture and CRC
  // --------------------------------------------------------------------------
  logic        block0_clk;
  logic [65:2] rx_block0;
  logic [15:0] rx_crc;

  fes_clkgate u_block0_gate (
    .clk         (clk),
    .enable      (block0_seen || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (block0_clk)
  );

  always_ff @(posedge block0_clk) begin
    if (!rst_n) begin
      rx_block0 <= '0;
    end else begin
      rx_block0 <= block0;
    end
  end

  fes_phy_crc16 u_crc (
    .clk   (clk),
    .rst_n (rst_n),
    .block (rx_block0),
    .crc   (rx_crc)
  );

  // --------------------------------------------------------------------------
  // Check at block 1
  // --------------------------------------------------------------------------
  logic take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take      <= 1'b0;
      crc_error <= 1'b0;
    end else begin
      take      <= block1_seen && block1_crc == rx_crc;
      crc_error <= block1_seen && block1_crc != rx_crc;
    end
  end

  // --------------------------------------------------------------------------
  // Fields of the last good frame
  // --------------------------------------------------------------------------
  logic fields_clk;

  fes_clkgate u_fields_gate (
    .clk         (clk),
    .enable      (take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    if (!rst_n) begin
      oh_rx_c         <= 1'b0;
      oh_rx_cr        <= 1'b0;
      oh_rx_ca        <= 1'b0;
      rx_phy_number   <= '0;
      rx_group_number <= '0;
    end else begin
      oh_rx_c         <= rx_block0[10];
      oh_rx_cr        <= rx_block0[13];
      oh_rx_ca        <= rx_block0[14];
      rx_phy_number   <= rx_block0[47:40];
      rx_group_number <= rx_block0[35:16];
    end
  end

  // Remote PHY fault of the last good frame, taken with C, CR
  // and CA, on the free-running clock with a hold for the other cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oh_rx_rpf <= 1'b0;
    end else if (take) begin
      oh_rx_rpf <= rx_block0[12];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oh_rx_valid <= 1'b0;
    end else if (!align_locked) begin
      oh_rx_valid <= 1'b0;
    end else if (take) begin
      oh_rx_valid <= 1'b1;
    end
  end

  // Received calendar entries
  assign cal_write = take && mf_locked && frame < 5'(PHY_SLOTS);
  assign cal_index = frame;
  assign cal_a     = rx_block0[55:48];
  assign cal_b     = rx_block0[63:56];

endmodule
