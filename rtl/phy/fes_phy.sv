// ============================================================================
// fes_phy.sv : PHY instance partition of the group shim
// ============================================================================

module fes_phy
  import fes_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [PHY_SCAN_CHAINS-1:0]  scan_in,
  output logic [PHY_SCAN_CHAINS-1:0]  scan_out,
  input  logic [131:0]                phy_rx_data,
  input  logic [1:0]                  phy_rx_valid,
  output logic [131:0]                phy_tx_data,
  output logic [1:0]                  phy_tx_valid,
  output logic [RX_BUS_W-1:0]         bus_rx,
  input  logic [TX_BUS_W-1:0]         bus_tx,
  input  logic                        ft_enable,
  input  logic [RX_BUS_W-1:0]         ft_rx_in,
  output logic [RX_BUS_W-1:0]         ft_rx_out,
  input  logic [TX_BUS_W-1:0]         ft_tx_in,
  output logic [TX_BUS_W-1:0]         ft_tx_out,
  input  logic [ROUNDS_W-1:0]         cfg_rounds,
  input  logic                        dsk_arm,
  input  logic                        dsk_rd,
  output logic                        dsk_locked,
  output logic [4:0]                  dsk_frame,
  output logic                        dsk_writing,
  output logic                        dsk_cbit0,
  output logic                        dsk_cbit,
  output logic [DSK_FILL_W-1:0]       dsk_fill,
  output logic                        dsk_overflow,
  output logic                        dsk_rd_mfs,
  input  logic                        oh_tx_cr,
  input  logic                        oh_tx_ca,
  output logic                        oh_rx_valid,
  output logic                        oh_rx_c,
  output logic                        oh_rx_cr,
  output logic                        oh_rx_ca,
  input  logic                        reg_req,
  input  logic                        reg_write,
  input  logic [REG_ADDR_W-1:0]       reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic                        reg_err,
  output logic [31:0]                 reg_rdata
);

  localparam int WORD_W = BLOCK_W + 2;

  // Chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Reset tree
  // --------------------------------------------------------------------------
  // The reset is registered at the pin and again for each region, so it
  // never crosses the partition in one cycle. The register file has four
  // regions and the read side of the deskew buffer two, by flop and gate count.
  logic pin_rst_n;

  fes_reset_stage u_reset_pin (
    .clk            (clk),
    .upstream_rst_n (rst_n),
    .rst_n          (pin_rst_n)
  );

  // Region stages
  logic rx_align_rst_n;
  logic rx_overhead_rst_n;
  logic dsk_write_rst_n;
  logic dsk_buffer_rst_n;
  logic dsk_read_rst_n;
  logic staging_rst_n;
  logic tx_overhead_rst_n;
  logic feedthrough_rst_n;
  logic regs_rst_n;
  logic tx_a_rst_n;
  logic tx_b_rst_n;
  logic rx_table_rst_n;

  fes_reset_stage u_reset_rx_align (
    .clk            (clk),
    .upstream_rst_n (pin_rst_n),
    .rst_n          (rx_align_rst_n)
  );

  fes_reset_stage u_reset_rx_overhead (
    .clk            (clk),
    .upstream_rst_n (pin_rst_n),
    .rst_n          (rx_overhead_rst_n)
  );

  fes_reset_stage u_reset_dsk_write (
    .clk            (clk),
    .upstream_rst_n (pin_rst_n),
    .rst_n          (dsk_write_rst_n)
  );

  fes_reset_stage u_reset_dsk_buffer (
    .clk            (clk),
    .upstream_rst_n (pin_rst_n),
    .rst_n          (dsk_buffer_rst_n)
  );

  fes_reset_stage u_reset_dsk_read (
    .clk            (clk),
    .upstream_rst_n (pin_rst_n),
    .rst_n          (dsk_read_rst_n)
  );

  fes_reset_stage u_reset_staging (
    .clk            (clk),
    .upstream_rst_n (pin_rst_n),
    .rst_n          (staging_rst_n)
  );

  fes_reset_stage u_reset_tx_overhead (
    .clk            (clk),
    .upstream_rst_n (pin_rst_n),
    .rst_n          (tx_overhead_rst_n)
  );

  fes_reset_stage u_reset_feedthrough (
    .clk            (clk),
    .upstream_rst_n (pin_rst_n),
    .rst_n          (feedthrough_rst_n)
  );

  fes_reset_stage u_reset_regs (
    .clk            (clk),
    .upstream_rst_n (pin_rst_n),
    .rst_n          (regs_rst_n)
  );

  fes_reset_stage u_reset_tx_a (
    .clk            (clk),
    .upstream_rst_n (pin_rst_n),
    .rst_n          (tx_a_rst_n)
  );

  fes_reset_stage u_reset_tx_b (
    .clk            (clk),
    .upstream_rst_n (pin_rst_n),
    .rst_n          (tx_b_rst_n)
  );

  fes_reset_stage u_reset_rx_table (
    .clk            (clk),
    .upstream_rst_n (pin_rst_n),
    .rst_n          (rx_table_rst_n)
  );

  // --------------------------------------------------------------------------
  // Receive alignment
  // --------------------------------------------------------------------------
  logic [2*BLOCK_W-1:0] align_data;
  logic [1:0]           align_data_valid;
  logic [1:0]           align_block0;
  logic [1:0]           align_block1;
  logic                 align_locked;
  logic                 align_lost;

  fes_phy_rx_align u_rx_align (
    .clk              (clk),
    .rst_n            (rx_align_rst_n),
    .phy_rx_data      (phy_rx_data),
    .phy_rx_valid     (phy_rx_valid),
    .cfg_rounds       (cfg_rounds),
    .align_data       (align_data),
    .align_data_valid (align_data_valid),
    .align_block0     (align_block0),
    .align_block1     (align_block1),
    .align_locked     (align_locked),
    .align_lost       (align_lost)
  );

  // --------------------------------------------------------------------------
  // Receive overhead
  // --------------------------------------------------------------------------
  logic [2*BLOCK_W-1:0] stream_data;
  logic [1:0]           stream_valid;
  logic [1:0]           stream_mfs;
  logic                 stream_cbit;
  logic [7:0]           rx_phy_number;
  logic [19:0]          rx_group_number;
  logic                 crc_error;
  logic                 rx_cal_write;
  logic [4:0]           rx_cal_index;
  logic [7:0]           rx_cal_a;
  logic [7:0]           rx_cal_b;
  logic                 oh_rx_rpf;

  fes_phy_rx_overhead u_rx_overhead (
    .clk              (clk),
    .rst_n            (rx_overhead_rst_n),
    .scan_en          (scan_en),
    .align_data       (align_data),
    .align_data_valid (align_data_valid),
    .align_block0     (align_block0),
    .align_block1     (align_block1),
    .align_locked     (align_locked),
    .align_lost       (align_lost),
    .stream_data      (stream_data),
    .stream_valid     (stream_valid),
    .stream_mfs       (stream_mfs),
    .stream_cbit      (stream_cbit),
    .mf_locked        (dsk_locked),
    .frame            (dsk_frame),
    .oh_rx_valid      (oh_rx_valid),
    .oh_rx_c          (oh_rx_c),
    .oh_rx_cr         (oh_rx_cr),
    .oh_rx_ca         (oh_rx_ca),
    .oh_rx_rpf        (oh_rx_rpf),
    .rx_phy_number    (rx_phy_number),
    .rx_group_number  (rx_group_number),
    .crc_error        (crc_error),
    .cal_write        (rx_cal_write),
    .cal_index        (rx_cal_index),
    .cal_a            (rx_cal_a),
    .cal_b            (rx_cal_b)
  );

  // --------------------------------------------------------------------------
  // Deskew buffer
  // --------------------------------------------------------------------------
  logic                     phase;
  logic                     arm;
  logic                     strobe;
  logic [3:0]               write_valid;
  logic [3:0][7:0]          write_row;
  logic [3:0][WORD_W-1:0]   write_word;
  logic                     row_done;
  logic                     fetch;
  logic [7:0]               read_row;
  logic [3:0][WORD_W-1:0]   read_word;

  fes_phy_dsk_write u_dsk_write (
    .clk          (clk),
    .rst_n        (dsk_write_rst_n),
    .phase        (phase),
    .dsk_arm      (dsk_arm),
    .arm          (arm),
    .stream_data  (stream_data),
    .stream_valid (stream_valid),
    .stream_mfs   (stream_mfs),
    .stream_cbit  (stream_cbit),
    .strobe       (strobe),
    .write_valid  (write_valid),
    .write_row    (write_row),
    .write_word   (write_word),
    .row_done     (row_done),
    .dsk_writing  (dsk_writing),
    .dsk_cbit0    (dsk_cbit0),
    .dsk_cbit     (dsk_cbit),
    .dsk_fill     (dsk_fill),
    .dsk_overflow (dsk_overflow)
  );

  fes_phy_dsk_buffer u_dsk_buffer (
    .clk         (clk),
    .rst_n       (dsk_buffer_rst_n),
    .phase       (phase),
    .write_valid (write_valid),
    .write_row   (write_row),
    .write_word  (write_word),
    .fetch       (fetch),
    .read_row    (read_row),
    .read_word   (read_word)
  );

  fes_phy_dsk_read u_dsk_read (
    .clk           (clk),
    .rst_n         (dsk_read_rst_n),
    .staging_rst_n (staging_rst_n),
    .phase         (phase),
    .arm           (arm),
    .row_done      (row_done),
    .dsk_rd        (dsk_rd),
    .strobe        (strobe),
    .fetch         (fetch),
    .read_row      (read_row),
    .read_word     (read_word),
    .bus_rx        (bus_rx),
    .dsk_rd_mfs    (dsk_rd_mfs)
  );

  // --------------------------------------------------------------------------
  // Transmit overhead
  // --------------------------------------------------------------------------
  logic [7:0]                phy_number;
  logic [19:0]               group_number;
  logic [PHY_SLOTS-1:0][7:0] tx_cal_a;
  logic [PHY_SLOTS-1:0][7:0] tx_cal_b;

  fes_phy_tx_overhead u_tx_overhead (
    .clk          (clk),
    .rst_n        (tx_overhead_rst_n),
    .scan_en      (scan_en),
    .bus_tx       (bus_tx),
    .oh_tx_cr     (oh_tx_cr),
    .oh_tx_ca     (oh_tx_ca),
    .rx_mf_locked (dsk_locked),
    .phy_number   (phy_number),
    .group_number (group_number),
    .tx_cal_a     (tx_cal_a),
    .tx_cal_b     (tx_cal_b),
    .phy_tx_data  (phy_tx_data),
    .phy_tx_valid (phy_tx_valid)
  );

  // --------------------------------------------------------------------------
  // Feedthrough stations
  // --------------------------------------------------------------------------
  fes_phy_feedthrough u_feedthrough (
    .clk       (clk),
    .rst_n     (feedthrough_rst_n),
    .scan_en   (scan_en),
    .ft_enable (ft_enable),
    .ft_rx_in  (ft_rx_in),
    .ft_rx_out (ft_rx_out),
    .ft_tx_in  (ft_tx_in),
    .ft_tx_out (ft_tx_out)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  fes_phy_regs u_regs (
    .clk             (clk),
    .rst_n           (regs_rst_n),
    .tx_a_rst_n      (tx_a_rst_n),
    .tx_b_rst_n      (tx_b_rst_n),
    .rx_table_rst_n  (rx_table_rst_n),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_err         (reg_err),
    .reg_rdata       (reg_rdata),
    .frame_locked    (align_locked),
    .mf_locked       (dsk_locked),
    .frame           (dsk_frame),
    .dsk_writing     (dsk_writing),
    .dsk_overflow    (dsk_overflow),
    .oh_rx_valid     (oh_rx_valid),
    .oh_rx_c         (oh_rx_c),
    .oh_rx_cr        (oh_rx_cr),
    .oh_rx_ca        (oh_rx_ca),
    .oh_rx_rpf       (oh_rx_rpf),
    .rx_phy_number   (rx_phy_number),
    .rx_group_number (rx_group_number),
    .crc_error       (crc_error),
    .lock_lost       (align_lost),
    .rx_cal_write    (rx_cal_write),
    .rx_cal_index    (rx_cal_index),
    .rx_cal_a        (rx_cal_a),
    .rx_cal_b        (rx_cal_b),
    .phy_number      (phy_number),
    .group_number    (group_number),
    .tx_cal_a        (tx_cal_a),
    .tx_cal_b        (tx_cal_b)
  );

endmodule
