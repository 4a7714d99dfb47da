// ============================================================================
// fes_phy_tb.sv : self-checking testbench of the PHY instance partition
// ============================================================================

`timescale 1ns/1ps

module fes_phy_tb;

  import fes_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int RESET_CYCLES   = 16;
  localparam int RESET_LATENCY  = 2;
  localparam int LOCK_LATENCY   = 3;
  localparam int RPF_SAMPLE     = 1;
  localparam int RING           = 64;
  localparam int HISTORY        = 16;
  localparam int STATUS_WINDOW  = 12;
  localparam int DESKEW_WINDOW  = 16;
  localparam int STROBE_WINDOW  = 10;
  localparam int FILL_MAX       = 2047;
  localparam int TX_WATCH       = 8;

  // CRC-16 of block 0 bit 12 alone, which a set RPF adds to the CRC
  localparam logic [15:0] RPF_CRC_TERM = 16'hA203;

  localparam longint DONT_CARE = -1;

  // Block 0 holes counted by their offset from the receive word that changed
  // the lock, over the cycles where the RPF sent can turn
  localparam int OFFSET_FIRST = -3;
  localparam int OFFSET_LAST  = 5;
  localparam int OFFSETS      = OFFSET_LAST - OFFSET_FIRST + 1;

  // Status signals followed by the reference model
  localparam int S_FRAME_LOCK  = 0;
  localparam int S_MF_LOCK     = 1;
  localparam int S_LOCKED      = 2;
  localparam int S_FRAME       = 3;
  localparam int S_WRITING     = 4;
  localparam int S_CBIT0       = 5;
  localparam int S_CBIT        = 6;
  localparam int S_OVERFLOW    = 7;
  localparam int S_OH_VALID    = 8;
  localparam int S_OH_C        = 9;
  localparam int S_OH_CR       = 10;
  localparam int S_OH_CA       = 11;
  localparam int S_RX_PHY      = 12;
  localparam int S_RX_GROUP    = 13;
  localparam int S_CRC_ERRORS  = 14;
  localparam int S_LOCK_LOSSES = 15;
  localparam int S_CAL_A       = 16;
  localparam int S_CAL_B       = 36;
  localparam int S_OH_RPF      = 56;
  localparam int SIGNALS       = 57;

  // Lock states
  localparam int HUNT      = 0;
  localparam int CANDIDATE = 1;
  localparam int LOCKED    = 2;

  // Controller states
  localparam int CTL_IDLE  = 0;
  localparam int CTL_ARMED = 1;
  localparam int CTL_RUN   = 2;

  // Valid patterns of the receive stream
  localparam int PATTERN_FULL   = 0;
  localparam int PATTERN_MIXED  = 1;
  localparam int PATTERN_SINGLE = 2;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic                       clk;
  logic                       rst_n;
  logic                       scan_en;
  logic [PHY_SCAN_CHAINS-1:0] scan_in;
  logic [PHY_SCAN_CHAINS-1:0] scan_out;
  logic [131:0]               phy_rx_data;
  logic [1:0]                 phy_rx_valid;
  logic [131:0]               phy_tx_data;
  logic [1:0]                 phy_tx_valid;
  logic [RX_BUS_W-1:0]        bus_rx;
  logic [TX_BUS_W-1:0]        bus_tx;
  logic                       ft_enable;
  logic [RX_BUS_W-1:0]        ft_rx_in;
  logic [RX_BUS_W-1:0]        ft_rx_out;
  logic [TX_BUS_W-1:0]        ft_tx_in;
  logic [TX_BUS_W-1:0]        ft_tx_out;
  logic [ROUNDS_W-1:0]        cfg_rounds;
  logic                       dsk_arm;
  logic                       dsk_rd;
  logic                       dsk_locked;
  logic [4:0]                 dsk_frame;
  logic                       dsk_writing;
  logic                       dsk_cbit0;
  logic                       dsk_cbit;
  logic [DSK_FILL_W-1:0]      dsk_fill;
  logic                       dsk_overflow;
  logic                       dsk_rd_mfs;
  logic                       oh_tx_cr;
  logic                       oh_tx_ca;
  logic                       oh_rx_valid;
  logic                       oh_rx_c;
  logic                       oh_rx_cr;
  logic                       oh_rx_ca;
  logic                       reg_req;
  logic                       reg_write;
  logic [REG_ADDR_W-1:0]      reg_addr;
  logic [31:0]                reg_wdata;
  logic                       reg_ack;
  logic                       reg_err;
  logic [31:0]                reg_rdata;

  fes_phy dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .phy_rx_data  (phy_rx_data),
    .phy_rx_valid (phy_rx_valid),
    .phy_tx_data  (phy_tx_data),
    .phy_tx_valid (phy_tx_valid),
    .bus_rx       (bus_rx),
    .bus_tx       (bus_tx),
    .ft_enable    (ft_enable),
    .ft_rx_in     (ft_rx_in),
    .ft_rx_out    (ft_rx_out),
    .ft_tx_in     (ft_tx_in),
    .ft_tx_out    (ft_tx_out),
    .cfg_rounds   (cfg_rounds),
    .dsk_arm      (dsk_arm),
    .dsk_rd       (dsk_rd),
    .dsk_locked   (dsk_locked),
    .dsk_frame    (dsk_frame),
    .dsk_writing  (dsk_writing),
    .dsk_cbit0    (dsk_cbit0),
    .dsk_cbit     (dsk_cbit),
    .dsk_fill     (dsk_fill),
    .dsk_overflow (dsk_overflow),
    .dsk_rd_mfs   (dsk_rd_mfs),
    .oh_tx_cr     (oh_tx_cr),
    .oh_tx_ca     (oh_tx_ca),
    .oh_rx_valid  (oh_rx_valid),
    .oh_rx_c      (oh_rx_c),
    .oh_rx_cr     (oh_rx_cr),
    .oh_rx_ca     (oh_rx_ca),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_err      (reg_err),
    .reg_rdata    (reg_rdata)
  );

  // ==========================================================================
  // Clock
  // ==========================================================================
  real period_ns;
  real high_ns;

  // Split the period into whole picoseconds so that 0.941 ns stays exact.
  initial begin
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk = 1'b0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  longint unsigned random_state;

  function automatic longint unsigned random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % longint'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [191:0] random192();
    return {random64(), random64(), random64()};
  endfunction

  // ==========================================================================
  // Run state
  // ==========================================================================
  string test_name;
  string test_names [$];
  int    cycle;
  int    errors;
  bit    checking;
  int    loop_cycles;
  int    cycle_limit;
  int    max_errors;

  // rst_n of the last cycles, and the reset that the logic sees now
  logic [RESET_LATENCY-1:0] rst_n_line;
  bit                       logic_in_reset;

  function automatic void fail(string what);
    errors++;
    if (errors <= max_errors) $display("ERROR cycle %0d: %s", cycle, what);
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    end
    $finish;
  endfunction

  // ==========================================================================
  // Overhead encoding
  // ==========================================================================
  function automatic logic [15:0] crc16(logic [63:0] payload);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'h0;
    for (int i = 0; i < 64; i++) begin
      feedback = crc[15] ^ payload[i];
      crc = {crc[14:0], 1'b0} ^ (feedback ? CRC_POLY : 16'h0);
    end
    return crc;
  endfunction

  function automatic logic [BLOCK_W-1:0] overhead_block(int index, logic [15:0] crc);
    logic [BLOCK_W-1:0] block;
    block        = '0;
    block[1:0]   = SYNC_CONTROL;
    block[9:2]   = TYPE_ORDERED;
    block[39:36] = OCODE_OTHER;
    if (index == 1) block[25:10] = crc;
    return block;
  endfunction

  function automatic logic [BLOCK_W-1:0] frame_block(logic c, logic omf, logic cr, logic ca, logic [19:0] group,
                                                     logic [7:0] phy, logic [7:0] cal_a, logic [7:0] cal_b);
    logic [BLOCK_W-1:0] block;
    block        = '0;
    block[1:0]   = SYNC_CONTROL;
    block[9:2]   = TYPE_ORDERED;
    block[10]    = c;
    block[11]    = omf;
    block[13]    = cr;
    block[14]    = ca;
    block[35:16] = group;
    block[39:36] = OCODE_FRAME;
    block[47:40] = phy;
    block[55:48] = cal_a;
    block[63:56] = cal_b;
    return block;
  endfunction

  function automatic bit is_frame_start(logic [BLOCK_W-1:0] block);
    return block[1:0] == SYNC_CONTROL && block[9:2] == TYPE_ORDERED && block[39:36] == OCODE_FRAME;
  endfunction

  function automatic bit overhead_good(logic [BLOCK_W-1:0] block, int index);
    return block[1:0] == SYNC_CONTROL && block[9:2] == TYPE_ORDERED &&
           block[39:36] == (index == 0 ? OCODE_FRAME : OCODE_OTHER);
  endfunction

  // ==========================================================================
  // Model vectors
  // ==========================================================================
  localparam int CRC_VECTORS      = 64;
  localparam int OVERHEAD_VECTORS = 72;
  localparam int RPF_FIRST_LINE   = 64;

  logic [79:0]  crc_vectors      [CRC_VECTORS];
  logic [591:0] overhead_vectors [OVERHEAD_VECTORS];

  // The bench's own CRC and encoder must agree with the model's vectors.
  function automatic void check_vectors();
    logic [63:0]        fields;
    logic [BLOCK_W-1:0] block;
    logic [15:0]        crc;
    logic [BLOCK_W-1:0] difference;
    if (crc16(64'h1 << 10) !== RPF_CRC_TERM) fail("bench CRC-16 of block 0 bit 12 alone is not 0xA203");
    for (int i = 0; i < CRC_VECTORS; i++) begin
      if (crc16(crc_vectors[i][79:16]) !== crc_vectors[i][15:0]) begin
        fail($sformatf("bench CRC-16 disagrees with tests/cases/crc16.hex line %0d", i));
      end
    end

    // Lines with RPF set are checked as the transmit side forms them: the
    // CRC of the other 63 bits and the 0xA203 term of bit 12.
    for (int i = 0; i < OVERHEAD_VECTORS; i++) begin
      fields    = overhead_vectors[i][591:528];
      block     = frame_block(fields[0], fields[1], fields[2], fields[3], fields[23:4], fields[31:24], fields[39:32], fields[47:40]);
      crc       = crc16(block[65:2]);
      block[12] = fields[57];
      if (fields[57]) crc = crc ^ RPF_CRC_TERM;
      if ((i >= RPF_FIRST_LINE) != fields[57]) fail($sformatf("tests/cases/overhead.hex line %0d has RPF %b", i, fields[57]));
      if (block !== overhead_vectors[i][65:0]) fail($sformatf("bench block 0 disagrees with tests/cases/overhead.hex line %0d", i));
      for (int index = 1; index < 8; index++) begin
        difference = overhead_block(index, crc) ^ overhead_vectors[i][index*66 +: 66];
        if (index == 1 && fields[56]) begin
          if ($countones(difference) != 1 || difference[25:10] == '0) begin
            fail($sformatf("tests/cases/overhead.hex line %0d is marked corrupted but its CRC is not one bit off", i));
          end
        end else if (difference != '0) begin
          fail($sformatf("bench block %0d disagrees with tests/cases/overhead.hex line %0d", index, i));
        end
      end
    end
  endfunction

  // ==========================================================================
  // Value history for outputs with a pipeline of their own
  // ==========================================================================
  longint history_value [SIGNALS][HISTORY];
  int     history_start [SIGNALS][HISTORY];
  int     history_head  [SIGNALS];

  function automatic void history_clear(int id, longint value, int at);
    for (int i = 0; i < HISTORY; i++) begin
      history_value[id][i] = value;
      history_start[id][i] = -1000000000;
    end
    history_start[id][0] = at;
    history_head[id]     = 1;
  endfunction

  function automatic longint history_now(int id);
    return history_value[id][(history_head[id] + HISTORY - 1) % HISTORY];
  endfunction

  function automatic void status(int id, longint value, int at);
    int last;
    last = (history_head[id] + HISTORY - 1) % HISTORY;
    if (history_value[id][last] == value) return;
    if (history_start[id][last] == at) begin
      history_value[id][last] = value;
      return;
    end
    history_value[id][history_head[id]] = value;
    history_start[id][history_head[id]] = at;
    history_head[id] = (history_head[id] + 1) % HISTORY;
  endfunction

  // Value held in cycle `at`, which may lie up to LOCK_LATENCY cycles ahead
  function automatic longint history_at(int id, int at);
    int index;
    for (int i = 0; i < HISTORY; i++) begin
      index = (history_head[id] + HISTORY - 1 - i) % HISTORY;
      if (history_start[id][index] <= at) return history_value[id][index];
    end
    fail($sformatf("bench: history of signal %0d does not reach cycle %0d", id, at));
    return DONT_CARE;
  endfunction

  // Values planned to start after cycle `at` are dropped, as a reset stops
  // the pipeline that carried them.
  function automatic void history_rewind(int id, int at);
    int last;
    for (int i = 0; i < HISTORY - 1; i++) begin
      last = (history_head[id] + HISTORY - 1) % HISTORY;
      if (history_start[id][last] <= at) return;
      history_head[id] = last;
    end
  endfunction

  // Any value held in some cycle of [first, last] matches, and so does any
  // value while the model marks the signal as free.
  function automatic bit history_match(int id, longint value, int first, int last);
    int index;
    int ends_at;
    ends_at = 1000000000;
    for (int i = 0; i < HISTORY; i++) begin
      index = (history_head[id] + HISTORY - 1 - i) % HISTORY;
      if (history_start[id][index] <= last && ends_at > first) begin
        if (history_value[id][index] == DONT_CARE || history_value[id][index] == value) return 1'b1;
      end
      if (history_start[id][index] <= first) return 1'b0;
      ends_at = history_start[id][index];
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Receive stream generator
  // ==========================================================================
  int          line_rounds;
  int          line_pos;
  int          line_index;
  int          line_frame;
  logic        line_c;
  logic        line_c_next;
  logic        line_cr;
  logic        line_ca;
  logic [7:0]  line_phy;
  logic [19:0] line_group;
  logic [7:0]  line_cal_a [32];
  logic [7:0]  line_cal_b [32];
  logic [15:0] line_crc;
  bit          line_vary;
  int          line_source;
  int          line_source_next;
  int          line_vector;
  bit          line_on;
  int          line_pattern;
  int          line_quiet_pct;
  int          line_quiet;
  int          line_budget;
  int          line_sent_frame;
  int          line_frames_sent;
  bit [31:0]   line_rpf_frames;

  // First data block after each block 0 of frame 0 of the far end's current
  // multiframe sequence
  bit          far_start_next;
  bit          far_starts [logic [BLOCK_W-1:0]];

  int          fault_bad_index;
  int          fault_bad_count;
  bit          fault_bad_active;
  bit [31:0]   fault_crc_frames;
  bit [31:0]   fault_omf_frames;
  bit [31:0]   fault_ocode_frames;
  bit [31:0]   fault_rpf_frames;
  bit          fault_slip;
  bit          fault_slip_now;
  int          fault_restart_index;
  int          fault_restart_frame;

  bit          line_hold;
  bit          line_held;
  int          line_hold_frame;
  int          line_hold_index;
  int          line_release;

  localparam int SOURCE_OWN      = 0;
  localparam int SOURCE_VECTORS  = 1;
  localparam int SOURCE_POOL     = 2;
  localparam int SOURCE_RPF      = 3;

  function automatic void line_new_calendar();
    for (int f = 0; f < 32; f++) begin
      line_cal_a[f] = f < 20 ? 8'(random64()) : 8'h00;
      line_cal_b[f] = f < 20 ? 8'(random64()) : 8'h00;
    end
  endfunction

  function automatic logic [BLOCK_W-1:0] line_data();
    logic [191:0]       bits;
    logic [BLOCK_W-1:0] block;
    bits  = random192();
    block = bits[BLOCK_W-1:0];
    if (block[1:0] == SYNC_CONTROL && block[9:2] == TYPE_ORDERED) block[2] = ~block[2];
    return block;
  endfunction

  // Vector lines used for the pool multiframe: lines 32 to 63 whose OMF fits.
  function automatic int pool_line(int frame);
    int omf;
    int seen;
    int wanted;
    omf    = frame >= 16 ? 1 : 0;
    wanted = omf == 0 ? (frame + 15) % 18 : (frame - 16) % 14;
    seen   = 0;
    for (int i = 32; i < RPF_FIRST_LINE; i++) begin
      if (int'(overhead_vectors[i][528 + 1]) == omf) begin
        if (seen == wanted) return i;
        seen++;
      end
    end
    return 32;
  endfunction

  function automatic logic [BLOCK_W-1:0] line_overhead();
    logic [BLOCK_W-1:0] block;
    logic               omf;
    int                 flip;

    // far-end restart, with the new block 0 in the slot of an overhead block
    if (line_index == fault_restart_index) begin
      line_index          = 0;
      line_frame          = fault_restart_frame;
      fault_restart_index = -1;
      far_starts.delete();
    end

    if (line_index == 0) begin
      if (line_frame == 0) begin
        line_c      = line_c_next;
        line_source = line_source_next;
      end
      if (line_vary) begin
        line_cr    = 1'(random64());
        line_ca    = 1'(random64());
        line_phy   = 8'(random64());
        line_group = 20'(random64());
      end
      case (line_source)
        SOURCE_VECTORS: line_vector = line_frame;
        SOURCE_POOL:    line_vector = pool_line(line_frame);
        SOURCE_RPF:     line_vector = line_frame < 8 ? RPF_FIRST_LINE + line_frame : -1;
        default:        line_vector = -1;
      endcase
    end

    if (line_vector >= 0) begin
      block = overhead_vectors[line_vector][line_index*66 +: 66];
    end else if (line_index == 0) begin
      omf   = (line_frame >= 16) ^ fault_omf_frames[line_frame];
      block = frame_block(line_c, omf, line_cr, line_ca, line_group, line_phy, line_cal_a[line_frame], line_cal_b[line_frame]);
      block[12] = line_rpf_frames[line_frame];
      fault_omf_frames[line_frame] = 1'b0;
      if (fault_ocode_frames[line_frame]) block[39:36] = OCODE_OTHER;
      fault_ocode_frames[line_frame] = 1'b0;
      line_crc = crc16(block[65:2]);
      if (fault_crc_frames[line_frame]) begin
        flip = random_below(20);
        if (chance(50)) line_crc = line_crc ^ (16'h1 << flip[3:0]);
        else block[16 + flip] = ~block[16 + flip];
        fault_crc_frames[line_frame] = 1'b0;
      end

      // RPF inverted after the CRC, so the frame fails its CRC
      if (fault_rpf_frames[line_frame]) block[12] = ~block[12];
      fault_rpf_frames[line_frame] = 1'b0;
    end else begin
      block = overhead_block(line_index, line_crc);
    end

    // bad overhead blocks in a row, never taken for a frame start
    if (fault_bad_count > 0 && (fault_bad_active || line_index == fault_bad_index)) begin
      fault_bad_active = 1'b1;
      case (random_below(3))
        0:       block[1:0] = SYNC_DATA;
        1:       block[9:2] = 8'h4C;
        default: block[39:36] = line_index == 0 ? OCODE_OTHER : 4'h7;
      endcase
      fault_bad_count--;
      if (fault_bad_count == 0) fault_bad_active = 1'b0;
    end

    if (line_index == 1 && fault_slip) begin
      fault_slip     = 1'b0;
      fault_slip_now = 1'b1;
    end
    return block;
  endfunction

  function automatic logic [BLOCK_W-1:0] line_block();
    logic [BLOCK_W-1:0] block;
    if (line_pos == 0) begin
      block = line_overhead();
      if (line_index == 0) begin
        line_sent_frame = line_frame;
        line_frames_sent++;
        far_start_next  = line_frame == 0;
      end
      line_index++;
      if (line_index == 8) begin
        line_index = 0;
        line_frame = (line_frame + 1) % 32;
      end
    end else begin
      block = line_data();
      if (line_budget > 0) line_budget--;
      if (far_start_next) far_starts[block] = 1'b1;
      far_start_next = 1'b0;
    end

    // one data block dropped, so the overhead comes a block early
    if (line_pos == 2 && fault_slip_now) begin
      fault_slip_now = 1'b0;
      line_pos++;
    end
    line_pos = line_pos >= 20 * line_rounds ? 0 : line_pos + 1;
    return block;
  endfunction

  function automatic void line_start(int rounds, int frame, int index);
    line_rounds = rounds;
    line_frame  = frame;
    line_index  = index;
    line_pos    = 0;
  endfunction

  // The overhead block chosen to decide a change of lock waits for its release.
  function automatic bit line_waits();
    if (!line_hold || line_pos != 0 || line_frame != line_hold_frame || line_index != line_hold_index) return 1'b0;
    line_held = 1'b1;
    if (cycle != line_release) return 1'b1;
    line_hold = 1'b0;
    return 1'b0;
  endfunction

  function automatic void plan_line();
    logic [191:0] junk;
    logic [1:0]   valid;
    junk = random192();
    phy_rx_data  = {junk[131:66], junk[65:0]};
    phy_rx_valid = 2'b00;
    if (!line_on) return;
    if (line_quiet > 0) begin
      line_quiet--;
      return;
    end
    if (line_quiet_pct > 0 && chance(line_quiet_pct)) begin
      line_quiet = 24 + random_below(24);
      return;
    end
    case (line_pattern)
      PATTERN_FULL:   valid = 2'b11;
      PATTERN_MIXED:  valid = 2'(random64());
      default:        valid = chance(50) ? 2'b00 : (chance(50) ? 2'b01 : 2'b10);
    endcase
    if (line_pattern == PATTERN_SINGLE && line_budget == 0) valid = 2'b00;
    for (int h = 0; h < 2; h++) begin
      if (valid[h] && line_waits()) valid = h == 0 ? 2'b00 : {1'b0, valid[0]};
      if (valid[h]) phy_rx_data[h*66 +: 66] = line_block();
    end
    phy_rx_valid = valid;
  endfunction

  // ==========================================================================
  // Receive model
  // ==========================================================================
  int                 rounds;
  int                 lock_state;
  int                 lock_distance;
  int                 lock_index;
  int                 lock_good;
  int                 lock_bad;
  bit                 lock_bad0;
  bit                 mf_locked;
  int                 mf_frame;
  bit                 mf_candidate;
  int                 mf_candidate_frame;
  bit                 omf_seen;
  logic               omf_last;
  int                 mf_age;
  bit [31:0]          omf_missed;
  logic [BLOCK_W-1:0] block0;
  bit                 mfs_next;
  logic               mfs_c;
  logic               mf_c;
  longint             crc_errors;
  longint             lock_losses;
  bit                 oh_valid;
  int                 frame_locks;

  // deskew buffer
  bit                 armed;
  bit                 writing;
  bit                 deskew_unsure;
  int                 write_addr;
  int                 written;
  int                 strobes;
  int                 read_pair;
  logic [BLOCK_W-1:0] buffer_block [DSK_BLOCKS];
  logic               buffer_mfs   [DSK_BLOCKS];
  logic               buffer_c     [DSK_BLOCKS];
  int                 buffer_at    [DSK_BLOCKS];
  int                 fill_written [RING];
  int                 fill_strobes [RING];
  bit                 fill_free    [RING];
  int                 mfs_read;
  int                 mfs_words;
  logic [BLOCK_W-1:0] mfs_word_block;
  bit                 writing_shown;
  int                 writing_starts;
  int                 writing_start_frame;

  // Lock changes, with the cycle of the receive word that made each
  bit lock_shown;
  int lock_change_cycle;
  bit lock_change_gained;
  int lock_changes [2];
  int block0_holes [4];
  int offset_seen  [2][OFFSETS];

  function automatic void count_offset(bit gained, int offset);
    if (offset >= OFFSET_FIRST && offset <= OFFSET_LAST) offset_seen[gained][offset - OFFSET_FIRST]++;
  endfunction

  function automatic string offset_counts(bit gained);
    string text;
    text = "";
    for (int i = 0; i < OFFSETS; i++) text = {text, $sformatf(" %0d", offset_seen[gained][i])};
    return text;
  endfunction

  // The multiframe lock and the frame number show on the ports LOCK_LATENCY
  // cycles after the receive word that changes them.
  function automatic void publish_lock(int n);
    bit locked;
    locked = lock_state == LOCKED && mf_locked;
    status(S_FRAME_LOCK, lock_state == LOCKED, n);
    status(S_MF_LOCK, mf_locked, n);
    status(S_LOCKED, locked, n + LOCK_LATENCY);
    status(S_FRAME, mf_locked ? mf_frame : 0, n + LOCK_LATENCY);
    if (locked != lock_shown) begin
      lock_shown         = locked;
      lock_change_cycle  = n;
      lock_change_gained = locked;
      lock_changes[locked]++;
      foreach (block0_holes[i]) count_offset(locked, block0_holes[i] - n);
    end
  endfunction

  function automatic void fields_free(int n);
    status(S_OH_C, DONT_CARE, n);
    status(S_OH_CR, DONT_CARE, n);
    status(S_OH_CA, DONT_CARE, n);
    status(S_RX_PHY, DONT_CARE, n);
    status(S_RX_GROUP, DONT_CARE, n);
    status(S_OH_RPF, DONT_CARE, n);
  endfunction

  function automatic void tables_free(int n);
    for (int f = 0; f < 20; f++) begin
      status(S_CAL_A + f, DONT_CARE, n);
      status(S_CAL_B + f, DONT_CARE, n);
    end
  endfunction

  function automatic void deskew_free(int n);
    deskew_unsure = 1'b1;
    status(S_WRITING, DONT_CARE, n);
    status(S_CBIT0, DONT_CARE, n);
    status(S_CBIT, DONT_CARE, n);
    status(S_OVERFLOW, DONT_CARE, n);
  endfunction

  function automatic void update_overflow(int n);
    if (!deskew_unsure && written - 2 * strobes > DSK_OVERFLOW) begin
      status(S_OVERFLOW, 1, n);
    end
  endfunction

  function automatic void lose_lock(int n);
    lock_state   = HUNT;
    mf_locked    = 1'b0;
    mf_candidate = 1'b0;
    mfs_next     = 1'b0;
    oh_valid     = 1'b0;
    if (lock_losses < 64'hFFFF_FFFF) lock_losses++;
    status(S_LOCK_LOSSES, lock_losses, n);
    status(S_OH_VALID, 0, n);
    if (armed) deskew_free(n);
    publish_lock(n);
  endfunction

  // The candidate's block 0 comes before frame lock and is not read. The
  // first block 0 read in frame lock, and the first after a loss of the
  // multiframe lock, only give the reference OMF.
  //
  // mf_age numbers the block 0s read since the multiframe lock was given,
  // and omf_missed holds their mismatches by age modulo 32. Up to age 16 one
  // mismatch loses the lock; later a mismatch loses it when age - 1 or
  // age - 16 also had one.
  function automatic void model_block0(logic [BLOCK_W-1:0] block, int n);
    logic omf;
    int   candidate_next;
    bit   missed;
    bit   mf_lost;
    block0         = block;
    omf            = block[11];
    candidate_next = (mf_candidate_frame + 1) % 32;
    mf_lost        = 1'b0;
    if (mf_locked) begin
      mf_frame = (mf_frame + 1) % 32;
      mf_age++;
      missed = omf != (mf_frame >= 16);
      omf_missed[mf_age % 32] = missed;
      if (missed) begin
        if (mf_age <= 16) mf_lost = 1'b1;
        else if (omf_missed[(mf_age - 1) % 32] || omf_missed[(mf_age - 16) % 32]) mf_lost = 1'b1;
      end
    end else if (mf_candidate && omf == (candidate_next >= 16)) begin
      mf_candidate_frame = candidate_next;
      if (candidate_next % 16 == 0) begin
        mf_locked    = 1'b1;
        mf_frame     = candidate_next;
        mf_candidate = 1'b0;
        mf_age       = 0;
        omf_missed   = '0;
      end
    end else if (omf_seen && omf != omf_last) begin
      mf_candidate       = 1'b1;
      mf_candidate_frame = omf ? 16 : 0;
    end else begin
      mf_candidate = 1'b0;
    end

    if (mf_lost) begin
      mf_locked = 1'b0;
      omf_seen  = 1'b0;
      if (armed) deskew_free(n);
    end else begin
      omf_seen = 1'b1;
      omf_last = omf;
    end
    mfs_next = mf_locked && mf_frame == 0;
    if (mfs_next) mfs_c = block[10];
    publish_lock(n);
  endfunction

  function automatic void model_block1(logic [BLOCK_W-1:0] block, int n);
    bit frame_ok;
    frame_ok = overhead_good(block0, 0);
    if (crc16(block0[65:2]) == block[25:10]) begin
      oh_valid = 1'b1;
      status(S_OH_VALID, 1, n);
      if (frame_ok) begin
        status(S_OH_C, block0[10], n);
        status(S_OH_CR, block0[13], n);
        status(S_OH_CA, block0[14], n);
        status(S_OH_RPF, block0[12], n);
        status(S_RX_PHY, block0[47:40], n);
        status(S_RX_GROUP, block0[35:16], n);
      end else begin
        fields_free(n);
      end
      if (mf_locked) begin
        if (mf_frame < 20) begin
          status(S_CAL_A + mf_frame, frame_ok ? longint'(block0[55:48]) : DONT_CARE, n);
          status(S_CAL_B + mf_frame, frame_ok ? longint'(block0[63:56]) : DONT_CARE, n);
        end
      end else begin
        tables_free(n);
      end
    end else begin
      if (crc_errors < 64'hFFFF_FFFF) crc_errors++;
      status(S_CRC_ERRORS, crc_errors, n);
    end
  endfunction

  function automatic void model_data(logic [BLOCK_W-1:0] block, int n);
    bit is_mfs;
    is_mfs   = mfs_next;
    mfs_next = 1'b0;
    if (is_mfs) mf_c = mfs_c;
    if (armed && !writing && is_mfs && !deskew_unsure) begin
      writing    = 1'b1;
      write_addr = 0;
      status(S_WRITING, 1, n);
      status(S_CBIT0, mfs_c, n);
    end
    if (!writing || deskew_unsure) return;
    buffer_block[write_addr] = block;
    buffer_mfs[write_addr]   = is_mfs;
    buffer_c[write_addr]     = mf_c;
    buffer_at[write_addr]    = n;
    if (is_mfs) begin
      status(S_CBIT, mfs_c, n);
      if (write_addr != 0) fail($sformatf("bench: multiframe start written at address %0d", write_addr));
    end
    write_addr = (write_addr + 1) % DSK_BLOCKS;
    written++;
    update_overflow(n);
  endfunction

  function automatic void model_line_block(logic [BLOCK_W-1:0] block, int n);
    bit good;
    bit lost;
    case (lock_state)
      HUNT: begin
        if (is_frame_start(block)) begin
          lock_state    = CANDIDATE;
          lock_distance = 0;
          lock_index    = 0;
          lock_good     = 1;
          block0        = block;
        end
      end
      CANDIDATE: begin
        lock_distance++;
        if (lock_distance == 20 * rounds + 1) begin
          lock_distance = 0;
          lock_index++;
          if (!overhead_good(block, lock_index)) begin
            lock_state = HUNT;
          end else begin
            // The candidate's CRC may or may not be checked before lock.
            if (lock_index == 1) begin
              fields_free(n);
              tables_free(n);
            end
            lock_good++;
            if (lock_good == 4) begin
              lock_state   = LOCKED;
              lock_bad     = 0;
              lock_bad0    = 1'b0;
              omf_seen     = 1'b0;
              mf_age       = 0;
              mf_locked    = 1'b0;
              mf_candidate = 1'b0;
              frame_locks++;
              if (!oh_valid) status(S_OH_VALID, DONT_CARE, n);
              publish_lock(n);
            end
          end
        end
      end
      default: begin
        lock_distance++;
        if (lock_distance == 20 * rounds + 1) begin
          lock_distance = 0;
          lock_index    = (lock_index + 1) % 8;
          good          = overhead_good(block, lock_index);
          lock_bad      = good ? 0 : lock_bad + 1;
          mfs_next      = 1'b0;

          // Four bad overhead blocks in a row, or a bad block 0 in two frames
          // in a row, lose frame lock. The losing block is neither read as
          // block 0 or 1 nor taken as a new candidate.
          lost = lock_bad == 4 || (lock_index == 0 && !good && lock_bad0);
          if (lock_index == 0) lock_bad0 = !good;
          if (lost) lose_lock(n);
          else if (lock_index == 0) model_block0(block, n);
          else if (lock_index == 1) model_block1(block, n);
        end else begin
          model_data(block, n);
        end
      end
    endcase
  endfunction

  function automatic void model_arm(int n);
    armed         = 1'b1;
    writing       = 1'b0;
    deskew_unsure = 1'b0;
    write_addr    = 0;
    written       = 0;
    strobes       = 0;
    read_pair     = 0;
    status(S_WRITING, 0, n);
    status(S_OVERFLOW, 0, n);
    status(S_CBIT0, DONT_CARE, n);
    status(S_CBIT, DONT_CARE, n);
  endfunction

  // ==========================================================================
  // Transmit sequencer and model
  // ==========================================================================
  bit          tx_on;
  int          tx_pace_pct;
  int          tx_rounds;
  int          tx_pos;
  int          tx_holes;
  logic        tx_cbit;
  bit          tx_idle_data;
  bit          tx_vary_flags;
  int          tx_since_frame;

  int          tx_index;
  int          tx_frame;
  logic        tx_c;
  logic [15:0] tx_crc;
  logic [7:0]  phy_number;
  logic [19:0] group_number;
  logic [7:0]  tx_cal_a [20];
  logic [7:0]  tx_cal_b [20];
  int          tx_frames_checked;
  int          tx_rpf;
  int          rpf_checked [2];

  bit          tx_hold;
  bit          tx_held;
  int          tx_release;

  function automatic void plan_transmit();
    logic [191:0] bits;
    bit           carry;
    bits   = random192();
    bus_tx = '0;
    carry  = tx_on && chance(tx_pace_pct);

    // The word with the next block 0 hole waits for its release
    if (tx_on && tx_hold && (tx_pos == 0 || tx_pos == 20 * tx_rounds) && (tx_index == 0 || tx_holes % 256 == 0)) begin
      tx_held = 1'b1;
      carry   = cycle == tx_release;
      if (carry) tx_hold = 1'b0;
    end

    if (carry) begin
      bus_tx[131:0] = {bits[131:66], bits[65:0]};
      bus_tx[TX_VALID_LSB +: 2] = 2'b11;
      bus_tx[TX_CBIT_BIT] = tx_cbit;
      for (int h = 0; h < 2; h++) begin
        if (tx_pos == 0) begin
          bus_tx[TX_HOLE_LSB + h]       = 1'b1;
          bus_tx[h*66 +: 66]            = IDLE_BLOCK;
          bus_tx[TX_MFS_BIT]            = tx_holes % 256 == 0;
          tx_holes++;
        end
        tx_pos = tx_pos >= 20 * tx_rounds ? 0 : tx_pos + 1;
      end
    end else if (tx_idle_data) begin
      bus_tx[131:0] = {bits[131:66], bits[65:0]};
      bus_tx[TX_CBIT_BIT] = bits[191];
    end

    // CR and CA move only well away from a block 0 hole
    if (tx_vary_flags && tx_since_frame == TX_WATCH) begin
      oh_tx_cr = 1'(random64());
      oh_tx_ca = 1'(random64());
    end
  endfunction

  function automatic logic [BLOCK_W-1:0] transmit_overhead(logic cr, logic ca);
    logic [BLOCK_W-1:0] block;
    logic [7:0]         cal_a;
    logic [7:0]         cal_b;
    if (tx_index == 0) begin
      cal_a  = tx_frame < 20 ? tx_cal_a[tx_frame] : 8'h00;
      cal_b  = tx_frame < 20 ? tx_cal_b[tx_frame] : 8'h00;
      block  = frame_block(tx_c, tx_frame >= 16, cr, ca, group_number, phy_number, cal_a, cal_b);
      tx_crc = crc16(block[65:2]);
      block[12] = tx_rpf == 1;
    end else begin
      block = overhead_block(tx_index, tx_rpf == 1 ? tx_crc ^ RPF_CRC_TERM : tx_crc);
    end
    return block;
  endfunction

  // RPF of a block 0 whose hole word is on bus_tx in cycle n: the inverse of
  // dsk_locked in the next cycle
  function automatic int rpf_expected(int n);
    return history_at(S_LOCKED, n + RPF_SAMPLE) == 1 ? 0 : 1;
  endfunction

  logic [133:0] expect_phy_tx [RING];
  int           expect_rpf    [RING][2];
  int           expect_change [RING];

  function automatic void model_transmit(int n);
    logic [133:0] word;
    int           slot;
    word = bus_tx[133:0];
    slot = (n + PHY_TX_LAT) % RING;
    tx_since_frame++;
    for (int h = 0; h < 2; h++) begin
      expect_rpf[slot][h] = -1;
      if (bus_tx[TX_HOLE_LSB + h]) begin
        if (bus_tx[TX_MFS_BIT]) begin
          tx_index = 0;
          tx_frame = 0;
          tx_c     = bus_tx[TX_CBIT_BIT];
        end
        if (tx_index == 0) begin
          tx_since_frame      = 0;
          tx_rpf              = rpf_expected(n);
          expect_rpf[slot][h] = tx_rpf;
          expect_change[slot] = lock_change_cycle;
          count_offset(lock_change_gained, n - lock_change_cycle);
          for (int i = 3; i > 0; i--) block0_holes[i] = block0_holes[i - 1];
          block0_holes[0] = n;
        end
        word[h*66 +: 66] = transmit_overhead(oh_tx_cr, oh_tx_ca);
        tx_index++;
        if (tx_index == 8) begin
          tx_index = 0;
          tx_frame = (tx_frame + 1) % 32;
          tx_frames_checked++;
        end
      end
    end
    if (bus_tx[TX_VALID_LSB] && first_tx_in_cycle < 0) first_tx_in_cycle = n;
    expect_phy_tx[slot] = word;
  endfunction

  // ==========================================================================
  // Feedthrough model
  // ==========================================================================
  logic [RX_BUS_W-1:0] expect_ft_rx [RING];
  logic [TX_BUS_W-1:0] expect_ft_tx [RING];

  function automatic void model_feedthrough(int n);
    if (ft_enable) begin
      expect_ft_rx[(n + 1) % RING] = ft_rx_in;
      expect_ft_tx[(n + 1) % RING] = ft_tx_in;
    end else begin
      expect_ft_rx[(n + 1) % RING] = expect_ft_rx[n % RING];
      expect_ft_tx[(n + 1) % RING] = expect_ft_tx[n % RING];
    end
  endfunction

  // ==========================================================================
  // Deskew read model
  // ==========================================================================
  logic [RX_BUS_W-1:0] expect_bus_rx [RING];
  bit                  expect_free   [RING];
  bit                  latency_on;
  int                  latency_min;
  int                  latency_max;
  int                  first_strobe_cycle;
  int                  first_word_cycle;
  int                  first_tx_in_cycle;
  int                  first_tx_out_cycle;

  function automatic void model_strobe(int n);
    int                  addr;
    logic [RX_BUS_W-1:0] word;
    int                  slot;
    slot = (n + PHY_RD_LAT) % RING;
    addr = (2 * read_pair) % DSK_BLOCKS;
    strobes++;
    if (first_strobe_cycle < 0) first_strobe_cycle = n;
    word = '0;
    word[RX_VALID_LSB +: 2] = 2'b11;
    if (deskew_unsure || !writing || written < 2 * read_pair + 2) begin
      if (!deskew_unsure) fail($sformatf("bench: strobe %0d issued before its blocks were received", read_pair));
      expect_bus_rx[slot] = word;
      expect_free[slot]   = 1'b1;
    end else begin
      word[65:0]        = buffer_block[addr];
      word[131:66]      = buffer_block[addr + 1];
      word[RX_MFS_BIT]  = buffer_mfs[addr];
      word[RX_CBIT_BIT] = buffer_c[addr];
      expect_bus_rx[slot] = word;
      expect_free[slot]   = 1'b0;
      if (buffer_mfs[addr]) mfs_read++;
      if (latency_on) begin
        for (int i = 0; i < 2; i++) begin
          if (n + PHY_RD_LAT - buffer_at[addr + i] < latency_min) latency_min = n + PHY_RD_LAT - buffer_at[addr + i];
          if (n + PHY_RD_LAT - buffer_at[addr + i] > latency_max) latency_max = n + PHY_RD_LAT - buffer_at[addr + i];
        end
      end
    end
    read_pair++;
  endfunction

  // ==========================================================================
  // Deskew controller, as the top drives it
  // ==========================================================================
  int   ctl_state;
  bit   arm_wanted;
  int   arm_cycle;
  bit   reads_on;
  int   seen_fill    [RING];
  bit   seen_writing [RING];
  bit   seen_locked  [RING];
  int   seen_frame   [RING];
  bit   seen_overflow[RING];

  function automatic void plan_controller(int n);
    int slot;
    slot    = (n - loop_cycles + RING) % RING;
    dsk_arm = 1'b0;
    dsk_rd  = 1'b0;
    // Status from before an arm is ignored until the arm has come back round the loop.
    if (n < arm_cycle + loop_cycles + DESKEW_WINDOW) return;
    if (ctl_state != CTL_IDLE && (!seen_locked[slot] || seen_overflow[slot])) ctl_state = CTL_IDLE;
    if (arm_wanted && ctl_state == CTL_IDLE && seen_locked[slot] && seen_frame[slot] >= 8 && seen_frame[slot] <= 23) begin
      dsk_arm    = 1'b1;
      arm_wanted = 1'b0;
      arm_cycle  = n;
      ctl_state  = CTL_ARMED;
      return;
    end
    if (ctl_state == CTL_ARMED && seen_writing[slot] && seen_fill[slot] >= DSK_MARGIN) ctl_state = CTL_RUN;
    if (ctl_state == CTL_RUN && reads_on && seen_fill[slot] >= DSK_MARGIN) dsk_rd = 1'b1;
  endfunction

  // ==========================================================================
  // Register bus
  // ==========================================================================
  bit          issue_request;
  bit          issue_write;
  int          issue_addr;
  logic [31:0] issue_wdata;
  bit          pending;
  int          pending_cycle;
  bit          pending_write;
  int          pending_addr;
  logic [31:0] pending_wdata;
  bit          last_done;
  logic [31:0] last_rdata;

  function automatic bit address_mapped(int addr);
    return addr <= 7 || (addr >= 'h20 && addr <= 'h33) || (addr >= 'h40 && addr <= 'h53) ||
           (addr >= 'h60 && addr <= 'h73) || (addr >= 'h80 && addr <= 'h93);
  endfunction

  function automatic bit address_writable(int addr);
    return addr == 1 || addr == 2 || addr == 4 || addr == 5 || (addr >= 'h20 && addr <= 'h33) || (addr >= 'h40 && addr <= 'h53);
  endfunction

  function automatic void check_read(int n);
    int          addr;
    int          first;
    int          deskew_first;
    logic [31:0] data;
    addr         = pending_addr;
    data         = reg_rdata;
    first        = pending_cycle - STATUS_WINDOW;
    deskew_first = pending_cycle - DESKEW_WINDOW;
    case (addr)
      'h000: begin
        if (data[31:10] !== '0 ||
            !history_match(S_FRAME_LOCK, data[0], first, n) || !history_match(S_MF_LOCK, data[1], first, n) ||
            !history_match(S_FRAME, data[6:2], first, n) || !history_match(S_WRITING, data[7], deskew_first, n) ||
            !history_match(S_OVERFLOW, data[8], deskew_first, n) || !history_match(S_OH_VALID, data[9], first, n)) begin
          fail($sformatf("PHY_STATUS read 0x%08x, model lock %0d mf %0d frame %0d writing %0d overflow %0d oh_valid %0d",
                         data, history_now(S_FRAME_LOCK), history_now(S_MF_LOCK), history_now(S_FRAME),
                         history_now(S_WRITING), history_now(S_OVERFLOW), history_now(S_OH_VALID)));
        end
      end
      'h001: if (data !== {24'h0, phy_number}) fail($sformatf("PHY_NUMBER read 0x%08x, expected 0x%02x", data, phy_number));
      'h002: if (data !== {12'h0, group_number}) fail($sformatf("GROUP_NUMBER read 0x%08x, expected 0x%05x", data, group_number));
      'h003: if (data !== 32'h0) fail($sformatf("PHY_REVISION read 0x%08x, expected 0", data));
      'h004: if (!history_match(S_CRC_ERRORS, longint'(data), first, n)) fail($sformatf("CRC_ERRORS read %0d, model %0d", data, crc_errors));
      'h005: if (!history_match(S_LOCK_LOSSES, longint'(data), first, n)) fail($sformatf("LOCK_LOSSES read %0d, model %0d", data, lock_losses));
      'h006: begin
        if (data[31:16] !== '0 || data[7:4] !== '0 ||
            !history_match(S_OH_C, data[0], first, n) || !history_match(S_OH_CR, data[1], first, n) ||
            !history_match(S_OH_CA, data[2], first, n) || !history_match(S_OH_RPF, data[3], first, n) ||
            !history_match(S_RX_PHY, data[15:8], first, n)) begin
          fail($sformatf("RX_OVERHEAD read 0x%08x, model C %0d CR %0d CA %0d RPF %0d PHY 0x%0x", data, history_now(S_OH_C),
                         history_now(S_OH_CR), history_now(S_OH_CA), history_now(S_OH_RPF), history_now(S_RX_PHY)));
        end
      end
      'h007: if (data[31:20] !== '0 || !history_match(S_RX_GROUP, data[19:0], first, n)) fail($sformatf("RX_GROUP read 0x%08x, model 0x%0x", data, history_now(S_RX_GROUP)));
      default: begin
        if (addr >= 'h20 && addr <= 'h33) begin
          if (data !== {24'h0, tx_cal_a[addr - 'h20]}) fail($sformatf("TX_CAL_A[%0d] read 0x%08x, expected 0x%02x", addr - 'h20, data, tx_cal_a[addr - 'h20]));
        end else if (addr >= 'h40 && addr <= 'h53) begin
          if (data !== {24'h0, tx_cal_b[addr - 'h40]}) fail($sformatf("TX_CAL_B[%0d] read 0x%08x, expected 0x%02x", addr - 'h40, data, tx_cal_b[addr - 'h40]));
        end else if (addr >= 'h60 && addr <= 'h73) begin
          if (data[31:8] !== '0 || !history_match(S_CAL_A + addr - 'h60, data[7:0], first, n)) begin
            fail($sformatf("RX_CAL_A[%0d] read 0x%08x, model 0x%0x", addr - 'h60, data, history_now(S_CAL_A + addr - 'h60)));
          end
        end else if (addr >= 'h80 && addr <= 'h93) begin
          if (data[31:8] !== '0 || !history_match(S_CAL_B + addr - 'h80, data[7:0], first, n)) begin
            fail($sformatf("RX_CAL_B[%0d] read 0x%08x, model 0x%0x", addr - 'h80, data, history_now(S_CAL_B + addr - 'h80)));
          end
        end
      end
    endcase
  endfunction

  function automatic void apply_write(int n);
    int          addr;
    logic [31:0] data;
    addr = pending_addr;
    data = pending_wdata;
    case (addr)
      'h001: phy_number   = data[7:0];
      'h002: group_number = data[19:0];
      'h004: begin
        crc_errors = 0;
        status(S_CRC_ERRORS, 0, n);
      end
      'h005: begin
        lock_losses = 0;
        status(S_LOCK_LOSSES, 0, n);
      end
      default: begin
        if (addr >= 'h20 && addr <= 'h33) tx_cal_a[addr - 'h20] = data[7:0];
        if (addr >= 'h40 && addr <= 'h53) tx_cal_b[addr - 'h40] = data[7:0];
      end
    endcase
  endfunction

  function automatic void check_register(int n);
    bit expect_ack;
    bit expect_err;
    expect_ack = pending && n == pending_cycle + 2;
    if (reg_ack !== expect_ack) begin
      fail($sformatf("reg_ack %b, expected %b (request in cycle %0d)", reg_ack, expect_ack, pending_cycle));
    end
    if (!expect_ack) begin
      if (pending && n > pending_cycle + 2) begin
        pending   = 1'b0;
        last_done = 1'b1;
      end
      return;
    end
    expect_err = !address_mapped(pending_addr) || (pending_write && !address_writable(pending_addr));
    if (reg_err !== expect_err) begin
      fail($sformatf("reg_err %b for %s of 0x%03x, expected %b", reg_err, pending_write ? "write" : "read", pending_addr, expect_err));
    end
    if (expect_err) begin
      if (reg_rdata !== 32'h0) fail($sformatf("refused %s of 0x%03x returned 0x%08x", pending_write ? "write" : "read", pending_addr, reg_rdata));
    end else if (pending_write) begin
      apply_write(n);
    end else begin
      last_rdata = reg_rdata;
      check_read(n);
    end
    pending    = 1'b0;
    last_done  = 1'b1;
  endfunction

  function automatic void plan_registers(int n);
    reg_req   = 1'b0;
    reg_write = 1'(random64());
    reg_addr  = REG_ADDR_W'(random64());
    reg_wdata = 32'(random64());
    if (issue_request && !pending) begin
      reg_req       = 1'b1;
      reg_write     = issue_write;
      reg_addr      = REG_ADDR_W'(issue_addr);
      reg_wdata     = issue_wdata;
      issue_request = 1'b0;
      if (!logic_in_reset) begin
        pending       = 1'b1;
        pending_cycle = n;
        pending_write = issue_write;
        pending_addr  = issue_addr;
        pending_wdata = issue_wdata;
      end else begin
        last_done = 1'b1;
      end
    end
  endfunction

  // ==========================================================================
  // Output checks
  // ==========================================================================
  bit in_reset_before;

  function automatic void check_quiet_outputs();
    if (phy_tx_data !== '0 || phy_tx_valid !== '0 || bus_rx !== '0 || ft_rx_out !== '0 || ft_tx_out !== '0 ||
        dsk_locked !== 1'b0 || dsk_frame !== '0 || dsk_writing !== 1'b0 || dsk_cbit0 !== 1'b0 || dsk_cbit !== 1'b0 ||
        dsk_fill !== '0 || dsk_overflow !== 1'b0 || dsk_rd_mfs !== 1'b0 || oh_rx_valid !== 1'b0 || oh_rx_c !== 1'b0 ||
        oh_rx_cr !== 1'b0 || oh_rx_ca !== 1'b0 || reg_ack !== 1'b0 || reg_err !== 1'b0 || reg_rdata !== '0) begin
      fail("an output is not at its reset value 0 after a cycle in reset");
    end
  endfunction

  function automatic bit fill_ok(int n, int value);
    int expected;
    for (int a = 1; a <= DESKEW_WINDOW; a++) begin
      if (fill_free[(n - a + RING) % RING]) return 1'b1;
      for (int b = 1; b <= STROBE_WINDOW; b++) begin
        expected = fill_written[(n - a + RING) % RING] - 2 * fill_strobes[(n - b + RING) % RING];
        if (expected > FILL_MAX) expected = FILL_MAX;
        if (expected == value) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_outputs(int n);
    int slot;
    int first;
    int deskew_first;
    logic [RX_BUS_W-1:0] mask;
    logic [133:0]        expect_tx;
    logic                sent;
    string               differs;
    slot         = n % RING;
    first        = n - STATUS_WINDOW;
    deskew_first = n - DESKEW_WINDOW;

    // RPF of each block 0, checked apart from the rest of the word
    expect_tx = expect_phy_tx[slot];
    for (int h = 0; h < 2; h++) begin
      if (expect_rpf[slot][h] < 0) continue;
      sent = phy_tx_data[h*66 + 12];
      if (sent !== 1'(expect_rpf[slot][h])) begin
        fail($sformatf("block 0 sent with RPF %b, expected %0d: hole word on bus_tx in cycle %0d, lock last changed by the receive word of cycle %0d",
                       sent, expect_rpf[slot][h], n - PHY_TX_LAT, expect_change[slot]));
      end else begin
        rpf_checked[expect_rpf[slot][h]]++;
      end
      expect_tx[h*66 + 12] = sent;
    end

    // transmit port
    if ({phy_tx_valid, phy_tx_data} !== expect_tx) begin
      differs = "";
      for (int h = 0; h < 2; h++) begin
        if (phy_tx_data[h*66 +: 66] !== expect_tx[h*66 +: 66]) differs = {differs, $sformatf(", block %0d differs", h)};
      end
      fail($sformatf("phy_tx valid %b, expected %b%s", phy_tx_valid, expect_tx[133:132], differs));
    end

    // receive bus
    mask = '1;
    if (!expect_bus_rx[slot][RX_MFS_BIT]) mask[RX_CBIT_BIT] = 1'b0;
    if (expect_free[slot]) mask = '0;
    if (((bus_rx ^ expect_bus_rx[slot]) & mask) !== '0 || (expect_free[slot] && bus_rx[RX_VALID_LSB +: 2] !== 2'b11)) begin
      fail($sformatf("bus_rx valid %b mfs %b cbit %b, expected valid %b mfs %b cbit %b%s", bus_rx[RX_VALID_LSB +: 2],
                     bus_rx[RX_MFS_BIT], bus_rx[RX_CBIT_BIT], expect_bus_rx[slot][RX_VALID_LSB +: 2],
                     expect_bus_rx[slot][RX_MFS_BIT], expect_bus_rx[slot][RX_CBIT_BIT],
                     bus_rx[131:0] !== expect_bus_rx[slot][131:0] ? " (data differs)" : ""));
    end
    if (dsk_rd_mfs !== (expect_free[slot] ? bus_rx[RX_MFS_BIT] : expect_bus_rx[slot][RX_MFS_BIT])) begin
      fail($sformatf("dsk_rd_mfs %b with bus_rx mfs %b", dsk_rd_mfs, bus_rx[RX_MFS_BIT]));
    end

    if (bus_rx[RX_VALID_LSB] === 1'b1 && first_strobe_cycle >= 0 && first_word_cycle < 0) first_word_cycle = n;
    if (bus_rx[RX_VALID_LSB] === 1'b1 && bus_rx[RX_MFS_BIT] === 1'b1) begin
      mfs_words++;
      mfs_word_block = bus_rx[65:0];
    end
    if (dsk_writing === 1'b1 && !writing_shown) begin
      writing_starts++;
      writing_start_frame = line_sent_frame;
    end
    writing_shown = dsk_writing === 1'b1;
    if (phy_tx_valid[0] === 1'b1 && first_tx_in_cycle >= 0 && first_tx_out_cycle < 0) first_tx_out_cycle = n;

    // feedthrough stations
    if (ft_rx_out !== expect_ft_rx[slot]) fail("ft_rx_out differs from ft_rx_in one cycle earlier");
    if (ft_tx_out !== expect_ft_tx[slot]) fail("ft_tx_out differs from ft_tx_in one cycle earlier");

    // lock state, exactly LOCK_LATENCY cycles after the receive word
    if (longint'(dsk_locked) !== history_at(S_LOCKED, n)) begin
      fail($sformatf("dsk_locked %b, model %0d (lock last changed by the receive word of cycle %0d)", dsk_locked,
                     history_at(S_LOCKED, n), lock_change_cycle));
    end
    if (longint'(dsk_frame) !== history_at(S_FRAME, n)) fail($sformatf("dsk_frame %0d, model %0d", dsk_frame, history_at(S_FRAME, n)));

    // overhead status
    if (!history_match(S_OH_VALID, longint'(oh_rx_valid), first, n - 1)) fail($sformatf("oh_rx_valid %b, model %0d", oh_rx_valid, history_now(S_OH_VALID)));
    if (!history_match(S_OH_C, longint'(oh_rx_c), first, n - 1)) fail($sformatf("oh_rx_c %b, model %0d", oh_rx_c, history_now(S_OH_C)));
    if (!history_match(S_OH_CR, longint'(oh_rx_cr), first, n - 1)) fail($sformatf("oh_rx_cr %b, model %0d", oh_rx_cr, history_now(S_OH_CR)));
    if (!history_match(S_OH_CA, longint'(oh_rx_ca), first, n - 1)) fail($sformatf("oh_rx_ca %b, model %0d", oh_rx_ca, history_now(S_OH_CA)));

    // deskew status
    if (!history_match(S_WRITING, longint'(dsk_writing), deskew_first, n - 1)) fail($sformatf("dsk_writing %b, model %0d", dsk_writing, history_now(S_WRITING)));
    if (!history_match(S_CBIT0, longint'(dsk_cbit0), deskew_first, n - 1)) fail($sformatf("dsk_cbit0 %b, model %0d", dsk_cbit0, history_now(S_CBIT0)));
    if (!history_match(S_CBIT, longint'(dsk_cbit), deskew_first, n - 1)) fail($sformatf("dsk_cbit %b, model %0d", dsk_cbit, history_now(S_CBIT)));
    if (!history_match(S_OVERFLOW, longint'(dsk_overflow), deskew_first, n - 1)) fail($sformatf("dsk_overflow %b, model %0d", dsk_overflow, history_now(S_OVERFLOW)));
    if (!fill_ok(n, int'(dsk_fill))) begin
      fail($sformatf("dsk_fill %0d, model %0d written and %0d strobes", dsk_fill, written, strobes));
    end

    // register bus
    check_register(n);
  endfunction

  // ==========================================================================
  // One cycle
  // ==========================================================================
  int   reset_hold;
  bit   junk_inputs;
  bit   ft_enable_next;
  int   rounds_next;
  bit   started;
  event cycle_done;

  function automatic void model_reset(int n);
    lock_state    = HUNT;
    lock_bad0     = 1'b0;
    mf_locked     = 1'b0;
    mf_candidate  = 1'b0;
    mf_age        = 0;
    omf_seen      = 1'b0;
    mfs_next      = 1'b0;
    mf_c          = 1'b0;
    mfs_c         = 1'b0;
    oh_valid      = 1'b0;
    crc_errors    = 0;
    lock_losses   = 0;
    armed         = 1'b0;
    writing       = 1'b0;
    deskew_unsure = 1'b0;
    written       = 0;
    strobes       = 0;
    read_pair     = 0;
    history_rewind(S_LOCKED, n);
    history_rewind(S_FRAME, n);
    for (int id = 0; id < SIGNALS; id++) status(id, 0, id == S_LOCKED || id == S_FRAME ? n + 1 : n);
    lock_shown        = 1'b0;
    lock_change_cycle = -1000000;
    foreach (block0_holes[i]) block0_holes[i] = -1000000;
    tx_index       = 0;
    tx_frame       = 0;
    tx_c           = 1'b0;
    tx_crc         = 16'h0;
    tx_rpf         = 1;
    tx_since_frame = -1000000;
    phy_number     = 8'h0;
    group_number   = 20'h0;
    for (int f = 0; f < 20; f++) begin
      tx_cal_a[f] = 8'h0;
      tx_cal_b[f] = 8'h0;
    end
    for (int i = 0; i < RING; i++) begin
      expect_phy_tx[i] = '0;
      expect_rpf[i]    = '{-1, -1};
      expect_change[i] = -1000000;
      expect_bus_rx[i] = '0;
      expect_free[i]   = 1'b0;
      expect_ft_rx[i]  = '0;
      expect_ft_tx[i]  = '0;
      fill_written[i]  = 0;
      fill_strobes[i]  = 0;
      fill_free[i]     = 1'b0;
    end
    pending   = 1'b0;
    ctl_state = CTL_IDLE;
  endfunction

  function automatic void plan_junk();
    logic [191:0] bits;
    logic [191:0] more;
    bits         = random192();
    more         = random192();
    phy_rx_data  = {more[131:66], bits[65:0]};
    phy_rx_valid = bits[67:66];
    more         = random192();
    bus_tx       = {more[137:66], bits[131:66]};
    dsk_arm      = bits[140];
    dsk_rd       = bits[141];
    oh_tx_cr     = bits[142];
    oh_tx_ca     = bits[143];
    reg_req      = bits[144];
    reg_write    = bits[145];
    reg_addr     = bits[150 +: REG_ADDR_W];
    reg_wdata    = 32'(random64());
  endfunction

  function automatic void cycle_work();
    int           slot;
    logic [191:0] bits;
    cycle++;
    slot = cycle % RING;
    if (cycle > cycle_limit) begin
      fail("watchdog: cycle limit reached");
      finish_run();
    end

    // checks of this cycle's outputs
    if (checking) begin
      if (in_reset_before) check_quiet_outputs();
      else check_outputs(cycle);
    end
    if (errors >= max_errors) finish_run();
    seen_fill[slot]     = int'(dsk_fill);
    seen_writing[slot]  = dsk_writing === 1'b1;
    seen_locked[slot]   = dsk_locked === 1'b1;
    seen_frame[slot]    = int'(dsk_frame);
    seen_overflow[slot] = dsk_overflow === 1'b1;

    // inputs of this cycle
    rst_n = reset_hold == 0;
    if (reset_hold > 0) reset_hold--;
    logic_in_reset = !rst_n_line[RESET_LATENCY-1];
    rst_n_line     = (rst_n_line << 1) | RESET_LATENCY'(rst_n);
    if (!rst_n && logic_in_reset) begin
      ft_enable  = ft_enable_next;
      cfg_rounds = ROUNDS_W'(rounds_next);
    end
    bits     = random192();
    ft_rx_in = bits[RX_BUS_W-1:0];
    bits     = random192();
    ft_tx_in = bits[TX_BUS_W-1:0];
    if (junk_inputs) begin
      plan_junk();
    end else begin
      plan_line();
      plan_transmit();
      plan_controller(cycle);
      plan_registers(cycle);
    end
    in_reset_before = logic_in_reset;

    // model
    if (logic_in_reset) begin
      model_reset(cycle);
      rounds   = rounds_next;
      checking = 1'b1;
    end else if (checking) begin
      if (dsk_arm) model_arm(cycle);
      for (int h = 0; h < 2; h++) begin
        if (phy_rx_valid[h]) model_line_block(phy_rx_data[h*66 +: 66], cycle);
      end
      model_transmit(cycle);
      model_feedthrough(cycle);
      expect_bus_rx[(cycle + PHY_RD_LAT) % RING] = '0;
      expect_free[(cycle + PHY_RD_LAT) % RING]   = 1'b0;
      if (dsk_rd) model_strobe(cycle);
      update_overflow(cycle);
    end
    fill_written[slot] = written;
    fill_strobes[slot] = strobes;
    fill_free[slot]    = deskew_unsure;
  endfunction

  always @(negedge clk) begin
    if (started) begin
      cycle_work();
      -> cycle_done;
    end
  end

  // ==========================================================================
  // Test steps
  // ==========================================================================
  task automatic run(int cycles);
    repeat (cycles) @(cycle_done);
  endtask

  // Returns before the first cycle in which the logic is out of reset.
  task automatic apply_reset(int cycles);
    reset_hold = cycles;
    run(cycles + RESET_LATENCY);
  endtask

  task automatic access(bit write, int addr, logic [31:0] wdata);
    int waited;
    issue_request = 1'b1;
    issue_write   = write;
    issue_addr    = addr;
    issue_wdata   = wdata;
    last_done     = 1'b0;
    waited        = 0;
    while (!last_done) begin
      run(1);
      waited++;
      if (waited > 16) begin
        fail("register access never completed");
        finish_run();
      end
    end
  endtask

  task automatic read(int addr);
    access(1'b0, addr, 32'h0);
  endtask

  task automatic write(int addr, logic [31:0] wdata);
    access(1'b1, addr, wdata);
  endtask

  // Overhead settings change only well away from the next block 0 hole.
  task automatic tx_write(int addr, logic [31:0] wdata);
    int waited;
    waited = 0;
    while (tx_on && tx_since_frame != TX_WATCH) begin
      run(1);
      waited++;
      if (waited > 100000) begin
        fail("transmit sequencer stalled");
        finish_run();
      end
    end
    write(addr, wdata);
  endtask

  task automatic wait_for(string what, int limit);
    int waited;
    waited = 0;
    forever begin
      case (what)
        "frame lock": if (lock_state == LOCKED) return;
        "locked":     if (dsk_locked === 1'b1) return;
        "unlocked":   if (dsk_locked === 1'b0) return;
        "writing":    if (writing && !deskew_unsure) return;
        "run":        if (ctl_state == CTL_RUN) return;
        "armed":      if (!arm_wanted) return;
        "mfs read":   if (mfs_read > 0) return;
        default:      return;
      endcase
      run(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("timed out waiting for %s", what));
        finish_run();
      end
    end
  endtask

  // Returns once block 0 of the frame has been sent.
  task automatic wait_line_frame(int frame, int limit);
    int waited;
    int count;
    waited = 0;
    count  = line_frames_sent;
    forever begin
      run(1);
      if (line_frames_sent != count) begin
        count = line_frames_sent;
        if (line_sent_frame == frame) return;
      end
      waited++;
      if (waited > limit) begin
        fail($sformatf("timed out waiting for frame %0d of the stream", frame));
        finish_run();
      end
    end
  endtask

  task automatic arm();
    arm_wanted = 1'b1;
    wait_for("armed", 40 * 8 * 21 * line_rounds + 1000);
  endtask

  // Arms the buffer and waits for the read of address 0, which must hold the
  // first data block of a multiframe.
  task automatic read_multiframe_start();
    int count;
    int waited;
    count = mfs_read;
    arm();
    waited = 0;
    while (mfs_read == count) begin
      run(1);
      waited++;
      if (waited > 80 * 8 * 21 * line_rounds) begin
        fail("no multiframe start read back after the arm");
        finish_run();
      end
    end
    run(PHY_RD_LAT + 1);
  endtask

  // dsk_frame against the frame number that the far end sent in the last
  // block 0, over the next `frames` frames of the stream
  task automatic check_true_frame(string what, int frames);
    int count;
    int waited;
    for (int k = 0; k < frames; k++) begin
      count  = line_frames_sent;
      waited = 0;
      while (line_frames_sent == count) begin
        run(1);
        waited++;
        if (waited > 40000) begin
          fail($sformatf("%s: timed out waiting for the next block 0", what));
          finish_run();
        end
      end
      run(LOCK_LATENCY + 1);
      if (dsk_locked !== 1'b1 || dsk_frame !== 5'(line_sent_frame)) begin
        fail($sformatf("%s: dsk_locked %b and dsk_frame %0d after block 0 of frame %0d of the stream", what,
                       dsk_locked, dsk_frame, line_sent_frame));
      end
    end
  endtask

  // dsk_locked must rise with block 0 of frame `frame` of the stream and show
  // that frame number.
  task automatic expect_relock(string what, int frame, int limit);
    wait_for("locked", limit);
    if (line_sent_frame != frame || dsk_frame !== 5'(frame)) begin
      fail($sformatf("%s: multiframe lock at block 0 of frame %0d of the stream with dsk_frame %0d, expected at frame %0d",
                     what, line_sent_frame, dsk_frame, frame));
    end
    check_true_frame(what, 2);
  endtask

  task automatic expect_lock_losses(string what, longint count);
    read('h005);
    if (longint'(last_rdata) != count) fail($sformatf("%s: LOCK_LOSSES read %0d, expected %0d", what, last_rdata, count));
  endtask

  task automatic read_status();
    read('h000);
    read('h004);
    read('h005);
    read('h006);
    read('h007);
  endtask

  task automatic read_tables();
    for (int f = 0; f < 20; f++) read('h060 + f);
    for (int f = 0; f < 20; f++) read('h080 + f);
  endtask

  task automatic write_tx_tables();
    for (int f = 0; f < 20; f++) tx_write('h020 + f, 32'(random64()));
    for (int f = 0; f < 20; f++) tx_write('h040 + f, 32'(random64()));
  endtask

  task automatic quiet_line(int cycles);
    bit was_on;
    was_on  = line_on;
    line_on = 1'b0;
    run(cycles);
    line_on = was_on;
  endtask

  function automatic void settings_defaults();
    line_on          = 1'b1;
    line_pattern     = PATTERN_FULL;
    line_quiet_pct   = 0;
    line_quiet       = 0;
    line_budget      = 0;
    line_vary        = 1'b0;
    line_source      = SOURCE_OWN;
    line_source_next = SOURCE_OWN;
    line_vector      = 0;
    line_c           = 1'b0;
    line_c_next      = 1'b0;
    line_cr          = 1'b0;
    line_ca          = 1'b0;
    line_phy         = 8'h5A;
    line_group       = 20'h1_2345;
    line_crc         = 16'h0;
    line_sent_frame  = -1;
    line_frames_sent = 0;
    line_rpf_frames  = '0;
    fault_bad_index  = -1;
    fault_bad_count  = 0;
    fault_bad_active = 1'b0;
    fault_crc_frames   = '0;
    fault_omf_frames   = '0;
    fault_ocode_frames = '0;
    fault_rpf_frames   = '0;
    fault_slip         = 1'b0;
    fault_slip_now     = 1'b0;
    fault_restart_index = -1;
    fault_restart_frame = 0;
    far_start_next      = 1'b0;
    far_starts.delete();
    line_new_calendar();
    line_start(1, 0, 0);

    tx_on         = 1'b1;
    tx_pace_pct   = 75;
    tx_rounds     = 1;
    tx_pos        = 0;
    tx_holes      = 37;
    tx_cbit       = 1'b0;
    tx_idle_data  = 1'b0;
    tx_vary_flags = 1'b1;

    ctl_state  = CTL_IDLE;
    arm_wanted = 1'b0;
    arm_cycle  = -1000;
    reads_on   = 1'b1;
    latency_on = 1'b0;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Standard length: spacing of 20,461 blocks, frame lock on the fourth good
  // overhead block, and multiframe lock at the OMF change of frame 0, which
  // confirms the candidate begun at the change of frame 16.
  task automatic test_standard();
    line_start(1023, 13, 7);
    line_vary = 1'b1;
    wait_for("frame lock", 60000);
    if (frame_locks != 1) fail("frame lock not taken on the first candidate");
    wait_for("locked", 1600000);
    if (mf_frame != 0) fail($sformatf("multiframe lock at frame %0d, expected 0", mf_frame));
    wait_line_frame(1, 100000);
    read_status();
    read('h060);
    read('h080);
  endtask

  // Frame lock lost on bad overhead blocks 2 to 5 of frame `loss_frame` and
  // found again in the next frame. The OMF of the frames in `omf_frames` is
  // inverted, with a CRC error in `crc_frames`, while the instance looks for
  // the OMF change, and multiframe lock must still come at block 0 of frame
  // `lock_frame` with that frame number.
  task automatic omf_error_in_search(int loss_frame, logic [31:0] omf_frames, logic [31:0] crc_frames, int lock_frame);
    longint losses;
    string  what;
    what = $sformatf("OMF inverted in frames 0x%08x after a loss of frame lock in frame %0d", omf_frames, loss_frame);
    wait_for("locked", 20000);
    wait_line_frame(loss_frame, 20000);
    losses           = lock_losses;
    fault_bad_index  = 2;
    fault_bad_count  = 4;
    fault_omf_frames = omf_frames;
    fault_crc_frames = crc_frames;
    wait_for("unlocked", 4000);
    wait_for("frame lock", 4000);
    if (line_sent_frame != (loss_frame + 1) % 32) fail($sformatf("%s: frame lock found in frame %0d", what, line_sent_frame));
    read('h000);
    expect_relock(what, lock_frame, 20000);
    expect_lock_losses(what, losses + 1);
    read_status();
    read_multiframe_start();
  endtask

  // The far end restarts on a new multiframe at frame `frame`, with its block
  // 0 in the slot of overhead block `index` of the old stream and no block
  // lost or added. Frame lock is kept at the rotated index until the second
  // bad block 0 in a row, in frame `frame` + 1 of the new stream, and both
  // locks must then be found on the new stream.
  task automatic restart_on_grid(int index, int frame, int lock_frame);
    longint losses;
    string  what;
    what = $sformatf("far-end restart at frame %0d in the slot of overhead block %0d", frame, index);
    wait_for("locked", 20000);
    wait_line_frame(5, 20000);
    losses              = lock_losses;
    fault_restart_index = index;
    fault_restart_frame = frame;
    wait_for("unlocked", 4000);
    if (line_sent_frame != (frame + 1) % 32) fail($sformatf("%s: lock lost in frame %0d of the new stream", what, line_sent_frame));
    read('h000);
    if (last_rdata[0] !== 1'b0) fail($sformatf("%s: PHY_STATUS read 0x%08x, frame lock kept", what, last_rdata));
    expect_lock_losses(what, losses + 1);
    wait_for("frame lock", 4000);
    if (line_sent_frame != (frame + 2) % 32) fail($sformatf("%s: frame lock found in frame %0d", what, line_sent_frame));
    expect_relock(what, lock_frame, 20000);
    read('h000);
    if (last_rdata[1:0] !== 2'b11) fail($sformatf("%s: PHY_STATUS read 0x%08x after the relock", what, last_rdata));
    expect_lock_losses(what, losses + 1);
    read_status();
    read_multiframe_start();
  endtask

  // Frame lock, loss, relock and slip at one round a frame, OMF errors while
  // the OMF change is looked for, and far-end restarts.
  task automatic test_lock();
    line_start(1, 5, 6);
    line_pattern   = PATTERN_MIXED;
    line_quiet_pct = 1;
    line_vary      = 1'b1;

    // the first candidate fails at its third overhead block
    fault_bad_index = 2;
    fault_bad_count = 1;
    wait_for("frame lock", 4000);
    if (frame_locks != 1 || lock_losses != 0) fail("first candidate handling");
    wait_for("locked", 20000);
    read_status();

    // isolated bad blocks keep the lock
    wait_line_frame(3, 20000);
    fault_bad_index = 4;
    fault_bad_count = 1;
    wait_line_frame(5, 20000);
    fault_bad_index = 2;
    fault_bad_count = 3;
    wait_line_frame(8, 20000);
    fault_ocode_frames[10] = 1'b1;
    fault_ocode_frames[12] = 1'b1;
    wait_line_frame(13, 20000);
    if (lock_losses != 0 || !mf_locked) fail("lock lost on fewer than four bad overhead blocks");
    read_status();

    // four bad blocks lose the lock, and it is found again
    wait_line_frame(20, 20000);
    fault_bad_index = 2;
    fault_bad_count = 4;
    wait_line_frame(22, 20000);
    read_status();
    wait_for("locked", 20000);
    read_status();

    // a slip moves every overhead position by one block
    wait_line_frame(3, 20000);
    fault_slip = 1'b1;
    wait_line_frame(6, 20000);
    wait_for("locked", 20000);
    if (lock_losses != 2) fail($sformatf("%0d lock losses counted by the model, expected 2", lock_losses));
    read_status();

    // an OMF error while the OMF change is looked for after a relock
    omf_error_in_search(3, 32'h0000_8000, 32'h0000_0000, 16);
    omf_error_in_search(3, 32'h0000_8000, 32'h0000_8000, 16);
    omf_error_in_search(19, 32'h8000_0000, 32'h0000_0000, 0);
    omf_error_in_search(19, 32'h0000_0001, 32'h0000_0000, 0);
    omf_error_in_search(3, 32'h0001_0000, 32'h0000_0000, 16);

    // far-end restarts on the old overhead grid
    restart_on_grid(1, 0, 0);
    restart_on_grid(4, 9, 0);
    restart_on_grid(7, 20, 16);

    // counter clears
    quiet_line(40);
    read('h005);
    write('h005, 32'hFFFF_FFFF);
    read('h005);
    write('h004, 32'h0);
    read('h004);
    run(2000);
    read_status();
  endtask

  // OMF of block 0 inverted in frame `first` and the next, in multiframe lock.
  // The second mismatch loses the multiframe lock alone, and it must come
  // back at block 0 of frame `lock_frame` with that frame number.
  task automatic omf_errors_in_lock(int first, int lock_frame);
    longint losses;
    string  what;
    int     second;
    second = (first + 1) % 32;
    what   = $sformatf("OMF inverted in frames %0d and %0d in multiframe lock", first, second);
    wait_for("locked", 80000);

    // Both errors go after the first 16 block 0s of the lock, where one
    // mismatch alone would lose it.
    while (mf_age < 16) run(1);
    wait_line_frame((first + 24) % 32, 80000);
    losses = lock_losses;
    fault_omf_frames[first]  = 1'b1;
    fault_omf_frames[second] = 1'b1;
    wait_line_frame(first, 80000);
    run(LOCK_LATENCY + 1);
    if (dsk_locked !== 1'b1) fail($sformatf("%s: dsk_locked %b after the first, expected 1", what, dsk_locked));
    wait_line_frame(second, 80000);
    run(LOCK_LATENCY + 1);
    if (dsk_locked !== 1'b0) fail($sformatf("%s: dsk_locked %b after the second, expected 0", what, dsk_locked));
    read('h000);
    expect_relock(what, lock_frame, 80000);
    expect_lock_losses(what, losses);
    read_status();
    read_multiframe_start();
  endtask

  // Multiframe lock and loss, CRC errors, received fields and tables.
  task automatic test_multiframe();
    line_start(2, 20, 3);
    line_vary = 1'b1;
    wait_for("locked", 40000);
    wait_line_frame(0, 40000);
    wait_line_frame(1, 40000);
    read_tables();

    // CRC errors keep the fields and the table entries of earlier frames
    line_new_calendar();
    fault_crc_frames = 32'h0000_1860;
    wait_line_frame(0, 40000);
    wait_line_frame(1, 40000);
    if (crc_errors != 4) fail($sformatf("model counted %0d CRC errors, expected 4", crc_errors));
    read_status();
    read_tables();

    // the model's frames, then frames drawn from the vectors
    arm();
    wait_for("writing", 40000);
    wait_line_frame(2, 40000);
    line_source_next = SOURCE_VECTORS;
    wait_line_frame(1, 40000);
    line_source_next = SOURCE_POOL;
    for (int f = 2; f < 32; f += 6) begin
      wait_line_frame(f, 40000);
      read_status();
    end
    wait_line_frame(1, 40000);
    read_tables();
    wait_line_frame(6, 40000);
    read_status();
    read_tables();
    line_source_next = SOURCE_OWN;
    wait_line_frame(1, 40000);
    read_tables();

    // isolated OMF errors are tolerated, at random word phases
    line_pattern     = PATTERN_MIXED;
    fault_omf_frames = 32'h2492_4924;
    wait_line_frame(1, 80000);
    if (!mf_locked) fail("multiframe lock lost on one OMF error");

    // two in a row lose it, and the second OMF change after the loss finds
    // it again
    fault_omf_frames = 32'h0000_C000;
    wait_line_frame(17, 80000);
    if (mf_locked) fail("multiframe lock kept after two OMF errors");
    read_status();
    wait_line_frame(1, 80000);
    if (mf_locked) fail("multiframe lock found again at the first OMF change");
    wait_line_frame(17, 80000);
    if (!mf_locked || mf_frame != 17) fail("multiframe lock not found again at frame 16");
    read_status();

    // errors of frames 30 and 31 in the next multiframe, after the first 16
    // block 0s of the lock
    wait_line_frame(1, 80000);
    fault_omf_frames = 32'hC000_0000;
    wait_line_frame(1, 80000);
    wait_line_frame(17, 80000);
    if (mf_locked) fail("multiframe lock found again at the first OMF change");
    wait_line_frame(1, 80000);
    if (!mf_locked || mf_frame != 1) fail("multiframe lock not found again at frame 0");
    read_status();

    // inverted OMF in frames 15 and 16, then 31 and 0
    omf_errors_in_lock(15, 16);
    omf_errors_in_lock(31, 0);

    // counter clear
    quiet_line(40);
    read('h004);
    write('h004, 32'h1234_5678);
    read('h004);
    run(400);
  endtask

  // Deskew writes and reads with the controller's loop delay.
  task automatic test_deskew(bit mixed);
    line_start(2, 2, 7);
    line_vary = 1'b1;
    if (mixed) begin
      line_pattern   = PATTERN_MIXED;
      line_quiet_pct = 1;
    end
    wait_for("locked", 40000);
    arm();
    wait_for("writing", 40000);
    wait_for("run", 4000);
    run(200);
    latency_on  = !mixed;
    latency_min = 1000000;
    latency_max = 0;

    // two multiframes, the second with C = 1
    line_c_next = 1'b1;
    wait_line_frame(1, 80000);
    wait_line_frame(1, 80000);
    read_status();
    line_c_next = 1'b0;
    wait_line_frame(1, 80000);
    latency_on = 1'b0;
    if (mfs_read < 2) fail($sformatf("only %0d multiframe starts read back", mfs_read));

    // valid patterns change under the reads
    line_pattern   = PATTERN_MIXED;
    line_quiet_pct = 2;
    run(6000);
    line_pattern   = PATTERN_SINGLE;
    line_budget    = 1000000;
    run(3000);
    line_pattern   = mixed ? PATTERN_MIXED : PATTERN_FULL;
    line_quiet_pct = 0;

    // re-arm while the reads run
    ctl_state = CTL_IDLE;
    run(20);
    arm();
    wait_for("writing", 40000);
    wait_for("run", 4000);
    wait_line_frame(2, 80000);
    read_status();
    if (!mixed) begin
      $display("FIGURE rx_latency_min_cycles %0d", latency_min);
      $display("FIGURE rx_latency_max_cycles %0d", latency_max);
    end
  endtask

  // Overflow at exactly 1,008 blocks, saturation at 2,047 and the next arm.
  task automatic test_overflow();
    line_start(1, 8, 7);
    line_pattern = PATTERN_MIXED;
    wait_for("locked", 20000);
    reads_on = 1'b0;
    arm();
    wait_for("writing", 20000);

    // one block at a time up to the threshold
    while (written < DSK_OVERFLOW - 8) run(1);
    line_pattern = PATTERN_SINGLE;
    while (written < DSK_OVERFLOW) begin
      line_budget = 1;
      run(1);
    end
    line_budget = 0;
    run(30);
    if (written != DSK_OVERFLOW) fail($sformatf("bench stopped at %0d blocks", written));
    read('h000);

    // one block more sets the alarm
    while (written == DSK_OVERFLOW) begin
      line_budget = 1;
      run(1);
    end
    line_budget = 0;
    run(30);
    read('h000);

    // saturation
    line_pattern = PATTERN_FULL;
    while (written < FILL_MAX + 20) run(1);
    line_pattern = PATTERN_SINGLE;
    run(30);
    line_pattern = PATTERN_MIXED;
    read('h000);

    // a new arm clears the fill and the alarm, and reads resume
    reads_on = 1'b1;
    arm();
    wait_for("writing", 20000);
    wait_for("run", 4000);
    run(3000);
    read('h000);
  endtask

  // Transmit overhead: holes, multiframe start, C, CR, CA, numbers, tables.
  task automatic test_transmit();
    line_start(3, 31, 7);

    // holes before the first multiframe start count from reset
    run(400);

    // numbers and tables
    tx_write('h001, 32'hFFFF_FFA5);
    tx_write('h002, 32'hFFF5_A5A5);
    write_tx_tables();
    for (int f = 0; f < 20; f += 5) begin
      read('h020 + f);
      read('h040 + f);
    end
    run(3000);

    // C follows the mfs hole only
    tx_cbit = 1'b1;
    run(8000);
    tx_cbit = 1'b0;
    tx_idle_data = 1'b1;
    run(8000);

    // every cycle a word, then a slow pace
    tx_pace_pct = 100;
    tx_rounds   = 2;
    run(4000);
    tx_pace_pct = 30;
    run(4000);
    tx_write('h001, 32'h0000_0001);
    tx_write('h002, 32'h000F_FFFF);
    run(3000);
    if (tx_frames_checked < 20) fail($sformatf("only %0d transmit frames produced", tx_frames_checked));
    $display("FIGURE tx_frames %0d", tx_frames_checked);
  endtask

  // Every address, RO and RW, and refused addresses.
  task automatic test_registers();
    logic [31:0] data;
    line_start(1, 3, 7);
    tx_on = 1'b0;
    wait_for("locked", 20000);

    // reset values and refusals
    for (int addr = 0; addr < (1 << REG_ADDR_W); addr++) read(addr);

    // metal revision, read-only
    read('h003);
    write('h003, 32'hFFFF_FFFF);
    read('h003);

    // writes to every address, read back
    for (int addr = 0; addr < (1 << REG_ADDR_W); addr++) begin
      data = 32'(random64());
      if (addr == 'h004 || addr == 'h005) continue;
      write(addr, data);
      if (address_mapped(addr)) read(addr);
    end
    line_on = 1'b0;
    run(40);
    write('h004, 32'h0);
    write('h005, 32'h0);
    read('h004);
    read('h005);

    // back to back
    for (int i = 0; i < 300; i++) begin
      if (chance(50)) read(random_below(256));
      else write('h020 + random_below(64), 32'(random64()));
    end

    // the overhead sent with the final tables
    line_on = 1'b1;
    tx_on = 1'b1;
    run(4000);
  endtask

  // Resets: from a random state, at the edges of the reset, in mid-traffic
  // and in every cycle of a register access.
  task automatic test_reset();
    int    fall;
    int    candidate_frame;
    string what;

    // random state, then reset at its minimum length; the random inputs go
    // on until the last cycle in which the logic is in reset
    junk_inputs = 1'b1;
    checking    = 1'b0;
    line_start(1, 3, 5);
    run(300);
    reset_hold = RESET_CYCLES;
    run(RESET_CYCLES + RESET_LATENCY);
    junk_inputs = 1'b0;

    // access in the first cycle out of reset, then every address with the
    // line quiet, so that the received tables still hold their reset values
    line_on = 1'b0;
    read('h000);
    for (int addr = 0; addr < 'h94; addr++) read(addr);
    line_on = 1'b1;

    // reset in mid-traffic: locked, reading, transmitting
    line_pattern = PATTERN_MIXED;
    wait_for("locked", 20000);
    arm();
    wait_for("run", 20000);
    tx_write('h001, 32'h77);
    run(500);
    apply_reset(RESET_CYCLES);
    write('h053, 32'h3C);
    read('h000);
    read('h053);
    wait_for("locked", 20000);
    arm();
    wait_for("run", 20000);
    run(500);

    // a request in the last cycle in reset is ignored, and one in the first
    // cycle out of reset is taken. The transmit words stop meanwhile, since
    // the numbers may not change near a block 0 hole.
    tx_pace_pct  = 100;
    tx_on        = 1'b0;
    line_pattern = PATTERN_FULL;
    reset_hold   = RESET_CYCLES;
    run(RESET_CYCLES + RESET_LATENCY - 1);
    write('h001, 32'h5A);
    write('h002, 32'h1_A5A5);
    read('h001);
    read('h002);
    tx_on = 1'b1;

    // a frame start in the last cycle in reset is ignored, so there is no
    // frame lock four overhead periods later
    line_on    = 1'b0;
    reset_hold = RESET_CYCLES;
    run(RESET_CYCLES + RESET_LATENCY - 1);
    line_start(1, 5, 0);
    line_on = 1'b1;
    run(60);
    read('h000);
    if (lock_state == LOCKED) fail("bench: frame lock from a frame start sent in reset");

    // a frame start in the first cycle out of reset is taken
    line_on = 1'b0;
    apply_reset(RESET_CYCLES);
    line_start(1, 5, 0);
    line_on = 1'b1;
    run(60);
    read('h000);
    if (lock_state != LOCKED) fail("bench: no frame lock from the first frame start out of reset");
    tx_pace_pct = 75;

    // first multiframe lock out of reset
    for (int k = 0; k < 2; k++) begin
      candidate_frame = k == 0 ? 15 : 31;
      what = $sformatf("first frame lock out of reset on block 0 of frame %0d", candidate_frame);
      line_on = 1'b0;
      apply_reset(RESET_CYCLES);
      line_start(1, candidate_frame, 0);
      line_on = 1'b1;
      wait_for("frame lock", 1000);
      if (line_sent_frame != candidate_frame) fail($sformatf("%s: frame lock found in frame %0d", what, line_sent_frame));

      // The next block 0 only gives the reference OMF, even when it is
      // frame 16, so the lock waits 32 frames for the same frame number.
      expect_relock(what, (candidate_frame + 1) % 32, 4000);
      read('h000);
      if (last_rdata[1:0] !== 2'b11) fail($sformatf("%s: PHY_STATUS read 0x%08x", what, last_rdata));
    end

    // feedthrough disabled and rounds changed, both only under reset
    ft_enable_next = 1'b0;
    rounds_next    = 2;
    line_start(2, 27, 0);
    apply_reset(RESET_CYCLES);
    run(200);
    wait_for("locked", 40000);
    ft_enable_next = 1'b1;
    apply_reset(RESET_CYCLES);
    run(200);

    // The logic enters reset in the cycle of the request, in the two cycles
    // after it and in the cycle after its ack. rst_n falls RESET_LATENCY
    // cycles before that.
    for (int entry = 0; entry <= 3; entry++) begin
      fall = entry - RESET_LATENCY;
      if (fall < 0) begin
        reset_hold = RESET_CYCLES;
        run(-fall);
      end
      issue_request = 1'b1;
      issue_write   = 1'b1;
      issue_addr    = 'h053;
      issue_wdata   = 32'hA5;
      if (fall >= 0) begin
        run(fall);
        reset_hold = RESET_CYCLES;
        run(RESET_CYCLES + RESET_LATENCY);
      end else begin
        run(RESET_CYCLES + fall + RESET_LATENCY);
      end
      read('h053);
      run(50);
    end

    // requests while the logic is held in reset get no answer
    reset_hold = RESET_LATENCY + 3 * 3 + RESET_CYCLES;
    run(RESET_LATENCY);
    for (int i = 0; i < 3; i++) begin
      issue_request = 1'b1;
      issue_write   = 1'b1;
      issue_addr    = 'h002;
      issue_wdata   = 32'h5;
      run(3);
    end
    run(RESET_CYCLES + RESET_LATENCY);
    read('h002);

    // random state again, then a write and a frame start in the first cycle
    // out of reset
    junk_inputs = 1'b1;
    checking    = 1'b0;
    run(200);
    line_start(1, 5, 0);
    line_pattern = PATTERN_FULL;
    rounds_next  = 1;
    reset_hold   = RESET_CYCLES;
    run(RESET_CYCLES + RESET_LATENCY);
    junk_inputs = 1'b0;
    write('h053, 32'h1);
    read('h053);
    wait_for("locked", 40000);
    read_status();
  endtask

  // At least `least` block 0s checked with RPF `value` since the count was `start`
  function automatic void rpf_count(string phase, bit value, int start, int least);
    if (rpf_checked[value] - start < least) begin
      fail($sformatf("%0d block 0s checked with RPF %0d %s, expected at least %0d", rpf_checked[value] - start, value,
                     phase, least));
    end
  endfunction

  task automatic read_rpf(bit value);
    if (history_now(S_OH_RPF) != longint'(value)) begin
      fail($sformatf("bench: received RPF %0d in the model, expected %0d", history_now(S_OH_RPF), value));
    end
    read('h006);
  endtask

  // Sent RPF from reset through lock, loss of frame lock, loss of the
  // multiframe lock alone, relock and a reset in mid-traffic.
  task automatic test_rpf_sent();
    int ones;
    int zeros;
    line_start(1, 6, 0);
    line_vary = 1'b1;

    // no stream after reset, then frame lock ahead of multiframe lock
    line_on = 1'b0;
    run(1200);
    rpf_count("with no stream after reset", 1'b1, 0, 8);
    line_on = 1'b1;
    wait_for("frame lock", 4000);
    ones = rpf_checked[1];
    wait_for("locked", 20000);
    rpf_count("in frame lock before the first multiframe lock", 1'b1, ones, 3);
    zeros = rpf_checked[0];
    run(1000);
    rpf_count("in multiframe lock", 1'b0, zeros, 6);
    read_status();

    // loss of frame lock, and RPF 1 until the multiframe lock is found again
    wait_line_frame(18, 20000);
    fault_bad_index = 2;
    fault_bad_count = 4;
    wait_for("unlocked", 4000);
    ones = rpf_checked[1];
    wait_for("locked", 20000);
    rpf_count("after the loss of frame lock", 1'b1, ones, 3);
    zeros = rpf_checked[0];
    run(1000);
    rpf_count("after the relock", 1'b0, zeros, 6);

    // two OMF errors lose the multiframe lock alone
    wait_line_frame(1, 20000);
    fault_omf_frames = 32'h0000_C000;
    wait_line_frame(16, 20000);
    if (mf_locked || lock_state != LOCKED) fail("bench: the multiframe lock alone was not lost");
    ones = rpf_checked[1];
    wait_for("locked", 20000);
    rpf_count("after the loss of multiframe lock alone", 1'b1, ones, 6);
    if (lock_losses != 1) fail($sformatf("%0d frame lock losses in the model, expected 1", lock_losses));
    zeros = rpf_checked[0];
    run(1000);
    rpf_count("after the multiframe relock", 1'b0, zeros, 6);
    read_status();

    // an instance reset in mid-traffic, then RPF 1 until the relock
    wait_line_frame(18, 20000);
    apply_reset(RESET_CYCLES);
    ones = rpf_checked[1];
    wait_for("locked", 20000);
    rpf_count("after the instance reset", 1'b1, ones, 3);
    zeros = rpf_checked[0];
    run(1000);
    rpf_count("after the relock from reset", 1'b0, zeros, 6);
  endtask

  // Received RPF: taken from frames with a good CRC, kept through CRC errors
  // and loss of lock, and cleared by a reset in mid-traffic.
  task automatic test_rpf_received();
    line_start(1, 6, 0);
    line_vary       = 1'b1;
    line_rpf_frames = '1;
    wait_for("locked", 20000);
    wait_line_frame(2, 20000);
    read_rpf(1'b1);

    // RPF 0 from frame 8, then frames 12 to 19 fail their CRC with RPF 1
    line_rpf_frames = 32'h0000_00FF;
    wait_line_frame(10, 20000);
    read_rpf(1'b0);
    fault_rpf_frames = 32'h000F_F000;
    wait_line_frame(14, 20000);
    read_rpf(1'b0);
    wait_line_frame(19, 20000);
    read_rpf(1'b0);
    read('h004);

    // RPF 1 again, then frames 28 to 31 fail their CRC with RPF 0
    line_rpf_frames = '1;
    wait_line_frame(24, 20000);
    read_rpf(1'b1);
    fault_rpf_frames = 32'hF000_0000;
    wait_line_frame(30, 20000);
    read_rpf(1'b1);
    wait_line_frame(0, 20000);
    read_rpf(1'b1);
    read_status();

    // kept through the loss of lock with the stream gone
    wait_line_frame(4, 20000);
    fault_bad_index = 2;
    fault_bad_count = 4;
    wait_for("unlocked", 4000);
    line_on = 1'b0;
    run(400);
    read('h000);
    read_rpf(1'b1);

    // relock on frames with RPF 0
    line_rpf_frames = '0;
    line_on = 1'b1;
    wait_for("locked", 20000);
    wait_line_frame(4, 20000);
    read_rpf(1'b0);

    // the model's frames with RPF 1, the first two failing their CRC
    line_source_next = SOURCE_RPF;
    wait_line_frame(0, 40000);
    wait_line_frame(2, 20000);
    read_rpf(1'b0);
    wait_line_frame(4, 20000);
    read_rpf(1'b1);
    line_source_next = SOURCE_OWN;

    // an instance reset in mid-traffic clears it
    line_rpf_frames = '1;
    wait_line_frame(8, 20000);
    read_rpf(1'b1);
    apply_reset(RESET_CYCLES);
    read_rpf(1'b0);
    wait_for("locked", 20000);
    wait_line_frame(4, 20000);
    read_rpf(1'b1);
  endtask

  // Holds the overhead block at (frame, index) of the stream, which must
  // change the lock, and the next block 0 hole, then releases them so that
  // the hole word is on bus_tx `offset` cycles after the receive word.
  task automatic lock_change_at(int frame, int index, int offset, bit gain);
    int waited;
    int release_cycle;
    line_hold       = 1'b1;
    line_held       = 1'b0;
    line_hold_frame = frame;
    line_hold_index = index;
    line_release    = -1;
    tx_hold         = 1'b1;
    tx_held         = 1'b0;
    tx_release      = -1;
    waited          = 0;
    while (!line_held || !tx_held) begin
      run(1);
      waited++;
      if (waited > 40000) begin
        fail($sformatf("timed out holding block %0d of frame %0d", index, frame));
        finish_run();
      end
    end

    release_cycle = cycle + 2;
    line_release  = offset >= 0 ? release_cycle : release_cycle - offset;
    tx_release    = offset >= 0 ? release_cycle + offset : release_cycle;
    while (line_hold || tx_hold) run(1);
    run(LOCK_LATENCY + PHY_TX_LAT + 1);
    if (lock_change_cycle != line_release || lock_change_gained != gain) begin
      fail($sformatf("bench: block %0d of frame %0d sent in cycle %0d did not %s the lock", index, frame, line_release,
                     gain ? "gain" : "lose"));
    end
  endtask

  // Far-end restart at frame 0 with its block 0 in the slot of overhead block
  // `index`: lost at the second bad block 0 in a row, which is block
  // 8 - `index` of frame 1, and gained again at block 0 of frame 0.
  task automatic restart_timing(int index, int offset);
    string what;
    what = $sformatf("far-end restart in the slot of overhead block %0d", index);
    wait_line_frame(4, 40000);
    fault_restart_index = index;
    fault_restart_frame = 0;
    lock_change_at(1, 8 - index, offset, 1'b0);
    if (dsk_locked !== 1'b0) fail($sformatf("%s: dsk_locked %b after the second bad block 0", what, dsk_locked));
    read('h000);
    if (last_rdata[0] !== 1'b0) fail($sformatf("%s: PHY_STATUS read 0x%08x, frame lock kept", what, last_rdata));
    lock_change_at(0, 0, offset, 1'b1);
    if (dsk_frame !== 5'd0) fail($sformatf("%s: dsk_frame %0d after the relock, expected 0", what, dsk_frame));
    check_true_frame(what, 1);
  endtask

  // Block 0 holes at every offset from the receive word that gains or loses
  // the multiframe lock, by OMF, by loss of frame lock and by a far-end
  // restart on the old overhead grid.
  task automatic test_rpf_timing();
    line_start(1, 6, 0);
    line_vary   = 1'b1;
    tx_pace_pct = 100;
    wait_for("frame lock", 4000);

    // gained at frame 0, lost on the OMF errors of frames 30 and 31, and the
    // reference taken again from the next frame 0
    for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
      lock_change_at(0, 0, offset, 1'b1);
      fault_omf_frames = 32'hC000_0000;
      lock_change_at(31, 0, offset, 1'b0);
      wait_line_frame(0, 40000);
    end

    // lost on the fourth bad overhead block, gained again at frame 16
    lock_change_at(0, 0, 2, 1'b1);
    for (int offset = 0; offset <= 3; offset++) begin
      wait_line_frame(20, 40000);
      fault_bad_index = 2;
      fault_bad_count = 4;
      lock_change_at(20, 5, offset, 1'b0);
      lock_change_at(16, 0, offset, 1'b1);
    end
    read_status();

    // lost on the second bad block 0 after a far-end restart
    for (int index = 1; index < 8; index++) restart_timing(index, OFFSET_FIRST + index);
    read_status();

    for (int gained = 0; gained < 2; gained++) begin
      for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
        if (offset_seen[gained][offset - OFFSET_FIRST] == 0) begin
          fail($sformatf("no block 0 hole word %0d cycles after a receive word that %s the lock", offset,
                         gained ? "gained" : "lost"));
        end
      end
    end
  endtask

  // ==========================================================================
  // OMF lock against the far end's frame numbers
  // ==========================================================================

  // Runs to the block 0 numbered `sent` of the stream, checking after each
  // block 0 that the lock stands on the far end's frame number.
  task automatic hold_until(string what, int sent);
    while (line_frames_sent < sent) check_true_frame(what, 1);
  endtask

  // Inverts the OMF of the block 0 numbered `sent` of the stream, with the
  // lock checked on the way.
  task automatic omf_error_at(string what, int sent);
    hold_until(what, sent - 1);
    fault_omf_frames[(line_sent_frame + 1) % 32] = 1'b1;
  endtask

  // The multiframe lock must fall at the block 0 numbered `sent` of the
  // stream and at no other, with frame lock kept. No deskew write may start
  // before it when `no_write` is set.
  task automatic expect_mf_loss(string what, int sent, bit no_write);
    bit wrote;
    wrote = 1'b0;
    if (dsk_locked !== 1'b1) fail($sformatf("%s: dsk_locked %b before the loss", what, dsk_locked));
    while (dsk_locked === 1'b1) begin
      if (no_write && dsk_writing === 1'b1 && !wrote) begin
        wrote = 1'b1;
        fail($sformatf("%s: deskew write started with dsk_frame %0d and the far end at frame %0d", what, dsk_frame,
                       line_sent_frame));
      end
      if (line_frames_sent > sent + 2) begin
        run(LOCK_LATENCY + 1);
        fail($sformatf("%s: multiframe lock kept with dsk_frame %0d and the far end at frame %0d, %0d block 0s after the one that must lose it",
                       what, dsk_frame, line_sent_frame, line_frames_sent - sent));
        return;
      end
      run(1);
    end
    if (line_frames_sent != sent) begin
      fail($sformatf("%s: multiframe lock lost %0d block 0s from the expected one, far end at frame %0d", what,
                     line_frames_sent - sent, line_sent_frame));
    end
    read('h000);
    if (last_rdata[1:0] !== 2'b01) fail($sformatf("%s: PHY_STATUS read 0x%08x after the loss", what, last_rdata));
  endtask

  // Address 0 of the last word read with mfs must hold the first data block
  // after block 0 of frame 0 of the far end's multiframe.
  function automatic void check_start_read(string what);
    if (mfs_words == 0) begin
      fail($sformatf("%s: no multiframe start read", what));
    end else if (!far_starts.exists(mfs_word_block)) begin
      fail($sformatf("%s: the block read at address 0 is not the first data block of a multiframe of the far end", what));
    end
  endfunction

  // Case 1. After a loss of frame lock, OMF errors in block 0 of two frames
  // 16 apart form a multiframe lock one frame off: frame 0 at the far end's
  // frame 31 for `offset` 1, frame 16 at its frame 17 for `offset` -1. The
  // lock must be lost before any deskew write starts on it, at the block 0
  // where it expects the next OMF change, and found again on the far end's
  // multiframe.
  task automatic omf_offset_lock(int offset);
    int          loss_frame;
    logic [31:0] omf_frames;
    int          wrong_frame;
    int          wrong_age;
    int          relock_frame;
    int          lock_sent;
    int          count;
    int          starts;
    longint      losses;
    string       what;
    if (offset > 0) begin
      loss_frame   = 3;
      omf_frames   = 32'h8000_8000;
      wrong_frame  = 31;
      wrong_age    = 16;
      relock_frame = 16;
    end else begin
      loss_frame   = 20;
      omf_frames   = 32'h0001_0001;
      wrong_frame  = 17;
      wrong_age    = 15;
      relock_frame = 0;
    end
    what = $sformatf("multiframe lock %0d frame off from OMF errors in frames 0x%08x", offset, omf_frames);
    line_start(1, 5, 6);
    line_vary = 1'b1;
    wait_for("locked", 20000);
    check_true_frame(what, 2);

    // frame lock lost on blocks 2 to 5 of frame `loss_frame`
    wait_line_frame(loss_frame, 20000);
    losses           = lock_losses;
    fault_bad_index  = 2;
    fault_bad_count  = 4;
    fault_omf_frames = omf_frames;
    wait_for("unlocked", 4000);
    wait_for("frame lock", 4000);
    if (line_sent_frame != loss_frame + 1) fail($sformatf("%s: frame lock found in frame %0d", what, line_sent_frame));
    expect_lock_losses(what, losses + 1);

    // the lock one frame off, armed on
    wait_for("locked", 40 * 84);
    lock_sent = line_frames_sent;
    if (line_sent_frame != wrong_frame || dsk_frame !== 5'((wrong_frame + offset + 32) % 32)) begin
      fail($sformatf("%s: multiframe lock with dsk_frame %0d at frame %0d of the stream", what, dsk_frame, line_sent_frame));
    end
    arm_wanted = 1'b1;
    starts     = writing_starts;
    expect_mf_loss(what, lock_sent + wrong_age, 1'b1);
    if (arm_wanted) fail($sformatf("%s: no arm while the lock stood", what));
    arm_wanted = 1'b0;
    expect_relock(what, relock_frame, 40 * 84);
    expect_lock_losses(what, losses + 1);

    // The arm taken on the lock one frame off stands, so writes start at the
    // far end's next multiframe start. The reads resume on it.
    count = 0;
    while (writing_starts == starts) begin
      run(1);
      count++;
      if (count > 40 * 84) begin
        fail($sformatf("%s: no deskew write after the relock", what));
        finish_run();
      end
    end
    if (writing_start_frame != 0) begin
      fail($sformatf("%s: deskew write started after block 0 of frame %0d of the stream", what, writing_start_frame));
    end
    count     = mfs_words;
    ctl_state = CTL_ARMED;
    while (mfs_words == count && line_frames_sent < lock_sent + 80) run(1);
    check_start_read({what, ", arm before the loss"});

    // a new arm reads the far end's multiframe start too
    ctl_state = CTL_IDLE;
    run(20);
    read_multiframe_start();
    check_start_read({what, ", arm after the relock"});
    check_true_frame(what, 4);
    read_status();
  endtask

  // Case 2. A far-end restart on a new multiframe whose block 0 of frame 0
  // takes the place of the old block 0 of frame 1 (`offset` 1) or of frame
  // 31 (`offset` -1), with no block lost or added. Frame lock stays, and the
  // multiframe lock one frame off must be lost by the second OMF change of
  // the new stream: at its frame 31 for `offset` 1, at its frame 16 for -1.
  task automatic omf_restart(int offset);
    int     lock_sent;
    int     loss_sent;
    int     relock_frame;
    longint losses;
    string  what;
    what = $sformatf("far-end restart with block 0 of frame 0 in the place of frame %0d", offset > 0 ? 1 : 31);
    line_start(2, 5, 6);
    line_vary = 1'b1;
    wait_for("locked", 40000);
    lock_sent = line_frames_sent;
    read_multiframe_start();
    check_start_read({what, ", before the restart"});
    hold_until(what, lock_sent + 20);

    // restart, with the controller reading
    wait_line_frame(offset > 0 ? 0 : 30, 40000);
    losses              = lock_losses;
    fault_restart_index = 0;
    fault_restart_frame = 0;
    wait_line_frame(0, 2 * 168);
    run(LOCK_LATENCY + 1);
    if (dsk_frame !== 5'((32 + offset) % 32)) begin
      fail($sformatf("%s: dsk_frame %0d at the new frame 0", what, dsk_frame));
    end
    loss_sent    = line_frames_sent + (offset > 0 ? 31 : 16);
    relock_frame = offset > 0 ? 0 : 16;
    expect_mf_loss(what, loss_sent, 1'b0);
    expect_relock(what, relock_frame, 40 * 168);
    expect_lock_losses(what, losses);

    // a new arm reads the new stream's multiframe start
    read_multiframe_start();
    check_start_read({what, ", arm after the relock"});
    check_true_frame(what, 4);
    read_status();
  endtask

  // Edges of the loss rules on a lock that is right: one error at the 16th
  // block 0 after the lock loses it and one at the 17th does not; after the
  // first 16 block 0s, errors 15 and 17 frames apart keep it and errors 16
  // apart lose it.
  task automatic omf_boundary();
    int    lock_sent;
    string what;
    line_start(1, 5, 6);
    line_vary = 1'b1;
    wait_for("locked", 20000);
    lock_sent = line_frames_sent;
    what = "one OMF error at the 16th block 0 after the lock";
    omf_error_at(what, lock_sent + 16);
    expect_mf_loss(what, lock_sent + 16, 1'b0);

    wait_for("locked", 40 * 84);
    lock_sent = line_frames_sent;
    what = "one OMF error at the 17th block 0 after the lock";
    omf_error_at(what, lock_sent + 17);
    hold_until(what, lock_sent + 21);
    what = "OMF errors 15 frames apart";
    omf_error_at(what, lock_sent + 22);
    omf_error_at(what, lock_sent + 37);
    hold_until(what, lock_sent + 40);
    what = "OMF errors 17 frames apart";
    omf_error_at(what, lock_sent + 42);
    omf_error_at(what, lock_sent + 59);
    hold_until(what, lock_sent + 62);
    read_status();
    what = "OMF errors 16 frames apart";
    omf_error_at(what, lock_sent + 64);
    omf_error_at(what, lock_sent + 80);
    expect_mf_loss(what, lock_sent + 80, 1'b0);
    expect_relock(what, line_sent_frame, 40 * 84);
    read_status();
  endtask

  function automatic int test_rounds(string name);
    case (name)
      "standard":                              return 1023;
      "multiframe", "deskew", "deskew_mixed":  return 2;
      "transmit":                              return 3;
      default:                                 return 1;
    endcase
  endfunction

  // Sections of the OMF lock test, each from an instance reset at its own
  // frame length; `only` picks one section, 0 runs them all.
  task automatic test_omf_offset(int only);
    int rounds_of [5] = '{1, 1, 2, 2, 1};
    for (int section = 1; section <= 5; section++) begin
      if (only != 0 && section != only) continue;
      rounds_next = rounds_of[section - 1];
      apply_reset(RESET_CYCLES);
      settings_defaults();
      case (section)
        1:       omf_offset_lock(1);
        2:       omf_offset_lock(-1);
        3:       omf_restart(1);
        4:       omf_restart(-1);
        default: omf_boundary();
      endcase
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    int ft_setting;
    int section;
    if (!$value$plusargs("test=%s", test_name)) test_name = "lock";
    section = 0;
    void'($value$plusargs("section=%d", section));
    max_errors = 10;
    void'($value$plusargs("max_errors=%d", max_errors));
    loop_cycles = 3;
    void'($value$plusargs("loop_cycles=%d", loop_cycles));
    ft_setting = 1;
    void'($value$plusargs("ft_enable=%d", ft_setting));
    random_state = 64'h2545_F491_4F6C_DD1D;
    void'($value$plusargs("seed=%d", random_state));
    if (random_state == 0) random_state = 1;

    foreach (crc_vectors[i]) crc_vectors[i] = '1;
    foreach (overhead_vectors[i]) overhead_vectors[i] = '1;
    $readmemh("tests/cases/crc16.hex", crc_vectors);
    $readmemh("tests/cases/overhead.hex", overhead_vectors);
    if (&crc_vectors[CRC_VECTORS-1] || &overhead_vectors[OVERHEAD_VECTORS-1]) fail("model vectors in tests/cases could not be read");
    check_vectors();

    cycle           = 0;
    errors          = 0;
    checking        = 1'b0;
    started         = 1'b0;
    cycle_limit     = 400000;
    reset_hold      = RESET_CYCLES;
    junk_inputs     = 1'b0;
    in_reset_before = 1'b0;
    issue_request   = 1'b0;
    pending         = 1'b0;
    last_done       = 1'b0;
    frame_locks     = 0;
    mfs_read        = 0;
    mfs_words       = 0;
    mfs_word_block  = '0;
    writing_shown   = 1'b0;
    writing_starts  = 0;
    writing_start_frame = -1;
    first_strobe_cycle = -1;
    first_word_cycle   = -1;
    first_tx_in_cycle  = -1;
    first_tx_out_cycle = -1;
    tx_frames_checked = 0;
    rpf_checked     = '{0, 0};
    lock_changes    = '{0, 0};
    foreach (offset_seen[gained, offset]) offset_seen[gained][offset] = 0;
    line_hold       = 1'b0;
    line_held       = 1'b0;
    tx_hold         = 1'b0;
    tx_held         = 1'b0;
    ft_enable_next  = ft_setting != 0;
    rounds_next     = 1;
    for (int id = 0; id < SIGNALS; id++) history_clear(id, 0, 0);
    for (int i = 0; i < RING; i++) begin
      seen_fill[i]     = 0;
      seen_writing[i]  = 1'b0;
      seen_locked[i]   = 1'b0;
      seen_frame[i]    = 0;
      seen_overflow[i] = 1'b0;
    end
    settings_defaults();
    model_reset(0);

    // +test may name several tests, separated by commas, which run in turn
    // from an instance reset each.
    begin
      int first;
      first = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          test_names.push_back(test_name.substr(first, i - 1));
          first = i + 1;
        end
      end
      test_name = test_names[0];
    end

    if (test_name == "standard") cycle_limit = 1800000;
    rounds_next = test_rounds(test_name);

    rst_n        = test_name == "reset";
    // The partition's reset stages hold whatever they powered up with until
    // rst_n has passed through them, so the logic counts as in reset only
    // RESET_LATENCY cycles after the start, and no output is checked before.
    rst_n_line   = '1;
    scan_en      = 1'b0;
    scan_in      = '0;
    phy_rx_data  = '0;
    phy_rx_valid = '0;
    bus_tx       = '0;
    ft_enable    = ft_enable_next;
    ft_rx_in     = '0;
    ft_tx_in     = '0;
    cfg_rounds   = ROUNDS_W'(rounds_next);
    dsk_arm      = 1'b0;
    dsk_rd       = 1'b0;
    oh_tx_cr     = 1'b0;
    oh_tx_ca     = 1'b0;
    reg_req      = 1'b0;
    reg_write    = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;
    started      = 1'b1;

    if (test_name == "reset") begin
      reset_hold = 0;
      test_reset();
    end else begin
      run(RESET_CYCLES + RESET_LATENCY);
      foreach (test_names[i]) begin
        test_name = test_names[i];
        if (i > 0) begin
          rounds_next = test_rounds(test_name);
          apply_reset(RESET_CYCLES);
          settings_defaults();
        end
        case (test_name)
          "standard":     test_standard();
          "lock":         test_lock();
          "multiframe":   test_multiframe();
          "deskew":       test_deskew(1'b0);
          "deskew_mixed": test_deskew(1'b1);
          "overflow":     test_overflow();
          "transmit":     test_transmit();
          "registers":    test_registers();
          "rpf_sent":     test_rpf_sent();
          "rpf_received": test_rpf_received();
          "rpf_timing":   test_rpf_timing();
          "omf_offset":   test_omf_offset(section);
          default:        fail($sformatf("unknown test %s", test_name));
        endcase
      end
    end
    run(40);
    if (lock_changes[0] + lock_changes[1] > 0) begin
      $display("lock gained %0d and lost %0d times; block 0 holes %0d to %0d cycles after the deciding receive word:",
               lock_changes[1], lock_changes[0], OFFSET_FIRST, OFFSET_LAST);
      $display("  after a gain%s", offset_counts(1'b1));
      $display("  after a loss%s", offset_counts(1'b0));
    end
    if (first_word_cycle >= 0) $display("FIGURE rd_latency_cycles %0d", first_word_cycle - first_strobe_cycle);
    if (first_tx_out_cycle >= 0) $display("FIGURE tx_latency_cycles %0d", first_tx_out_cycle - first_tx_in_cycle);
    finish_run();
  end

endmodule
