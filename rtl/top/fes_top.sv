// ============================================================================
// fes_top.sv : FlexE group shim, top level
// ============================================================================

module fes_top
  import fes_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         apb_clk,
  input  logic                         apb_rst_n,
  input  logic                         apb_psel,
  input  logic                         apb_penable,
  input  logic                         apb_pwrite,
  input  logic [15:0]                  apb_paddr,
  input  logic [31:0]                  apb_pwdata,
  output logic [31:0]                  apb_prdata,
  output logic                         apb_pready,
  output logic                         apb_pslverr,
  input  logic                         scan_en,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out,
  input  logic [131:0]                 phy0_rx_data,
  input  logic [1:0]                   phy0_rx_valid,
  output logic [131:0]                 phy0_tx_data,
  output logic [1:0]                   phy0_tx_valid,
  input  logic [131:0]                 phy1_rx_data,
  input  logic [1:0]                   phy1_rx_valid,
  output logic [131:0]                 phy1_tx_data,
  output logic [1:0]                   phy1_tx_valid,
  input  logic [131:0]                 phy2_rx_data,
  input  logic [1:0]                   phy2_rx_valid,
  output logic [131:0]                 phy2_tx_data,
  output logic [1:0]                   phy2_tx_valid,
  input  logic [131:0]                 phy3_rx_data,
  input  logic [1:0]                   phy3_rx_valid,
  output logic [131:0]                 phy3_tx_data,
  output logic [1:0]                   phy3_tx_valid,
  output logic [NUM_LANES*BLOCK_W-1:0] cli_rx_data,
  output logic [NUM_LANES*CLIENT_W-1:0] cli_rx_client,
  output logic [NUM_LANES-1:0]         cli_rx_valid,
  input  logic [NUM_LANES*BLOCK_W-1:0] cli_tx_data,
  input  logic [NUM_LANES*CLIENT_W-1:0] cli_tx_client,
  input  logic [NUM_LANES-1:0]         cli_tx_valid,
  output logic [NUM_LANES-1:0]         cli_tx_ready,
  output logic [NUM_LANES*CLIENT_W-1:0] cli_tx_ready_client
);

  localparam int PARTITIONS = NUM_PHYS + 1;
  localparam int MAPPER     = NUM_PHYS;
  localparam int ENTRY_W    = CLIENT_W + 1;
  localparam int TOP_SCAN   = NUM_PHYS * PHY_SCAN_CHAINS + MAP_SCAN_CHAINS;

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Every partition and each group of the top's own flops gets its own
  // reset station, all one stage after the synchronizer.
  localparam int RESET_CONTROL   = PARTITIONS;
  localparam int RESET_CALENDAR  = PARTITIONS + 1;
  localparam int RESET_SEQUENCER = PARTITIONS + 5;
  localparam int RESET_DESKEW    = PARTITIONS + 6;
  localparam int RESET_COPIES    = PARTITIONS + 7;

  logic [RESET_COPIES-1:0] core_rst_n;
  logic                    apb_sync_rst_n;

  fes_top_reset #(
    .COPIES (RESET_COPIES)
  ) u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .core_rst_n     (core_rst_n),
    .apb_sync_rst_n (apb_sync_rst_n)
  );

  // The top's own units add a shared stage and a region stage after their
  // station, as the partitions do behind their rst_n pins, so every clk flop
  // of the design leaves reset in the same cycle.
  logic control_shared_rst_n;
  logic crossing_rst_n;
  logic regs_rst_n;
  logic switch_rst_n;
  logic sequencer_shared_rst_n;
  logic sequencer_rst_n;
  logic deskew_shared_rst_n;
  logic deskew_rst_n;

  fes_reset_stage u_reset_control_shared (
    .clk            (clk),
    .upstream_rst_n (core_rst_n[RESET_CONTROL]),
    .rst_n          (control_shared_rst_n)
  );

  fes_reset_stage u_reset_crossing (
    .clk            (clk),
    .upstream_rst_n (control_shared_rst_n),
    .rst_n          (crossing_rst_n)
  );

  fes_reset_stage u_reset_regs (
    .clk            (clk),
    .upstream_rst_n (control_shared_rst_n),
    .rst_n          (regs_rst_n)
  );

  fes_reset_stage u_reset_switch (
    .clk            (clk),
    .upstream_rst_n (control_shared_rst_n),
    .rst_n          (switch_rst_n)
  );

  fes_reset_stage u_reset_sequencer_shared (
    .clk            (clk),
    .upstream_rst_n (core_rst_n[RESET_SEQUENCER]),
    .rst_n          (sequencer_shared_rst_n)
  );

  fes_reset_stage u_reset_sequencer (
    .clk            (clk),
    .upstream_rst_n (sequencer_shared_rst_n),
    .rst_n          (sequencer_rst_n)
  );

  fes_reset_stage u_reset_deskew_shared (
    .clk            (clk),
    .upstream_rst_n (core_rst_n[RESET_DESKEW]),
    .rst_n          (deskew_shared_rst_n)
  );

  fes_reset_stage u_reset_deskew (
    .clk            (clk),
    .upstream_rst_n (deskew_shared_rst_n),
    .rst_n          (deskew_rst_n)
  );

  // ==========================================================================
  // APB slave and crossing
  // ==========================================================================
  logic        apb_req;
  logic        apb_req_write;
  logic [15:2] apb_req_addr;
  logic [31:0] apb_req_wdata;
  logic        core_ack;
  logic        core_access;
  logic        core_done;
  logic [31:0] core_rdata;
  logic        core_err;

  fes_apb_slave u_apb_slave (
    .apb_clk    (apb_clk),
    .rst_n      (apb_sync_rst_n),
    .psel       (apb_psel),
    .penable    (apb_penable),
    .pwrite     (apb_pwrite),
    .paddr      (apb_paddr),
    .pwdata     (apb_pwdata),
    .prdata     (apb_prdata),
    .pready     (apb_pready),
    .pslverr    (apb_pslverr),
    .core_rst_n (crossing_rst_n),
    .req        (apb_req),
    .req_write  (apb_req_write),
    .req_addr   (apb_req_addr),
    .req_wdata  (apb_req_wdata),
    .ack        (core_ack),
    .resp_rdata (core_rdata),
    .resp_err   (core_err)
  );

  fes_apb_crossing u_apb_crossing (
    .clk    (clk),
    .rst_n  (crossing_rst_n),
    .req    (apb_req),
    .ack    (core_ack),
    .access (core_access),
    .done   (core_done)
  );

  // ==========================================================================
  // Register master, configuration and calendars
  // ==========================================================================
  logic [PARTITIONS-1:0]         bus_req;
  logic                          bus_write;
  logic [REG_ADDR_W-1:0]         bus_addr;
  logic [31:0]                   bus_wdata;
  logic [PARTITIONS-1:0]         bus_ack;
  logic [PARTITIONS-1:0]         bus_err;
  logic [PARTITIONS*32-1:0]      bus_rdata;

  logic                          tx_enable;
  logic                          rx_enable;
  logic [ROUNDS_W-1:0]           rounds;
  logic [PACE_W-1:0]             pace_num;
  logic [PACE_W-1:0]             pace_den;

  logic [3:0]                    calendar_write;
  logic [6:0]                    calendar_slot;
  logic [ENTRY_W-1:0]            calendar_entry;
  logic [NUM_SLOTS*ENTRY_W-1:0]  calendar [4];

  logic                          tx_active;
  logic [2:0]                    tx_state;
  logic                          rx_active;
  logic                          far_cr_seen;
  logic                          ca_sent;
  logic                          answered;
  logic                          rx_boundary;
  logic                          tx_holdoff;
  logic                          cr_sent;
  logic                          tx_request;
  logic                          tx_cancel;
  logic                          rx_ready;

  logic [1:0]                    deskew_state;
  logic [15:0]                   rearm_count;
  logic                          alarm_overflow;
  logic                          alarm_mfs;
  logic                          alarm_lock;
  logic [NUM_PHYS-1:0]           alarm_cbit;
  logic [1:0]                    rx_calendar_busy;
  logic                          rx_select_pending;

  logic [NUM_PHYS-1:0]           locked;
  logic [NUM_PHYS-1:0]           frame_window;
  logic [NUM_PHYS-1:0]           writing;
  logic [NUM_PHYS-1:0]           cbit0;
  logic [NUM_PHYS-1:0]           cbit;
  logic [NUM_PHYS-1:0]           fill_ok;
  logic [NUM_PHYS-1:0]           overflow;
  logic [NUM_PHYS-1:0]           rd_mfs;
  logic [NUM_PHYS-1:0]           far_valid;
  logic [NUM_PHYS-1:0]           far_c;
  logic [NUM_PHYS-1:0]           far_cr;
  logic [NUM_PHYS-1:0]           far_ca;

  fes_top_regs u_regs (
    .clk               (clk),
    .rst_n             (regs_rst_n),
    .scan_en           (scan_en),
    .access            (core_access),
    .access_write      (apb_req_write),
    .access_addr       (apb_req_addr),
    .access_wdata      (apb_req_wdata),
    .done              (core_done),
    .done_rdata        (core_rdata),
    .done_err          (core_err),
    .bus_req           (bus_req),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_ack           (bus_ack),
    .bus_err           (bus_err),
    .bus_rdata         (bus_rdata),
    .tx_enable         (tx_enable),
    .rx_enable         (rx_enable),
    .rounds            (rounds),
    .pace_num          (pace_num),
    .pace_den          (pace_den),
    .calendar_write    (calendar_write),
    .calendar_slot     (calendar_slot),
    .calendar_entry    (calendar_entry),
    .tx_calendar_a     (calendar[0]),
    .tx_calendar_b     (calendar[1]),
    .rx_calendar_a     (calendar[2]),
    .rx_calendar_b     (calendar[3]),
    .rx_calendar_busy  (rx_calendar_busy),
    .rx_select_pending (rx_select_pending),
    .tx_active         (tx_active),
    .tx_state          (tx_state),
    .rx_active         (rx_active),
    .far_cr_seen       (far_cr_seen),
    .ca_sent           (ca_sent),
    .answered          (answered),
    .tx_holdoff        (tx_holdoff),
    .tx_request        (tx_request),
    .tx_cancel         (tx_cancel),
    .rx_ready          (rx_ready),
    .deskew_state      (deskew_state),
    .locked            (locked),
    .writing           (writing),
    .rearm_count       (rearm_count),
    .alarm_overflow    (alarm_overflow),
    .alarm_mfs         (alarm_mfs),
    .alarm_lock        (alarm_lock),
    .alarm_cbit        (alarm_cbit)
  );

  // Tables 0 to 3 are TX_CAL_A, TX_CAL_B, RX_CAL_A and RX_CAL_B.
  for (genvar index = 0; index < 4; index++) begin : g_calendar
    logic shared_rst_n;
    logic calendar_rst_n;

    fes_reset_stage u_reset_shared (
      .clk            (clk),
      .upstream_rst_n (core_rst_n[RESET_CALENDAR+index]),
      .rst_n          (shared_rst_n)
    );

    fes_reset_stage u_reset_calendar (
      .clk            (clk),
      .upstream_rst_n (shared_rst_n),
      .rst_n          (calendar_rst_n)
    );

    fes_top_calendar u_calendar (
      .clk         (clk),
      .rst_n       (calendar_rst_n),
      .scan_en     (scan_en),
      .write       (calendar_write[index]),
      .write_slot  (calendar_slot),
      .write_entry (calendar_entry),
      .entries     (calendar[index])
    );
  end

  // ==========================================================================
  // Calendar switch
  // ==========================================================================
  logic tx_boundary;
  logic tx_word_calendar;
  logic deskew_arm;

  fes_top_switch u_switch (
    .clk           (clk),
    .rst_n         (switch_rst_n),
    .tx_enable     (tx_enable),
    .tx_request    (tx_request),
    .tx_cancel     (tx_cancel),
    .rx_ready      (rx_ready),
    .oh_valid      (far_valid),
    .oh_c          (far_c),
    .oh_cr         (far_cr),
    .oh_ca         (far_ca),
    .rx_active     (rx_active),
    .boundary      (tx_boundary),
    .rx_boundary   (rx_boundary),
    .arm           (deskew_arm),
    .word_calendar (tx_word_calendar),
    .tx_active     (tx_active),
    .tx_state      (tx_state),
    .cr_sent       (cr_sent),
    .ca_sent       (ca_sent),
    .answered      (answered),
    .tx_holdoff    (tx_holdoff),
    .far_cr_seen   (far_cr_seen)
  );

  // ==========================================================================
  // Transmit sequencer and select
  // ==========================================================================
  logic                        seq_valid;
  logic [1:0]                  seq_hole;
  logic                        seq_mfs;
  logic [PHY_SLOTS-1:0]        seq_slot0;
  logic [PHY_SLOTS-1:0]        seq_slot1;
  logic [4:0]                  seq_word;
  logic [4:0]                  seq_word_stage;
  logic [4:0]                  map_tx_word;
  logic [NUM_LANES-1:0]        tx_sel_used;
  logic [NUM_LANES*CLIENT_W-1:0] tx_sel_client;

  fes_top_sequencer u_sequencer (
    .clk        (clk),
    .rst_n      (sequencer_rst_n),
    .tx_enable  (tx_enable),
    .rounds     (rounds),
    .pace_num   (pace_num),
    .pace_den   (pace_den),
    .word_valid (seq_valid),
    .word_hole  (seq_hole),
    .word_mfs   (seq_mfs),
    .word_slot0 (seq_slot0),
    .word_slot1 (seq_slot1)
  );

  assign tx_boundary = seq_valid && seq_mfs;

  fes_top_lookup u_tx_lookup (
    .clk           (clk),
    .word_valid    (seq_valid),
    .word_data     (~seq_hole),
    .word_slot0    (seq_slot0),
    .word_slot1    (seq_slot1),
    .word_calendar (tx_word_calendar),
    .calendar_a    (calendar[0]),
    .calendar_b    (calendar[1]),
    .select_used   (tx_sel_used),
    .select_client (tx_sel_client)
  );

  // Word flags follow the two lookup stages.
  assign seq_word = {tx_word_calendar, seq_mfs, seq_hole, seq_valid};

  fes_top_station #(
    .WIDTH (5)
  ) u_tx_word_stage (
    .clk (clk),
    .d   (seq_word),
    .q   (seq_word_stage)
  );

  fes_top_station #(
    .WIDTH (5)
  ) u_tx_word_out (
    .clk (clk),
    .d   (seq_word_stage),
    .q   (map_tx_word)
  );

  // ==========================================================================
  // Deskew controller and receive select
  // ==========================================================================
  logic                          deskew_strobe;
  logic                          rx_word_valid;
  logic [PHY_SLOTS-1:0]          rx_word_slot0;
  logic [PHY_SLOTS-1:0]          rx_word_slot1;
  logic                          rx_word_calendar;
  logic [NUM_LANES-1:0]          rx_sel_used;
  logic [NUM_LANES*CLIENT_W-1:0] rx_sel_client;

  fes_top_deskew u_deskew (
    .clk            (clk),
    .rst_n          (deskew_rst_n),
    .rx_enable      (rx_enable),
    .answered       (answered),
    .rounds         (rounds),
    .locked         (locked),
    .frame_window   (frame_window),
    .writing        (writing),
    .cbit0          (cbit0),
    .cbit           (cbit),
    .fill_ok        (fill_ok),
    .overflow       (overflow),
    .rd_mfs         (rd_mfs),
    .arm            (deskew_arm),
    .strobe         (deskew_strobe),
    .rx_boundary    (rx_boundary),
    .rx_active      (rx_active),
    .state          (deskew_state),
    .rearm_count    (rearm_count),
    .alarm_overflow (alarm_overflow),
    .alarm_mfs      (alarm_mfs),
    .alarm_lock     (alarm_lock),
    .alarm_cbit     (alarm_cbit),
    .calendar_busy  (rx_calendar_busy),
    .select_pending (rx_select_pending),
    .word_valid     (rx_word_valid),
    .word_slot0     (rx_word_slot0),
    .word_slot1     (rx_word_slot1),
    .word_calendar  (rx_word_calendar)
  );

  // A receive word holds an even slot in half 0 and the next odd slot in
  // half 1, so only those pick registers are built.
  fes_top_lookup #(
    .SLOT_USED ({{(PHY_SLOTS/2){2'b10}}, {(PHY_SLOTS/2){2'b01}}})
  ) u_rx_lookup (
    .clk           (clk),
    .word_valid    (rx_word_valid),
    .word_data     (2'b11),
    .word_slot0    (rx_word_slot0),
    .word_slot1    (rx_word_slot1),
    .word_calendar (rx_word_calendar),
    .calendar_a    (calendar[2]),
    .calendar_b    (calendar[3]),
    .select_used   (rx_sel_used),
    .select_client (rx_sel_client)
  );

  // ==========================================================================
  // Instance control and status stations
  // ==========================================================================
  logic                  dsk_arm      [NUM_PHYS];
  logic                  dsk_rd       [NUM_PHYS];
  logic                  oh_tx_cr     [NUM_PHYS];
  logic                  oh_tx_ca     [NUM_PHYS];
  logic                  dsk_locked   [NUM_PHYS];
  logic [4:0]            dsk_frame    [NUM_PHYS];
  logic                  dsk_writing  [NUM_PHYS];
  logic                  dsk_cbit0    [NUM_PHYS];
  logic                  dsk_cbit     [NUM_PHYS];
  logic [DSK_FILL_W-1:0] dsk_fill     [NUM_PHYS];
  logic                  dsk_overflow [NUM_PHYS];
  logic                  dsk_rd_mfs   [NUM_PHYS];
  logic                  oh_rx_valid  [NUM_PHYS];
  logic                  oh_rx_c      [NUM_PHYS];
  logic                  oh_rx_cr     [NUM_PHYS];
  logic                  oh_rx_ca     [NUM_PHYS];

  for (genvar phy = 0; phy < NUM_PHYS; phy++) begin : g_instance_station
    logic        fill_margin;
    logic        frame_in_window;
    logic [11:0] status;

    assign fill_margin     = dsk_fill[phy] >= DSK_FILL_W'(DSK_MARGIN);
    assign frame_in_window = dsk_frame[phy] >= 5'd8 && dsk_frame[phy] <= 5'd23;

    fes_top_station #(
      .WIDTH (4)
    ) u_control (
      .clk (clk),
      .d   ({ca_sent, cr_sent, deskew_strobe, deskew_arm}),
      .q   ({oh_tx_ca[phy], oh_tx_cr[phy], dsk_rd[phy], dsk_arm[phy]})
    );

    fes_top_station #(
      .WIDTH (12)
    ) u_status (
      .clk (clk),
      .d   ({oh_rx_c[phy],
             oh_rx_ca[phy],
             oh_rx_cr[phy],
             oh_rx_valid[phy],
             dsk_rd_mfs[phy],
             dsk_overflow[phy],
             fill_margin,
             dsk_cbit[phy],
             dsk_cbit0[phy],
             dsk_writing[phy],
             frame_in_window,
             dsk_locked[phy]}),
      .q   (status)
    );

    assign locked[phy]       = status[0];
    assign frame_window[phy] = status[1];
    assign writing[phy]      = status[2];
    assign cbit0[phy]        = status[3];
    assign cbit[phy]         = status[4];
    assign fill_ok[phy]      = status[5];
    assign overflow[phy]     = status[6];
    assign rd_mfs[phy]       = status[7];
    assign far_valid[phy]    = status[8];
    assign far_cr[phy]       = status[9];
    assign far_ca[phy]       = status[10];
    assign far_c[phy]        = status[11];
  end

  // ==========================================================================
  // Register bus stations
  // ==========================================================================
  logic                  reg_req   [PARTITIONS];
  logic                  reg_write [PARTITIONS];
  logic [REG_ADDR_W-1:0] reg_addr  [PARTITIONS];
  logic [31:0]           reg_wdata [PARTITIONS];
  logic                  reg_ack   [PARTITIONS];
  logic                  reg_err   [PARTITIONS];
  logic [31:0]           reg_rdata [PARTITIONS];

  for (genvar part = 0; part < PARTITIONS; part++) begin : g_register_station
    fes_top_station #(
      .WIDTH (REG_ADDR_W + 34)
    ) u_request (
      .clk (clk),
      .d   ({bus_req[part], bus_write, bus_addr, bus_wdata}),
      .q   ({reg_req[part], reg_write[part], reg_addr[part], reg_wdata[part]})
    );

    fes_top_station #(
      .WIDTH (34)
    ) u_response (
      .clk (clk),
      .d   ({reg_ack[part], reg_err[part], reg_rdata[part]}),
      .q   ({bus_ack[part], bus_err[part], bus_rdata[part*32 +: 32]})
    );
  end

  // ==========================================================================
  // Bus stations and feedthroughs
  // ==========================================================================
  // u_phy1 and u_phy2 reach the mapper through a station in the top band.
  // u_phy0 and u_phy3 use the feedthrough station of their neighbour.
  logic [RX_BUS_W-1:0]          bus_rx       [NUM_PHYS];
  logic [TX_BUS_W-1:0]          bus_tx       [NUM_PHYS];
  logic [RX_BUS_W-1:0]          ft_rx_out    [NUM_PHYS];
  logic [TX_BUS_W-1:0]          ft_tx_out    [NUM_PHYS];
  logic [NUM_PHYS*RX_BUS_W-1:0] map_bus_rx;
  logic [NUM_PHYS*TX_BUS_W-1:0] map_bus_tx;
  logic [TX_BUS_W-1:0]          map_tx_word1;
  logic [TX_BUS_W-1:0]          map_tx_word2;

  fes_top_station #(
    .WIDTH (RX_BUS_W)
  ) u_rx_station1 (
    .clk (clk),
    .d   (bus_rx[1]),
    .q   (map_bus_rx[1*RX_BUS_W +: RX_BUS_W])
  );

  fes_top_station #(
    .WIDTH (RX_BUS_W)
  ) u_rx_station2 (
    .clk (clk),
    .d   (bus_rx[2]),
    .q   (map_bus_rx[2*RX_BUS_W +: RX_BUS_W])
  );

  assign map_bus_rx[0*RX_BUS_W +: RX_BUS_W] = ft_rx_out[1];
  assign map_bus_rx[3*RX_BUS_W +: RX_BUS_W] = ft_rx_out[2];

  assign map_tx_word1 = map_bus_tx[1*TX_BUS_W +: TX_BUS_W];
  assign map_tx_word2 = map_bus_tx[2*TX_BUS_W +: TX_BUS_W];

  fes_top_station #(
    .WIDTH (TX_BUS_W)
  ) u_tx_station1 (
    .clk (clk),
    .d   (map_tx_word1),
    .q   (bus_tx[1])
  );

  fes_top_station #(
    .WIDTH (TX_BUS_W)
  ) u_tx_station2 (
    .clk (clk),
    .d   (map_tx_word2),
    .q   (bus_tx[2])
  );

  assign bus_tx[0] = ft_tx_out[1];
  assign bus_tx[3] = ft_tx_out[2];

  // ==========================================================================
  // PHY instance partitions
  // ==========================================================================
  fes_phy u_phy0 (
    .clk          (clk),
    .rst_n        (core_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0*PHY_SCAN_CHAINS +: PHY_SCAN_CHAINS]),
    .scan_out     (scan_out[0*PHY_SCAN_CHAINS +: PHY_SCAN_CHAINS]),
    .phy_rx_data  (phy0_rx_data),
    .phy_rx_valid (phy0_rx_valid),
    .phy_tx_data  (phy0_tx_data),
    .phy_tx_valid (phy0_tx_valid),
    .bus_rx       (bus_rx[0]),
    .bus_tx       (bus_tx[0]),
    .ft_enable    (1'b0),
    .ft_rx_in     ('0),
    .ft_rx_out    (ft_rx_out[0]),
    .ft_tx_in     ('0),
    .ft_tx_out    (ft_tx_out[0]),
    .cfg_rounds   (rounds),
    .dsk_arm      (dsk_arm[0]),
    .dsk_rd       (dsk_rd[0]),
    .dsk_locked   (dsk_locked[0]),
    .dsk_frame    (dsk_frame[0]),
    .dsk_writing  (dsk_writing[0]),
    .dsk_cbit0    (dsk_cbit0[0]),
    .dsk_cbit     (dsk_cbit[0]),
    .dsk_fill     (dsk_fill[0]),
    .dsk_overflow (dsk_overflow[0]),
    .dsk_rd_mfs   (dsk_rd_mfs[0]),
    .oh_tx_cr     (oh_tx_cr[0]),
    .oh_tx_ca     (oh_tx_ca[0]),
    .oh_rx_valid  (oh_rx_valid[0]),
    .oh_rx_c      (oh_rx_c[0]),
    .oh_rx_cr     (oh_rx_cr[0]),
    .oh_rx_ca     (oh_rx_ca[0]),
    .reg_req      (reg_req[0]),
    .reg_write    (reg_write[0]),
    .reg_addr     (reg_addr[0]),
    .reg_wdata    (reg_wdata[0]),
    .reg_ack      (reg_ack[0]),
    .reg_err      (reg_err[0]),
    .reg_rdata    (reg_rdata[0])
  );

  fes_phy u_phy1 (
    .clk          (clk),
    .rst_n        (core_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1*PHY_SCAN_CHAINS +: PHY_SCAN_CHAINS]),
    .scan_out     (scan_out[1*PHY_SCAN_CHAINS +: PHY_SCAN_CHAINS]),
    .phy_rx_data  (phy1_rx_data),
    .phy_rx_valid (phy1_rx_valid),
    .phy_tx_data  (phy1_tx_data),
    .phy_tx_valid (phy1_tx_valid),
    .bus_rx       (bus_rx[1]),
    .bus_tx       (bus_tx[1]),
    .ft_enable    (1'b1),
    .ft_rx_in     (bus_rx[0]),
    .ft_rx_out    (ft_rx_out[1]),
    .ft_tx_in     (map_bus_tx[0*TX_BUS_W +: TX_BUS_W]),
    .ft_tx_out    (ft_tx_out[1]),
    .cfg_rounds   (rounds),
    .dsk_arm      (dsk_arm[1]),
    .dsk_rd       (dsk_rd[1]),
    .dsk_locked   (dsk_locked[1]),
    .dsk_frame    (dsk_frame[1]),
    .dsk_writing  (dsk_writing[1]),
    .dsk_cbit0    (dsk_cbit0[1]),
    .dsk_cbit     (dsk_cbit[1]),
    .dsk_fill     (dsk_fill[1]),
    .dsk_overflow (dsk_overflow[1]),
    .dsk_rd_mfs   (dsk_rd_mfs[1]),
    .oh_tx_cr     (oh_tx_cr[1]),
    .oh_tx_ca     (oh_tx_ca[1]),
    .oh_rx_valid  (oh_rx_valid[1]),
    .oh_rx_c      (oh_rx_c[1]),
    .oh_rx_cr     (oh_rx_cr[1]),
    .oh_rx_ca     (oh_rx_ca[1]),
    .reg_req      (reg_req[1]),
    .reg_write    (reg_write[1]),
    .reg_addr     (reg_addr[1]),
    .reg_wdata    (reg_wdata[1]),
    .reg_ack      (reg_ack[1]),
    .reg_err      (reg_err[1]),
    .reg_rdata    (reg_rdata[1])
  );

  fes_phy u_phy2 (
    .clk          (clk),
    .rst_n        (core_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2*PHY_SCAN_CHAINS +: PHY_SCAN_CHAINS]),
    .scan_out     (scan_out[2*PHY_SCAN_CHAINS +: PHY_SCAN_CHAINS]),
    .phy_rx_data  (phy2_rx_data),
    .phy_rx_valid (phy2_rx_valid),
    .phy_tx_data  (phy2_tx_data),
    .phy_tx_valid (phy2_tx_valid),
    .bus_rx       (bus_rx[2]),
    .bus_tx       (bus_tx[2]),
    .ft_enable    (1'b1),
    .ft_rx_in     (bus_rx[3]),
    .ft_rx_out    (ft_rx_out[2]),
    .ft_tx_in     (map_bus_tx[3*TX_BUS_W +: TX_BUS_W]),
    .ft_tx_out    (ft_tx_out[2]),
    .cfg_rounds   (rounds),
    .dsk_arm      (dsk_arm[2]),
    .dsk_rd       (dsk_rd[2]),
    .dsk_locked   (dsk_locked[2]),
    .dsk_frame    (dsk_frame[2]),
    .dsk_writing  (dsk_writing[2]),
    .dsk_cbit0    (dsk_cbit0[2]),
    .dsk_cbit     (dsk_cbit[2]),
    .dsk_fill     (dsk_fill[2]),
    .dsk_overflow (dsk_overflow[2]),
    .dsk_rd_mfs   (dsk_rd_mfs[2]),
    .oh_tx_cr     (oh_tx_cr[2]),
    .oh_tx_ca     (oh_tx_ca[2]),
    .oh_rx_valid  (oh_rx_valid[2]),
    .oh_rx_c      (oh_rx_c[2]),
    .oh_rx_cr     (oh_rx_cr[2]),
    .oh_rx_ca     (oh_rx_ca[2]),
    .reg_req      (reg_req[2]),
    .reg_write    (reg_write[2]),
    .reg_addr     (reg_addr[2]),
    .reg_wdata    (reg_wdata[2]),
    .reg_ack      (reg_ack[2]),
    .reg_err      (reg_err[2]),
    .reg_rdata    (reg_rdata[2])
  );

  fes_phy u_phy3 (
    .clk          (clk),
    .rst_n        (core_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3*PHY_SCAN_CHAINS +: PHY_SCAN_CHAINS]),
    .scan_out     (scan_out[3*PHY_SCAN_CHAINS +: PHY_SCAN_CHAINS]),
    .phy_rx_data  (phy3_rx_data),
    .phy_rx_valid (phy3_rx_valid),
    .phy_tx_data  (phy3_tx_data),
    .phy_tx_valid (phy3_tx_valid),
    .bus_rx       (bus_rx[3]),
    .bus_tx       (bus_tx[3]),
    .ft_enable    (1'b0),
    .ft_rx_in     ('0),
    .ft_rx_out    (ft_rx_out[3]),
    .ft_tx_in     ('0),
    .ft_tx_out    (ft_tx_out[3]),
    .cfg_rounds   (rounds),
    .dsk_arm      (dsk_arm[3]),
    .dsk_rd       (dsk_rd[3]),
    .dsk_locked   (dsk_locked[3]),
    .dsk_frame    (dsk_frame[3]),
    .dsk_writing  (dsk_writing[3]),
    .dsk_cbit0    (dsk_cbit0[3]),
    .dsk_cbit     (dsk_cbit[3]),
    .dsk_fill     (dsk_fill[3]),
    .dsk_overflow (dsk_overflow[3]),
    .dsk_rd_mfs   (dsk_rd_mfs[3]),
    .oh_tx_cr     (oh_tx_cr[3]),
    .oh_tx_ca     (oh_tx_ca[3]),
    .oh_rx_valid  (oh_rx_valid[3]),
    .oh_rx_c      (oh_rx_c[3]),
    .oh_rx_cr     (oh_rx_cr[3]),
    .oh_rx_ca     (oh_rx_ca[3]),
    .reg_req      (reg_req[3]),
    .reg_write    (reg_write[3]),
    .reg_addr     (reg_addr[3]),
    .reg_wdata    (reg_wdata[3]),
    .reg_ack      (reg_ack[3]),
    .reg_err      (reg_err[3]),
    .reg_rdata    (reg_rdata[3])
  );

  // ==========================================================================
  // Client mapper partition
  // ==========================================================================
  fes_map u_map (
    .clk                 (clk),
    .rst_n               (core_rst_n[MAPPER]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[NUM_PHYS*PHY_SCAN_CHAINS +: MAP_SCAN_CHAINS]),
    .scan_out            (scan_out[NUM_PHYS*PHY_SCAN_CHAINS +: MAP_SCAN_CHAINS]),
    .bus_rx_in           (map_bus_rx),
    .bus_tx_out          (map_bus_tx),
    .rx_sel_used         (rx_sel_used),
    .rx_sel_client       (rx_sel_client),
    .tx_word_valid       (map_tx_word[0]),
    .tx_word_hole        (map_tx_word[2:1]),
    .tx_word_mfs         (map_tx_word[3]),
    .tx_word_cbit        (map_tx_word[4]),
    .tx_sel_used         (tx_sel_used),
    .tx_sel_client       (tx_sel_client),
    .cli_rx_data         (cli_rx_data),
    .cli_rx_client       (cli_rx_client),
    .cli_rx_valid        (cli_rx_valid),
    .cli_tx_data         (cli_tx_data),
    .cli_tx_client       (cli_tx_client),
    .cli_tx_valid        (cli_tx_valid),
    .cli_tx_ready        (cli_tx_ready),
    .cli_tx_ready_client (cli_tx_ready_client),
    .reg_req             (reg_req[MAPPER]),
    .reg_write           (reg_write[MAPPER]),
    .reg_addr            (reg_addr[MAPPER]),
    .reg_wdata           (reg_wdata[MAPPER]),
    .reg_ack             (reg_ack[MAPPER]),
    .reg_err             (reg_err[MAPPER]),
    .reg_rdata           (reg_rdata[MAPPER])
  );

  // Scan chains of the top's own flops are stitched after placement.
  assign scan_out[TOP_SCAN +: TOP_SCAN_CHAINS] = '0;

endmodule
