// ============================================================================
// fes_tb.sv : self-checking system testbench of the group shim
// ============================================================================

`timescale 1ns/1ps

module fes_tb;

  import fes_pkg::*;
  import fes_tb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int  MAX_ERRORS     = 12;
  localparam int  APB_TIMEOUT    = 400;
  localparam int  RING           = 2048;
  localparam int  ARRIVAL        = 16384;
  localparam int  SEQ_RING       = 4096;
  localparam int  SETTLE         = 40;
  localparam real APB_PERIOD_NS  = 10.0;
  localparam real APB_PHASE_NS   = 3.3;
  localparam real SKEW_LIMIT_NS  = 300.0;

  // The far end starts two frames before the OMF change at frame 0, so that
  // frame lock and the OMF reference come first. The change at frame 16
  // then confirms multiframe lock inside the arm window of frames 8 to 23.
  localparam int  START_FRAME    = 30;

  localparam logic [31:0] ID_VALUE = 32'h4645_5302;

  // O-code of a faulty overhead block, neither a frame start nor another
  // overhead block, with sync and block type intact
  localparam logic [3:0] OCODE_WRONG = 4'hC;

  // Frames that fail their CRC until a test ends the fault
  localparam int FE_BAD_HELD = 1 << 20;

  // Least receive latency of fes_phy at the full port rate, PHY port to
  // bus_rx, as the instance testbench measures it (its figure
  // rx_latency_min_cycles). It does not depend on the controller's loop
  // delay, and it must follow that figure when fes_phy changes.
  localparam int PHY_RX_LATENCY_MIN = 39;

  // Core reset latency of the top, in clk edges from the first edge that
  // sees the change (the station on assert, the synchronizer on release) to
  // the edge at which every clk flop takes its reset or functional value
  localparam int RESET_ASSERT_EDGES  = 3;
  localparam int RESET_RELEASE_EDGES = 5;

  // Cycles that the far end stays stalled after a ROUNDS write completes,
  // more than the path from the register through its station to the
  // instance's period register
  localparam int ROUNDS_SETTLE = 20;

  // Cycles by which a receive multiframe boundary at the deskew controller
  // can differ from rx_sync_cycle plus whole multiframes. The word at address
  // 0 reaches the client side about 10 cycles after its strobe, and the
  // strobes follow the writes, which drift by a few cycles a multiframe.
  localparam int BOUNDARY_MARGIN = 30;

  // Top registers
  localparam logic [15:0] A_ID            = 16'h0000;
  localparam logic [15:0] A_CONTROL       = 16'h0004;
  localparam logic [15:0] A_ROUNDS        = 16'h0008;
  localparam logic [15:0] A_PACE_NUM      = 16'h000C;
  localparam logic [15:0] A_PACE_DEN      = 16'h0010;
  localparam logic [15:0] A_SWITCH_CMD    = 16'h0020;
  localparam logic [15:0] A_SWITCH_STATUS = 16'h0024;
  localparam logic [15:0] A_ALARMS        = 16'h0028;
  localparam logic [15:0] A_DESKEW_STATUS = 16'h002C;
  localparam logic [15:0] A_REVISION      = 16'h0030;
  localparam logic [15:0] A_MAP_REVISION  = 16'h8FFC;

  localparam logic [31:0] CMD_TX_REQUEST = 32'h1;
  localparam logic [31:0] CMD_TX_CANCEL  = 32'h2;
  localparam logic [31:0] CMD_RX_READY   = 32'h4;

  // Instance registers (word addresses)
  localparam int P_STATUS      = 'h000;
  localparam int P_NUMBER      = 'h001;
  localparam int P_GROUP       = 'h002;
  localparam int P_REVISION    = 'h003;
  localparam int P_CRC_ERRORS  = 'h004;
  localparam int P_LOCK_LOSSES = 'h005;
  localparam int P_RX_OVERHEAD = 'h006;
  localparam int P_RX_GROUP    = 'h007;
  localparam int P_TX_CAL_A    = 'h020;
  localparam int P_TX_CAL_B    = 'h040;
  localparam int P_RX_CAL_A    = 'h060;
  localparam int P_RX_CAL_B    = 'h080;

  // Client context registers (word offsets)
  localparam int C_CTRL  = 0;
  localparam int C_ALARM = 1;
  localparam int C_TXB   = 2;
  localparam int C_TXI   = 4;
  localparam int C_RXB   = 6;
  localparam int C_RXD   = 8;

  // Transmit checker modes
  localparam int TX_OFF   = 0;
  localparam int TX_START = 1;
  localparam int TX_ON    = 2;
  localparam int TX_STOP  = 3;

  // Receive client modes
  localparam int RX_STRICT = 0;
  localparam int RX_ABSENT = 1;

  // Far-end answer to a grant
  localparam int ANSWER_OK      = 0;
  localparam int ANSWER_MISSING = 1;
  localparam int ANSWER_WRONG   = 2;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic                   clk;
  logic                   rst_n;
  logic                   apb_clk;
  logic                   apb_rst_n;
  logic                   apb_psel;
  logic                   apb_penable;
  logic                   apb_pwrite;
  logic [15:0]            apb_paddr;
  logic [31:0]            apb_pwdata;
  wire  [31:0]            apb_prdata;
  wire                    apb_pready;
  wire                    apb_pslverr;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire  [SCAN_CHAINS-1:0] scan_out;

  logic [131:0]           phy_rx_data  [NUM_PHYS];
  logic [1:0]             phy_rx_valid [NUM_PHYS];
  wire  [131:0]           phy_tx_data  [NUM_PHYS];
  wire  [1:0]             phy_tx_valid [NUM_PHYS];

  wire  [8*BLOCK_W-1:0]   cli_rx_data;
  wire  [8*CLIENT_W-1:0]  cli_rx_client;
  wire  [7:0]             cli_rx_valid;
  logic [8*BLOCK_W-1:0]   cli_tx_data;
  logic [8*CLIENT_W-1:0]  cli_tx_client;
  logic [7:0]             cli_tx_valid;
  wire  [7:0]             cli_tx_ready;
  wire  [8*CLIENT_W-1:0]  cli_tx_ready_client;

  fes_top dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .phy0_rx_data        (phy_rx_data[0]),
    .phy0_rx_valid       (phy_rx_valid[0]),
    .phy0_tx_data        (phy_tx_data[0]),
    .phy0_tx_valid       (phy_tx_valid[0]),
    .phy1_rx_data        (phy_rx_data[1]),
    .phy1_rx_valid       (phy_rx_valid[1]),
    .phy1_tx_data        (phy_tx_data[1]),
    .phy1_tx_valid       (phy_tx_valid[1]),
    .phy2_rx_data        (phy_rx_data[2]),
    .phy2_rx_valid       (phy_rx_valid[2]),
    .phy2_tx_data        (phy_tx_data[2]),
    .phy2_tx_valid       (phy_tx_valid[2]),
    .phy3_rx_data        (phy_rx_data[3]),
    .phy3_rx_valid       (phy_rx_valid[3]),
    .phy3_tx_data        (phy_tx_data[3]),
    .phy3_tx_valid       (phy_tx_valid[3]),
    .cli_rx_data         (cli_rx_data),
    .cli_rx_client       (cli_rx_client),
    .cli_rx_valid        (cli_rx_valid),
    .cli_tx_data         (cli_tx_data),
    .cli_tx_client       (cli_tx_client),
    .cli_tx_valid        (cli_tx_valid),
    .cli_tx_ready        (cli_tx_ready),
    .cli_tx_ready_client (cli_tx_ready_client),
    .apb_clk             (apb_clk),
    .apb_rst_n           (apb_rst_n),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real    period_ns;
  real    clk_high_ns;
  longint cycle;
  real    apb_align_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - clk_high_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // A pending alignment stretches one low phase so that the next rising
  // edge lands at apb_align_ns. Only the cancel sweep uses it.
  initial begin
    apb_clk      = 1'b0;
    apb_align_ns = 0.0;
    #(APB_PHASE_NS);
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD_NS / 2.0);
      apb_clk = 1'b0;
      if (apb_align_ns > $realtime + APB_PERIOD_NS / 2.0) begin
        #(apb_align_ns - $realtime);
        apb_align_ns = 0.0;
      end else begin
        #(APB_PERIOD_NS / 2.0);
      end
    end
  end

  // ==========================================================================
  // Random numbers, errors and the end of a run
  // ==========================================================================
  logic [63:0] rng;
  int          error_count;
  string       test_name;

  function automatic logic [31:0] random32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[31:0] ^ rng[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic block_t random_block();
    logic [31:0] top;
    top = random32();
    return {top[1:0], random32(), random32()};
  endfunction

  bit finished;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void error(string text);
    if (finished)
      return;
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (error_count >= MAX_ERRORS)
      finish_run();
  endfunction

  function automatic void note(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  // ==========================================================================
  // Models of the programmed state
  // ==========================================================================
  // Calendars by direction (0 transmit, 1 receive) and letter (0 A, 1 B)
  bit          cal_used   [2][2][NUM_SLOTS];
  int          cal_client [2][2][NUM_SLOTS];
  bit          plan_used   [2][2][NUM_SLOTS];
  int          plan_client [2][2][NUM_SLOTS];
  bit          client_en  [NUM_CLIENTS];
  int          rounds;
  int          pace_num;
  int          pace_den;
  logic [7:0]  phy_number   [NUM_PHYS];
  logic [19:0] group_number [NUM_PHYS];

  // Entry bytes that the instances send. A write in flight allows the old
  // and the new byte until SETTLE cycles after it completes.
  logic [7:0]  tx_byte_now  [2][NUM_SLOTS];
  logic [7:0]  tx_byte_old  [2][NUM_SLOTS];
  longint      tx_byte_firm [2][NUM_SLOTS];

  // Expected client context counters and alarms
  longint      count_txb [NUM_CLIENTS];
  longint      count_txi [NUM_CLIENTS];
  longint      count_rxb [NUM_CLIENTS];
  longint      count_rxd [NUM_CLIENTS];
  logic [1:0]  client_alarm [NUM_CLIENTS];

  // ==========================================================================
  // Far end: receive streams
  // ==========================================================================
  bit          fe_run;
  int          fe_rounds;
  int          fe_period;
  int          fe_pos;
  int          fe_oh;
  int          fe_frame;
  int          fe_mf;
  longint      fe_mf_total;
  int          fe_dmf;
  bit          fe_c;
  bit          fe_c_next;
  bit          fe_cr;
  bit          fe_ca;
  logic [3:0]  fe_c_flip_mf;
  logic [3:0]  fe_c_flip_next;
  logic [3:0]  fe_c_flip_always;
  bit          fe_cr_drop_next;
  logic [3:0]  fe_bad_next;
  int          fe_bad_frames [NUM_PHYS];
  int          fe_omf_flips  [NUM_PHYS];
  int          fe_crc_errors [NUM_PHYS];
  logic [7:0]  fe_ocode_next [NUM_PHYS];
  logic [7:0]  fe_ocode_now  [NUM_PHYS];
  bit          fe_slip;
  int          fe_stall;
  int          fe_gap_percent;
  int          fe_idle_percent;
  int          fe_lost;
  bit          fe_restart_pending;
  int          fe_restart_frame;
  int          fe_grid_restart;
  int          fe_frame_restart;
  logic [19:0] fe_group;
  logic [7:0]  fe_phy_number [NUM_PHYS];
  block_t      fe_block0 [NUM_PHYS];
  bit          fe_used   [2][NUM_SLOTS];
  int          fe_client [2][NUM_SLOTS];
  logic [SEQ_W-1:0] fe_seq [NUM_CLIENTS];
  longint      fe_seq_cycle [NUM_CLIENTS][SEQ_RING];
  logic [SEQ_W-1:0] fe_mf_seq [16][NUM_CLIENTS];

  // Idles sent in used slots, kept per client until their word is read.
  // These are rings, not queues, because an array of queues of a size that
  // is no power of two is mis-indexed by the Verilator version in use.
  localparam int IDLE_RING = 4096;
  int          idle_mf    [NUM_CLIENTS][IDLE_RING];
  int          idle_index [NUM_CLIENTS][IDLE_RING];
  int          idle_head  [NUM_CLIENTS];
  int          idle_size  [NUM_CLIENTS];

  function automatic void idle_push(int client, int mf, int index);
    int slot;
    if (idle_size[client] == IDLE_RING) begin
      idle_head[client] = (idle_head[client] + 1) % IDLE_RING;
      idle_size[client]--;
    end
    slot = (idle_head[client] + idle_size[client]) % IDLE_RING;
    idle_mf[client][slot]    = mf;
    idle_index[client][slot] = index;
    idle_size[client]++;
  endfunction

  function automatic void idle_pop(int client);
    idle_head[client] = (idle_head[client] + 1) % IDLE_RING;
    idle_size[client]--;
  endfunction

  // Delay lines between the far end and the PHY ports
  logic [133:0] ring_word  [NUM_PHYS][RING];
  int           ring_index [RING][2];
  int           ring_frame [RING][2];
  int           ring_wp;
  int           phy_rp      [NUM_PHYS];
  int           phy_pause   [NUM_PHYS];
  int           phy_garbage [NUM_PHYS];
  longint       fe_arrival  [NUM_PHYS][ARRIVAL];
  longint       mfs_arrival [NUM_PHYS];
  int           port_frame  [NUM_PHYS];
  longint       port_block0_cycle [NUM_PHYS];

  function automatic int phy_delay(int k);
    return (ring_wp - phy_rp[k] + RING) % RING;
  endfunction

  function automatic int max_delay();
    int worst = 0;
    for (int k = 0; k < NUM_PHYS; k++)
      if (phy_delay(k) + phy_pause[k] > worst)
        worst = phy_delay(k) + phy_pause[k];
    return worst;
  endfunction

  function automatic void fe_snapshot();
    for (int c = 0; c < NUM_CLIENTS; c++)
      fe_mf_seq[fe_mf][c] = fe_seq[c];
  endfunction

  function automatic void fe_new_multiframe();
    fe_mf          = (fe_mf + 1) % 16;
    fe_mf_total++;
    fe_dmf         = 0;
    fe_c           = fe_c_next;
    fe_c_flip_mf   = fe_c_flip_next | fe_c_flip_always;
    fe_c_flip_next = '0;

    // CR and CRC faults planned for this multiframe start
    if (fe_cr_drop_next)
      fe_cr = 1'b0;
    fe_cr_drop_next = 1'b0;
    for (int k = 0; k < NUM_PHYS; k++)
      if (fe_bad_next[k])
        fe_bad_frames[k] = FE_BAD_HELD;
    fe_bad_next = '0;
    fe_snapshot();
  endfunction

  function automatic block_t fe_block(int k);
    block_t      block;
    logic [7:0]  entry_a;
    logic [7:0]  entry_b;
    logic [15:0] crc;
    logic [7:0]  number;
    logic [19:0] group;
    int          slot;
    int          client;
    tag_t        tag;

    // Overhead. The O-code faults planned for a PHY apply to the next frame
    // that starts.
    if (fe_pos == 0 && fe_oh == 0) begin
      fe_ocode_now[k]  = fe_ocode_next[k];
      fe_ocode_next[k] = '0;
    end
    if (fe_pos == 0 && fe_oh >= 2 && fe_ocode_now[k][fe_oh]) begin
      block = overhead_block(fe_oh, 16'h0);
      block[39:36] = OCODE_WRONG;
      return block;
    end
    if (fe_pos == 0) begin
      if (fe_oh == 0) begin
        entry_a = 8'h00;
        entry_b = 8'h00;
        if (fe_frame < 20) begin
          entry_a = entry_byte(fe_used[0][4*fe_frame+k], fe_client[0][4*fe_frame+k]);
          entry_b = entry_byte(fe_used[1][4*fe_frame+k], fe_client[1][4*fe_frame+k]);
        end
        number = fe_phy_number[k];
        group  = fe_group;
        if (fe_bad_frames[k] > 0) begin
          number = 8'hE0 | 8'(k);
          group  = ~fe_group;
        end
        block = overhead_block0(fe_c, (fe_frame >= 16) ^ (fe_omf_flips[k] > 0), fe_cr, fe_ca, group, number,
                                entry_a, entry_b);
        if (fe_omf_flips[k] > 0)
          fe_omf_flips[k]--;
        fe_block0[k] = block;
        if (fe_frame == 0 && fe_c_flip_mf[k])
          block[10] = ~block[10];
        return block;
      end
      if (fe_oh == 1) begin
        crc = crc16(fe_block0[k][65:2]);
        if (fe_bad_frames[k] > 0) begin
          crc = crc ^ 16'h0100;
          fe_bad_frames[k]--;
          fe_crc_errors[k]++;
        end else if (fe_frame == 0 && fe_c_flip_mf[k]) begin
          fe_crc_errors[k]++;
        end
        return overhead_block(1, crc);
      end
      return overhead_block(fe_oh, 16'h0);
    end

    // Data
    slot = 4 * ((fe_pos - 1) % PHY_SLOTS) + k;
    if (!fe_used[fe_c][slot])
      return {MARK_FILL, 24'(random32()), random32(), SYNC_DATA};
    client = fe_client[fe_c][slot];
    if (fe_idle_percent > 0 && chance(fe_idle_percent)) begin
      idle_push(client, fe_mf, fe_dmf);
      return IDLE_BLOCK;
    end
    tag.marker   = MARK_CLIENT;
    tag.transmit = 1'b0;
    tag.phy      = 2'(k);
    tag.client   = 5'(client);
    tag.seq      = fe_seq[client];
    tag.mf       = 4'(fe_mf);
    tag.index    = DMF_W'(fe_dmf);
    fe_seq_cycle[client][fe_seq[client] % SEQ_RING] = cycle;
    fe_seq[client]++;
    return tag_block(tag);
  endfunction

  function automatic void fe_advance();
    if (fe_pos != 0)
      fe_dmf++;
    fe_pos++;
    if (fe_pos == fe_period) begin
      fe_pos = 0;
      fe_oh++;
      if (fe_oh == OH_PER_FRAME) begin
        fe_oh    = 0;
        fe_frame = (fe_frame + 1) % FRAMES_PER_MF;
        if (fe_frame == 0)
          fe_new_multiframe();
      end
    end
  endfunction

  function automatic void fe_restart();
    fe_period = 20 * fe_rounds + 1;
    fe_pos    = 0;
    fe_oh     = 0;
    fe_frame  = fe_restart_frame;
    fe_new_multiframe();
    fe_dmf    = fe_restart_frame * 160 * fe_rounds;
  endfunction

  function automatic void far_end_cycle();
    logic [1:0] valid;
    block_t     blocks [NUM_PHYS][2];
    int         slot;
    int         pick;

    valid = 2'b00;
    slot  = ring_wp;
    if (fe_run) begin
      if (fe_stall > 0) begin
        fe_stall--;
      end else if (fe_lost > 0) begin
        valid = 2'b11;
      end else if (fe_slip) begin
        fe_slip = 1'b0;
        valid   = 2'b10;
      end else if (fe_gap_percent > 0 && chance(fe_gap_percent)) begin
        pick  = random_below(3);
        valid = pick == 0 ? 2'b00 : (pick == 1 ? 2'b01 : 2'b10);
      end else begin
        valid = 2'b11;
      end
    end

    for (int h = 0; h < 2; h++) begin
      ring_index[slot][h] = -1;
      ring_frame[slot][h] = -1;
      if (valid[h] && fe_lost > 0) begin
        for (int k = 0; k < NUM_PHYS; k++)
          blocks[k][h] = IDLE_BLOCK;
      end else if (valid[h]) begin
        // A restart on the old overhead grid sends the new block 0 in place
        // of overhead block fe_grid_restart, with no block lost or added
        if (fe_grid_restart != 0 && fe_pos == 0 && fe_oh == fe_grid_restart) begin
          fe_grid_restart = 0;
          fe_restart();
        end

        // A restart in place of the block 0 of old frame fe_frame_restart
        if (fe_frame_restart >= 0 && fe_pos == 0 && fe_oh == 0 && fe_frame == fe_frame_restart) begin
          fe_frame_restart = -1;
          fe_restart();
        end
        if (fe_pos == 0 && fe_oh == 0)
          ring_frame[slot][h] = fe_frame;
        for (int k = 0; k < NUM_PHYS; k++)
          blocks[k][h] = fe_block(k);
        if (fe_pos != 0)
          ring_index[slot][h] = fe_dmf;
        fe_advance();
      end else begin
        for (int k = 0; k < NUM_PHYS; k++)
          blocks[k][h] = random_block();
      end
    end

    if (fe_lost > 0) begin
      fe_lost--;
      if (fe_lost == 0 && fe_restart_pending) begin
        fe_restart_pending = 1'b0;
        fe_restart();
      end
    end

    for (int k = 0; k < NUM_PHYS; k++)
      ring_word[k][slot] = {valid, blocks[k][1], blocks[k][0]};
  endfunction

  function automatic void drive_phys();
    logic [133:0] word;
    for (int k = 0; k < NUM_PHYS; k++) begin
      if (phy_pause[k] > 0) begin
        phy_pause[k]--;
        phy_rx_valid[k] = 2'b00;
        phy_rx_data[k]  = {random_block(), random_block()};
        continue;
      end
      word = ring_word[k][phy_rp[k]];
      if (phy_garbage[k] > 0) begin
        phy_garbage[k]--;
        phy_rx_valid[k] = 2'b11;
        phy_rx_data[k]  = {IDLE_BLOCK, IDLE_BLOCK};
      end else begin
        phy_rx_valid[k] = word[133:132];
        phy_rx_data[k]  = word[131:0];
        for (int h = 0; h < 2; h++) begin
          if (word[132+h] && ring_index[phy_rp[k]][h] >= 0)
            fe_arrival[k][ring_index[phy_rp[k]][h] % ARRIVAL] = cycle;
          if (word[132+h] && ring_index[phy_rp[k]][h] == 0)
            mfs_arrival[k] = cycle;
          if (word[132+h] && ring_frame[phy_rp[k]][h] >= 0) begin
            port_frame[k]        = ring_frame[phy_rp[k]][h];
            port_block0_cycle[k] = cycle;
          end
        end
      end
      phy_rp[k] = (phy_rp[k] + 1) % RING;
    end
    ring_wp = (ring_wp + 1) % RING;
  endfunction

  // ==========================================================================
  // Receive lock of each instance, from the words at its PHY port
  // ==========================================================================
  // The lock rules are run on every word that the bench drives, so that the
  // RPF of every block 0 sent is known exactly. The instance's flops see the
  // core reset through the synchronizer, the station, the partition's pin
  // stage and its region stage, and the model takes the same path.
  localparam int LOCK_HUNT    = 0;
  localparam int LOCK_CONFIRM = 1;
  localparam int LOCK_FRAME   = 2;
  localparam int LOCK_RING    = 64;

  // Cycles from the receive word that decides the lock to the block 0 on
  // phy_tx_data that shows it: dsk_locked follows the word after 3 cycles,
  // the RPF samples dsk_locked in the cycle after the hole word is on bus_tx,
  // and the block leaves 3 cycles after that word.
  localparam int RPF_LATENCY = 3 + 3 - 1;

  bit          reset_sync1;
  bit          reset_sync2;
  bit          reset_station;
  bit          reset_pin;
  bit          reset_region;

  int          lock_state      [NUM_PHYS];
  int          lock_run        [NUM_PHYS];
  int          lock_index      [NUM_PHYS];
  int          lock_remaining  [NUM_PHYS];
  bit          mf_locked       [NUM_PHYS];
  int          mf_frame        [NUM_PHYS];
  int          mf_age          [NUM_PHYS];
  bit          mf_miss         [NUM_PHYS][16];
  bit          mf_candidate    [NUM_PHYS];
  int          candidate_frame [NUM_PHYS];
  bit          omf_last        [NUM_PHYS];
  bit          omf_seen        [NUM_PHYS];
  bit          bad_block0      [NUM_PHYS];
  bit          lock_history    [NUM_PHYS][LOCK_RING];

  function automatic void lock_reset(int k);
    lock_state[k]      = LOCK_HUNT;
    lock_run[k]        = 0;
    lock_index[k]      = 0;
    lock_remaining[k]  = 0;
    mf_locked[k]       = 1'b0;
    mf_frame[k]        = 0;
    mf_age[k]          = 0;
    mf_candidate[k]    = 1'b0;
    candidate_frame[k] = 0;
    omf_last[k]        = 1'b0;
    omf_seen[k]        = 1'b0;
    bad_block0[k]      = 1'b0;
  endfunction

  // An OMF change against the previous block 0 starts a candidate, which
  // gives multiframe lock at the block 0 that completes 16 frames of the
  // expected OMF. After a loss, the next block 0 only gives the reference.
  // In lock, mf_miss keeps the mismatch of each frame by its number modulo
  // 16, so the entry read before it is written is that of 16 frames before.
  function automatic void mf_block0(int k, bit omf);
    int step;
    bit miss;
    bit lost;
    lost = 1'b0;
    if (mf_locked[k]) begin
      step = (mf_frame[k] + 1) % FRAMES_PER_MF;
      miss = omf != (step >= 16);
      mf_age[k]++;
      if (miss && (mf_age[k] <= 16 || mf_miss[k][(step + 15) % 16] || mf_miss[k][step % 16])) begin
        mf_locked[k] = 1'b0;
        mf_frame[k]  = 0;
        mf_age[k]    = 0;
        lost         = 1'b1;
      end else begin
        mf_frame[k]           = step;
        mf_miss[k][step % 16] = miss;
      end
    end else if (mf_candidate[k] && omf == ((candidate_frame[k] + 1) % FRAMES_PER_MF >= 16)) begin
      step = (candidate_frame[k] + 1) % FRAMES_PER_MF;
      if (step % 16 == 0) begin
        mf_locked[k]       = 1'b1;
        mf_frame[k]        = step;
        mf_age[k]          = 0;
        mf_candidate[k]    = 1'b0;
        candidate_frame[k] = 0;
        for (int f = 0; f < 16; f++)
          mf_miss[k][f] = 1'b0;
      end else begin
        candidate_frame[k] = step;
      end
    end else if (omf_seen[k] && omf != omf_last[k]) begin
      mf_candidate[k]    = 1'b1;
      candidate_frame[k] = omf ? 16 : 0;
    end else begin
      mf_candidate[k]    = 1'b0;
      candidate_frame[k] = 0;
    end
    if (lost) begin
      omf_seen[k] = 1'b0;
    end else begin
      omf_last[k] = omf;
      omf_seen[k] = 1'b1;
    end
  endfunction

  // A block that fails an expected position is not taken as a candidate
  // again, as in the instance, so hunting resumes with the next block.
  function automatic void lock_block(int k, block_t block);
    bit ordered;
    bit start;
    bit other;
    bit good;
    bit lost;
    ordered = block[1:0] == SYNC_CONTROL && block[9:2] == TYPE_ORDERED;
    start   = ordered && block[39:36] == OCODE_FRAME;
    other   = ordered && block[39:36] == OCODE_OTHER;
    if (lock_state[k] == LOCK_HUNT) begin
      if (start) begin
        lock_state[k]     = LOCK_CONFIRM;
        lock_run[k]       = 1;
        lock_index[k]     = 0;
        lock_remaining[k] = 20 * rounds;
        bad_block0[k]     = 1'b0;
      end
      return;
    end
    if (lock_remaining[k] > 0) begin
      lock_remaining[k]--;
      return;
    end

    // Overhead position
    lock_remaining[k] = 20 * rounds;
    lock_index[k]     = (lock_index[k] + 1) % OH_PER_FRAME;
    good              = lock_index[k] == 0 ? start : other;
    if (lock_state[k] == LOCK_CONFIRM) begin
      if (!good) begin
        lock_state[k] = LOCK_HUNT;
      end else if (lock_run[k] == 3) begin
        lock_state[k] = LOCK_FRAME;
        lock_run[k]   = 0;
      end else begin
        lock_run[k]++;
      end
      return;
    end
    // Four bad blocks in a row, or a bad block 0 in two frames in a row,
    // lose frame lock
    lost = !good && (lock_run[k] == 3 || (lock_index[k] == 0 && bad_block0[k]));
    if (lock_index[k] == 0)
      bad_block0[k] = !good;
    if (good) begin
      lock_run[k] = 0;
    end else if (lost) begin
      lock_state[k]      = LOCK_HUNT;
      mf_locked[k]       = 1'b0;
      mf_frame[k]        = 0;
      mf_age[k]          = 0;
      mf_candidate[k]    = 1'b0;
      candidate_frame[k] = 0;
      omf_seen[k]        = 1'b0;
      return;
    end else begin
      lock_run[k]++;
    end
    if (lock_index[k] == 0) begin
      rx_block0_cycle[k] = cycle;
      mf_block0(k, block[11]);
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_sync1 <= 1'b0;
      reset_sync2 <= 1'b0;
    end else begin
      reset_sync1 <= 1'b1;
      reset_sync2 <= reset_sync1;
    end
  end

  // Inputs change only at the falling edge, so this edge takes the word of
  // the current cycle
  always @(posedge clk) begin
    for (int k = 0; k < NUM_PHYS; k++) begin
      if (!reset_region) begin
        lock_reset(k);
      end else begin
        for (int h = 0; h < 2; h++)
          if (phy_rx_valid[k][h])
            lock_block(k, phy_rx_data[k][h*BLOCK_W +: BLOCK_W]);
      end
      lock_history[k][cycle % LOCK_RING] = mf_locked[k];
    end
    reset_station <= reset_sync2;
    reset_pin     <= reset_station;
    reset_region  <= reset_pin;
  end

  function automatic bit lock_at(int k, int age);
    return lock_history[k][int'((cycle - age + LOCK_RING) % LOCK_RING)];
  endfunction

  function automatic bit expected_rpf(int k);
    return !lock_at(k, RPF_LATENCY);
  endfunction

  // Block 0s whose RPF is the first to show a change of lock, and those sent
  // one cycle before they would have shown it
  int rpf_first [NUM_PHYS];
  int rpf_near  [NUM_PHYS];

  // Cycles of the last block 0 taken in frame lock and of the last block 0
  // sent, in the units of lock_history
  longint rx_block0_cycle [NUM_PHYS];
  longint tx_block0_cycle;

  function automatic void count_lock_edges(int k);
    if (lock_at(k, RPF_LATENCY) != lock_at(k, RPF_LATENCY + 1))
      rpf_first[k]++;
    if (lock_at(k, RPF_LATENCY - 1) != lock_at(k, RPF_LATENCY))
      rpf_near[k]++;
  endfunction

  // ==========================================================================
  // Client fabric: grants and answers
  // ==========================================================================
  logic [7:0]            grant_mask    [64];
  logic [8*CLIENT_W-1:0] grant_client  [64];
  bit                    grant_checked [64];
  int                    grant_offset;
  bit                    answer_set    [8][8];
  bit                    answer_valid  [8][8];
  int                    answer_client [8][8];
  block_t                answer_data   [8][8];
  // Outcome of every grant per client, in grant order: the answered block,
  // or an idle where the answer was refused
  localparam int TX_RING = 256;
  block_t                tx_ring      [NUM_CLIENTS][TX_RING];
  int                    tx_ring_head [NUM_CLIENTS];
  int                    tx_ring_size [NUM_CLIENTS];

  function automatic void tx_push(int client, block_t block);
    if (tx_ring_size[client] == TX_RING) begin
      error($sformatf("more than %0d grants of client %0d are outstanding", TX_RING, client));
      return;
    end
    tx_ring[client][(tx_ring_head[client] + tx_ring_size[client]) % TX_RING] = block;
    tx_ring_size[client]++;
  endfunction

  function automatic block_t tx_pop(int client);
    block_t block;
    block                = tx_ring[client][tx_ring_head[client]];
    tx_ring_head[client] = (tx_ring_head[client] + 1) % TX_RING;
    tx_ring_size[client]--;
    return block;
  endfunction
  logic [SEQ_W-1:0]      tx_seq  [NUM_CLIENTS];
  int                    answer_missing_percent;
  int                    answer_wrong_percent;
  bit                    answer_junk;

  function automatic void fabric_cycle();
    int     slot;
    int     client;
    int     other;
    int     mode;
    tag_t   tag;

    // Record this cycle's grants and plan their answers. Grants seen before
    // reset has acted are neither answered nor counted, because no output
    // is judged until then.
    slot                = int'(cycle % 64);
    grant_mask[slot]    = cycle > hold_checks_until ? cli_tx_ready : 8'h00;
    grant_client[slot]  = cli_tx_ready_client;
    grant_checked[slot] = 1'b0;
    slot = int'((cycle + TX_ANSWER_CYCLES) % 8);
    for (int j = 0; j < 8; j++)
      answer_set[slot][j] = 1'b0;
    for (int j = 0; j < 8; j++) begin
      if (!grant_mask[int'(cycle % 64)][j])
        continue;
      client = int'(cli_tx_ready_client[j*CLIENT_W +: CLIENT_W]);
      if (client >= NUM_CLIENTS) begin
        error($sformatf("lane %0d granted client %0d", j, client));
        continue;
      end
      mode = ANSWER_OK;
      if (chance(answer_missing_percent))
        mode = ANSWER_MISSING;
      else if (chance(answer_wrong_percent))
        mode = ANSWER_WRONG;
      answer_set[slot][j] = 1'b1;
      case (mode)
        ANSWER_OK: begin
          tag.marker   = MARK_CLIENT;
          tag.transmit = 1'b1;
          tag.phy      = 2'b00;
          tag.client   = 5'(client);
          tag.seq      = tx_seq[client];
          tag.mf       = 4'h0;
          tag.index    = DMF_W'(cycle + TX_ANSWER_CYCLES);
          tx_seq[client]++;
          answer_valid[slot][j]  = 1'b1;
          answer_client[slot][j] = client;
          answer_data[slot][j]   = tag_block(tag);
          tx_push(client, tag_block(tag));
          count_txb[client]++;
        end
        ANSWER_MISSING: begin
          answer_valid[slot][j]  = 1'b0;
          answer_client[slot][j] = client;
          answer_data[slot][j]   = random_block();
          tx_push(client, IDLE_BLOCK);
          count_txi[client]++;
          client_alarm[client][0] = 1'b1;
        end
        default: begin
          other = (client + 1 + random_below(NUM_CLIENTS - 1)) % NUM_CLIENTS;
          answer_valid[slot][j]  = 1'b1;
          answer_client[slot][j] = other;
          answer_data[slot][j]   = random_block();
          tx_push(client, IDLE_BLOCK);
          count_txi[client]++;
          client_alarm[client][1] = 1'b1;
        end
      endcase
    end

    // Drive the answers due now; lanes without a grant carry junk
    slot = int'(cycle % 8);
    for (int j = 0; j < 8; j++) begin
      if (answer_set[slot][j]) begin
        cli_tx_valid[j]                        = answer_valid[slot][j];
        cli_tx_client[j*CLIENT_W +: CLIENT_W]  = CLIENT_W'(answer_client[slot][j]);
        cli_tx_data[j*BLOCK_W +: BLOCK_W]      = answer_data[slot][j];
        answer_set[slot][j]                    = 1'b0;
      end else if (answer_junk) begin
        cli_tx_valid[j]                        = 1'(random32());
        cli_tx_client[j*CLIENT_W +: CLIENT_W]  = CLIENT_W'(random32());
        cli_tx_data[j*BLOCK_W +: BLOCK_W]      = random_block();
      end else begin
        cli_tx_valid[j]                        = 1'b0;
        cli_tx_client[j*CLIENT_W +: CLIENT_W]  = '0;
        cli_tx_data[j*BLOCK_W +: BLOCK_W]      = '0;
      end
    end
  endfunction

  // ==========================================================================
  // Transmit checker: far-end receiver of the four PHY streams
  // ==========================================================================
  int          tx_mode;
  longint      tx_mode_cycle;
  longint      tx_stop_deadline;
  int          tx_pos;
  int          tx_oh;
  int          tx_frame;
  bit          tx_c;
  bit          tx_c_known;
  bit          tx_active_model;
  longint      tx_mfs_cycle;
  longint      tx_mf_count;
  longint      tx_words;
  block_t      tx_b0 [NUM_PHYS];
  int          tx_rpf_rule  [NUM_PHYS];
  int          tx_rpf_count [NUM_PHYS][2];
  int          tx_rpf_mark  [NUM_PHYS][2];
  bit          rpf_both_expected;
  int          exp_cr;
  int          exp_ca;
  bit          obs_cr;
  bit          obs_ca;
  longint      obs_ca_cycle;
  bit          tx_flip_expected;
  longint      tx_flip_lo;
  longint      tx_flip_hi;
  longint      tx_flip_cycle;
  int          tx_flips;
  int          tx_latency_min;
  int          tx_latency_max;
  bit          tx_full_pace;
  longint      pace_window_start;
  int          pace_window_count;
  int          pace_windows;
  int          pace_gap;
  longint      count_tx_accepted;

  localparam int PACE_WINDOW = 4096;

  function automatic void set_tx_mode(int mode);
    tx_mode       = mode;
    tx_mode_cycle = cycle;
  endfunction

  function automatic void pace_step(bit carried);
    longint lower;
    if (tx_mode != TX_ON || tx_full_pace)
      return;
    if (carried)
      pace_gap = 0;
    else
      pace_gap++;
    if (pace_gap > (pace_den + pace_num - 1) / pace_num)
      error($sformatf("%0d cycles without a transmit word at pace %0d/%0d", pace_gap, pace_num, pace_den));
    pace_window_count += carried;
    if (cycle - pace_window_start + 1 == PACE_WINDOW) begin
      lower = (longint'(PACE_WINDOW) * pace_num) / pace_den;
      if (pace_window_count != lower && pace_window_count != lower + 1)
        error($sformatf("%0d words in %0d cycles at pace %0d/%0d", pace_window_count, PACE_WINDOW, pace_num, pace_den));
      pace_windows++;
      pace_window_start = cycle + 1;
      pace_window_count = 0;
    end
  endfunction

  function automatic bit byte_allowed(int which, int slot, logic [7:0] value);
    if (value == tx_byte_now[which][slot])
      return 1'b1;
    return cycle < tx_byte_firm[which][slot] && value == tx_byte_old[which][slot];
  endfunction

  function automatic void tx_multiframe_start(bit c);
    if (!tx_c_known) begin
      tx_c_known = 1'b1;
      if (c != tx_active_model)
        error($sformatf("first multiframe after the start carries C %0d, expected %0d", c, tx_active_model));
      tx_c = c;
    end else if (c != tx_c) begin
      if (!tx_flip_expected)
        error($sformatf("transmit calendar flipped to %0d at an unexpected multiframe", c));
      else if (cycle < tx_flip_lo || cycle > tx_flip_hi)
        error($sformatf("transmit calendar flipped at cycle %0d, allowed %0d to %0d", cycle, tx_flip_lo, tx_flip_hi));
      tx_flip_expected = 1'b0;
      tx_flip_cycle    = cycle;
      tx_flips++;
      tx_c             = c;
      tx_active_model  = c;
      switch_in_flight = 1'b0;
      if (exp_cr == 1)
        exp_cr = 0;
    end else if (tx_flip_expected && cycle >= tx_flip_hi) begin
      error($sformatf("transmit calendar did not flip by cycle %0d", tx_flip_hi));
      tx_flip_expected = 1'b0;
    end
    tx_mfs_cycle = cycle;
    tx_mf_count++;
  endfunction

  function automatic void check_tx_overhead(int h);
    block_t     block;
    block_t     expected;
    logic [7:0] entry_a;
    logic [7:0] entry_b;
    int         slot;
    for (int k = 0; k < NUM_PHYS; k++) begin
      block = phy_tx_data[k][h*BLOCK_W +: BLOCK_W];
      if (tx_oh == 0) begin
        if (k == 0 && tx_frame == 0)
          tx_multiframe_start(block[10]);
        if (k == 0) begin
          obs_cr = block[13];
          if (block[14] && !obs_ca)
            obs_ca_cycle = cycle;
          obs_ca = block[14];
        end
        if (block[13] != obs_cr || block[14] != obs_ca)
          error($sformatf("PHY %0d sends CR %0d CA %0d, PHY 0 sends %0d %0d", k, block[13], block[14], obs_cr, obs_ca));
        if (exp_cr != 2 && block[13] != exp_cr[0])
          error($sformatf("PHY %0d frame %0d sends CR %0d, expected %0d", k, tx_frame, block[13], exp_cr));
        if (exp_ca != 2 && block[14] != exp_ca[0])
          error($sformatf("PHY %0d frame %0d sends CA %0d, expected %0d", k, tx_frame, block[14], exp_ca));
        entry_a = 8'h00;
        entry_b = 8'h00;
        if (tx_frame < 20) begin
          slot    = 4 * tx_frame + k;
          entry_a = byte_allowed(0, slot, block[55:48]) ? block[55:48] : tx_byte_now[0][slot];
          entry_b = byte_allowed(1, slot, block[63:56]) ? block[63:56] : tx_byte_now[1][slot];
        end
        if (tx_rpf_rule[k] != 2 && block[12] != tx_rpf_rule[k][0])
          error($sformatf("PHY %0d frame %0d sends RPF %0d, expected %0d in this phase", k, tx_frame, block[12],
                          tx_rpf_rule[k]));
        tx_rpf_count[k][block[12]]++;
        expected = overhead_block0(tx_c, tx_frame >= 16, block[13], block[14],
                                   group_number[k], phy_number[k], entry_a, entry_b);
        if (block[12] != expected_rpf(k))
          error($sformatf("PHY %0d frame %0d sends RPF %0d, expected %0d from its receive lock", k, tx_frame,
                          block[12], expected_rpf(k)));
        count_lock_edges(k);
        tx_block0_cycle = cycle;
        expected[12] = block[12];
        tx_b0[k] = block;
      end else begin
        expected = overhead_block(tx_oh, crc16(tx_b0[k][65:2]));
      end
      if (block != expected)
        error($sformatf("PHY %0d overhead block %0d of frame %0d is %h, expected %h",
                        k, tx_oh, tx_frame, block, expected));
    end
  endfunction

  int requested_count;
  int requested_client [8];

  function automatic void check_tx_data(int h);
    block_t block;
    block_t expected;
    int     slot;
    int     client;
    int     latency;
    tag_t   tag;
    for (int k = 0; k < NUM_PHYS; k++) begin
      block    = phy_tx_data[k][h*BLOCK_W +: BLOCK_W];
      slot     = 4 * ((tx_pos - 1) % PHY_SLOTS) + k;
      client   = cal_client[0][tx_c][slot];
      expected = IDLE_BLOCK;
      if (cal_used[0][tx_c][slot] && client_en[client]) begin
        requested_client[requested_count] = client;
        requested_count++;
        if (tx_ring_size[client] == 0)
          error($sformatf("PHY %0d slot %0d: no grant of client %0d is outstanding", k, slot, client));
        else
          expected = tx_pop(client);
      end
      if (block != expected) begin
        error($sformatf("PHY %0d group slot %0d carries %h, expected %h", k, slot, block, expected));
      end else if (block != IDLE_BLOCK) begin
        count_tx_accepted++;
        tag     = block_tag(block);
        latency = int'((cycle - longint'(tag.index)) % (longint'(1) << DMF_W));
        if (grant_offset < 0) begin
          grant_offset   = latency + TX_ANSWER_CYCLES;
          tx_latency_min = latency;
          tx_latency_max = latency;
        end
        if (latency < tx_latency_min)
          tx_latency_min = latency;
        if (latency > tx_latency_max)
          tx_latency_max = latency;
        if (latency != grant_offset - TX_ANSWER_CYCLES)
          error($sformatf("PHY %0d block of client %0d left %0d cycles after its answer, others %0d",
                          k, client, latency, grant_offset - TX_ANSWER_CYCLES));
      end
    end
  endfunction

  function automatic void check_grant_word(bit word);
    int slot;
    logic [7:0] mask;
    if (grant_offset < 0)
      return;
    slot = int'((cycle - grant_offset) % 64);
    mask = 8'((16'h1 << requested_count) - 1);
    if (!word)
      mask = 8'h00;
    if (grant_mask[slot] != mask)
      error($sformatf("grants %b for the word at the PHY ports now, expected %b", grant_mask[slot], mask));
    else
      for (int j = 0; j < requested_count && word; j++)
        if (int'(grant_client[slot][j*CLIENT_W +: CLIENT_W]) != requested_client[j])
          error($sformatf("lane %0d granted client %0d, expected %0d", j,
                          grant_client[slot][j*CLIENT_W +: CLIENT_W], requested_client[j]));
    grant_checked[slot] = 1'b1;
  endfunction

  function automatic void check_tx();
    logic [1:0] valid;
    valid = phy_tx_valid[0];
    requested_count = 0;
    for (int k = 1; k < NUM_PHYS; k++)
      if (phy_tx_valid[k] != valid)
        error($sformatf("PHY %0d transmit valid %b, PHY 0 %b", k, phy_tx_valid[k], valid));

    if (valid == 2'b00) begin
      for (int k = 0; k < NUM_PHYS; k++)
        if (phy_tx_data[k] != '0)
          error($sformatf("PHY %0d transmit data %h with valid 00", k, phy_tx_data[k]));
      if (tx_mode == TX_ON && tx_full_pace)
        error("no transmit word in a cycle at the full pace");
      if (tx_mode == TX_STOP && cycle > tx_stop_deadline)
        set_tx_mode(TX_OFF);
      pace_step(1'b0);
      check_grant_word(1'b0);
      return;
    end
    if (valid != 2'b11) begin
      error($sformatf("transmit valid %b", valid));
      return;
    end

    case (tx_mode)
      TX_OFF: begin
        if (cycle > tx_mode_cycle + SETTLE)
          error("transmit word while transmit is off");
        return;
      end
      TX_START: begin
        tx_pos            = 0;
        tx_oh             = 0;
        tx_frame          = 0;
        tx_c_known        = 1'b0;
        pace_window_start = cycle;
        pace_window_count = 0;
        pace_gap          = 0;
        set_tx_mode(TX_ON);
      end
      TX_STOP: begin
        if (cycle > tx_stop_deadline) begin
          error("transmit word after transmit was disabled");
          return;
        end
      end
      default: ;
    endcase

    pace_step(1'b1);
    for (int h = 0; h < 2; h++) begin
      if (tx_pos == 0)
        check_tx_overhead(h);
      else
        check_tx_data(h);
      tx_pos++;
      if (tx_pos == 20 * rounds + 1) begin
        tx_pos = 0;
        tx_oh++;
        if (tx_oh == OH_PER_FRAME) begin
          tx_oh    = 0;
          tx_frame = (tx_frame + 1) % FRAMES_PER_MF;
        end
      end
    end
    tx_words++;
    check_grant_word(1'b1);
  endfunction

  function automatic void check_grants();
    int slot;
    if (tx_mode == TX_OFF && cycle > tx_mode_cycle + SETTLE && cli_tx_ready != 8'h00)
      error($sformatf("cli_tx_ready %b while transmit is off", cli_tx_ready));
    if (grant_offset < 0)
      return;
    slot = int'((cycle - grant_offset) % 64);
    if (!grant_checked[slot] && grant_mask[slot] != 8'h00)
      error($sformatf("grants %b were never followed by a transmit word", grant_mask[slot]));
    grant_checked[slot] = 1'b1;
  endfunction

  // ==========================================================================
  // Receive checker: client side
  // ==========================================================================
  bit               rx_allowed;
  bit               rx_resync;
  int               rx_mode [NUM_CLIENTS];
  logic [SEQ_W-1:0] rx_exp  [NUM_CLIENTS];
  bit               rx_last_valid;
  int               rx_last_mf;
  int               rx_last_word;
  longint           rx_sync_cycle;
  longint           rx_last_cycle;
  longint           rx_delivered;
  int               rx_lost_limit;
  int               rx_latency_min [NUM_PHYS];
  int               rx_latency_max [NUM_PHYS];
  int               rx_spread;
  int               rx_syncs;
  int               rx_resync_mf;

  function automatic void request_resync();
    rx_resync    = 1'b1;
    rx_resync_mf = fe_mf;
  endfunction

  // True when word (mf_a, word_a) is at or before (mf_b, word_b)
  function automatic bit word_at_or_before(int mf_a, int word_a, int mf_b, int word_b);
    int distance = (mf_b - mf_a + 16) % 16;
    if (distance == 0)
      return word_a <= word_b;
    return distance < 8;
  endfunction

  function automatic void rx_count_idles(int mf, int word);
    for (int c = 0; c < NUM_CLIENTS; c++)
      while (idle_size[c] > 0 &&
             word_at_or_before(idle_mf[c][idle_head[c]], idle_index[c][idle_head[c]] / 2, mf, word)) begin
        if (rx_mode[c] != RX_ABSENT)
          count_rxd[c]++;
        idle_pop(c);
      end
  endfunction

  function automatic void rx_drop_idles_before(int mf);
    for (int c = 0; c < NUM_CLIENTS; c++)
      while (idle_size[c] > 0 && idle_mf[c][idle_head[c]] != mf)
        idle_pop(c);
  endfunction

  function automatic void check_rx();
    logic [7:0] valid;
    block_t     block;
    tag_t       tag;
    tag_t       first;
    int         client;
    int         position;
    int         last_position;
    int         lanes;
    int         latency;
    bit         restart;

    valid = cli_rx_valid;
    if ((valid & (valid + 8'h01)) != 8'h00)
      error($sformatf("cli_rx_valid %b is not packed into the lowest lanes", valid));
    for (int j = 0; j < 8; j++)
      if (!valid[j] && (cli_rx_data[j*BLOCK_W +: BLOCK_W] != '0 || cli_rx_client[j*CLIENT_W +: CLIENT_W] != '0))
        error($sformatf("idle lane %0d carries data %h client %0d", j,
                        cli_rx_data[j*BLOCK_W +: BLOCK_W], cli_rx_client[j*CLIENT_W +: CLIENT_W]));
    if (valid == 8'h00)
      return;
    if (!rx_allowed) begin
      error($sformatf("client blocks delivered (valid %b) while receive is stopped", valid));
      return;
    end

    // Every lane of the cycle comes from one read word, in position order
    lanes         = 0;
    last_position = -1;
    for (int j = 0; j < 8; j++) begin
      if (!valid[j])
        continue;
      block  = cli_rx_data[j*BLOCK_W +: BLOCK_W];
      client = int'(cli_rx_client[j*CLIENT_W +: CLIENT_W]);
      if (!is_client_block(block) || block_tag(block).transmit) begin
        error($sformatf("lane %0d delivers a block that no client sent: %h", j, block));
        return;
      end
      tag = block_tag(block);
      if (int'(tag.client) != client)
        error($sformatf("lane %0d marked client %0d carries a block of client %0d", j, client, tag.client));
      if (lanes == 0) begin
        first = tag;
      end else if (tag.mf != first.mf || tag.index / 2 != first.index / 2) begin
        error($sformatf("lane %0d holds word %0d.%0d, lane 0 word %0d.%0d", j, tag.mf, tag.index / 2,
                        first.mf, first.index / 2));
      end
      position = 4 * int'(tag.index % 2) + int'(tag.phy);
      if (position <= last_position)
        error($sformatf("lane %0d holds position %0d after position %0d", j, position, last_position));
      last_position = position;
      lanes++;
    end
    if (rx_last_valid && int'(first.mf) == rx_last_mf && int'(first.index / 2) == rx_last_word) begin
      error($sformatf("word %0d.%0d left the client side over more than one cycle", first.mf, first.index / 2));
      if (cycle - rx_last_cycle > rx_spread)
        rx_spread = int'(cycle - rx_last_cycle);
    end

    // A resync starts at the first word of a multiframe that the far end
    // began after the resync was requested. Idles of the words before it
    // were never read.
    restart = rx_resync && first.index / 2 == 0 && (int'(first.mf) - rx_resync_mf + 16) % 16 != 0 &&
              (int'(first.mf) - rx_resync_mf + 16) % 16 < 8;
    if (restart)
      rx_drop_idles_before(int'(first.mf));

    // Counters see every kept block, in a resync too
    for (int j = 0; j < lanes; j++)
      count_rxb[int'(cli_rx_client[j*CLIENT_W +: CLIENT_W])]++;
    rx_count_idles(int'(first.mf), int'(first.index / 2));
    rx_delivered += lanes;

    if (rx_resync) begin
      if (!restart)
        return;
      for (int c = 0; c < NUM_CLIENTS; c++)
        rx_exp[c] = fe_mf_seq[first.mf][c];
      rx_resync     = 1'b0;
      rx_sync_cycle = cycle;
      rx_syncs++;
    end

    // Order and loss per client
    for (int j = 0; j < lanes; j++) begin
      block  = cli_rx_data[j*BLOCK_W +: BLOCK_W];
      tag    = block_tag(block);
      client = int'(cli_rx_client[j*CLIENT_W +: CLIENT_W]);
      case (rx_mode[client])
        RX_STRICT: begin
          if (tag.seq != rx_exp[client])
            error($sformatf("client %0d received block %0d, expected %0d", client, tag.seq, rx_exp[client]));
        end
        default: begin
          error($sformatf("client %0d is disabled but received block %0d", client, tag.seq));
        end
      endcase
      rx_exp[client] = tag.seq + 1'b1;
      latency = int'(cycle - fe_arrival[tag.phy][tag.index % ARRIVAL]);
      if (latency < rx_latency_min[tag.phy])
        rx_latency_min[tag.phy] = latency;
      if (latency > rx_latency_max[tag.phy])
        rx_latency_max[tag.phy] = latency;
    end
    rx_last_valid = 1'b1;
    rx_last_mf    = int'(first.mf);
    rx_last_word  = int'(first.index / 2);
    rx_last_cycle = cycle;
  endfunction

  function automatic void check_rx_loss();
    longint sent;
    longint limit;
    if (rx_resync || !rx_allowed || cycle % 16 != 0)
      return;
    limit = rx_lost_limit + max_delay();
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      if (rx_mode[c] != RX_STRICT || fe_seq[c] == rx_exp[c])
        continue;
      sent = fe_seq_cycle[c][rx_exp[c] % SEQ_RING];
      if (cycle - sent > limit) begin
        error($sformatf("client %0d block %0d, sent at cycle %0d, was never delivered", c, rx_exp[c], sent));
        rx_exp[c] = fe_seq[c];
      end
    end
  endfunction

  // ==========================================================================
  // Per-cycle work: check the outputs of this cycle, then drive the inputs
  // ==========================================================================
  longint hold_checks_until;
  bit     core_in_reset;
  longint fall_cycle;
  bit     fall_watch;

  real    last_negedge_ns;
  longint last_negedge_cycle;

  always @(negedge clk) begin
    cycle              = cycle + 1;
    last_negedge_ns    = $realtime;
    last_negedge_cycle = cycle;
    if (fall_watch && cycle == fall_cycle + RESET_ASSERT_EDGES) begin
      for (int k = 0; k < NUM_PHYS; k++)
        if (phy_tx_valid[k] != 2'b11)
          error($sformatf("PHY %0d transmit stopped %0d edges after rst_n fell, before the reset reached it",
                          k, RESET_ASSERT_EDGES - 1));
      if (cli_tx_ready == 8'h00)
        error($sformatf("grants stopped %0d edges after rst_n fell, before the reset reached them",
                        RESET_ASSERT_EDGES - 1));
      fall_watch = 1'b0;
    end
    if (cycle > hold_checks_until && !core_in_reset) begin
      check_tx();
      check_grants();
      check_rx();
      check_rx_loss();
    end else if (cycle > hold_checks_until) begin
      if (phy_tx_valid[0] != 2'b00 || phy_tx_valid[1] != 2'b00 || phy_tx_valid[2] != 2'b00 ||
          phy_tx_valid[3] != 2'b00)
        error("transmit valid while the core is in reset");
      if (cli_rx_valid != 8'h00)
        error("cli_rx_valid while the core is in reset");
      if (cli_tx_ready != 8'h00)
        error("cli_tx_ready while the core is in reset");
    end
    fabric_cycle();
    far_end_cycle();
    drive_phys();
  end

  // ==========================================================================
  // APB master
  // ==========================================================================
  bit     apb_abort;
  int     apb_length;
  int     apb_in_reset;

  // A reset of the APB domain ends a transfer with length -1. An immediate
  // transfer drives its setup phase at the current falling edge.
  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output int length,
                              input bit immediate = 1'b0);
    int waited;
    if (!immediate)
      @(negedge apb_clk);
    apb_psel        = 1'b1;
    apb_penable     = 1'b0;
    apb_pwrite      = write;
    apb_paddr       = address;
    apb_pwdata      = write ? wdata : random32();
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited      = 0;
    rdata       = '0;
    slverr      = 1'b0;
    length      = -1;
    forever begin
      @(posedge apb_clk);
      waited++;
      if (apb_abort)
        break;
      if (apb_pready) begin
        rdata  = apb_prdata;
        slverr = apb_pslverr;
        length = waited;
        break;
      end
      if (waited > APB_TIMEOUT) begin
        error($sformatf("APB access to %h, set up %0d cycles earlier, got no pready", address, waited));
        finish_run();
      end
    end
    apb_length = length;
    if (length < 0) begin
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  // Every test thread hands its accesses to one server process, which also
  // judges the response, so the transfer sequence is built only once.
  bit          request_pending;
  bit          request_done;
  bit          request_write;
  bit          request_immediate;
  bit          request_judge;
  bit          request_refuse;
  bit          request_compare;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic [31:0] request_mask;
  logic [31:0] response_rdata;
  bit          response_slverr;
  int          response_length;

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            input bit judge, input bit refuse, input bit compare, input logic [31:0] mask,
                            input bit immediate);
    while (request_pending)
      @(apb_clk);
    request_write     = write;
    request_address   = address;
    request_wdata     = wdata;
    request_judge     = judge;
    request_refuse    = refuse;
    request_compare   = compare;
    request_mask      = mask;
    request_immediate = immediate;
    request_done      = 1'b0;
    request_pending   = 1'b1;
    wait (request_done);
  endtask

  function automatic void judge_access();
    if (!request_judge || response_length <= 0)
      return;
    if (response_slverr != request_refuse)
      error($sformatf("%s %h: PSLVERR %0d, expected %0d", request_write ? "write to" : "read of",
                      request_address, response_slverr, request_refuse));
    else if (response_slverr && !request_write && response_rdata != 32'h0)
      error($sformatf("refused read of %h returns %h", request_address, response_rdata));
    else if (request_compare && (response_rdata & request_mask) != (request_wdata & request_mask))
      error($sformatf("register %h reads %h, expected %h (mask %h)", request_address, response_rdata,
                      request_wdata, request_mask));
  endfunction

  // A request that is waiting when a transfer ends goes straight to its
  // setup phase, without an idle cycle
  initial begin
    bit chained;
    request_pending = 1'b0;
    request_done    = 1'b0;
    chained         = 1'b0;
    forever begin
      wait (request_pending);
      apb_transfer(request_write, request_address, request_write ? request_wdata : 32'h0,
                   response_rdata, response_slverr, response_length, request_immediate || chained);
      judge_access();
      request_pending = 1'b0;
      request_done    = 1'b1;
      @(negedge apb_clk);
      apb_penable = 1'b0;
      chained     = request_pending && !apb_abort;
      if (!chained)
        apb_psel = 1'b0;
    end
  end

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data, input bit refuse = 1'b0);
    apb_access(1'b1, address, data, 1'b1, refuse, 1'b0, '0, 1'b0);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data, input bit refuse = 1'b0);
    apb_access(1'b0, address, '0, 1'b1, refuse, 1'b0, '0, 1'b0);
    data = response_rdata;
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    apb_access(1'b0, address, expected, 1'b1, 1'b0, 1'b1, mask, 1'b0);
  endtask

  // Unjudged access; the caller reads the response
  task automatic raw_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output int length,
                            input bit immediate = 1'b0);
    apb_access(write, address, wdata, 1'b0, 1'b0, 1'b0, '0, immediate);
    rdata  = response_rdata;
    slverr = response_slverr;
    length = response_length;
  endtask

  // APB side held in reset: pready stays low from the second edge on
  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_in_reset++;
      if (apb_in_reset >= 2 && apb_pready)
        error("apb_pready high while apb_rst_n is asserted");
    end else begin
      apb_in_reset = 0;
    end
  end

  // ==========================================================================
  // Register addresses
  // ==========================================================================
  function automatic logic [15:0] cal_address(int dir, int which, int slot);
    logic [15:0] base;
    base = dir == 0 ? (which == 0 ? 16'h0400 : 16'h0600) : (which == 0 ? 16'h0800 : 16'h0A00);
    return base + 16'(4 * slot);
  endfunction

  function automatic logic [15:0] phy_address(int k, int word);
    return 16'(16'h1000 * (k + 1) + 4 * word);
  endfunction

  function automatic logic [15:0] client_address(int client, int offset);
    return 16'(16'h8000 + 4 * (16 * client + offset));
  endfunction

  // ==========================================================================
  // Programming with model updates
  // ==========================================================================
  task automatic cal_write(input int dir, input int which, input int slot, input bit used,
                           input int client, input bit refuse = 1'b0);
    logic [31:0] data;
    data = {23'h0, used, 3'b000, 5'(client)};
    if (dir == 0 && !refuse) begin
      tx_byte_old[which][slot]  = tx_byte_now[which][slot];
      tx_byte_now[which][slot]  = entry_byte(used, client);
      tx_byte_firm[which][slot] = longint'(1) << 60;
    end
    reg_write(cal_address(dir, which, slot), data, refuse);
    if (!refuse) begin
      cal_used[dir][which][slot]    = used;
      cal_client[dir][which][slot]  = client;
      plan_used[dir][which][slot]   = used;
      plan_client[dir][which][slot] = client;
      if (dir == 0)
        tx_byte_firm[which][slot] = cycle + SETTLE;
    end
  endtask

  // Writes the planned calendar where it differs from the device
  task automatic program_calendar(input int dir, input int which);
    for (int slot = 0; slot < NUM_SLOTS; slot++)
      if (plan_used[dir][which][slot] != cal_used[dir][which][slot] ||
          plan_client[dir][which][slot] != cal_client[dir][which][slot])
        cal_write(dir, which, slot, plan_used[dir][which][slot], plan_client[dir][which][slot]);
  endtask

  // Fills the model (not the device) with a random calendar. The first
  // eight slots are always used so that every multiframe starts with kept
  // blocks, which the receive resync needs.
  function automatic void plan_calendar(int dir, int which, int used_percent, int clients);
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      plan_used[dir][which][slot]   = slot < 8 || chance(used_percent);
      plan_client[dir][which][slot] = random_below(clients);
    end
  endfunction

  function automatic void far_end_follows(int which);
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      fe_used[which][slot]   = plan_used[1][which][slot];
      fe_client[which][slot] = plan_client[1][which][slot];
    end
  endfunction

  task automatic set_control(input bit tx_enable, input bit rx_enable);
    if (!tx_enable && tx_mode != TX_OFF) begin
      tx_stop_deadline = longint'(1) << 60;
      set_tx_mode(TX_STOP);
    end
    if (!tx_enable && switch_in_flight)
      start_holdoff();
    if (tx_enable && tx_mode == TX_OFF)
      set_tx_mode(TX_START);
    if (rx_enable && !rx_allowed) begin
      rx_allowed = 1'b1;
      request_resync();
    end
    if (!rx_enable)
      request_resync();
    reg_write(A_CONTROL, {30'h0, rx_enable, tx_enable});
    if (!tx_enable && tx_mode == TX_STOP)
      tx_stop_deadline = cycle + SETTLE;
    if (!rx_enable) begin
      wait_cycles(SETTLE);
      rx_allowed = 1'b0;
    end
  endtask

  task automatic set_pace(input int numerator, input int denominator);
    if (numerator <= pace_den) begin
      reg_write(A_PACE_NUM, numerator);
      reg_write(A_PACE_DEN, denominator);
    end else begin
      reg_write(A_PACE_DEN, denominator);
      reg_write(A_PACE_NUM, numerator);
    end
    pace_num     = numerator;
    pace_den     = denominator;
    tx_full_pace = numerator == denominator;
  endtask

  // The instances take a new ROUNDS some cycles after the write, and the
  // lock model must load the same period at every overhead position. The far
  // end therefore stalls while a write lands with the streams running, so that
  // no valid block reaches any PHY port until every instance has the value.
  task automatic set_rounds(input int value);
    bit held;
    held = fe_run && value != rounds;
    if (held) begin
      if (fe_stall != 0)
        error("ROUNDS written while the far end is already stalled");
      fe_stall = max_delay() + 4000;
      wait_cycles(max_delay() + 4);
    end
    reg_write(A_ROUNDS, value);
    rounds = value;
    if (held) begin
      wait_cycles(ROUNDS_SETTLE);
      if (fe_stall == 0)
        error("the far end resumed before ROUNDS reached the instances");
      fe_stall = 0;
    end
  endtask

  task automatic enable_clients(input int count);
    for (int c = 0; c < count; c++) begin
      reg_write(client_address(c, C_CTRL), 32'h1);
      client_en[c] = 1'b1;
    end
  endtask

  task automatic set_numbers();
    for (int k = 0; k < NUM_PHYS; k++) begin
      phy_number[k]   = 8'h30 + 8'(k);
      group_number[k] = 20'h5A000 + 20'(k);
      reg_write(phy_address(k, P_NUMBER), {24'h0, phy_number[k]});
      reg_write(phy_address(k, P_GROUP), {12'h0, group_number[k]});
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  function automatic void reset_models();
    for (int d = 0; d < 2; d++)
      for (int w = 0; w < 2; w++)
        for (int s = 0; s < NUM_SLOTS; s++) begin
          cal_used[d][w][s]    = 1'b0;
          cal_client[d][w][s]  = 0;
          plan_used[d][w][s]   = 1'b0;
          plan_client[d][w][s] = 0;
        end
    for (int w = 0; w < 2; w++)
      for (int s = 0; s < NUM_SLOTS; s++) begin
        tx_byte_now[w][s]  = 8'h00;
        tx_byte_old[w][s]  = 8'h00;
        tx_byte_firm[w][s] = 0;
      end
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      client_en[c]    = 1'b0;
      count_txb[c]    = 0;
      count_txi[c]    = 0;
      count_rxb[c]    = 0;
      count_rxd[c]    = 0;
      client_alarm[c] = 2'b00;
      rx_mode[c]      = RX_STRICT;
      tx_ring_head[c] = 0;
      tx_ring_size[c] = 0;
      idle_head[c]    = 0;
      idle_size[c]    = 0;
    end
    for (int k = 0; k < NUM_PHYS; k++) begin
      phy_number[k]   = 8'h00;
      group_number[k] = 20'h0;
      tx_rpf_rule[k]  = 2;
    end
    for (int s = 0; s < 64; s++) begin
      grant_mask[s]    = 8'h00;
      grant_checked[s] = 1'b1;
    end
    rounds           = ROUNDS_DEFAULT;
    pace_num         = PACE_NUM_DEFAULT;
    pace_den         = PACE_DEN_DEFAULT;
    tx_full_pace     = 1'b0;
    tx_active_model  = 1'b0;
    tx_c_known       = 1'b0;
    exp_cr           = 0;
    exp_ca           = 0;
    tx_flip_expected = 1'b0;
    start_holdoff();
    rx_allowed       = 1'b0;
    rx_last_valid    = 1'b0;
    request_resync();
    set_tx_mode(TX_OFF);
  endfunction

  // Core reset alone for exactly `length` apb_clk cycles, starting at a
  // falling edge of apb_clk
  task automatic core_reset(input int length);
    @(negedge apb_clk);
    rst_n         = 1'b0;
    core_in_reset = 1'b1;
    hold_checks_until = cycle + SETTLE;
    reset_models();
    repeat (length) @(negedge apb_clk);
    rst_n = 1'b1;
  endtask

  // Core reset of `length` apb_clk cycles that falls and rises just after a
  // falling edge of clk, so that the rising edge that first sees each change
  // is known. With `watch` set, the transmit ports and the grants must run
  // until RESET_ASSERT_EDGES edges after the fall and stop at the next one.
  task automatic core_reset_timed(input int length, input bit watch);
    @(negedge clk);
    #(0.1);
    rst_n             = 1'b0;
    core_in_reset     = 1'b1;
    fall_cycle        = cycle;
    fall_watch        = watch;
    hold_checks_until = cycle + RESET_ASSERT_EDGES;
    reset_models();
    #(length * APB_PERIOD_NS);
    @(negedge clk);
    #(0.1);
    rst_n = 1'b1;
  endtask

  // Grants made while the reset was reaching the partitions are dropped
  task automatic core_settle();
    wait_cycles(SETTLE);
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      tx_ring_head[c] = 0;
      tx_ring_size[c] = 0;
      count_txb[c] = 0;
      count_txi[c] = 0;
      client_alarm[c] = 2'b00;
    end
    for (int s = 0; s < 64; s++) begin
      grant_mask[s]    = 8'h00;
      grant_checked[s] = 1'b1;
    end
    core_in_reset = 1'b0;
    hold_checks_until = cycle + 2;
  endtask

  task automatic apb_reset(input int length);
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    apb_abort = 1'b1;
    repeat (length) @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_abort = 1'b0;
  endtask

  // ==========================================================================
  // Start-up
  // ==========================================================================
  function automatic void init_bench();
    finished          = 1'b0;
    frame_blocks      = OH_PER_FRAME;
    cycle             = 0;
    error_count       = 0;
    hold_checks_until = 60;
    core_in_reset     = 1'b0;
    fall_cycle        = 0;
    fall_watch        = 1'b0;
    apb_abort         = 1'b0;
    apb_in_reset      = 0;
    apb_psel          = 1'b0;
    apb_penable       = 1'b0;
    apb_pwrite        = 1'b0;
    apb_paddr         = '0;
    apb_pwdata        = '0;
    scan_en           = 1'b0;
    scan_in           = '0;
    cli_tx_valid      = '0;
    cli_tx_client     = '0;
    cli_tx_data       = '0;
    grant_offset      = -1;
    answer_missing_percent = 0;
    answer_wrong_percent   = 0;
    answer_junk       = 1'b0;
    for (int s = 0; s < 8; s++)
      for (int j = 0; j < 8; j++)
        answer_set[s][j] = 1'b0;
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      tx_seq[c] = '0;
      fe_seq[c] = '0;
      rx_exp[c] = '0;
      for (int s = 0; s < SEQ_RING; s++)
        fe_seq_cycle[c][s] = 0;
      for (int m = 0; m < 16; m++)
        fe_mf_seq[m][c] = '0;
    end
    for (int k = 0; k < NUM_PHYS; k++) begin
      phy_rx_data[k]   = '0;
      phy_rx_valid[k]  = 2'b00;
      phy_rp[k]        = 0;
      phy_pause[k]     = 0;
      phy_garbage[k]   = 0;
      fe_bad_frames[k] = 0;
      fe_omf_flips[k]  = 0;
      fe_crc_errors[k] = 0;
      fe_ocode_next[k] = '0;
      fe_ocode_now[k]  = '0;
      fe_phy_number[k] = 8'h20 + 8'(k);
      fe_block0[k]     = '0;
      mfs_arrival[k]   = 0;
      port_frame[k]    = 0;
      port_block0_cycle[k] = 0;
      rx_latency_min[k] = 1 << 30;
      rx_latency_max[k] = 0;
      for (int s = 0; s < RING; s++)
        ring_word[k][s] = '0;
      for (int s = 0; s < ARRIVAL; s++)
        fe_arrival[k][s] = 0;
      tx_rpf_count[k] = '{0, 0};
      lock_reset(k);
      for (int s = 0; s < LOCK_RING; s++)
        lock_history[k][s] = 1'b0;
      rpf_first[k] = 0;
      rpf_near[k]  = 0;
      rx_block0_cycle[k] = 0;
    end
    reset_sync1       = 1'b0;
    reset_sync2       = 1'b0;
    reset_station     = 1'b0;
    reset_pin         = 1'b0;
    reset_region      = 1'b0;
    rpf_both_expected = 1'b0;
    tx_block0_cycle   = 0;
    for (int s = 0; s < RING; s++) begin
      ring_index[s][0] = -1;
      ring_index[s][1] = -1;
      ring_frame[s][0] = -1;
      ring_frame[s][1] = -1;
    end
    for (int w = 0; w < 2; w++)
      for (int s = 0; s < NUM_SLOTS; s++) begin
        fe_used[w][s]   = 1'b0;
        fe_client[w][s] = 0;
      end
    ring_wp           = 0;
    rx_active_model   = 1'b0;
    holdoff_mf        = 0;
    switch_in_flight  = 1'b0;
    fe_run            = 1'b0;
    fe_rounds         = 1;
    fe_period         = 21;
    fe_pos            = 0;
    fe_oh             = 0;
    fe_frame          = 0;
    fe_mf             = 0;
    fe_mf_total       = 0;
    fe_dmf            = 0;
    fe_c              = 1'b0;
    fe_c_next         = 1'b0;
    fe_cr             = 1'b0;
    fe_ca             = 1'b0;
    fe_c_flip_mf      = '0;
    fe_c_flip_next    = '0;
    fe_c_flip_always  = '0;
    fe_cr_drop_next   = 1'b0;
    fe_bad_next       = '0;
    fe_stall          = 0;
    fe_gap_percent    = 0;
    fe_idle_percent   = 0;
    fe_lost           = 0;
    fe_slip           = 1'b0;
    fe_restart_pending = 1'b0;
    fe_restart_frame  = START_FRAME;
    fe_grid_restart   = 0;
    fe_frame_restart  = -1;
    fe_group          = 20'hA5C3E;
    tx_mf_count       = 0;
    tx_mfs_cycle      = 0;
    tx_words          = 0;
    tx_flips          = 0;
    tx_flip_cycle     = 0;
    obs_cr            = 1'b0;
    obs_ca            = 1'b0;
    obs_ca_cycle      = 0;
    tx_latency_min    = 0;
    tx_latency_max    = 0;
    pace_windows      = 0;
    pace_gap          = 0;
    count_tx_accepted = 0;
    rx_delivered      = 0;
    rx_lost_limit     = 2000;
    rx_spread         = 0;
    rx_syncs          = 0;
    rx_sync_cycle     = 0;
    rx_last_cycle     = 0;
    rx_last_mf        = 0;
    rx_last_word      = 0;
    reset_models();
  endfunction

  // Both resets from time 0: apb_rst_n for 4 and rst_n for 8 apb_clk
  // cycles, the minimum lengths
  task automatic power_on();
    rst_n     = 1'b0;
    apb_rst_n = 1'b0;
    #(4 * APB_PERIOD_NS);
    apb_rst_n = 1'b1;
    #(4 * APB_PERIOD_NS);
    rst_n = 1'b1;
    repeat (9) @(posedge apb_clk);
  endtask

  // Far end starts framing at `frame`, with each PHY delayed by its skew
  task automatic far_end_start(input int frame_rounds, input int frame, input int skew0,
                               input int skew1, input int skew2, input int skew3);
    int skew [NUM_PHYS];
    skew = '{skew0, skew1, skew2, skew3};
    @(posedge clk);
    fe_rounds        = frame_rounds;
    fe_restart_frame = frame;
    fe_restart();
    for (int k = 0; k < NUM_PHYS; k++) begin
      phy_rp[k]    = (ring_wp - skew[k] + RING) % RING;
      phy_pause[k] = 0;
    end
    fe_run = 1'b1;
    if (debug)
      note($sformatf("far end delays %0d %0d %0d %0d", phy_delay(0), phy_delay(1), phy_delay(2), phy_delay(3)));
  endtask

  task automatic far_end_stop();
    @(posedge clk);
    fe_run = 1'b0;
  endtask

  function automatic int skew_cycles(real nanoseconds);
    return int'($floor(nanoseconds / period_ns));
  endfunction

  // ==========================================================================
  // Vectors of the reference model
  // ==========================================================================
  // The vector files may grow, so the lines are counted up to the first
  // entry left at all ones, which no CRC or overhead line can be
  localparam int VECTORS_MAX = 256;
  localparam int VECTORS_MIN = 64;

  logic [79:0]  crc_vectors      [VECTORS_MAX];
  logic [591:0] overhead_vectors [VECTORS_MAX];
  logic [79:0]  sequencer_vectors [12000];
  int           frame_blocks;

  task automatic check_vectors();
    block_t      block;
    block_t      expected;
    logic [63:0] fields;
    logic [15:0] crc;
    int          mismatches;
    int          crc_count;
    int          overhead_count;
    int          rpf_vectors;
    int          index;
    int          position;
    logic [79:0] word;

    mismatches = 0;
    if (crc16(64'h1 << 10) != 16'hA203)
      mismatches++;
    for (int n = 0; n < VECTORS_MAX; n++) begin
      crc_vectors[n]      = '1;
      overhead_vectors[n] = '1;
    end
    $readmemh("tests/cases/crc16.hex", crc_vectors);
    $readmemh("tests/cases/overhead.hex", overhead_vectors);
    crc_count      = 0;
    overhead_count = 0;
    while (crc_count < VECTORS_MAX && crc_vectors[crc_count] != '1)
      crc_count++;
    while (overhead_count < VECTORS_MAX && overhead_vectors[overhead_count] != '1)
      overhead_count++;
    if (crc_count < VECTORS_MIN || overhead_count < VECTORS_MIN)
      error($sformatf("%0d CRC and %0d overhead vectors read, expected at least %0d of each", crc_count,
                      overhead_count, VECTORS_MIN));

    for (int n = 0; n < crc_count; n++)
      if (crc16(crc_vectors[n][79:16]) != crc_vectors[n][15:0])
        mismatches++;

    // A vector's RPF is the bit that its block 0 carries, and the CRC of
    // block 1 must cover it
    rpf_vectors = 0;
    for (int n = 0; n < overhead_count; n++) begin
      fields   = overhead_vectors[n][591:528];
      expected = overhead_block0(fields[0], fields[1], fields[2], fields[3], fields[23:4], fields[31:24],
                                 fields[39:32], fields[47:40]);
      expected[12] = overhead_vectors[n][12];
      rpf_vectors += expected[12];
      if (overhead_vectors[n][65:0] != expected)
        mismatches++;
      crc = crc16(expected[65:2]);
      for (int i = 1; i < frame_blocks; i++) begin
        block = overhead_vectors[n][66*i +: 66];
        if (i == 1 && fields[56]) begin
          if (block[25:10] == crc || overhead_block(1, block[25:10]) != block)
            mismatches++;
        end else if (block != overhead_block(i, crc)) begin
          mismatches++;
        end
      end
    end
    $display("%0d CRC and %0d overhead vectors read, %0d of them with RPF 1", crc_count, overhead_count,
             rpf_vectors);

    // Transmit schedule at the full pace, R = 1 then R = 2
    $readmemh("tests/cases/sequencer.hex", sequencer_vectors);
    for (int n = 0; n < 12000; n++) begin
      int r     = n < 6000 ? 1 : 2;
      int w     = n < 6000 ? n : n - 6000;
      word      = '0;
      word[79:72] = 8'(r);
      for (int h = 0; h < 2; h++) begin
        index    = 2 * w + h;
        position = index % (20 * r + 1);
        if (position == 0) begin
          word[64 + h] = 1'b1;
          if (index / (20 * r + 1) % (OH_PER_FRAME * FRAMES_PER_MF) == 0)
            word[66] = 1'b1;
          for (int k = 0; k < NUM_PHYS; k++)
            word[8*(4*h+k) +: 8] = 8'hFF;
        end else begin
          for (int k = 0; k < NUM_PHYS; k++)
            word[8*(4*h+k) +: 8] = 8'(4 * ((position - 1) % PHY_SLOTS) + k);
        end
      end
      if (word != sequencer_vectors[n])
        mismatches++;
    end

    if (mismatches != 0)
      error($sformatf("%0d reference vectors disagree with the testbench's CRC, overhead or schedule", mismatches));
  endtask

  // ==========================================================================
  // Steps shared by the test sequences
  // ==========================================================================
  bit     rx_active_model;
  longint holdoff_mf;
  bit     switch_in_flight;

  function automatic int multiframe_cycles();
    return 128 * (20 * rounds + 1);
  endfunction

  function automatic int frame_cycles();
    return 4 * (20 * fe_rounds + 1);
  endfunction

  // First transmit multiframe start at the PHY ports at or after `after`
  function automatic longint next_boundary(longint after);
    longint boundary = tx_mfs_cycle;
    while (boundary < after)
      boundary += multiframe_cycles();
    return boundary;
  endfunction

  task automatic wait_rx_synced(input int limit);
    longint deadline = cycle + limit;
    while (rx_resync && cycle < deadline)
      @(posedge clk);
    if (rx_resync) begin
      error("the client side never received the start of a multiframe");
      finish_run();
    end
  endtask

  task automatic wait_status(input logic [15:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input int limit);
    logic [31:0] data;
    longint      deadline = cycle + limit;
    forever begin
      reg_read(address, data);
      if ((data & mask) == (expected & mask))
        return;
      if (cycle > deadline) begin
        error($sformatf("register %h stays %h, waiting for %h (mask %h)", address, data, expected, mask));
        return;
      end
      wait_cycles(50);
    end
  endtask

  task automatic wait_far_end_multiframe();
    longint start = fe_mf_total;
    while (fe_mf_total == start)
      @(posedge clk);
  endtask

  task automatic expect_switch_state(input int state);
    reg_expect(A_SWITCH_STATUS, {28'h0, 3'(state), tx_active_model}, 32'h0000_000F);
  endtask

  // Usual set-up: calendars, clients and numbers programmed, far end
  // running, both directions enabled and the receive side delivering
  // Only the switch tests need the standby transmit calendar; the receive
  // switch writes its own standby calendar.
  task automatic start_traffic(input int frame_rounds, input bit standby, input int used_percent,
                               input int skew0, input int skew1, input int skew2, input int skew3);
    set_rounds(frame_rounds);
    set_pace(1, 1);
    for (int w = 0; w < 2; w++) begin
      plan_calendar(0, w, used_percent, NUM_CLIENTS - 1);
      plan_calendar(1, w, used_percent, NUM_CLIENTS - 1);
      far_end_follows(w);
    end
    program_calendar(1, 0);
    enable_clients(NUM_CLIENTS - 1);
    set_numbers();
    set_control(1'b0, 1'b1);
    far_end_start(frame_rounds, START_FRAME, skew0, skew1, skew2, skew3);
    program_calendar(0, 0);
    if (standby)
      program_calendar(0, 1);
    set_control(1'b1, 1'b1);
    wait_rx_synced(400 * frame_cycles() + 20000);

    // The first arm after a reset holds the receive answer until a boundary
    wait_status(A_SWITCH_STATUS, 32'h0, 32'h80, 2 * multiframe_cycles());
  endtask

  // The far end raises CA so that block 1 of the first frame carrying it
  // reaches the last PHY in cycle `target`. A stall of the whole far end
  // moves its frames to the cycle needed.
  task automatic place_ca(input longint target);
    longint blocks;
    longint arrival;
    longint stall;
    forever begin
      @(posedge clk);
      if (fe_stall != 0 || fe_pos == 0 || fe_lost != 0)
        continue;
      blocks  = longint'(OH_PER_FRAME - fe_oh) * fe_period - fe_pos + fe_period;
      arrival = cycle + 1 + blocks / 2 + max_delay();
      stall   = target - arrival;
      if (stall < 0) begin
        error($sformatf("CA cannot reach the PHYs by cycle %0d", target));
        return;
      end
      if (stall < frame_cycles()) begin
        fe_stall = int'(stall);
        fe_ca    = 1'b1;
        return;
      end
    end
  endtask

  // A request waits out the hold-off of two transmit multiframes that
  // follows a reset or a cancel
  task automatic tx_request();
    longint deadline = cycle + 4 * multiframe_cycles();
    while (tx_mf_count < holdoff_mf && cycle < deadline)
      @(posedge clk);
    exp_cr = 2;
    reg_write(A_SWITCH_CMD, CMD_TX_REQUEST);
    switch_in_flight = 1'b1;
    wait_cycles(SETTLE);
    exp_cr = 1;
  endtask

  function automatic void start_holdoff();
    holdoff_mf       = tx_mf_count + 2;
    switch_in_flight = 1'b0;
  endfunction

  task automatic wait_ca_sent();
    longint deadline = cycle + 4 * frame_cycles() + SETTLE;
    while (!obs_ca && cycle < deadline)
      @(posedge clk);
    if (!obs_ca)
      error("CA never reached the PHY ports after RX_READY");
  endtask

  task automatic far_end_drops_ca();
    longint deadline = cycle + 3 * multiframe_cycles();
    while (obs_cr && cycle < deadline)
      @(posedge clk);
    fe_ca = 1'b0;
  endtask

  // One transmit switch with CA placed `delta` cycles from a boundary at the
  // PHY ports. Returns 1 when it latched at that boundary, 2 at the next.
  task automatic tx_switch_trial(input int delta, output int outcome);
    longint boundary;
    int     which;
    int     slot;
    which = !tx_active_model;
    if (debug)
      note($sformatf("transmit switch trial, CA at %0d", delta));
    for (int n = 0; n < 4; n++) begin
      slot = random_below(NUM_SLOTS);
      cal_write(0, which, slot, 1'b1, random_below(NUM_CLIENTS - 1));
    end
    tx_request();
    wait_cycles(3 * frame_cycles() + max_delay());
    expect_switch_state(2);
    boundary         = next_boundary(cycle + 4 * frame_cycles() + max_delay() + 300);
    tx_flip_lo       = boundary + multiframe_cycles();
    tx_flip_hi       = boundary + 2 * multiframe_cycles();
    tx_flip_expected = 1'b1;
    place_ca(boundary + delta);
    while (tx_flip_expected && cycle < tx_flip_hi + 20)
      @(posedge clk);
    outcome = tx_flip_cycle == tx_flip_lo ? 1 : (tx_flip_cycle == tx_flip_hi ? 2 : 0);
    if (outcome == 0)
      error($sformatf("switch with CA at %0d from the boundary did not flip", delta));
    far_end_drops_ca();
    expect_switch_state(0);
  endtask

  // The far end writes its standby transmit calendar and raises CR. This
  // end's standby receive calendar is written to match before.
  task automatic rx_switch_request(input int which);
    plan_calendar(1, which, 50, NUM_CLIENTS - 1);
    program_calendar(1, which);
    far_end_follows(which);
    fe_cr = 1'b1;
    wait_status(A_SWITCH_STATUS, 32'h20, 32'h20, 6 * frame_cycles() + max_delay() + 2000);
  endtask

  // From an RX_READY just accepted: CA is sent, the far end flips and then
  // lowers CR. `corrupt` inverts the C bit of PHY 1 one multiframe early and
  // of PHY 2 at the flip.
  task automatic rx_switch_complete(input int which, input bit corrupt);
    wait_cycles(SETTLE);
    exp_ca = 1;
    reg_expect(A_SWITCH_STATUS, {24'h0, 4'b1110, 4'h0} | (32'(rx_active_model) << 4), 32'hF0);
    reg_write(A_SWITCH_CMD, CMD_RX_READY, 1'b1);
    cal_write(1, which, 3, 1'b1, 2, 1'b1);
    cal_write(1, !which, 3, 1'b1, 2, 1'b1);
    wait_ca_sent();
    if (corrupt) begin
      wait_far_end_multiframe();
      fe_c_flip_next = 4'b0010;
    end
    wait_far_end_multiframe();
    fe_c_next = which;
    if (corrupt)
      fe_c_flip_next = 4'b0100;
    wait_far_end_multiframe();
    wait_cycles(max_delay() + 600);
    reg_expect(A_SWITCH_STATUS, 32'(which) << 4, 32'h10);
    rx_active_model = which;
    if (corrupt) begin
      reg_expect(A_ALARMS, 32'h60, 32'hF0);
      reg_write(A_ALARMS, 32'hF0);
      reg_expect(A_ALARMS, 32'h00, 32'hF0);
    end
    fe_cr  = 1'b0;
    exp_ca = 2;
    wait_status(A_SWITCH_STATUS, 32'h00, 32'hE0, 6 * frame_cycles() + max_delay() + 2000);
    wait_cycles(SETTLE);
    exp_ca = 0;
    cal_write(1, !which, 3, 1'b1, cal_client[1][!which][3]);
  endtask

  // Receive switch as the far end asks for it
  task automatic rx_switch(input bit corrupt);
    int which;
    which = !rx_active_model;
    if (debug)
      note("receive switch");
    rx_switch_request(which);
    exp_ca = 2;
    reg_write(A_SWITCH_CMD, CMD_RX_READY);
    rx_switch_complete(which, corrupt);
  endtask

  // RX_READY written every 200 cycles while the far-end CR is seen, until it
  // is accepted. Returns the cycle in which it was accepted, or 0.
  task automatic rx_ready_repeated(input int limit, output longint accepted_at, output int refusals);
    logic [31:0] status;
    logic [31:0] rdata;
    bit          slverr;
    int          length;
    longint      deadline;
    deadline    = cycle + limit;
    accepted_at = 0;
    refusals    = 0;
    forever begin
      reg_read(A_SWITCH_STATUS, status);
      if (!status[5]) begin
        error($sformatf("far-end CR no longer seen after %0d refused RX_READY, SWITCH_STATUS %h", refusals,
                        status));
        return;
      end
      exp_ca = 2;
      raw_access(1'b1, A_SWITCH_CMD, CMD_RX_READY, rdata, slverr, length);
      if (length > 0 && !slverr) begin
        accepted_at = cycle;
        return;
      end
      exp_ca = 0;
      refusals++;
      if (cycle > deadline) begin
        error($sformatf("RX_READY refused %0d times in %0d cycles while the far-end CR is seen, SWITCH_STATUS %h",
                        refusals, limit, status));
        return;
      end
      wait_cycles(200);
    end
  endtask

  // Waits for the deskew controller to arm and writes, while it is ARMED,
  // entry `slot` of both receive calendars and RX_READY with the far-end
  // request seen. Each must be refused. DESKEW_STATUS is read again after
  // them and must still give ARMED with the same re-arm count, so every
  // access fell in the state. From the cycle in which RUN is seen, both
  // entries read back unchanged and the standby entry takes writes again.
  task automatic armed_refusals(input int slot);
    logic [31:0] status;
    logic [31:0] entry [2];
    longint      deadline;
    longint      armed_at;
    deadline = cycle + 3 * multiframe_cycles();
    do begin
      reg_read(A_DESKEW_STATUS, status);
      if (cycle > deadline) begin
        error("the deskew controller was not seen in ARMED after the arm");
        return;
      end
    end while (status[1:0] != 2'd1);
    armed_at = cycle;
    for (int w = 0; w < 2; w++)
      entry[w] = {23'h0, cal_used[1][w][slot], 3'b000, 5'(cal_client[1][w][slot])};

    reg_expect(A_SWITCH_STATUS, 32'h20 | (32'(rx_active_model) << 4), 32'hF0);
    cal_write(1, !rx_active_model, slot, !cal_used[1][!rx_active_model][slot], 4, 1'b1);
    cal_write(1, rx_active_model, slot, !cal_used[1][rx_active_model][slot], 4, 1'b1);
    reg_write(A_SWITCH_CMD, CMD_RX_READY, 1'b1);
    reg_expect(A_DESKEW_STATUS, {status[31:16], 14'h0, 2'd1}, 32'hFFFF_0003);
    if (debug)
      note($sformatf("ARMED seen for %0d cycles of accesses", cycle - armed_at));

    do begin
      reg_read(A_DESKEW_STATUS, status);
      if (cycle > deadline) begin
        error("the deskew controller did not reach RUN after the arm");
        return;
      end
    end while (status[1:0] != 2'd2);
    for (int w = 0; w < 2; w++)
      reg_expect(cal_address(1, w, slot), entry[w]);
    cal_write(1, !rx_active_model, slot, !cal_used[1][!rx_active_model][slot], 4);
    cal_write(1, !rx_active_model, slot, entry[!rx_active_model][8], int'(entry[!rx_active_model][4:0]));
  endtask

  // Cancel written so that its setup phase is sampled right after the core
  // edge of `target`. Returns 1 when it was refused.
  task automatic cancel_at(input longint target, output bit refused);
    real         edge_ns;
    logic [31:0] rdata;
    bit          slverr;
    int          length;
    wait_until(target - 60);
    forever begin
      @(posedge apb_clk);
      edge_ns = last_negedge_ns + real'(target - last_negedge_cycle) * period_ns
                + (period_ns - clk_high_ns) + 0.2;
      if (edge_ns > $realtime + 10.5 && edge_ns <= $realtime + 20.5)
        break;
    end
    apb_align_ns = edge_ns;
    exp_cr = 2;
    raw_access(1'b1, A_SWITCH_CMD, CMD_TX_CANCEL, rdata, slverr, length);
    refused = slverr;
  endtask

  // Request, CA well before boundary B, cancel at B - offset
  task automatic cancel_trial(input int offset, output bit refused);
    longint boundary;
    if (debug)
      note($sformatf("cancel trial %0d cycles before the boundary", offset));
    tx_request();
    wait_cycles(3 * frame_cycles() + max_delay());
    expect_switch_state(2);
    boundary = next_boundary(cycle + 4 * frame_cycles() + max_delay() + 900);
    place_ca(boundary - 600);
    cancel_at(boundary - offset, refused);
    if (refused) begin
      tx_flip_lo       = boundary + multiframe_cycles();
      tx_flip_hi       = tx_flip_lo;
      tx_flip_expected = 1'b1;
      exp_cr           = 1;
      while (tx_flip_expected && cycle < tx_flip_hi + 20)
        @(posedge clk);
    end else begin
      start_holdoff();
      wait_cycles(SETTLE);
      exp_cr = 0;
      wait_until(boundary + multiframe_cycles() + 20);
    end
    far_end_drops_ca();
    fe_ca = 1'b0;
    expect_switch_state(0);
  endtask

  // Every client context read back against the model
  task automatic check_clients(input bit transmit, input bit receive);
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      if (transmit) begin
        reg_expect(client_address(c, C_TXB), 32'(count_txb[c]));
        reg_expect(client_address(c, C_TXB + 1), 32'(count_txb[c] >> 32));
        reg_expect(client_address(c, C_TXI), 32'(count_txi[c]));
        reg_expect(client_address(c, C_TXI + 1), 32'(count_txi[c] >> 32));
        reg_expect(client_address(c, C_ALARM), {30'h0, client_alarm[c]});
      end
      if (receive) begin
        reg_expect(client_address(c, C_RXB), 32'(count_rxb[c]));
        reg_expect(client_address(c, C_RXB + 1), 32'(count_rxb[c] >> 32));
        reg_expect(client_address(c, C_RXD), 32'(count_rxd[c]));
        reg_expect(client_address(c, C_RXD + 1), 32'(count_rxd[c] >> 32));
      end
    end
  endtask

  // Every counter of every client read while it counts. Each LO read must
  // fall between the model's counts before and after the sweep, and each HI
  // read returns the high bits of the snapshot just taken.
  task automatic check_clients_counting();
    longint      lower [4][NUM_CLIENTS];
    longint      upper;
    logic [31:0] value [4][NUM_CLIENTS];
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      lower[0][c] = count_txb[c];
      lower[1][c] = count_txi[c];
      lower[2][c] = count_rxb[c];
      lower[3][c] = count_rxd[c];
    end
    wait_cycles(SETTLE);
    for (int c = 0; c < NUM_CLIENTS; c++)
      for (int n = 0; n < 4; n++) begin
        reg_read(client_address(c, C_TXB + 2 * n), value[n][c]);
        reg_expect(client_address(c, C_TXB + 2 * n + 1), 32'h0);
      end
    wait_cycles(SETTLE);
    for (int c = 0; c < NUM_CLIENTS; c++)
      for (int n = 0; n < 4; n++) begin
        upper = n == 0 ? count_txb[c] : n == 1 ? count_txi[c] : n == 2 ? count_rxb[c] : count_rxd[c];
        if (longint'(value[n][c]) < lower[n][c] || longint'(value[n][c]) > upper)
          error($sformatf("counter %0d of client %0d read %0d while counting, bounds %0d to %0d", n, c,
                          value[n][c], lower[n][c], upper));
      end
  endtask

  // ==========================================================================
  // Test: sustained workload and the bus figures
  // ==========================================================================
  task automatic test_workload();
    longint      stream_start;
    longint      locked_at;
    longint      armed_at;
    longint      run_at;
    longint      window_start;
    longint      window_end;
    longint      tx_start;
    longint      rx_start;
    logic [31:0] status;
    real         tx_rate;
    real         rx_rate;
    int          bus_tx;
    int          bus_rx;
    int          spread;
    int          latency_low;
    int          latency_high;

    set_rounds(64);
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      plan_used[0][0][slot]   = 1'b1;
      plan_client[0][0][slot] = (7 * slot + slot / 8) % NUM_CLIENTS;
      plan_used[1][0][slot]   = 1'b1;
      plan_client[1][0][slot] = (5 * slot + slot / 16) % NUM_CLIENTS;
    end
    far_end_follows(0);
    far_end_start(64, START_FRAME, 0, 0, 0, 0);
    stream_start = cycle;
    set_pace(1, 1);
    locked_at = 0;
    armed_at  = 0;
    run_at    = 0;
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      reg_expect(cal_address(1, 0, slot), 32'h0);
      cal_write(1, 0, slot, plan_used[1][0][slot], plan_client[1][0][slot]);
      if (slot % 4 == 3 && locked_at == 0) begin
        reg_read(A_DESKEW_STATUS, status);
        if (status[7:4] == 4'hF)
          locked_at = cycle;
      end
    end
    enable_clients(NUM_CLIENTS);
    set_numbers();
    set_control(1'b0, 1'b1);

    // Lock and arm, then transmit while the first multiframe is written
    for (int phase = 0; phase < 2; phase++) begin
      while (phase == 0 ? armed_at == 0 : (rx_resync || run_at == 0)) begin
        reg_read(A_DESKEW_STATUS, status);
        if (locked_at == 0 && status[7:4] == 4'hF)
          locked_at = cycle;
        if (armed_at == 0 && status[1:0] != 2'd0)
          armed_at = cycle;
        if (run_at == 0 && status[1:0] == 2'd2)
          run_at = cycle;
        if (cycle - stream_start > 200000) begin
          error("the receive side did not start within 200,000 cycles");
          finish_run();
        end
        wait_cycles(200);
      end
      // The first multiframe takes long to arrive, so the reset values of
      // the other calendars and of the client contexts are read meanwhile
      if (phase == 0) begin
        for (int slot = 0; slot < NUM_SLOTS; slot++) begin
          reg_expect(cal_address(0, 0, slot), 32'h0);
          reg_expect(cal_address(0, 1, slot), 32'h0);
          reg_expect(cal_address(1, 1, slot), 32'h0);
        end
        for (int c = 0; c < NUM_CLIENTS; c++)
          for (int n = 1; n < 10; n++)
            reg_expect(client_address(c, n), 32'h0);
        program_calendar(0, 0);
        set_control(1'b1, 1'b1);
      end
    end
    $display("receive stream started at cycle %0d in frame %0d of 64-round frames", stream_start, START_FRAME);
    $display("all four PHYs locked by cycle %0d (%0d after the start)", locked_at, locked_at - stream_start);
    $display("deskew armed by cycle %0d (%0d), reading by cycle %0d (%0d)", armed_at,
             armed_at - stream_start, run_at, run_at - stream_start);
    $display("first multiframe word at the client side in cycle %0d (%0d)", rx_sync_cycle,
             rx_sync_cycle - stream_start);

    // Throughput window of 20 overhead periods
    wait_cycles(3000);
    window_start = cycle;
    tx_start     = 0;
    for (int c = 0; c < NUM_CLIENTS; c++)
      tx_start += count_txb[c];
    rx_start = rx_delivered;
    wait_cycles(20 * (20 * 64 + 1) / 2);
    window_end = cycle;
    tx_rate    = 0.0;
    for (int c = 0; c < NUM_CLIENTS; c++)
      tx_rate += real'(count_txb[c]);
    tx_rate = (tx_rate - real'(tx_start)) / real'(window_end - window_start);
    rx_rate = real'(rx_delivered - rx_start) / real'(window_end - window_start);
    $display("throughput window: cycles %0d to %0d (%0d cycles)", window_start, window_end,
             window_end - window_start);

    // Bus latencies: the end-to-end latency less the partition latencies.
    // Each port register counts in its partition's latency and in the bus,
    // so the two are added back. On receive the least latency of each PHY
    // is taken, because the deskew wait varies from block to block.
    bus_tx       = tx_latency_max - (MAP_TX_LAT - MAP_REQ_LAT - TX_ANSWER_CYCLES) - PHY_TX_LAT + 2;
    latency_low  = rx_latency_min[0];
    latency_high = rx_latency_min[0];
    for (int k = 1; k < NUM_PHYS; k++) begin
      if (rx_latency_min[k] < latency_low)
        latency_low = rx_latency_min[k];
      if (rx_latency_min[k] > latency_high)
        latency_high = rx_latency_min[k];
    end
    bus_rx = latency_high - PHY_RX_LATENCY_MIN - MAP_RX_LAT + 2;
    spread = tx_latency_max - tx_latency_min;
    if (rx_spread > spread)
      spread = rx_spread;
    if (latency_high - latency_low > spread)
      spread = latency_high - latency_low;
    $display("transmit: answer to PHY port %0d to %0d cycles on every PHY", tx_latency_min, tx_latency_max);
    for (int k = 0; k < NUM_PHYS; k++)
      $display("receive PHY %0d: PHY port to client side %0d to %0d cycles", k, rx_latency_min[k],
               rx_latency_max[k]);
    $display("receive bus taken as the least latency less %0d (fes_phy) and %0d (fes_map), plus 2 port registers",
             PHY_RX_LATENCY_MIN, MAP_RX_LAT);

    $display("FIGURE tx_blocks_per_cycle %0.4f", tx_rate);
    $display("FIGURE rx_blocks_per_cycle %0.4f", rx_rate);
    $display("FIGURE bus_rx_cycles %0d", bus_rx);
    $display("FIGURE bus_tx_cycles %0d", bus_tx);
    $display("FIGURE bus_spread_cycles %0d", spread);
    if (tx_rate < 7.99 || rx_rate < 7.99)
      error($sformatf("throughput %0.4f / %0.4f blocks per cycle, below 7.99", tx_rate, rx_rate));
    if (bus_tx > 5 || bus_rx > 5 || spread != 0)
      error($sformatf("bus latency %0d / %0d cycles, spread %0d", bus_rx, bus_tx, spread));
  endtask

  // ==========================================================================
  // Test: every register after reset, storage and the default pace
  // ==========================================================================
  task automatic test_regs();
    int          phy_words [8];
    logic [31:0] patterns  [4];
    logic [15:0] revision  [6];
    phy_words = '{P_STATUS, P_NUMBER, P_GROUP, P_REVISION, P_CRC_ERRORS, P_LOCK_LOSSES, P_RX_OVERHEAD,
                  P_RX_GROUP};
    patterns  = '{32'h3FF, 32'h155, 32'h2AA, 32'h001};

    // Reset values
    reg_expect(A_ID, ID_VALUE);
    reg_expect(A_CONTROL, 32'h0);
    reg_expect(A_ROUNDS, ROUNDS_DEFAULT);
    reg_expect(A_PACE_NUM, PACE_NUM_DEFAULT);
    reg_expect(A_PACE_DEN, PACE_DEN_DEFAULT);
    reg_expect(A_SWITCH_STATUS, 32'h0);
    reg_expect(A_ALARMS, 32'h0);
    reg_expect(A_DESKEW_STATUS, 32'h0);
    reg_expect(A_REVISION, 32'h0);
    reg_expect(A_MAP_REVISION, 32'h0);
    for (int k = 0; k < NUM_PHYS; k++) begin
      foreach (phy_words[n])
        reg_expect(phy_address(k, phy_words[n]), 32'h0);
      for (int f = 0; f < 20; f++) begin
        reg_expect(phy_address(k, P_TX_CAL_A + f), 32'h0);
        reg_expect(phy_address(k, P_TX_CAL_B + f), 32'h0);
        reg_expect(phy_address(k, P_RX_CAL_A + f), 32'h0);
        reg_expect(phy_address(k, P_RX_CAL_B + f), 32'h0);
      end
    end

    // Identifier and metal revisions are read-only
    revision[0] = A_REVISION;
    for (int k = 0; k < NUM_PHYS; k++)
      revision[k+1] = phy_address(k, P_REVISION);
    revision[5] = A_MAP_REVISION;
    foreach (revision[n]) begin
      reg_write(revision[n], 32'hFFFF_FFFF, 1'b1);
      reg_write(revision[n], 32'h0000_0001, 1'b1);
      reg_expect(revision[n], 32'h0);
    end
    reg_write(A_ID, ~ID_VALUE, 1'b1);
    reg_expect(A_ID, ID_VALUE);

    // Storage of every writable field
    foreach (patterns[n]) begin
      reg_write(A_ROUNDS, patterns[n]);
      reg_expect(A_ROUNDS, patterns[n]);
    end
    rounds = 1;
    reg_write(A_PACE_DEN, 32'hFFFFF);
    reg_write(A_PACE_NUM, 32'hAAAAA);
    reg_expect(A_PACE_NUM, 32'hAAAAA);
    reg_write(A_PACE_NUM, 32'h55555);
    reg_expect(A_PACE_NUM, 32'h55555);
    reg_write(A_PACE_DEN, 32'h55555);
    reg_expect(A_PACE_DEN, 32'h55555);
    reg_write(A_PACE_DEN, 32'hAAAAA);
    reg_expect(A_PACE_DEN, 32'hAAAAA);
    for (int n = 0; n < 24; n++) begin
      int d      = n % 2;
      int w      = (n / 2) % 2;
      int slot   = random_below(NUM_SLOTS);
      int client = n % 2 == 0 ? NUM_CLIENTS - 1 : random_below(NUM_CLIENTS);
      cal_write(d, w, slot, n % 3 != 0, client);
      reg_expect(cal_address(d, w, slot), {23'h0, n % 3 != 0, 3'b000, 5'(client)});
      if (d == 0)
        reg_expect(phy_address(slot % 4, (w == 0 ? P_TX_CAL_A : P_TX_CAL_B) + slot / 4),
                   {24'h0, entry_byte(n % 3 != 0, client)});
    end
    for (int k = 0; k < NUM_PHYS; k++) begin
      reg_write(phy_address(k, P_NUMBER), 32'hFF);
      reg_expect(phy_address(k, P_NUMBER), 32'hFF);
      reg_write(phy_address(k, P_GROUP), 32'hFFFFF);
      reg_expect(phy_address(k, P_GROUP), 32'hFFFFF);
      reg_write(phy_address(k, P_GROUP), 32'h5A5A5);
      reg_expect(phy_address(k, P_GROUP), 32'h5A5A5);
      reg_write(phy_address(k, P_TX_CAL_B + 19), 32'hA5);
      reg_expect(phy_address(k, P_TX_CAL_B + 19), 32'hA5);
      reg_write(phy_address(k, P_TX_CAL_B + 19), 32'h00);
      reg_write(phy_address(k, P_CRC_ERRORS), 32'h1234);
      reg_expect(phy_address(k, P_CRC_ERRORS), 32'h0);
      reg_write(phy_address(k, P_LOCK_LOSSES), 32'h1234);
      reg_expect(phy_address(k, P_LOCK_LOSSES), 32'h0);
    end
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      reg_write(client_address(c, C_CTRL), 32'h1);
      reg_expect(client_address(c, C_CTRL), 32'h1);
      reg_write(client_address(c, C_ALARM), 32'h3);
      reg_expect(client_address(c, C_ALARM), 32'h0);
    end
    reg_write(A_ALARMS, 32'hFF);
    reg_expect(A_ALARMS, 32'h0);
    reg_write(A_SWITCH_CMD, 32'h0);
    reg_expect(A_SWITCH_CMD, 32'h0);
    reg_expect(A_SWITCH_STATUS, 32'h0);
    reg_write(A_CONTROL, 32'hFFFF_FFFC);
    reg_expect(A_CONTROL, 32'h0);
    reg_write(A_ROUNDS, 32'hFFFF_FC01);
    reg_expect(A_ROUNDS, 32'h1);
    reg_write(client_address(0, C_CTRL), 32'hFFFF_FFFE);
    reg_expect(client_address(0, C_CTRL), 32'h0);

    // Default pace over three windows of 4,096 cycles
    reset_models();
    core_reset(8);
    core_settle();
    wait_cycles(100);
    set_rounds(1);
    for (int slot = 0; slot < 12; slot++)
      cal_write(0, 0, 7 * slot % NUM_SLOTS, 1'b1, slot % NUM_CLIENTS);
    enable_clients(NUM_CLIENTS);
    set_control(1'b1, 1'b0);
    wait_cycles(2 * PACE_WINDOW + 200);
    if (pace_windows < 2)
      error($sformatf("only %0d pace windows were checked", pace_windows));
    set_control(1'b0, 1'b0);
    wait_cycles(100);

    // The bare line rate and a slow pace, each from a new start
    set_pace(25, 34);
    set_control(1'b1, 1'b0);
    wait_cycles(PACE_WINDOW + 200);
    set_control(1'b0, 1'b0);
    wait_cycles(100);
    set_pace(1, 3);
    set_control(1'b1, 1'b0);
    wait_cycles(PACE_WINDOW + 200);
    if (pace_windows < 4)
      error($sformatf("only %0d pace windows were checked", pace_windows));
    set_control(1'b0, 1'b0);
    wait_cycles(100);
    check_clients(1'b1, 1'b0);
  endtask

  // ==========================================================================
  // Test: client order across PHYs and hole phases (R1)
  // ==========================================================================
  task automatic test_order();
    answer_junk     = 1'b1;
    fe_gap_percent  = 8;
    fe_idle_percent = 4;

    // One round a period at the default pace, with the case of a client on
    // slot 1 of PHY 0 and slot 0 of PHY 1
    set_rounds(1);
    for (int w = 0; w < 2; w++) begin
      plan_calendar(0, w, 85, NUM_CLIENTS - 1);
      plan_calendar(1, w, 85, NUM_CLIENTS - 1);
    end
    for (int d = 0; d < 2; d++) begin
      plan_used[d][0][4]   = 1'b1;
      plan_client[d][0][4] = 3;
      plan_used[d][0][1]   = 1'b1;
      plan_client[d][0][1] = 3;
    end
    program_calendar(1, 0);
    far_end_follows(0);
    enable_clients(NUM_CLIENTS - 1);
    set_numbers();
    set_control(1'b0, 1'b1);
    far_end_start(1, START_FRAME, 0, 23, 7, 41);
    program_calendar(0, 0);
    set_control(1'b1, 1'b1);
    wait_rx_synced(60000);
    wait_cycles(16000);

    // Three rounds at the full pace
    set_control(1'b0, 1'b0);
    wait_cycles(200);
    set_rounds(3);
    set_pace(1, 1);
    plan_calendar(0, 0, 70, NUM_CLIENTS - 1);
    plan_calendar(1, 0, 70, NUM_CLIENTS - 1);
    program_calendar(1, 0);
    program_calendar(0, 0);
    far_end_follows(0);
    set_control(1'b0, 1'b1);
    far_end_start(3, START_FRAME, 5, 0, 31, 12);
    set_control(1'b1, 1'b1);
    wait_rx_synced(120000);
    wait_cycles(10000);

    // Counters once both directions are quiet
    fe_idle_percent = 0;
    wait_cycles(3000);
    set_control(1'b0, 1'b1);
    wait_cycles(100);
    set_control(1'b0, 1'b0);
    wait_cycles(200);
    check_clients(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Test: calendar switch in both directions under full traffic (R2)
  // ==========================================================================
  task automatic test_switch(input int variant);
    int early;
    int late;
    int middle;
    int outcome;

    answer_junk = 1'b1;
    if (variant == 1)
      start_traffic(1, 1'b1, 50, 0, skew_cycles(100.0), skew_cycles(200.0), skew_cycles(SKEW_LIMIT_NS));
    else
      start_traffic(1, 1'b1, 50, skew_cycles(SKEW_LIMIT_NS), 0, skew_cycles(150.0), skew_cycles(50.0));

    // Bisect the CA arrival at which the latch moves to the next boundary
    early  = -48;
    late   = 16;
    tx_switch_trial(early, outcome);
    if (outcome != 1)
      error($sformatf("CA %0d cycles before the boundary did not latch there", -early));
    tx_switch_trial(late, outcome);
    if (outcome != 2)
      error($sformatf("CA %0d cycles after the boundary latched there", late));
    while (late - early > 1 && error_count == 0) begin
      middle = (early + late) / 2;
      tx_switch_trial(middle, outcome);
      if (outcome == 1)
        early = middle;
      else
        late = middle;
    end
    $display("latest CA that latches at a boundary: block 1 on the last PHY %0d cycles before it at the PHY ports",
             -early);

    // Receive switch there and back
    rx_switch(1'b0);
    if (variant == 1)
      rx_switch(1'b0);
    wait_cycles(2000);
  endtask

  // ==========================================================================
  // Test: refused writes and requests, cancel, back-to-back (R3)
  // ==========================================================================
  task automatic test_refuse();
    longint boundary;
    int     early;
    int     late;
    int     middle;
    bit     refused;
    int     standby;

    start_traffic(1, 1'b1, 50, 0, 10, 20, 5);

    // Idle
    standby = !tx_active_model;
    reg_write(A_SWITCH_CMD, CMD_TX_CANCEL, 1'b1);
    reg_write(A_SWITCH_CMD, CMD_TX_REQUEST | CMD_TX_CANCEL, 1'b1);
    reg_write(A_SWITCH_CMD, CMD_TX_REQUEST | CMD_RX_READY, 1'b1);
    reg_write(A_SWITCH_CMD, CMD_RX_READY, 1'b1);
    cal_write(0, tx_active_model, 5, 1'b1, 2, 1'b1);
    cal_write(1, rx_active_model, 5, 1'b1, 2, 1'b1);
    cal_write(0, standby, 5, 1'b1, 2);
    cal_write(1, !rx_active_model, 5, 1'b1, 2);
    cal_write(1, !rx_active_model, 5, cal_used[1][!rx_active_model][5], cal_client[1][!rx_active_model][5]);

    // WAIT_CA_LOW: CA still high from the far end
    fe_ca = 1'b1;
    wait_cycles(3 * frame_cycles() + max_delay());
    tx_request();
    wait_cycles(4 * frame_cycles() + max_delay());
    expect_switch_state(1);
    cal_write(0, standby, 6, 1'b1, 1, 1'b1);
    cal_write(0, tx_active_model, 6, 1'b1, 1, 1'b1);
    reg_write(A_SWITCH_CMD, CMD_TX_REQUEST, 1'b1);
    exp_cr = 2;
    reg_write(A_SWITCH_CMD, CMD_TX_CANCEL);
    start_holdoff();
    reg_write(A_SWITCH_CMD, CMD_TX_REQUEST, 1'b1);
    wait_cycles(SETTLE);
    exp_cr = 0;
    expect_switch_state(0);
    cal_write(0, standby, 6, 1'b1, 1);

    // WAIT_CA
    tx_request();
    wait_cycles(2 * frame_cycles() + max_delay());
    expect_switch_state(1);
    fe_ca = 1'b0;
    wait_cycles(3 * frame_cycles() + max_delay());
    expect_switch_state(2);
    cal_write(0, standby, 7, 1'b1, 1, 1'b1);
    reg_write(A_SWITCH_CMD, CMD_TX_REQUEST, 1'b1);
    exp_cr = 2;
    reg_write(A_SWITCH_CMD, CMD_TX_CANCEL);
    start_holdoff();
    wait_cycles(SETTLE);
    exp_cr = 0;
    expect_switch_state(0);

    // CA_SEEN, then LATCHED: cancel refused there, the flip follows. A
    // cancel in CA_SEEN is accepted in the trials further down.
    tx_request();
    wait_cycles(3 * frame_cycles() + max_delay());
    boundary = next_boundary(cycle + 4 * frame_cycles() + max_delay() + 300);
    place_ca(boundary + 300);
    tx_flip_lo       = boundary + 2 * multiframe_cycles();
    tx_flip_hi       = tx_flip_lo;
    tx_flip_expected = 1'b1;
    wait_until(boundary + 500);
    expect_switch_state(3);
    cal_write(0, standby, 8, 1'b1, 4, 1'b1);
    reg_write(A_SWITCH_CMD, CMD_TX_REQUEST, 1'b1);
    wait_until(boundary + multiframe_cycles() + 300);
    expect_switch_state(4);
    cal_write(0, standby, 9, 1'b1, 4, 1'b1);
    reg_write(A_SWITCH_CMD, CMD_TX_REQUEST, 1'b1);
    reg_write(A_SWITCH_CMD, CMD_TX_CANCEL, 1'b1);
    wait_until(tx_flip_hi + 20);
    expect_switch_state(0);

    // Back to back with CA still high: no flip until CA has been low
    standby = !tx_active_model;
    tx_request();
    wait_cycles(multiframe_cycles() + 600);
    expect_switch_state(1);
    fe_ca = 1'b0;
    wait_cycles(3 * frame_cycles() + max_delay());
    expect_switch_state(2);
    boundary = next_boundary(cycle + 4 * frame_cycles() + max_delay() + 300);
    tx_flip_lo       = boundary + 2 * multiframe_cycles();
    tx_flip_hi       = tx_flip_lo;
    tx_flip_expected = 1'b1;
    place_ca(boundary + 300);
    wait_until(tx_flip_hi + 20);
    far_end_drops_ca();
    expect_switch_state(0);

    // Cancel against the latching boundary, bisected to the cycle
    early = 48;
    late  = -16;
    cancel_trial(early, refused);
    if (refused)
      error($sformatf("cancel %0d cycles before the boundary was refused", early));
    cancel_trial(late, refused);
    if (!refused)
      error($sformatf("cancel %0d cycles after the boundary was accepted", -late));
    while (early - late > 1 && error_count == 0) begin
      middle = (early + late) / 2;
      cancel_trial(middle, refused);
      if (refused)
        late = middle;
      else
        early = middle;
    end
    $display("a cancel sampled %0d cycles before the boundary at the PHY ports is the last accepted", early);

    // A far end that never acknowledges, then transmit disabled mid-switch
    tx_request();
    wait_cycles(2 * multiframe_cycles());
    expect_switch_state(2);
    exp_cr = 2;
    set_control(1'b0, 1'b1);
    wait_cycles(200);
    expect_switch_state(0);
    exp_cr = 0;
    set_control(1'b1, 1'b1);
    wait_cycles(multiframe_cycles() + 600);

    // Transmit disabled while latched: the switch is dropped
    tx_request();
    wait_cycles(3 * frame_cycles() + max_delay());
    boundary = next_boundary(cycle + 4 * frame_cycles() + max_delay() + 300);
    place_ca(boundary + 300);
    wait_until(boundary + multiframe_cycles() + 300);
    expect_switch_state(4);
    exp_cr = 2;
    set_control(1'b0, 1'b1);
    wait_cycles(200);
    expect_switch_state(0);
    exp_cr = 0;
    fe_ca  = 1'b0;
    set_control(1'b1, 1'b1);
    wait_cycles(multiframe_cycles() + 600);
    expect_switch_state(0);
  endtask

  // ==========================================================================
  // Test: receive switch, RX_READY and the C vote (R9)
  // ==========================================================================
  task automatic test_rxswitch();
    int          crc_before [NUM_PHYS];
    int          which;
    logic [31:0] losses;
    longint      accepted_at;
    int          refusals;
    longint      deadline;

    start_traffic(1, 1'b0, 50, 0, skew_cycles(50.0), skew_cycles(120.0), skew_cycles(30.0));
    reg_write(A_SWITCH_CMD, CMD_RX_READY, 1'b1);

    // Switch with one C bit wrong before and one at the flip
    for (int k = 0; k < NUM_PHYS; k++) begin
      reg_write(phy_address(k, P_CRC_ERRORS), 32'h0);
      crc_before[k] = fe_crc_errors[k];
    end
    rx_switch(1'b1);
    for (int k = 0; k < NUM_PHYS; k++)
      reg_expect(phy_address(k, P_CRC_ERRORS), 32'(fe_crc_errors[k] - crc_before[k]));

    // CR withdrawn without a flip
    fe_cr = 1'b1;
    wait_status(A_SWITCH_STATUS, 32'h20, 32'h20, 6 * frame_cycles() + max_delay() + 2000);
    exp_ca = 2;
    reg_write(A_SWITCH_CMD, CMD_RX_READY);
    wait_cycles(SETTLE);
    exp_ca = 1;
    wait_ca_sent();
    wait_cycles(2 * frame_cycles());
    cal_write(1, !rx_active_model, 11, 1'b1, 3, 1'b1);
    fe_cr  = 1'b0;
    exp_ca = 2;
    wait_status(A_SWITCH_STATUS, 32'(rx_active_model) << 4, 32'hF0, 6 * frame_cycles() + max_delay() + 2000);
    wait_cycles(SETTLE);
    exp_ca = 0;
    cal_write(1, !rx_active_model, 11, 1'b1, 3);
    far_end_follows(!rx_active_model);

    // Far end flips without an answer: the select stays, all four alarm
    which = !rx_active_model;
    for (int slot = 0; slot < NUM_SLOTS; slot++)
      cal_write(1, which, slot, cal_used[1][!which][slot], cal_client[1][!which][slot]);
    far_end_follows(which);
    reg_write(A_ALARMS, 32'hFF);
    fe_c_next = which;
    wait_far_end_multiframe();
    wait_far_end_multiframe();
    wait_cycles(max_delay() + 600);
    reg_expect(A_ALARMS, 32'hF0, 32'hF0);
    reg_expect(A_SWITCH_STATUS, 32'(rx_active_model) << 4, 32'h10);
    fe_c_next = !which;
    wait_far_end_multiframe();
    wait_far_end_multiframe();
    wait_cycles(max_delay() + 600);
    reg_write(A_ALARMS, 32'hFF);
    reg_expect(A_ALARMS, 32'h00);

    // Switch back cleanly
    rx_switch(1'b0);
    wait_cycles(2000);

    // A request not yet answered stays open across an arm, after a lock
    // loss on PHY 1 and after rx_enable is set, and RX_READY answers it.
    // In ARMED both receive calendars and RX_READY are refused.
    for (int kind = 0; kind < 2; kind++) begin
      which = !rx_active_model;
      rx_switch_request(which);
      reg_expect(A_SWITCH_STATUS, 32'h20 | (32'(rx_active_model) << 4), 32'hF0);
      reg_read(phy_address(1, P_LOCK_LOSSES), losses);
      request_resync();
      reg_write(A_ALARMS, 32'hFF);
      if (kind == 0) begin
        fe_ocode_next[1] = 8'b0011_1100;
      end else begin
        set_control(1'b1, 1'b0);
        wait_cycles(random_below(8 * frame_cycles()));
        set_control(1'b1, 1'b1);
      end
      armed_refusals(random_below(NUM_SLOTS));
      wait_rx_synced(6 * multiframe_cycles());
      reg_expect(A_ALARMS, kind == 0 ? 32'h4 : 32'h0, 32'h7);
      reg_expect(phy_address(1, P_LOCK_LOSSES), kind == 0 ? losses + 1 : losses);
      reg_expect(A_SWITCH_STATUS, 32'h20 | (32'(rx_active_model) << 4), 32'hF0);
      rx_ready_repeated(2 * multiframe_cycles(), accepted_at, refusals);
      if (accepted_at == 0) begin
        fe_cr = 1'b0;
        wait_cycles(multiframe_cycles());
        continue;
      end
      if (refusals != 0)
        error($sformatf("RX_READY refused %0d times after the arm with no CA sent", refusals));
      rx_switch_complete(which, 1'b0);
    end

    // RX_READY accepted and CA sent before a lock-loss arm: the far end may
    // still flip on that CA, here at the first boundary after the arm, so the
    // answer and the lock of the standby calendar hold until CR is low
    which = !rx_active_model;
    rx_switch_request(which);
    exp_ca = 2;
    reg_write(A_SWITCH_CMD, CMD_RX_READY);
    wait_cycles(SETTLE);
    exp_ca = 1;
    wait_ca_sent();
    reg_write(A_ALARMS, 32'hFF);
    fe_ocode_next[2] = 8'b0011_1100;

    // The resync is requested only once the far end sends the faulty frame.
    // PHY 2 has the longest delay, so a multiframe begun just before that
    // frame can reach the client side before the lock loss is seen, and the
    // client side would pick it up and then lose its blocks in the loss.
    deadline = cycle + 4 * frame_cycles();
    while (fe_ocode_now[2] == '0 && cycle < deadline)
      @(posedge clk);
    if (fe_ocode_now[2] == '0)
      error("the far end never sent the frame with the faulty O-codes on PHY 2");
    request_resync();
    wait_rx_synced(6 * multiframe_cycles());
    fe_c_next = which;
    reg_expect(A_ALARMS, 32'h4, 32'h7);
    reg_expect(A_SWITCH_STATUS, 32'hE0 | (32'(rx_active_model) << 4), 32'hF0);
    cal_write(1, which, 3, 1'b1, 2, 1'b1);
    reg_write(A_SWITCH_CMD, CMD_RX_READY, 1'b1);
    wait_far_end_multiframe();
    wait_cycles(max_delay() + 600);
    reg_expect(A_SWITCH_STATUS, 32'hE0 | (32'(which) << 4), 32'hF0);
    rx_active_model = which;
    reg_expect(A_ALARMS, 32'h00, 32'hF0);
    cal_write(1, !which, 3, 1'b1, 2, 1'b1);
    fe_cr  = 1'b0;
    exp_ca = 2;
    wait_status(A_SWITCH_STATUS, 32'(which) << 4, 32'hF0, 6 * frame_cycles() + max_delay() + 2000);
    wait_cycles(SETTLE);
    exp_ca = 0;
    cal_write(1, !which, 3, 1'b1, 2);
    wait_cycles(2000);

    // The far end flips on our CA and lowers CR, but its frames fail their
    // CRC on PHYs 0 to 2 from the flip on. Those PHYs keep CR from before
    // the flip with the old C, so the request is not seen on the calendar
    // now in use, and CR is not low either. CA and the answer therefore
    // hold until the frames pass again.
    which = !rx_active_model;
    rx_switch_request(which);
    exp_ca = 2;
    reg_write(A_SWITCH_CMD, CMD_RX_READY);
    wait_cycles(SETTLE);
    exp_ca = 1;
    wait_ca_sent();
    fe_c_next       = which;
    fe_cr_drop_next = 1'b1;
    fe_bad_next     = 4'b0111;
    wait_far_end_multiframe();
    wait_far_end_multiframe();
    wait_cycles(max_delay() + 600);
    reg_expect(A_SWITCH_STATUS, 32'hC0 | (32'(which) << 4), 32'hF0);
    rx_active_model = which;
    reg_write(A_SWITCH_CMD, CMD_RX_READY, 1'b1);
    cal_write(1, !which, 3, 1'b1, 2, 1'b1);
    wait_cycles(2 * frame_cycles());
    reg_expect(A_SWITCH_STATUS, 32'hC0 | (32'(which) << 4), 32'hF0);
    for (int k = 0; k < 3; k++)
      fe_bad_frames[k] = 1;
    exp_ca = 2;
    wait_status(A_SWITCH_STATUS, 32'(which) << 4, 32'hF0, 6 * frame_cycles() + max_delay() + 2000);
    wait_cycles(SETTLE);
    exp_ca = 0;
    cal_write(1, !which, 3, 1'b1, 2);

    // Receive is held while the far end flips on our CA and lowers CR. CA
    // drops on frames whose C is not the calendar in use. A new request on
    // the far end's new calendar is not seen until the arm takes that
    // calendar, and RX_READY answers it from there.
    which = !rx_active_model;
    rx_switch_request(which);
    exp_ca = 2;
    reg_write(A_SWITCH_CMD, CMD_RX_READY);
    wait_cycles(SETTLE);
    exp_ca = 1;
    wait_ca_sent();
    set_control(1'b1, 1'b0);
    exp_ca          = 2;
    fe_c_next       = which;
    fe_cr_drop_next = 1'b1;
    wait_far_end_multiframe();
    wait_cycles(max_delay() + 2 * frame_cycles());
    reg_expect(A_SWITCH_STATUS, 32'h80 | (32'(rx_active_model) << 4), 32'hF0);
    wait_cycles(SETTLE);
    exp_ca = 0;
    fe_cr  = 1'b1;
    wait_cycles(3 * frame_cycles() + max_delay());
    reg_expect(A_SWITCH_STATUS, 32'h80 | (32'(rx_active_model) << 4), 32'hF0);
    reg_write(A_SWITCH_CMD, CMD_RX_READY, 1'b1);
    set_control(1'b1, 1'b1);
    wait_rx_synced(6 * multiframe_cycles());
    rx_active_model = which;
    reg_expect(A_SWITCH_STATUS, 32'h20 | (32'(which) << 4), 32'hF0);
    far_end_follows(!which);
    exp_ca = 2;
    reg_write(A_SWITCH_CMD, CMD_RX_READY);
    rx_switch_complete(!which, 1'b0);
    wait_cycles(2000);
  endtask

  // ==========================================================================
  // Test: skew, arm phases, overflow, lock loss and far-end restart (R10)
  // ==========================================================================
  // While the controller is armed, a PHY may report writing only once a
  // multiframe start has reached its port since receive was enabled. The
  // first armed reading is not judged, because the arm takes a few cycles
  // to clear the flags at the instances.
  task automatic watch_arm(input longint enabled_at);
    logic [31:0] status;
    int          armed_reads;
    longint      deadline;
    armed_reads = 0;
    deadline    = cycle + 2 * multiframe_cycles();
    while (cycle < deadline) begin
      reg_read(A_DESKEW_STATUS, status);
      if (status[1:0] == 2'd2)
        return;
      if (status[1:0] == 2'd1)
        armed_reads++;
      for (int k = 0; k < NUM_PHYS; k++)
        if (armed_reads > 1 && status[1:0] == 2'd1 && status[8+k] && mfs_arrival[k] < enabled_at)
          error($sformatf("PHY %0d reports writing after the arm before a multiframe start reached it", k));
      wait_cycles(20);
    end
    error("the deskew controller did not reach RUN after receive was enabled");
  endtask

  task automatic test_skew();
    int          skew;
    logic [31:0] status;
    int          rearms;
    longint      enabled_at;
    int          grid_index [3];
    logic [31:0] losses [NUM_PHYS];
    logic [31:0] phy_status;
    longint      deadline;

    grid_index = '{1, 4, 7};
    skew = skew_cycles(SKEW_LIMIT_NS);
    rpf_both_expected = 1'b1;
    start_traffic(1, 1'b0, 50, 0, skew, skew / 2, skew / 4);
    wait_cycles(2000);
    reg_expect(A_ALARMS, 32'h0);

    // Arms at several phases of the window
    for (int n = 0; n < 3; n++) begin
      set_control(1'b1, 1'b0);
      wait_cycles(random_below(16 * frame_cycles()));
      enabled_at = cycle;
      set_control(1'b1, 1'b1);
      watch_arm(enabled_at);
      wait_rx_synced(6 * multiframe_cycles());
      wait_cycles(1000);
      reg_expect(A_ALARMS, 32'h0);
    end
    reg_expect(A_DESKEW_STATUS, 32'h0000_0FF2);

    // Overflow: PHY 3 falls far behind, the controller re-arms and overflows
    // again until the skew is taken back
    request_resync();
    phy_pause[3] = 2 * skew + 100;
    wait_cycles(3 * multiframe_cycles());
    reg_expect(A_ALARMS, 32'h1, 32'h1);
    reg_read(A_DESKEW_STATUS, status);
    rearms = int'(status[31:16]);
    if (rearms < 2)
      error($sformatf("re-arm count %0d after repeated overflows", rearms));
    for (int k = 0; k < 3; k++)
      phy_pause[k] = 2 * skew + 100;
    wait_cycles(2 * skew + 200);
    reg_write(A_ALARMS, 32'hFF);
    wait_rx_synced(6 * multiframe_cycles());
    wait_cycles(multiframe_cycles());
    reg_expect(A_ALARMS, 32'h0);

    // CRC errors on PHY 1: the fields of those frames are not taken
    fe_bad_frames[1] = 8;
    wait_cycles(3 * frame_cycles() + max_delay());
    reg_expect(phy_address(1, P_RX_OVERHEAD), {16'h0, fe_phy_number[1], 8'h00}, 32'hFF00);
    reg_expect(phy_address(1, P_RX_GROUP), {12'h0, fe_group});
    wait_cycles(8 * frame_cycles());
    reg_expect(phy_address(1, P_CRC_ERRORS), 32'd8);
    reg_expect(phy_address(0, P_CRC_ERRORS), 32'd0);
    reg_write(phy_address(1, P_CRC_ERRORS), 32'h0);
    reg_expect(phy_address(1, P_CRC_ERRORS), 32'd0);
    reg_expect(phy_address(1, P_STATUS), 32'h283, 32'h383);

    // OMF wrong in three frames on each PHY in turn: multiframe lock is
    // lost, frame lock is kept
    for (int n = 0; n < NUM_PHYS; n++) begin
      int k = (n + 3) % NUM_PHYS;
      request_resync();
      reg_write(A_ALARMS, 32'hFF);
      fe_omf_flips[k] = 3;
      wait_rx_synced(6 * multiframe_cycles());
      reg_expect(A_ALARMS, 32'h4, 32'h7);
      reg_write(A_ALARMS, 32'hFF);
      reg_expect(phy_address(k, P_LOCK_LOSSES), 32'd0);
    end

    // One PHY lost and locked again
    request_resync();
    phy_garbage[2] = 6 * frame_cycles();
    wait_cycles(3 * frame_cycles());
    reg_expect(A_DESKEW_STATUS, 32'h0, 32'h0040);
    wait_rx_synced(6 * multiframe_cycles());
    reg_expect(A_ALARMS, 32'h4, 32'h4);
    reg_write(A_ALARMS, 32'hFF);
    reg_expect(phy_address(2, P_LOCK_LOSSES), 32'd1);
    reg_expect(phy_address(0, P_LOCK_LOSSES), 32'd0);

    // All four lost at the same word, far end restarts on a new multiframe.
    // The restart is one block late, so block 0 arrives in half 1, and
    // overhead blocks 4 to 6 of its first frame are bad: three bad blocks
    // right after the lock do not lose it.
    request_resync();
    fe_restart_frame   = START_FRAME - random_below(3);
    fe_restart_pending = 1'b1;
    fe_lost            = 6 * frame_cycles() + max_delay();
    fe_slip            = 1'b1;
    for (int k = 0; k < NUM_PHYS; k++)
      fe_ocode_next[k] = 8'b0111_0000;
    wait_cycles(3 * frame_cycles() + max_delay());
    reg_expect(A_DESKEW_STATUS, 32'h0, 32'h00F0);
    wait_rx_synced(6 * multiframe_cycles());
    wait_cycles(multiframe_cycles());
    reg_expect(A_ALARMS, 32'h4, 32'hF);
    for (int k = 0; k < NUM_PHYS; k++)
      reg_expect(phy_address(k, P_LOCK_LOSSES), k == 2 ? 32'd2 : 32'd1);
    reg_write(A_ALARMS, 32'hFF);
    reg_expect(A_ALARMS, 32'h0);

    // Wrong O-codes in overhead blocks 2 to 5 on every PHY: four bad blocks
    // in a row lose the lock in both halves
    request_resync();
    for (int k = 0; k < NUM_PHYS; k++)
      fe_ocode_next[k] = 8'b0011_1100;
    wait_cycles(3 * frame_cycles() + max_delay());
    wait_rx_synced(6 * multiframe_cycles());
    reg_expect(A_ALARMS, 32'h4, 32'hF);
    for (int k = 0; k < NUM_PHYS; k++)
      reg_expect(phy_address(k, P_LOCK_LOSSES), k == 2 ? 32'd3 : 32'd2);
    reg_write(A_ALARMS, 32'hFF);
    reg_expect(A_ALARMS, 32'h0);

    // Far end restarts on its old overhead grid, the new block 0 in place of
    // overhead block i. The old lock sees two bad blocks in eight, one of
    // them at block 0, so it is lost at the second frame and the new stream
    // is found.
    foreach (grid_index[n]) begin
      request_resync();
      for (int k = 0; k < NUM_PHYS; k++)
        reg_read(phy_address(k, P_LOCK_LOSSES), losses[k]);
      fe_restart_frame = START_FRAME - 2;
      fe_grid_restart  = grid_index[n];
      deadline         = cycle + 6 * multiframe_cycles();
      while (rx_resync && cycle < deadline)
        @(posedge clk);
      if (rx_resync) begin
        reg_read(A_DESKEW_STATUS, status);
        reg_read(phy_address(0, P_STATUS), phy_status);
        error($sformatf("no multiframe received after a restart at overhead block %0d: DESKEW_STATUS %h, PHY 0 PHY_STATUS %h",
                        grid_index[n], status, phy_status));
        finish_run();
      end
      for (int k = 0; k < NUM_PHYS; k++)
        reg_write(phy_address(k, P_CRC_ERRORS), 32'h0);
      wait_cycles(multiframe_cycles());
      reg_expect(A_ALARMS, 32'h4, 32'hF);
      reg_expect(A_DESKEW_STATUS, 32'h0FF2, 32'h0FF3);
      for (int k = 0; k < NUM_PHYS; k++) begin
        reg_expect(phy_address(k, P_LOCK_LOSSES), losses[k] + 1);
        reg_expect(phy_address(k, P_STATUS), 32'h283, 32'h383);
        reg_expect(phy_address(k, P_CRC_ERRORS), 32'h0);
      end
      reg_write(A_ALARMS, 32'hFF);
      reg_expect(A_ALARMS, 32'h0);
    end
  endtask

  // ==========================================================================
  // Test: far-end restart one frame from the old multiframe start
  // ==========================================================================
  localparam int FRAME_READ_GUARD = 8;

  // Each PHY's frame number against the far end's frame of the last block 0
  // at its port. The read starts just after a block 0, so that no other
  // block 0 reaches the port while it is in flight.
  task automatic expect_port_frames(input string phase);
    logic [31:0] status;
    longint      seen;
    longint      deadline;
    for (int k = 0; k < NUM_PHYS; k++) begin
      seen     = port_block0_cycle[k];
      deadline = cycle + 2 * frame_cycles();
      while (port_block0_cycle[k] == seen && cycle < deadline)
        @(posedge clk);
      wait_cycles(FRAME_READ_GUARD);
      seen = port_block0_cycle[k];
      reg_read(phy_address(k, P_STATUS), status);
      if (cycle >= deadline || port_block0_cycle[k] != seen)
        error($sformatf("PHY %0d: no quiet frame to read PHY_STATUS in %s", k, phase));
      else if (status[1:0] != 2'b11 || int'(status[6:2]) != port_frame[k])
        error($sformatf("PHY %0d reports frame %0d (PHY_STATUS %h) %s, while the far end's last block 0 at its port was of frame %0d",
                        k, status[6:2], status, phase, port_frame[k]));
    end
  endtask

  // The client checker resyncs only once the reads have stopped, because a
  // multiframe start read before the loss would otherwise end the resync
  task automatic wait_lock_alarm(input longint deadline, input string phase);
    logic [31:0] alarms;
    forever begin
      reg_read(A_ALARMS, alarms);
      if (alarms[2])
        break;
      if (cycle > deadline) begin
        error($sformatf("no lock-loss alarm %s", phase));
        break;
      end
    end
    request_resync();
  endtask

  task automatic restart_step_expect(input string phase, input int rearms, input logic [31:0] losses [NUM_PHYS]);
    expect_port_frames(phase);
    wait_rx_synced(2 * multiframe_cycles());
    wait_cycles(multiframe_cycles());
    reg_expect(A_ALARMS, 32'h4, 32'hF);
    reg_expect(A_DESKEW_STATUS, {16'(rearms), 16'h0FF2}, 32'hFFFF_0FF3);
    for (int k = 0; k < NUM_PHYS; k++)
      reg_expect(phy_address(k, P_LOCK_LOSSES), losses[k]);
    reg_write(A_ALARMS, 32'hFF);
  endtask

  task automatic test_restart_offset();
    int          section_rounds [3];
    int          section_frame  [3];
    int          held;
    int          rearms;
    logic [31:0] status;
    logic [31:0] losses [NUM_PHYS];
    longint      restart_cycle;
    longint      deadline;

    section_rounds = '{1, 1, 2};
    section_frame  = '{1, 31, 1};
    fe_gap_percent    = 0;
    fe_idle_percent   = 0;
    answer_junk       = 1'b0;
    rpf_both_expected = 1'b1;

    foreach (section_rounds[n]) begin
      // Traffic at the full port rate with up to 30 cycles of skew
      // The old stream is replaced by idles long enough to lose frame lock,
      // so that no arm is taken on a lock left from before
      if (n == 0 || section_rounds[n] != rounds) begin
        set_control(1'b0, 1'b0);
        far_end_stop();
        for (int k = 0; k < NUM_PHYS; k++)
          phy_garbage[k] = 2 * frame_cycles();
        wait_cycles(2 * frame_cycles() + 200);
        reg_write(A_ALARMS, 32'hFF);
        start_traffic(section_rounds[n], 1'b0, 100, random_below(31), random_below(31), random_below(31),
                      random_below(31));
        wait_cycles(multiframe_cycles());
        reg_expect(A_ALARMS, 32'h0);
        expect_port_frames("in RUN before the restart");
      end

      // Restart with frame 0 in place of the block 0 of old frame 1 or 31
      reg_expect(A_ALARMS, 32'h0);
      reg_read(A_DESKEW_STATUS, status);
      rearms = int'(status[31:16]);
      for (int k = 0; k < NUM_PHYS; k++)
        reg_read(phy_address(k, P_LOCK_LOSSES), losses[k]);
      fe_restart_frame = 0;
      fe_frame_restart = section_frame[n];
      deadline         = cycle + 2 * multiframe_cycles();
      while (fe_frame_restart >= 0 && cycle < deadline)
        @(posedge clk);
      if (fe_frame_restart >= 0) begin
        error($sformatf("the far end never reached old frame %0d", section_frame[n]));
        finish_run();
      end
      restart_cycle = cycle;

      // Multiframe lock lost by the second OMF change of the new stream
      wait_lock_alarm(restart_cycle + 32 * frame_cycles() + max_delay() + 20,
                      $sformatf("by the second OMF change after a restart at old frame %0d", section_frame[n]));
      wait_status(A_DESKEW_STATUS, 32'h2, 32'h3, 4 * multiframe_cycles());
      restart_step_expect($sformatf("after the restart at old frame %0d", section_frame[n]), rearms + 1, losses);

      // Three multiframes on, four bad overhead blocks on one PHY
      wait_until(restart_cycle + 3 * multiframe_cycles());
      held = random_below(NUM_PHYS);
      reg_expect(A_ALARMS, 32'h0);
      reg_read(A_DESKEW_STATUS, status);
      rearms = int'(status[31:16]);
      fe_ocode_next[held] = 8'b0011_1100;
      wait_lock_alarm(cycle + 2 * frame_cycles() + max_delay() + 20,
                      $sformatf("after four bad overhead blocks on PHY %0d", held));
      wait_status(A_DESKEW_STATUS, 32'h2, 32'h3, 4 * multiframe_cycles());
      losses[held]++;
      restart_step_expect($sformatf("after PHY %0d locked again (restart at old frame %0d)", held,
                                    section_frame[n]), rearms + 1, losses);
    end
  endtask

  // ==========================================================================
  // Test: reset of this core alone while both ends run on calendar B
  // ==========================================================================
  task automatic test_corereset();
    int          outcome;
    logic [31:0] rdata;
    bit          slverr;
    int          length;
    bit          saved_used   [NUM_SLOTS];
    int          saved_client [NUM_SLOTS];

    start_traffic(1, 1'b1, 50, 0, skew_cycles(40.0), skew_cycles(90.0), skew_cycles(20.0));
    tx_switch_trial(-400, outcome);
    rx_switch(1'b0);
    wait_cycles(2000);
    if (tx_active_model != 1'b1 || rx_active_model != 1'b1)
      error("both directions should run on calendar B");

    // Core reset alone, with an access while it is held
    fork
      core_reset(8);
      begin
        repeat (5) @(negedge apb_clk);
        raw_access(1'b0, A_ID, '0, rdata, slverr, length);
        if (!slverr || length != 1)
          error($sformatf("access during core reset: PSLVERR %0d after %0d access cycles", slverr, length));
      end
    join
    raw_access(1'b0, A_ID, '0, rdata, slverr, length, 1'b1);
    if (!slverr && rdata != ID_VALUE)
      error($sformatf("ID read in the first cycle after reset gives %h", rdata));
    repeat (9) @(negedge apb_clk);
    core_settle();
    rx_active_model = 1'b0;
    reg_expect(A_CONTROL, 32'h0);
    reg_expect(A_SWITCH_STATUS, 32'h0);
    reg_expect(A_DESKEW_STATUS, 32'h0, 32'h3);
    reg_expect(cal_address(1, 1, 0), 32'h0);
    reg_expect(cal_address(0, 1, 0), 32'h0);
    reg_expect(client_address(0, C_CTRL), 32'h0);

    // Program again: receive B equal to the far end's, A different
    set_rounds(1);
    set_pace(1, 1);
    for (int slot = 0; slot < NUM_SLOTS; slot++) begin
      plan_used[1][1][slot]   = fe_used[1][slot];
      plan_client[1][1][slot] = fe_client[1][slot];
    end
    plan_calendar(1, 0, 50, NUM_CLIENTS - 1);
    program_calendar(1, 0);
    program_calendar(1, 1);
    far_end_follows(0);
    enable_clients(NUM_CLIENTS - 1);
    set_numbers();
    set_control(1'b0, 1'b1);
    wait_rx_synced(6 * multiframe_cycles());
    reg_expect(A_SWITCH_STATUS, 32'h10, 32'h10);
    rx_active_model = 1'b1;
    plan_calendar(0, 0, 50, NUM_CLIENTS - 1);
    plan_calendar(0, 1, 50, NUM_CLIENTS - 1);
    program_calendar(0, 0);
    program_calendar(0, 1);
    set_control(1'b1, 1'b1);
    reg_write(A_SWITCH_CMD, CMD_TX_REQUEST, 1'b1);
    wait_cycles(multiframe_cycles() + 600);

    // 2:2 vote at the arm keeps calendar B
    set_control(1'b1, 1'b0);
    fe_c_flip_always = 4'b1100;
    wait_far_end_multiframe();
    reg_write(A_ALARMS, 32'hFF);
    set_control(1'b1, 1'b1);
    wait_rx_synced(6 * multiframe_cycles());
    wait_cycles(multiframe_cycles() + 600);
    reg_expect(A_SWITCH_STATUS, 32'h10, 32'h10);
    reg_expect(A_ALARMS, 32'hC0, 32'hF0);

    // The far end moves to A while receive is off; the arm follows it
    set_control(1'b1, 1'b0);
    fe_c_flip_always = 4'b0000;
    fe_c_next        = 1'b0;
    wait_far_end_multiframe();
    wait_cycles(max_delay() + 100);
    reg_write(A_ALARMS, 32'hFF);
    set_control(1'b1, 1'b1);
    wait_rx_synced(6 * multiframe_cycles());
    reg_expect(A_SWITCH_STATUS, 32'h00, 32'h10);
    rx_active_model = 1'b0;

    // 3:1 at the arm, the odd PHY alarms
    set_control(1'b1, 1'b0);
    fe_c_flip_always = 4'b1000;
    wait_far_end_multiframe();
    reg_write(A_ALARMS, 32'hFF);
    set_control(1'b1, 1'b1);
    wait_rx_synced(6 * multiframe_cycles());
    wait_cycles(multiframe_cycles() + 600);
    reg_expect(A_SWITCH_STATUS, 32'h00, 32'h10);
    reg_expect(A_ALARMS, 32'h80, 32'hF0);
    fe_c_flip_always = 4'b0000;
    wait_cycles(multiframe_cycles() + 600);
  endtask

  // ==========================================================================
  // Test: core reset while the far end holds our CA (M4)
  // ==========================================================================
  task automatic test_m4_reset_lock();
    logic [31:0] entry;
    int          which;
    longint      window_end;
    longint      accepted_at;
    int          refusals;

    start_traffic(1, 1'b0, 50, 0, skew_cycles(60.0), skew_cycles(25.0), skew_cycles(110.0));

    // The far end asks for calendar B and gets our CA
    plan_calendar(1, 1, 50, NUM_CLIENTS - 1);
    program_calendar(1, 1);
    far_end_follows(1);
    fe_cr = 1'b1;
    wait_status(A_SWITCH_STATUS, 32'h20, 32'h20, 6 * frame_cycles() + max_delay() + 2000);
    exp_ca = 2;
    reg_write(A_SWITCH_CMD, CMD_RX_READY);
    wait_cycles(SETTLE);
    exp_ca = 1;
    wait_ca_sent();
    save_calendars();

    // Core reset while the far end holds the CA and keeps CR high
    core_reset(8);
    repeat (9) @(negedge apb_clk);
    core_settle();
    rx_active_model = 1'b0;
    reg_expect(A_SWITCH_STATUS, 32'h0);

    // Every calendar is written before receive is enabled, and the arm loads
    // calendar A from the C bits
    set_rounds(1);
    set_pace(1, 1);
    plan_used   = saved_used;
    plan_client = saved_client;
    program_calendar(1, 0);
    program_calendar(1, 1);
    enable_clients(NUM_CLIENTS - 1);
    set_numbers();
    program_calendar(0, 0);
    set_control(1'b0, 1'b1);
    set_control(1'b1, 1'b1);
    wait_rx_synced(6 * multiframe_cycles());

    // Answered since the arm, without CA: the standby calendar and RX_READY
    // are refused although the far-end CR is seen, in the first multiframe
    // read and after the first boundary, where CR is still high. The word at
    // address 0 leaves the client side in rx_sync_cycle, so boundary n after
    // the arm follows n multiframes later, and the second one ends the window.
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        wait_far_end_multiframe();
        wait_cycles(max_delay() + 600);
        if (cycle < rx_sync_cycle + multiframe_cycles() + BOUNDARY_MARGIN)
          error("the second set of window checks starts before the first boundary after the arm");
      end
      reg_expect(A_SWITCH_STATUS, 32'hA0, 32'hF0);
      cal_write(1, 1, 7, !cal_used[1][1][7], 3, 1'b1);
      entry = {23'h0, cal_used[1][1][7], 3'b000, 5'(cal_client[1][1][7])};
      reg_expect(cal_address(1, 1, 7), entry);
      reg_write(A_SWITCH_CMD, CMD_RX_READY, 1'b1);
      if (cycle > rx_sync_cycle + (pass + 1) * multiframe_cycles() - BOUNDARY_MARGIN)
        error($sformatf("window checks %0d end in cycle %0d, past boundary %0d after the arm near cycle %0d",
                        pass, cycle, pass + 1, rx_sync_cycle + (pass + 1) * multiframe_cycles()));
    end

    // The far end completes its switch onto B at the second boundary after
    // the arm, the latest that a CA sent before the reset allows, and lowers
    // CR. Receive follows at that boundary without an alarm and releases the
    // standby calendar.
    fe_c_next = 1'b1;
    wait_far_end_multiframe();
    fe_cr = 1'b0;
    wait_far_end_multiframe();
    wait_cycles(max_delay() + 600);
    reg_expect(A_SWITCH_STATUS, 32'h10, 32'hF0);
    rx_active_model = 1'b1;
    reg_expect(A_ALARMS, 32'h00, 32'hF0);
    cal_write(1, 0, 7, !cal_used[1][0][7], 3);
    reg_expect(cal_address(1, 0, 7), {23'h0, cal_used[1][0][7], 3'b000, 5'(cal_client[1][0][7])});
    far_end_follows(0);

    // A switch back to A runs as usual
    rx_switch(1'b0);
    wait_cycles(2000);

    // Core reset while the far end requests B and has no answer. The arm
    // holds the answer until the second boundary after it, as a CA sent
    // before the reset would need, and RX_READY is accepted from there.
    which = !rx_active_model;
    rx_switch_request(which);
    reg_expect(A_SWITCH_STATUS, 32'h20 | (32'(rx_active_model) << 4), 32'hF0);
    save_calendars();
    core_reset(8);
    repeat (9) @(negedge apb_clk);
    core_settle();
    rx_active_model = 1'b0;
    set_rounds(1);
    set_pace(1, 1);
    plan_used   = saved_used;
    plan_client = saved_client;
    program_calendar(1, 0);
    program_calendar(1, 1);
    enable_clients(NUM_CLIENTS - 1);
    set_numbers();
    set_control(1'b0, 1'b1);
    program_calendar(0, 0);
    set_control(1'b1, 1'b1);
    wait_rx_synced(6 * multiframe_cycles());
    window_end = rx_sync_cycle + 2 * multiframe_cycles();
    rx_ready_repeated(4 * multiframe_cycles(), accepted_at, refusals);
    if (debug)
      note($sformatf("RX_READY accepted after %0d refusals, %0d cycles from the second boundary", refusals,
                     accepted_at - window_end));
    if (accepted_at != 0 && refusals == 0)
      error("RX_READY was accepted at the first attempt, before the second boundary after the arm");
    if (accepted_at != 0) begin
      if (accepted_at < window_end - 50 || accepted_at > window_end + 600)
        error($sformatf("RX_READY accepted in cycle %0d after %0d refusals, the second boundary after the arm is near cycle %0d",
                        accepted_at, refusals, window_end));
      rx_switch_complete(which, 1'b0);
    end
    wait_cycles(2000);

    // Core reset after our CA. The far end flips at its first multiframe
    // start after the arm and lowers CR, but from the flip on its frames
    // fail their CRC on PHYs 0 to 2, which keep CR from before the flip with
    // the old C. Past the window that CR is no request on the calendar in
    // use, so RX_READY is refused.
    which = !rx_active_model;
    rx_switch_request(which);
    exp_ca = 2;
    reg_write(A_SWITCH_CMD, CMD_RX_READY);
    wait_cycles(SETTLE);
    exp_ca = 1;
    wait_ca_sent();
    save_calendars();
    core_reset(8);
    repeat (9) @(negedge apb_clk);
    core_settle();
    rx_active_model = 1'b0;
    set_rounds(1);
    set_pace(1, 1);
    plan_used   = saved_used;
    plan_client = saved_client;
    program_calendar(1, 0);
    program_calendar(1, 1);
    enable_clients(NUM_CLIENTS - 1);
    set_numbers();
    program_calendar(0, 0);
    set_control(1'b1, 1'b1);
    wait_status(A_DESKEW_STATUS, 32'h1, 32'h3, 6 * multiframe_cycles());
    fe_c_next       = which;
    fe_cr_drop_next = 1'b1;
    fe_bad_next     = 4'b0111;
    wait_rx_synced(6 * multiframe_cycles());
    window_end = rx_sync_cycle + 2 * multiframe_cycles();
    wait_until(window_end + 600);
    reg_expect(A_SWITCH_STATUS, 32'(which) << 4, 32'hF0);
    rx_active_model = which;
    reg_write(A_SWITCH_CMD, CMD_RX_READY, 1'b1);

    // PHY 2 passes again and the far end asks to switch back. PHYs 0 and 1
    // still hold the old frame, so only two PHYs carry the request on the
    // calendar in use.
    fe_bad_frames[2] = 1;
    far_end_follows(!which);
    fe_cr = 1'b1;
    wait_cycles(3 * frame_cycles() + max_delay());
    reg_expect(A_SWITCH_STATUS, 32'(which) << 4, 32'hF0);
    reg_write(A_SWITCH_CMD, CMD_RX_READY, 1'b1);

    // With PHY 1 passing too, three PHYs carry it and RX_READY answers,
    // while PHY 0 keeps its CR on the old C
    fe_bad_frames[1] = 1;
    wait_cycles(3 * frame_cycles() + max_delay());
    reg_expect(A_SWITCH_STATUS, 32'h20 | (32'(which) << 4), 32'hF0);
    exp_ca = 2;
    reg_write(A_SWITCH_CMD, CMD_RX_READY);
    rx_switch_complete(!which, 1'b0);
    fe_bad_frames[0] = 1;
    wait_cycles(2000);
  endtask

  // ==========================================================================
  // Test: fabric answers, counters, client enable and APB errors
  // ==========================================================================
  task automatic test_fabric();
    logic [31:0] rdata;
    logic [31:0] previous;
    bit          slverr;
    int          length;
    longint      lower;
    longint      upper;
    int          client;
    logic [15:0] unmapped  [14];
    logic [15:0] read_only [12];

    answer_missing_percent = 8;
    answer_wrong_percent   = 8;
    answer_junk            = 1'b1;
    fe_idle_percent        = 10;
    start_traffic(2, 1'b0, 100, 0, 3, 9, 1);
    wait_cycles(15000);

    // Counter snapshot while counting
    lower = count_rxb[0];
    wait_cycles(SETTLE);
    reg_read(client_address(0, C_RXB), rdata);
    reg_expect(client_address(0, C_RXB + 1), 32'h0);
    wait_cycles(SETTLE);
    upper = count_rxb[0];
    if (longint'(rdata) < lower || longint'(rdata) > upper)
      error($sformatf("RXB of client 0 read %0d while counting, bounds %0d to %0d", rdata, lower, upper));
    check_clients_counting();
    wait_cycles(1000);
    check_clients_counting();

    // Exact counters when quiet
    fe_idle_percent = 0;
    wait_cycles(3000);
    set_control(1'b0, 1'b1);
    wait_cycles(100);
    set_control(1'b0, 1'b0);
    wait_cycles(200);
    check_clients(1'b1, 1'b1);

    // Alarm bits clear one at a time
    client = -1;
    for (int c = 0; c < NUM_CLIENTS; c++)
      if (client < 0 && client_alarm[c] == 2'b11)
        client = c;
    if (client < 0) begin
      error("no client saw both kinds of wrong answer");
    end else begin
      reg_write(client_address(client, C_ALARM), 32'h1);
      reg_expect(client_address(client, C_ALARM), 32'h2);
      reg_write(client_address(client, C_ALARM), 32'h2);
      reg_expect(client_address(client, C_ALARM), 32'h0);
      client_alarm[client] = 2'b00;
    end

    // Client 5 disabled: no grants, its received blocks dropped
    reg_write(client_address(5, C_CTRL), 32'h0);
    reg_expect(client_address(5, C_CTRL), 32'h0);
    client_en[5] = 1'b0;
    rx_mode[5]   = RX_ABSENT;
    answer_missing_percent = 0;
    answer_wrong_percent   = 0;
    fe_idle_percent        = 10;
    set_control(1'b1, 1'b1);
    wait_rx_synced(6 * multiframe_cycles());
    wait_cycles(5000);
    fe_idle_percent = 0;
    wait_cycles(3000);
    set_control(1'b0, 1'b1);
    wait_cycles(100);
    set_control(1'b0, 1'b0);
    wait_cycles(200);
    check_clients(1'b1, 1'b1);

    // Unmapped addresses
    unmapped = '{16'h5000, 16'h7FFC, 16'h9000, 16'hFFFC, 16'h0014, 16'h0540, 16'h0D00,
                 16'h1020, 16'h1250, 16'h8028, 16'h8000, 16'h2FFC, 16'h0034, 16'h8FF8};
    unmapped[10] = 16'h8000 + 16'(64 * NUM_CLIENTS);
    foreach (unmapped[n]) begin
      raw_access(1'b0, unmapped[n], '0, rdata, slverr, length);
      if (!slverr)
        error($sformatf("read of unmapped %h completed without PSLVERR", unmapped[n]));
      if (rdata != 32'h0)
        error($sformatf("read of unmapped %h returned %h", unmapped[n], rdata));
      reg_write(unmapped[n], 32'hFFFF_FFFF, 1'b1);
    end

    // Read-only registers refuse writes and keep their value
    read_only[0]  = A_ID;
    read_only[1]  = A_SWITCH_STATUS;
    read_only[2]  = A_DESKEW_STATUS;
    read_only[3]  = phy_address(0, P_STATUS);
    read_only[4]  = phy_address(1, P_RX_OVERHEAD);
    read_only[5]  = phy_address(2, P_RX_GROUP);
    read_only[6]  = phy_address(3, P_RX_CAL_A + 3);
    read_only[7]  = phy_address(0, P_RX_CAL_B + 7);
    read_only[8]  = client_address(1, C_TXB);
    read_only[9]  = client_address(2, C_TXI + 1);
    read_only[10] = client_address(3, C_RXB);
    read_only[11] = client_address(4, C_RXD + 1);
    foreach (read_only[n]) begin
      reg_read(read_only[n], previous);
      reg_write(read_only[n], ~previous, 1'b1);
      // The frame number and the deskew state move on between the reads
      if (n == 2 || n == 3)
        reg_expect(read_only[n], previous, n == 2 ? 32'hFFFF_0003 : 32'hFFFF_FF83);
      else
        reg_expect(read_only[n], previous);
    end

    // Refused configuration writes
    reg_write(A_ROUNDS, 32'h0, 1'b1);
    reg_expect(A_ROUNDS, 32'd2);
    reg_write(A_PACE_DEN, 32'd100);
    reg_write(A_PACE_NUM, 32'd100);
    reg_write(A_PACE_NUM, 32'd101, 1'b1);
    reg_write(A_PACE_DEN, 32'd99, 1'b1);
    reg_write(A_PACE_DEN, 32'd0, 1'b1);
    reg_expect(A_PACE_NUM, 32'd100);
    reg_expect(A_PACE_DEN, 32'd100);
    reg_write(A_SWITCH_CMD, CMD_TX_REQUEST, 1'b1);
    reg_write(A_SWITCH_CMD, CMD_TX_CANCEL | CMD_RX_READY, 1'b1);
    cal_write(0, 0, 17, 1'b1, NUM_CLIENTS, 1'b1);
    reg_write(cal_address(1, 1, 18), 32'h0000_0120, 1'b1);
    reg_write(cal_address(1, 0, 19), 32'h0000_0301, 1'b1);
    reg_write(cal_address(0, 1, 20), 32'h8000_0101, 1'b1);
    reg_expect(cal_address(0, 0, 17), {23'h0, cal_used[0][0][17], 3'b000, 5'(cal_client[0][0][17])});
    reg_expect(cal_address(1, 1, 18), {23'h0, cal_used[1][1][18], 3'b000, 5'(cal_client[1][1][18])});
    reg_expect(cal_address(1, 0, 19), {23'h0, cal_used[1][0][19], 3'b000, 5'(cal_client[1][0][19])});
    reg_expect(cal_address(0, 1, 20), {23'h0, cal_used[0][1][20], 3'b000, 5'(cal_client[0][1][20])});
    set_control(1'b0, 1'b1);
    reg_write(A_ROUNDS, 32'd5, 1'b1);
    cal_write(1, rx_active_model, 21, 1'b0, 0, 1'b1);
    set_control(1'b1, 1'b0);
    reg_write(A_PACE_NUM, 32'd50, 1'b1);
    reg_write(A_PACE_DEN, 32'd200, 1'b1);
    reg_write(A_ROUNDS, 32'd5, 1'b1);
    cal_write(0, tx_active_model, 21, 1'b0, 0, 1'b1);
    set_control(1'b0, 1'b0);
    reg_expect(A_ROUNDS, 32'd2);
    reg_expect(A_PACE_DEN, 32'd100);
    pace_num = 100;
    pace_den = 100;

    // Access while the core is held in reset has no effect
    fork
      core_reset(8);
      begin
        repeat (4) @(negedge apb_clk);
        raw_access(1'b1, phy_address(0, P_NUMBER), 32'h77, rdata, slverr, length);
        if (!slverr || length != 1)
          error($sformatf("write during core reset: PSLVERR %0d after %0d access cycles", slverr, length));
      end
    join
    repeat (9) @(negedge apb_clk);
    core_settle();
    reg_expect(phy_address(0, P_NUMBER), 32'h0);
    reg_expect(A_ROUNDS, ROUNDS_DEFAULT);
  endtask

  // ==========================================================================
  // Test: resets alone, together and in every cycle of a transfer
  // ==========================================================================
  bit saved_used   [2][2][NUM_SLOTS];
  int saved_client [2][2][NUM_SLOTS];

  task automatic save_calendars();
    saved_used   = cal_used;
    saved_client = cal_client;
  endtask

  // Programs the saved calendars again after a core reset; the far end has
  // kept running
  task automatic resume_traffic();
    set_rounds(fe_rounds);
    set_pace(1, 1);
    plan_used   = saved_used;
    plan_client = saved_client;
    program_calendar(1, 0);
    enable_clients(NUM_CLIENTS - 1);
    set_numbers();
    set_control(1'b0, 1'b1);
    program_calendar(0, 0);
    set_control(1'b1, 1'b1);
    wait_rx_synced(6 * multiframe_cycles());
    wait_cycles(2000);
  endtask

  task automatic first_access_after_reset();
    logic [31:0] rdata;
    bit          slverr;
    int          length;
    if (debug)
      note($sformatf("access in the first cycle after a reset, rst_n %0d apb_rst_n %0d", rst_n, apb_rst_n));
    raw_access(1'b0, A_ID, '0, rdata, slverr, length, 1'b1);
    if (length < 0)
      error("the first access after a reset did not complete");
    else if (!slverr && rdata != ID_VALUE)
      error($sformatf("ID read in the first cycle after a reset gives %h", rdata));
  endtask

  task automatic test_resets();
    logic [31:0] rdata;
    bit          slverr;
    int          length;
    int          transfer_cycles;
    logic [15:0] spare;
    logic [31:0] old_value;
    logic [15:0] probe_address [4];
    logic [31:0] probe_value   [4];
    logic [31:0] probe_reset   [4];
    int          level;
    longint      frame_start;

    answer_junk = 1'b1;
    start_traffic(1, 1'b0, 100, 0, 11, 29, 5);
    save_calendars();
    spare = client_address(NUM_CLIENTS - 1, C_CTRL);
    reg_write(spare, 32'h0);
    reg_write(spare, 32'h1);
    transfer_cycles = apb_length + 2;

    // APB reset in each cycle of a transfer; traffic must not notice
    old_value = 32'h1;
    for (int offset = 0; offset <= transfer_cycles + 3; offset++) begin
      if (debug)
        note($sformatf("APB reset %0d cycles into a transfer of %0d", offset, transfer_cycles));
      fork
        raw_access(1'b1, spare, 32'(offset % 2), rdata, slverr, length);
        begin
          repeat (offset + 1) @(negedge apb_clk);
          apb_reset(4);
        end
      join
      repeat (8) @(negedge apb_clk);
      reg_expect(A_ID, ID_VALUE);
      reg_read(spare, rdata);
      if (rdata != old_value && rdata != 32'(offset % 2))
        error($sformatf("spare client enable reads %h after an APB reset", rdata));
      if (length > 0 && !slverr && rdata != 32'(offset % 2))
        error("a write that completed before an APB reset was lost");
      old_value = rdata;
    end
    reg_expect(A_CONTROL, 32'h3);
    wait_cycles(2000);

    // Core reset alone in mid-traffic at the full pace with every slot used:
    // all four PHYs and the grants stop at the same edge
    core_reset_timed(8, 1'b1);
    @(negedge apb_clk);
    first_access_after_reset();
    repeat (9) @(negedge apb_clk);
    core_settle();
    reg_expect(A_CONTROL, 32'h0);
    resume_traffic();

    // Core reset in each cycle of two transfers back to back
    for (int offset = 0; offset <= 2 * transfer_cycles + 3; offset++) begin
      fork
        begin
          raw_access(1'b1, spare, 32'h1, rdata, slverr, length);
          if (length < 0)
            error("a transfer during core reset did not complete");
          raw_access(1'b0, A_ID, '0, rdata, slverr, length);
          if (length < 0)
            error("a transfer during core reset did not complete");
          else if (!slverr && rdata != ID_VALUE)
            error($sformatf("ID read around a core reset gives %h", rdata));
        end
        begin
          repeat (offset + 1) @(negedge apb_clk);
          core_reset(8);
          first_access_after_reset();
        end
      join
      repeat (9) @(negedge apb_clk);
      core_settle();
      reg_expect(spare, 32'h0);
    end

    // Core reset at its minimum length falling in each clk cycle of a write
    // as it crosses to the core and its ack crosses back. The write either
    // completes before the reset, which then clears it, or is refused.
    for (int step = 0; step < 48; step++) begin
      fork
        raw_access(1'b1, cal_address(1, 0, 9), 32'h103, rdata, slverr, length);
        begin
          @(negedge apb_clk);
          repeat (step) @(negedge clk);
          core_reset_timed(8, 1'b0);
        end
      join
      if (length < 0)
        error($sformatf("a write with rst_n falling %0d clk cycles after its setup did not complete", step + 1));
      repeat (9) @(negedge apb_clk);
      core_settle();
      reg_expect(cal_address(1, 0, 9), 32'h0);
    end

    // A write that starts 0 to 11 apb_clk cycles after rst_n rises, to a
    // register of each level in turn. A write that completes without PSLVERR
    // has taken effect, and from the 8th cycle on none is refused.
    probe_address[0] = A_ROUNDS;
    probe_address[1] = cal_address(1, 0, 21);
    probe_address[2] = phy_address(2, P_NUMBER);
    probe_address[3] = client_address(6, C_CTRL);
    probe_value      = '{32'd7, 32'h104, 32'h5A, 32'h1};
    probe_reset      = '{ROUNDS_DEFAULT, 32'h0, 32'h0, 32'h0};
    for (int offset = 0; offset < 12; offset++) begin
      level = offset % 4;
      core_reset(8);
      repeat (offset) @(negedge apb_clk);
      raw_access(1'b1, probe_address[level], probe_value[level], rdata, slverr, length, 1'b1);
      if (length < 0)
        error($sformatf("a write %0d cycles after rst_n rose did not complete", offset));
      else if (slverr && offset >= 8)
        error($sformatf("a write %0d cycles after rst_n rose was refused", offset));
      repeat (9) @(negedge apb_clk);
      core_settle();
      reg_expect(probe_address[level], slverr ? probe_reset[level] : probe_value[level]);
    end

    // Both resets together, then with the APB side released first
    fork
      core_reset(8);
      apb_reset(8);
    join
    repeat (9) @(negedge apb_clk);
    core_settle();
    fork
      core_reset(8);
      apb_reset(4);
    join
    repeat (9) @(negedge apb_clk);
    core_settle();
    reg_expect(A_ID, ID_VALUE);

    // A frame start at the PHY ports in the first cycle in which the core is
    // out of reset is taken, and one a cycle earlier is not: PHYs 0 and 1
    // get block 0 of a frame one cycle before PHYs 2 and 3. ROUNDS is at its
    // reset value, so frame lock follows three overhead periods of 20,461
    // blocks after the frame start taken, and eight periods later where it
    // was missed.
    far_end_stop();
    core_reset_timed(8, 1'b0);
    repeat (RESET_RELEASE_EDGES - 2) @(posedge clk);
    far_end_start(ROUNDS_DEFAULT, START_FRAME, 0, 0, 1, 1);
    frame_start = cycle + 1;
    repeat (9) @(negedge apb_clk);
    core_settle();
    wait_until(frame_start + 3 * (20 * ROUNDS_DEFAULT + 1) / 2 + 300);
    for (int k = 0; k < NUM_PHYS; k++)
      reg_expect(phy_address(k, P_STATUS), k >= 2 ? 32'h1 : 32'h0, 32'h1);

    // Traffic again, then an access set up in the first cycle after an APB
    // reset alone
    far_end_stop();
    far_end_start(1, START_FRAME, 0, 11, 29, 5);
    resume_traffic();
    wait_cycles(multiframe_cycles());
    apb_reset(4);
    first_access_after_reset();
    wait_cycles(multiframe_cycles());
  endtask

  // ==========================================================================
  // Test: remote PHY fault with one receive stream held out of lock
  // ==========================================================================
  localparam int RPF_HELD = 2;

  // Every PHY with a rule sent at least `least` block 0s under it since the mark
  task automatic rpf_sent_since_mark(input string phase, input int least);
    int value;
    for (int k = 0; k < NUM_PHYS; k++) begin
      value = tx_rpf_rule[k];
      if (value != 2 && tx_rpf_count[k][value] - tx_rpf_mark[k][value] < least)
        error($sformatf("PHY %0d sent %0d block 0s with RPF %0d %s, expected at least %0d", k,
                        tx_rpf_count[k][value] - tx_rpf_mark[k][value], value, phase, least));
    end
    tx_rpf_mark = tx_rpf_count;
  endtask

  // Both streams run at two blocks a cycle, so a block 0 is received and
  // sent once a frame, and a pause of PHY 2 moves its block 0s against the
  // sent ones by whole cycles. The wrong OMFs go into frames 12 and 13, so
  // that the change at frame 16 gives lock again at frame 0. The first call
  // loses the lock at frame 13, two mismatches in a row. The second comes
  // within 16 frames of the lock that the first gave, so frame 12 alone
  // loses it, and frame 14 starts a candidate that frame 16 replaces.
  task automatic rpf_placed_change(input int target);
    int     offset;
    int     first;
    int     near;
    longint deadline;
    offset = int'(((tx_block0_cycle - rx_block0_cycle[RPF_HELD]) % frame_cycles() + frame_cycles()) % frame_cycles());
    phy_pause[RPF_HELD] = (offset - target + frame_cycles()) % frame_cycles();
    wait_cycles(phy_pause[RPF_HELD] + 2 * frame_cycles());
    offset = int'(((tx_block0_cycle - rx_block0_cycle[RPF_HELD]) % frame_cycles() + frame_cycles()) % frame_cycles());
    if (offset != target)
      error($sformatf("PHY %0d block 0s are %0d cycles before those sent, expected %0d", RPF_HELD, offset, target));
    first = rpf_first[RPF_HELD];
    near  = rpf_near[RPF_HELD];
    while (!(fe_frame == 11 && fe_oh != 0))
      @(posedge clk);
    fe_omf_flips[RPF_HELD] = 2;
    deadline = cycle + 4 * frame_cycles() + max_delay();
    while (mf_locked[RPF_HELD] && cycle < deadline)
      @(posedge clk);
    deadline = cycle + 24 * frame_cycles();
    while (!mf_locked[RPF_HELD] && cycle < deadline)
      @(posedge clk);
    if (!mf_locked[RPF_HELD])
      error($sformatf("PHY %0d did not lose and take multiframe lock again", RPF_HELD));
    wait_cycles(2 * frame_cycles());
    first = rpf_first[RPF_HELD] - first;
    near  = rpf_near[RPF_HELD] - near;
    if (target == RPF_LATENCY ? first != 2 || near != 0 : first != 0 || near != 2)
      error($sformatf("PHY %0d with block 0s %0d cycles ahead: %0d changes of lock shown first, %0d one cycle before",
                      RPF_HELD, target, first, near));
  endtask

  task automatic test_rpf_hold();
    set_rounds(1);
    set_pace(1, 1);
    plan_calendar(0, 0, 50, NUM_CLIENTS - 1);
    program_calendar(0, 0);
    enable_clients(NUM_CLIENTS - 1);
    set_numbers();

    // transmit with no stream: RPF 1 on every PHY
    rpf_both_expected = 1'b1;
    set_control(1'b1, 1'b0);
    tx_rpf_rule = '{1, 1, 1, 1};
    tx_rpf_mark = tx_rpf_count;
    wait_cycles(20 * frame_cycles());
    rpf_sent_since_mark("with no receive stream", 15);

    // PHY 2 gets idles in place of its stream, and the other three lock
    phy_garbage[RPF_HELD] = 1 << 30;
    far_end_start(1, START_FRAME, 0, 0, 0, 0);
    tx_rpf_rule = '{2, 2, 2, 2};
    for (int k = 0; k < NUM_PHYS; k++)
      if (k != RPF_HELD)
        wait_status(phy_address(k, P_STATUS), 32'h3, 32'h3, 48 * frame_cycles());
    reg_expect(phy_address(RPF_HELD, P_STATUS), 32'h0, 32'h3);
    reg_expect(A_DESKEW_STATUS, 32'hB0, 32'hF0);
    tx_rpf_rule = '{0, 0, 0, 0};
    tx_rpf_rule[RPF_HELD] = 1;
    tx_rpf_mark = tx_rpf_count;
    wait_cycles(30 * frame_cycles());
    rpf_sent_since_mark("with PHY 2 held out of lock", 25);
    reg_expect(phy_address(RPF_HELD, P_STATUS), 32'h0, 32'h3);

    // PHY 2's stream back: it locks and sends RPF 0 like the others
    phy_garbage[RPF_HELD] = 0;
    tx_rpf_rule[RPF_HELD] = 2;
    wait_status(phy_address(RPF_HELD, P_STATUS), 32'h3, 32'h3, 48 * frame_cycles());
    reg_expect(A_DESKEW_STATUS, 32'hF0, 32'hF0);
    tx_rpf_rule[RPF_HELD] = 0;
    tx_rpf_mark = tx_rpf_count;
    wait_cycles(20 * frame_cycles());
    rpf_sent_since_mark("after PHY 2 locked", 15);
    tx_rpf_rule = '{2, 2, 2, 2};

    // PHY 2 loses multiframe lock on two wrong OMFs and takes it again,
    // with its stream delayed so that the block 0 that changes the lock is
    // RPF_LATENCY cycles before a block 0 sent, which shows the change, and
    // then one cycle less, which does not
    for (int target = RPF_LATENCY; target >= RPF_LATENCY - 1; target--)
      rpf_placed_change(target);
    reg_expect(phy_address(RPF_HELD, P_STATUS), 32'h3, 32'h3);
    if (rpf_first[RPF_HELD] == 0 || rpf_near[RPF_HELD] == 0)
      error($sformatf("PHY %0d: %0d block 0s were the first to show a change of lock and %0d came one cycle before, expected some of each",
                      RPF_HELD, rpf_first[RPF_HELD], rpf_near[RPF_HELD]));
  endtask

  // Block 0s checked against the receive lock, by RPF value. A run that
  // takes a receive side out of lock while transmitting must see both.
  task automatic report_rpf();
    int total [2];
    total = '{0, 0};
    for (int k = 0; k < NUM_PHYS; k++) begin
      total[0] += tx_rpf_count[k][0];
      total[1] += tx_rpf_count[k][1];
      $display("PHY %0d: %0d block 0s checked with RPF 0, %0d with RPF 1, %0d first to show a change of lock, %0d one cycle before",
               k, tx_rpf_count[k][0], tx_rpf_count[k][1], rpf_first[k], rpf_near[k]);
    end
    if (rpf_both_expected && (total[0] == 0 || total[1] == 0))
      error($sformatf("%0d block 0s were checked with RPF 0 and %0d with RPF 1, expected both", total[0],
                      total[1]));
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  longint cycle_limit;
  bit     debug;

  initial begin
    int    seed;
    string name;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    for (int n = 0; n < test_name.len(); n++)
      rng = (rng << 5) ^ (rng >> 3) ^ 64'(test_name[n]) ^ 64'h1;
    init_bench();
    debug = $test$plusargs("debug");
    cycle_limit = 300000;
    void'($value$plusargs("cycles=%d", cycle_limit));

    power_on();
    check_vectors();
    case (test_name)
      "workload":  test_workload();
      "regs":      test_regs();
      "order":     test_order();
      "switch":    test_switch(1);
      "switch2":   test_switch(2);
      "refuse":    test_refuse();
      "rxswitch":  test_rxswitch();
      "skew":      test_skew();
      "corereset": test_corereset();
      "m4_reset_lock": test_m4_reset_lock();
      "fabric":    test_fabric();
      "resets":    test_resets();
      "rpf_hold":  test_rpf_hold();
      "restart_offset": test_restart_offset();
      default:     error($sformatf("unknown test %s", test_name));
    endcase
    // +rpf_hold and +restart_offset append their tests to another one, so
    // that they need no run of their own
    if ($test$plusargs("rpf_hold") && test_name != "rpf_hold")
      test_rpf_hold();
    if ($test$plusargs("restart_offset") && test_name != "restart_offset")
      test_restart_offset();
    wait_cycles(200);
    $display("%s: %0d transmit words, %0d client blocks received, %0d cycles", test_name, tx_words,
             rx_delivered, cycle);
    report_rpf();
    finish_run();
  end

  // Watchdog
  always @(posedge clk)
    if (cycle > cycle_limit) begin
      error($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
      finish_run();
    end

endmodule
