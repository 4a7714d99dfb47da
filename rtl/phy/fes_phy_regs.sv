// ============================================================================
// fes_phy_regs.sv : register slave, counters and calendar tables
// ============================================================================

module fes_phy_regs
  import fes_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      tx_a_rst_n,
  input  logic                      tx_b_rst_n,
  input  logic                      rx_table_rst_n,
  input  logic                      scan_en,
  input  logic                      reg_req,
  input  logic                      reg_write,
  input  logic [REG_ADDR_W-1:0]     reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ack,
  output logic                      reg_err,
  output logic [31:0]               reg_rdata,
  input  logic                      frame_locked,
  input  logic                      mf_locked,
  input  logic [4:0]                frame,
  input  logic                      dsk_writing,
  input  logic                      dsk_overflow,
  input  logic                      oh_rx_valid,
  input  logic                      oh_rx_c,
  input  logic                      oh_rx_cr,
  input  logic                      oh_rx_ca,
  input  logic                      oh_rx_rpf,
  input  logic [7:0]                rx_phy_number,
  input  logic [19:0]               rx_group_number,
  input  logic                      crc_error,
  input  logic                      lock_lost,
  input  logic                      rx_cal_write,
  input  logic [4:0]                rx_cal_index,
  input  logic [7:0]                rx_cal_a,
  input  logic [7:0]                rx_cal_b,
  output logic [7:0]                phy_number,
  output logic [19:0]               group_number,
  output logic [PHY_SLOTS-1:0][7:0] tx_cal_a,
  output logic [PHY_SLOTS-1:0][7:0] tx_cal_b
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [REG_ADDR_W-1:0] ADDR_PHY_STATUS   = 10'h000;
  localparam logic [REG_ADDR_W-1:0] ADDR_PHY_NUMBER   = 10'h001;
  localparam logic [REG_ADDR_W-1:0] ADDR_GROUP_NUMBER = 10'h002;
  localparam logic [REG_ADDR_W-1:0] ADDR_PHY_REVISION = 10'h003;
  localparam logic [REG_ADDR_W-1:0] ADDR_CRC_ERRORS   = 10'h004;
  localparam logic [REG_ADDR_W-1:0] ADDR_LOCK_LOSSES  = 10'h005;
  localparam logic [REG_ADDR_W-1:0] ADDR_RX_OVERHEAD  = 10'h006;
  localparam logic [REG_ADDR_W-1:0] ADDR_RX_GROUP     = 10'h007;

  localparam logic [4:0] TABLE_TX_CAL_A = 5'h01;
  localparam logic [4:0] TABLE_TX_CAL_B = 5'h02;
  localparam logic [4:0] TABLE_RX_CAL_A = 5'h03;
  localparam logic [4:0] TABLE_RX_CAL_B = 5'h04;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  logic                  request;
  logic                  write;
  logic [REG_ADDR_W-1:0] address;
  logic [19:0]           wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      write   <= 1'b0;
      address <= '0;
      wdata   <= '0;
    end else begin
      request <= reg_req;
      write   <= reg_write;
      address <= reg_addr;
      wdata   <= reg_wdata[19:0];
    end
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------
  logic [4:0] table_select;
  logic [4:0] entry;
  logic       entry_valid;
  logic       hit_tx_cal_a;
  logic       hit_tx_cal_b;
  logic       hit_rx_cal;
  logic       read_only;
  logic       writable;
  logic       refused;
  logic       write_hit;

  assign table_select = address[9:5];
  assign entry        = address[4:0];
  assign entry_valid  = entry < 5'(PHY_SLOTS);
  assign hit_tx_cal_a = entry_valid && table_select == TABLE_TX_CAL_A;
  assign hit_tx_cal_b = entry_valid && table_select == TABLE_TX_CAL_B;
  assign hit_rx_cal   = entry_valid && (table_select == TABLE_RX_CAL_A || table_select == TABLE_RX_CAL_B);

  assign read_only = address == ADDR_PHY_STATUS || address == ADDR_PHY_REVISION
                  || address == ADDR_RX_OVERHEAD || address == ADDR_RX_GROUP || hit_rx_cal;
  assign writable  = address == ADDR_PHY_NUMBER || address == ADDR_GROUP_NUMBER
                  || address == ADDR_CRC_ERRORS || address == ADDR_LOCK_LOSSES
                  || hit_tx_cal_a || hit_tx_cal_b;
  assign refused   = !(read_only || writable) || (write && read_only);
  assign write_hit = request && write && !refused;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  logic phy_number_clk;
  logic group_number_clk;

  fes_clkgate u_phy_number_gate (
    .clk         (clk),
    .enable      ((write_hit && address == ADDR_PHY_NUMBER) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (phy_number_clk)
  );

  always_ff @(posedge phy_number_clk) begin
    if (!rst_n) begin
      phy_number <= '0;
    end else begin
      phy_number <= wdata[7:0];
    end
  end

  fes_clkgate u_group_number_gate (
    .clk         (clk),
    .enable      ((write_hit && address == ADDR_GROUP_NUMBER) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (group_number_clk)
  );

  always_ff @(posedge group_number_clk) begin
    if (!rst_n) begin
      group_number <= '0;
    end else begin
      group_number <= wdata[19:0];
    end
  end

  // --------------------------------------------------------------------------
  // Error counters
  // --------------------------------------------------------------------------
  logic [31:0] crc_errors;
  logic [31:0] lock_losses;

  fes_phy_event_counter u_crc_errors (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .event_pulse (crc_error),
    .clear       (write_hit && address == ADDR_CRC_ERRORS),
    .count       (crc_errors)
  );

  fes_phy_event_counter u_lock_losses (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .event_pulse (lock_lost),
    .clear       (write_hit && address == ADDR_LOCK_LOSSES),
    .count       (lock_losses)
  );

  // --------------------------------------------------------------------------
  // Calendar tables
  // --------------------------------------------------------------------------
  logic [PHY_SLOTS-1:0][7:0] rx_cal_a_table;
  logic [PHY_SLOTS-1:0][7:0] rx_cal_b_table;

  for (genvar slot = 0; slot < PHY_SLOTS; slot++) begin : g_slot
    logic       tx_a_clk;
    logic       tx_b_clk;
    logic       rx_clk;
    logic [7:0] tx_a_entry;
    logic [7:0] tx_b_entry;
    logic [7:0] rx_a_entry;
    logic [7:0] rx_b_entry;

    fes_clkgate u_tx_a_gate (
      .clk         (clk),
      .enable      ((write_hit && hit_tx_cal_a && entry == 5'(slot)) || !tx_a_rst_n),
      .test_enable (scan_en),
      .gated_clk   (tx_a_clk)
    );

    always_ff @(posedge tx_a_clk) begin
      if (!tx_a_rst_n) begin
        tx_a_entry <= '0;
      end else begin
        tx_a_entry <= wdata[7:0];
      end
    end

    assign tx_cal_a[slot] = tx_a_entry;

    fes_clkgate u_tx_b_gate (
      .clk         (clk),
      .enable      ((write_hit && hit_tx_cal_b && entry == 5'(slot)) || !tx_b_rst_n),
      .test_enable (scan_en),
      .gated_clk   (tx_b_clk)
    );

    always_ff @(posedge tx_b_clk) begin
      if (!tx_b_rst_n) begin
        tx_b_entry <= '0;
      end else begin
        tx_b_entry <= wdata[7:0];
      end
    end

    assign tx_cal_b[slot] = tx_b_entry;

    fes_clkgate u_rx_gate (
      .clk         (clk),
      .enable      ((rx_cal_write && rx_cal_index == 5'(slot)) || !rx_table_rst_n),
      .test_enable (scan_en),
      .gated_clk   (rx_clk)
    );

    always_ff @(posedge rx_clk) begin
      if (!rx_table_rst_n) begin
        rx_a_entry <= '0;
        rx_b_entry <= '0;
      end else begin
        rx_a_entry <= rx_cal_a;
        rx_b_entry <= rx_cal_b;
      end
    end

    assign rx_cal_a_table[slot] = rx_a_entry;
    assign rx_cal_b_table[slot] = rx_b_entry;
  end

  // --------------------------------------------------------------------------
  // Metal revision field
  // --------------------------------------------------------------------------
  logic [3:0] phy_revision;

  fes_revision u_revision (
    .revision (phy_revision)
  );

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  logic [7:0]  table_value;
  logic [31:0] read_value;

  always_comb begin
    table_value = '0;
    for (int slot = 0; slot < PHY_SLOTS; slot++) begin
      if (entry == 5'(slot)) begin
        case (table_select)
          TABLE_TX_CAL_A: table_value = tx_cal_a[slot];
          TABLE_TX_CAL_B: table_value = tx_cal_b[slot];
          TABLE_RX_CAL_A: table_value = rx_cal_a_table[slot];
          TABLE_RX_CAL_B: table_value = rx_cal_b_table[slot];
          default:        table_value = '0;
        endcase
      end
    end
  end

  always_comb begin
    case (address)
      ADDR_PHY_STATUS:   read_value = {22'h0, oh_rx_valid, dsk_overflow, dsk_writing, frame, mf_locked, frame_locked};
      ADDR_PHY_NUMBER:   read_value = {24'h0, phy_number};
      ADDR_GROUP_NUMBER: read_value = {12'h0, group_number};
      ADDR_PHY_REVISION: read_value = {28'h0, phy_revision};
      ADDR_CRC_ERRORS:   read_value = crc_errors;
      ADDR_LOCK_LOSSES:  read_value = lock_losses;
      ADDR_RX_OVERHEAD:  read_value = {16'h0, rx_phy_number, 4'h0, oh_rx_rpf, oh_rx_ca, oh_rx_cr, oh_rx_c};
      ADDR_RX_GROUP:     read_value = {12'h0, rx_group_number};
      default:           read_value = {24'h0, table_value};
    endcase
  end

  // --------------------------------------------------------------------------
  // Response, two cycles after the request
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= request;
      reg_err   <= request && refused;
      reg_rdata <= (request && !write && !refused) ? read_value : '0;
    end
  end

endmodule
