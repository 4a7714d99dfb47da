// ============================================================================
// fes_map_tb.sv : self-checking testbench of the client mapper
// ============================================================================

`timescale 1ns/1ps

module fes_map_tb;

  import fes_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int RESET_CYCLES  = 16;
  localparam int RESET_LATENCY = 2;
  localparam int RING          = 32;
  localparam int HISTORY       = 64;
  localparam int READ_WINDOW   = 12;
  localparam int DRAIN_CYCLES  = 12;
  localparam int MAX_ERRORS    = 10;
  localparam int CYCLE_LIMIT   = 200000;
  localparam int CARRY_CYCLES  = 16400;

  localparam int RX_W = 4 * RX_BUS_W;
  localparam int TX_W = 4 * TX_BUS_W;
  localparam int NC   = NUM_CLIENTS;

  localparam int TXB = 0;
  localparam int TXI = 1;
  localparam int RXB = 2;
  localparam int RXD = 3;

  localparam int SIGNALS    = 5 * NC;

  // MAP_REVISION, the last word of the space, above the contexts of 24
  // clients at every NUM_CLIENTS
  localparam int REVISION_WORD = (1 << REG_ADDR_W) - 1;
  localparam int ALARM_BASE = 4 * NC;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic                       clk;
  logic                       rst_n;
  logic                       scan_en;
  logic [MAP_SCAN_CHAINS-1:0] scan_in;
  logic [MAP_SCAN_CHAINS-1:0] scan_out;
  logic [RX_W-1:0]            bus_rx_in;
  logic [TX_W-1:0]            bus_tx_out;
  logic [7:0]                 rx_sel_used;
  logic [8*CLIENT_W-1:0]      rx_sel_client;
  logic                       tx_word_valid;
  logic [1:0]                 tx_word_hole;
  logic                       tx_word_mfs;
  logic                       tx_word_cbit;
  logic [7:0]                 tx_sel_used;
  logic [8*CLIENT_W-1:0]      tx_sel_client;
  logic [8*BLOCK_W-1:0]       cli_rx_data;
  logic [8*CLIENT_W-1:0]      cli_rx_client;
  logic [7:0]                 cli_rx_valid;
  logic [8*BLOCK_W-1:0]       cli_tx_data;
  logic [8*CLIENT_W-1:0]      cli_tx_client;
  logic [7:0]                 cli_tx_valid;
  logic [7:0]                 cli_tx_ready;
  logic [8*CLIENT_W-1:0]      cli_tx_ready_client;
  logic                       reg_req;
  logic                       reg_write;
  logic [REG_ADDR_W-1:0]      reg_addr;
  logic [31:0]                reg_wdata;
  logic                       reg_ack;
  logic                       reg_err;
  logic [31:0]                reg_rdata;

  fes_map dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .bus_rx_in           (bus_rx_in),
    .bus_tx_out          (bus_tx_out),
    .rx_sel_used         (rx_sel_used),
    .rx_sel_client       (rx_sel_client),
    .tx_word_valid       (tx_word_valid),
    .tx_word_hole        (tx_word_hole),
    .tx_word_mfs         (tx_word_mfs),
    .tx_word_cbit        (tx_word_cbit),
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
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_err             (reg_err),
    .reg_rdata           (reg_rdata)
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

  function automatic logic [BLOCK_W-1:0] random_block();
    logic [127:0] bits;
    logic [BLOCK_W-1:0] block;
    bits = {random64(), random64()};
    block = bits[BLOCK_W-1:0];
    if (block == IDLE_BLOCK) block[2] = ~block[2];
    return block;
  endfunction

  function automatic logic [639:0] random_wide();
    logic [639:0] bits;
    for (int i = 0; i < 10; i++) bits[i*64 +: 64] = random64();
    return bits;
  endfunction

  // ==========================================================================
  // Run state
  // ==========================================================================
  string test_name;
  int    cycle;
  int    cycle_limit;
  int    errors;
  bit    checking;

  // rst_n of the last cycles, and the reset that the logic sees now
  logic [RESET_LATENCY-1:0] rst_n_line;
  bit                       logic_in_reset;

  function automatic void fail(string what);
    errors++;
    if (errors <= MAX_ERRORS) $display("ERROR cycle %0d: %s", cycle, what);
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
  // Traffic settings, changed by the tests
  // ==========================================================================
  bit rx_on;
  int rx_valid_pct;
  int rx_used_pct;
  int rx_idle_pct;
  bit tx_on;
  int tx_valid_pct;
  int tx_hole_pct;
  int tx_used_pct;
  int answer_missing_pct;
  int answer_wrong_pct;
  bit lane_junk;
  int client_low;
  int client_high;
  bit junk_inputs;
  bit frozen [NC];

  task automatic traffic_defaults();
    rx_on              = 1'b0;
    rx_valid_pct       = 80;
    rx_used_pct        = 80;
    rx_idle_pct        = 15;
    tx_on              = 1'b0;
    tx_valid_pct       = 80;
    tx_hole_pct        = 10;
    tx_used_pct        = 80;
    answer_missing_pct = 5;
    answer_wrong_pct   = 5;
    lane_junk          = 1'b1;
    client_low         = 0;
    client_high        = NC - 1;
    junk_inputs        = 1'b0;
    for (int c = 0; c < NC; c++) frozen[c] = 1'b0;
  endtask

  // ==========================================================================
  // Value history for reads taken while traffic runs
  // ==========================================================================
  longint history_value [SIGNALS][HISTORY];
  int     history_start [SIGNALS][HISTORY];
  int     history_head  [SIGNALS];

  function automatic void history_clear(int id, int at);
    for (int i = 0; i < HISTORY; i++) begin
      history_value[id][i] = 0;
      history_start[id][i] = -1000000000;
    end
    history_start[id][0] = at;
    history_head[id]     = 1;
  endfunction

  function automatic longint history_now(int id);
    return history_value[id][(history_head[id] + HISTORY - 1) % HISTORY];
  endfunction

  function automatic void history_set(int id, longint value, int at);
    if (history_now(id) == value) return;
    history_value[id][history_head[id]] = value;
    history_start[id][history_head[id]] = at;
    history_head[id] = (history_head[id] + 1) % HISTORY;
  endfunction

  // Any value held in some cycle of [first, last] matches.
  function automatic bit history_match(int id, longint value, int first, int last);
    int index;
    int ends_at;
    ends_at = 1000000000;
    for (int i = 0; i < HISTORY; i++) begin
      index = (history_head[id] + HISTORY - 1 - i) % HISTORY;
      if (history_start[id][index] <= last && ends_at > first && history_value[id][index] == value) return 1'b1;
      if (history_start[id][index] <= first) return 1'b0;
      ends_at = history_start[id][index];
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================
  bit     enabled  [NC];
  logic [1:0] alarm [NC];
  longint counter  [4][NC];
  longint snapshot [4][NC];

  logic [7:0]            expect_rx_valid    [RING];
  logic [8*CLIENT_W-1:0] expect_rx_client   [RING];
  logic [8*BLOCK_W-1:0]  expect_rx_data     [RING];
  logic [7:0]            expect_ready       [RING];
  logic [8*CLIENT_W-1:0] expect_ready_client[RING];
  logic [TX_W-1:0]       expect_bus_tx      [RING];

  bit         word_live   [RING];
  logic       word_valid  [RING];
  logic [1:0] word_hole   [RING];
  logic       word_mfs    [RING];
  logic       word_cbit   [RING];
  int         word_lane   [RING][8];
  int         word_client [RING][8];

  logic                  answer_valid  [RING];
  logic [7:0]            answer_lanes  [RING];
  logic [8*CLIENT_W-1:0] answer_client [RING];
  logic [8*BLOCK_W-1:0]  answer_data   [RING];

  int rx_blocks_seen;
  int tx_blocks_seen;

  function automatic void clear_pipeline();
    for (int i = 0; i < RING; i++) begin
      expect_rx_valid[i]     = '0;
      expect_rx_client[i]    = '0;
      expect_rx_data[i]      = '0;
      expect_ready[i]        = '0;
      expect_ready_client[i] = '0;
      expect_bus_tx[i]       = '0;
      word_live[i]           = 1'b0;
    end
  endfunction

  function automatic void model_reset(int at);
    clear_pipeline();
    for (int c = 0; c < NC; c++) begin
      enabled[c] = 1'b0;
      alarm[c]   = 2'b00;
      for (int t = 0; t < 4; t++) begin
        counter[t][c]  = 0;
        snapshot[t][c] = 0;
        history_set(t * NC + c, 0, at);
      end
      history_set(ALARM_BASE + c, 0, at);
    end
  endfunction

  function automatic void count(int kind, int client, int at);
    counter[kind][client]++;
    history_set(kind * NC + client, counter[kind][client], at);
  endfunction

  function automatic void raise_alarm(int client, int bit_index, int at);
    alarm[client][bit_index] = 1'b1;
    history_set(ALARM_BASE + client, longint'(alarm[client]), at);
  endfunction

  // Receive drop and pack
  function automatic void model_receive(int n);
    int                    lane;
    int                    slot;
    logic                  valid;
    logic [BLOCK_W-1:0]    block;
    int                    client;
    logic [7:0]            out_valid;
    logic [8*CLIENT_W-1:0] out_client;
    logic [8*BLOCK_W-1:0]  out_data;

    lane       = 0;
    out_valid  = '0;
    out_client = '0;
    out_data   = '0;
    for (int q = 0; q < 8; q++) begin
      valid  = bus_rx_in[(q % 4) * RX_BUS_W + RX_VALID_LSB + q / 4];
      block  = bus_rx_in[(q % 4) * RX_BUS_W + RX_DATA_LSB + (q / 4) * BLOCK_W +: BLOCK_W];
      client = int'(rx_sel_client[q*CLIENT_W +: CLIENT_W]);
      if (valid && rx_sel_used[q] && enabled[client]) begin
        if (block == IDLE_BLOCK) begin
          count(RXD, client, n);
        end else begin
          out_valid[lane]                       = 1'b1;
          out_client[lane*CLIENT_W +: CLIENT_W] = CLIENT_W'(client);
          out_data[lane*BLOCK_W +: BLOCK_W]     = block;
          count(RXB, client, n);
          lane++;
        end
      end
    end
    slot = (n + MAP_RX_LAT) % RING;
    expect_rx_valid[slot]  = out_valid;
    expect_rx_client[slot] = out_client;
    expect_rx_data[slot]   = out_data;
  endfunction

  // Transmit request pack
  function automatic void model_request(int n);
    int                    lane;
    int                    slot;
    int                    client;
    logic [7:0]            ready;
    logic [8*CLIENT_W-1:0] ready_client;

    slot = n % RING;
    lane = 0;
    ready = '0;
    ready_client = '0;
    for (int q = 0; q < 8; q++) begin
      client = int'(tx_sel_client[q*CLIENT_W +: CLIENT_W]);
      word_lane[slot][q] = -1;
      if (tx_word_valid && !tx_word_hole[q / 4] && tx_sel_used[q] && enabled[client]) begin
        word_lane[slot][q]      = lane;
        word_client[slot][lane] = client;
        ready[lane] = 1'b1;
        ready_client[lane*CLIENT_W +: CLIENT_W] = CLIENT_W'(client);
        lane++;
      end
    end
    word_live[slot]  = 1'b1;
    word_valid[slot] = tx_word_valid;
    word_hole[slot]  = tx_word_hole;
    word_mfs[slot]   = tx_word_mfs;
    word_cbit[slot]  = tx_word_cbit;
    expect_ready[(n + MAP_REQ_LAT) % RING]        = ready;
    expect_ready_client[(n + MAP_REQ_LAT) % RING] = ready_client;
  endfunction

  // Answers and expand, for the word of cycle n - MAP_REQ_LAT - TX_ANSWER_CYCLES
  function automatic void model_answer(int n);
    int                 slot;
    int                 lane;
    int                 client;
    logic [TX_W-1:0]    word;
    logic [BLOCK_W-1:0] block;

    slot = (n - MAP_REQ_LAT - TX_ANSWER_CYCLES + RING) % RING;
    word = '0;
    if (word_live[slot] && word_valid[slot]) begin
      for (int q = 0; q < 8; q++) begin
        block = IDLE_BLOCK;
        lane  = word_lane[slot][q];
        if (lane >= 0) begin
          client = word_client[slot][lane];
          if (cli_tx_valid[lane] && int'(cli_tx_client[lane*CLIENT_W +: CLIENT_W]) == client) begin
            block = cli_tx_data[lane*BLOCK_W +: BLOCK_W];
            count(TXB, client, n);
          end else begin
            count(TXI, client, n);
            raise_alarm(client, cli_tx_valid[lane] ? 1 : 0, n);
          end
        end
        word[(q % 4) * TX_BUS_W + TX_DATA_LSB + (q / 4) * BLOCK_W +: BLOCK_W] = block;
      end
      for (int k = 0; k < 4; k++) begin
        word[k*TX_BUS_W + TX_VALID_LSB +: 2] = 2'b11;
        word[k*TX_BUS_W + TX_HOLE_LSB +: 2]  = word_hole[slot];
        word[k*TX_BUS_W + TX_MFS_BIT]        = word_mfs[slot];
        word[k*TX_BUS_W + TX_CBIT_BIT]       = word_cbit[slot];
      end
    end
    word_live[slot] = 1'b0;
    expect_bus_tx[(n + MAP_TX_LAT - MAP_REQ_LAT - TX_ANSWER_CYCLES) % RING] = word;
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
  int          revision_reads;

  function automatic void check_response(int n);
    int          client;
    int          offset;
    int          kind;
    bit          expect_err;
    bit          revision;
    longint      value;
    bit          found;

    client   = pending_addr / 16;
    offset   = pending_addr % 16;
    revision = pending_addr == REVISION_WORD;
    if (revision)
      expect_err = pending_write;
    else
      expect_err = (client >= NC) || (offset > 9) || (pending_write && offset > 1);
    if (reg_err !== expect_err) begin
      fail($sformatf("reg_err %b for %s of address 0x%03x, expected %b",
                     reg_err, pending_write ? "write" : "read", pending_addr, expect_err));
    end
    if (expect_err) begin
      if (reg_rdata !== 32'h0) fail($sformatf("refused %s of 0x%03x returned 0x%08x", pending_write ? "write" : "read", pending_addr, reg_rdata));
      return;
    end
    if (revision) begin
      if (reg_rdata !== 32'h0) fail($sformatf("MAP_REVISION read 0x%08x, expected 0", reg_rdata));
      revision_reads++;
      return;
    end
    if (pending_write) begin
      if (offset == 0) enabled[client] = pending_wdata[0];
      if (offset == 1) begin
        alarm[client] = alarm[client] & ~pending_wdata[1:0];
        history_set(ALARM_BASE + client, longint'(alarm[client]), n);
      end
      return;
    end
    if (offset == 0) begin
      if (reg_rdata !== {31'h0, enabled[client]}) begin
        fail($sformatf("CLIENT_CTRL[%0d] read 0x%08x, expected enable %b", client, reg_rdata, enabled[client]));
      end
    end else if (offset == 1) begin
      if (reg_rdata[31:2] !== '0 || !history_match(ALARM_BASE + client, longint'(reg_rdata[1:0]), pending_cycle - READ_WINDOW, n)) begin
        fail($sformatf("CLIENT_ALARM[%0d] read 0x%08x, model 0x%0x", client, reg_rdata, alarm[client]));
      end
    end else begin
      kind = (offset - 2) / 2;
      if (offset % 2 == 0) begin
        found = 1'b0;
        value = longint'(reg_rdata);
        for (longint high = 0; high < 256 && !found; high++) begin
          if (history_match(kind * NC + client, (high << 32) | value, pending_cycle - READ_WINDOW, n)) begin
            found = 1'b1;
            snapshot[kind][client] = (high << 32) | value;
          end
          if (counter[kind][client] < (high + 1) << 32) break;
        end
        if (!found) begin
          fail($sformatf("counter %0d of client %0d: LO read %0d, model %0d", kind, client, reg_rdata, counter[kind][client]));
          snapshot[kind][client] = counter[kind][client];
        end
      end else begin
        if (reg_rdata !== {24'h0, snapshot[kind][client][39:32]}) begin
          fail($sformatf("counter %0d of client %0d: HI read 0x%08x, snapshot 0x%010x", kind, client, reg_rdata, snapshot[kind][client]));
        end
      end
    end
  endfunction

  // ==========================================================================
  // Output checks, in every cycle once reset has acted
  // ==========================================================================
  function automatic void check_outputs(int n);
    int slot;
    slot = n % RING;

    // receive lanes
    if (cli_rx_valid !== expect_rx_valid[slot] || cli_rx_client !== expect_rx_client[slot] || cli_rx_data !== expect_rx_data[slot]) begin
      fail($sformatf("cli_rx valid %b client %h, expected valid %b client %h%s", cli_rx_valid, cli_rx_client,
                     expect_rx_valid[slot], expect_rx_client[slot], cli_rx_data !== expect_rx_data[slot] ? " (data differs)" : ""));
    end

    // transmit grants
    if (cli_tx_ready !== expect_ready[slot] || cli_tx_ready_client !== expect_ready_client[slot]) begin
      fail($sformatf("cli_tx_ready %b client %h, expected %b client %h", cli_tx_ready, cli_tx_ready_client,
                     expect_ready[slot], expect_ready_client[slot]));
    end

    // transmit bus
    if (bus_tx_out !== expect_bus_tx[slot]) begin
      for (int k = 0; k < 4; k++) begin
        if (bus_tx_out[k*TX_BUS_W +: TX_BUS_W] !== expect_bus_tx[slot][k*TX_BUS_W +: TX_BUS_W]) begin
          fail($sformatf("bus_tx_out word %0d flags %b, expected %b%s", k,
                         bus_tx_out[k*TX_BUS_W + TX_VALID_LSB +: 6], expect_bus_tx[slot][k*TX_BUS_W + TX_VALID_LSB +: 6],
                         bus_tx_out[k*TX_BUS_W +: 132] !== expect_bus_tx[slot][k*TX_BUS_W +: 132] ? " (data differs)" : ""));
        end
      end
    end

    // register answer
    if (reg_ack === 1'b1) begin
      if (!pending) begin
        fail("reg_ack without a request");
      end else if (n - pending_cycle < 2) begin
        fail($sformatf("reg_ack %0d cycles after the request", n - pending_cycle));
        pending = 1'b0;
      end else begin
        check_response(n);
        pending    = 1'b0;
        last_done  = 1'b1;
      end
    end else if (reg_ack !== 1'b0) begin
      fail("reg_ack unknown");
    end else if (pending && n - pending_cycle >= REG_ACK_MAX) begin
      fail($sformatf("no reg_ack within %0d cycles for address 0x%03x", REG_ACK_MAX, pending_addr));
      pending   = 1'b0;
      last_done = 1'b1;
    end

    // throughput
    for (int j = 0; j < 8; j++) rx_blocks_seen += int'(cli_rx_valid[j] === 1'b1);
    for (int q = 0; q < 8; q++) begin
      if (bus_tx_out[(q % 4) * TX_BUS_W + TX_VALID_LSB] === 1'b1 &&
          bus_tx_out[(q % 4) * TX_BUS_W + TX_DATA_LSB + (q / 4) * BLOCK_W +: BLOCK_W] !== IDLE_BLOCK) tx_blocks_seen++;
    end
  endfunction

  // ==========================================================================
  // Input generators
  // ==========================================================================
  function automatic int pick_client();
    int client;
    client = client_low + random_below(client_high - client_low + 1);
    return client;
  endfunction

  function automatic void plan_receive();
    logic [639:0] bits;
    int           client;
    bit           valid;
    bits = random_wide();
    bus_rx_in     = bits[RX_W-1:0];
    rx_sel_used   = '0;
    bits = random_wide();
    rx_sel_client = bits[8*CLIENT_W-1:0];
    if (!rx_on) begin
      for (int k = 0; k < 4; k++) bus_rx_in[k*RX_BUS_W + RX_VALID_LSB +: 2] = 2'b00;
      return;
    end
    for (int q = 0; q < 8; q++) begin
      valid  = chance(rx_valid_pct);
      client = pick_client();
      bus_rx_in[(q % 4) * RX_BUS_W + RX_VALID_LSB + q / 4] = valid;
      rx_sel_client[q*CLIENT_W +: CLIENT_W] = CLIENT_W'(client);
      rx_sel_used[q] = chance(rx_used_pct) && !frozen[client];
      if (chance(rx_idle_pct)) bus_rx_in[(q % 4) * RX_BUS_W + RX_DATA_LSB + (q / 4) * BLOCK_W +: BLOCK_W] = IDLE_BLOCK;
    end
  endfunction

  function automatic void plan_transmit();
    logic [639:0] bits;
    int           client;
    bits = random_wide();
    tx_word_valid = tx_on && chance(tx_valid_pct);
    tx_word_hole  = bits[1:0];
    tx_word_mfs   = bits[2];
    tx_word_cbit  = bits[3];
    tx_sel_used   = bits[15:8];
    tx_sel_client = bits[64 +: 8*CLIENT_W];
    if (!tx_word_valid) return;
    tx_word_hole = 2'b00;
    tx_word_mfs  = 1'b0;
    if (chance(tx_hole_pct)) begin
      tx_word_hole[random_below(2)] = 1'b1;
      if (chance(2)) tx_word_hole = 2'b11;
      tx_word_mfs = chance(20);
    end
    for (int q = 0; q < 8; q++) begin
      client = pick_client();
      tx_sel_client[q*CLIENT_W +: CLIENT_W] = CLIENT_W'(client);
      tx_sel_used[q] = chance(tx_used_pct) && !frozen[client];
    end
  endfunction

  // The client fabric answers every grant seen in cycle n in cycle n + 4.
  function automatic void plan_answers(int n);
    int           slot;
    int           wrong;
    logic [639:0] bits;
    slot = (n + TX_ANSWER_CYCLES) % RING;
    bits = random_wide();
    answer_valid[slot]  = 1'b1;
    answer_lanes[slot]  = lane_junk ? bits[7:0] : 8'h00;
    answer_client[slot] = bits[8 +: 8*CLIENT_W];
    for (int j = 0; j < 8; j++) answer_data[slot][j*BLOCK_W +: BLOCK_W] = random_block();
    for (int j = 0; j < 8; j++) begin
      if (cli_tx_ready[j] === 1'b1) begin
        answer_lanes[slot][j] = 1'b1;
        answer_client[slot][j*CLIENT_W +: CLIENT_W] = cli_tx_ready_client[j*CLIENT_W +: CLIENT_W];
        if (chance(answer_missing_pct)) begin
          answer_lanes[slot][j] = 1'b0;
        end else if (chance(answer_wrong_pct)) begin
          wrong = 1 + random_below(NC - 1);
          answer_client[slot][j*CLIENT_W +: CLIENT_W] = cli_tx_ready_client[j*CLIENT_W +: CLIENT_W] + CLIENT_W'(wrong);
        end
      end
    end
  endfunction

  function automatic void plan_registers(int n);
    reg_req   = 1'b0;
    reg_write = random64() % 2 == 1;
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

  function automatic void plan_junk();
    logic [639:0] bits;
    logic [639:0] data;
    data = random_wide();
    bus_rx_in = data[RX_W-1:0];
    data = random_wide();
    cli_tx_data = data[8*BLOCK_W-1:0];
    bits = random_wide();
    rx_sel_used   = bits[7:0];
    rx_sel_client = bits[8 +: 8*CLIENT_W];
    tx_word_valid = bits[100];
    tx_word_hole  = bits[102:101];
    tx_word_mfs   = bits[103];
    tx_word_cbit  = bits[104];
    tx_sel_used   = bits[112 +: 8];
    tx_sel_client = bits[120 +: 8*CLIENT_W];
    cli_tx_valid  = bits[200 +: 8];
    cli_tx_client = bits[208 +: 8*CLIENT_W];
    reg_req       = bits[300] && bits[301];
    reg_write     = bits[302];
    reg_addr      = bits[310 +: REG_ADDR_W];
    reg_wdata     = bits[330 +: 32];
  endfunction

  // ==========================================================================
  // One cycle
  // ==========================================================================
  int   reset_hold;
  bit   started;
  event cycle_done;

  function automatic void cycle_work();
    int slot;
    cycle++;
    if (cycle > cycle_limit) begin
      fail("watchdog: cycle limit reached");
      finish_run();
    end

    // checks of this cycle's outputs
    if (checking) check_outputs(cycle);
    if (errors >= MAX_ERRORS) finish_run();

    // inputs of this cycle
    rst_n = reset_hold == 0;
    if (reset_hold > 0) reset_hold--;
    logic_in_reset = !rst_n_line[RESET_LATENCY-1];
    rst_n_line     = (rst_n_line << 1) | RESET_LATENCY'(rst_n);
    if (junk_inputs) begin
      plan_junk();
    end else begin
      plan_receive();
      plan_transmit();
      slot = cycle % RING;
      cli_tx_valid  = answer_valid[slot] ? answer_lanes[slot]  : 8'h00;
      cli_tx_client = answer_valid[slot] ? answer_client[slot] : '0;
      cli_tx_data   = answer_valid[slot] ? answer_data[slot]   : '0;
      answer_valid[slot] = 1'b0;
      if (checking) plan_answers(cycle);
      plan_registers(cycle);
    end

    // model
    if (logic_in_reset) begin
      model_reset(cycle);
      for (int i = 0; i < RING; i++) answer_valid[i] = 1'b0;
      pending  = 1'b0;
      checking = 1'b1;
    end else if (checking) begin
      model_receive(cycle);
      model_request(cycle);
      model_answer(cycle);
    end
  endfunction

  always @(negedge clk) begin
    if (started) begin
      cycle_work();
      -> cycle_done;
    end
  end

  task automatic run(int cycles);
    repeat (cycles) @(cycle_done);
  endtask

  // Returns before the first cycle in which the logic is out of reset.
  task automatic apply_reset(int cycles);
    reset_hold = cycles;
    run(cycles + RESET_LATENCY);
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================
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
      if (waited > 4 * REG_ACK_MAX) begin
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

  // Traffic of the client is held off around a write to its context.
  task automatic client_write(int client, int offset, logic [31:0] wdata);
    frozen[client] = 1'b1;
    run(DRAIN_CYCLES);
    write(client * 16 + offset, wdata);
    run(2);
    frozen[client] = 1'b0;
  endtask

  task automatic enable_clients(int percent);
    for (int c = 0; c < NC; c++) frozen[c] = 1'b1;
    run(DRAIN_CYCLES);
    for (int c = 0; c < NC; c++) write(c * 16, chance(percent) ? 32'h1 : 32'h0);
    run(2);
    for (int c = 0; c < NC; c++) frozen[c] = 1'b0;
  endtask

  task automatic read_counters(int client);
    for (int offset = 2; offset <= 9; offset++) read(client * 16 + offset);
  endtask

  task automatic read_all_contexts();
    for (int c = 0; c < NC; c++) begin
      read(c * 16);
      read(c * 16 + 1);
      read_counters(c);
    end
  endtask

  task automatic quiet(int cycles);
    rx_on = 1'b0;
    tx_on = 1'b0;
    run(cycles);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic test_receive();
    enable_clients(75);
    rx_on = 1'b1;

    // mixed traffic
    run(1500);
    read_counters(random_below(NC));

    // mostly idle and unused
    rx_idle_pct  = 60;
    rx_used_pct  = 40;
    rx_valid_pct = 50;
    run(800);

    // every position valid and used
    rx_idle_pct  = 5;
    rx_used_pct  = 100;
    rx_valid_pct = 100;
    run(800);

    // enables change under traffic
    for (int i = 0; i < 6; i++) begin
      client_write(random_below(NC), 0, {31'h0, 1'(random64())});
      run(100);
    end

    // few clients, so lanes fill from one client
    client_low  = 3;
    client_high = 4;
    client_write(3, 0, 32'h1);
    client_write(4, 0, 32'h1);
    run(600);
    client_low  = 0;
    client_high = NC - 1;

    // counters at rest
    quiet(20);
    read_all_contexts();
  endtask

  task automatic test_transmit();
    enable_clients(75);
    tx_on = 1'b1;

    // clean answers
    answer_missing_pct = 0;
    answer_wrong_pct   = 0;
    run(1000);

    // missing and wrong answers, junk on lanes without a grant
    answer_missing_pct = 10;
    answer_wrong_pct   = 10;
    run(1500);

    // holes and sparse words
    tx_hole_pct  = 50;
    tx_valid_pct = 40;
    run(800);
    tx_hole_pct  = 10;
    tx_valid_pct = 100;
    tx_used_pct  = 100;
    run(800);

    // alarms and their clearing
    quiet(20);
    for (int c = 0; c < NC; c++) read(c * 16 + 1);
    for (int c = 0; c < NC; c++) begin
      write(c * 16 + 1, {30'h0, 2'(random64())});
      read(c * 16 + 1);
    end
    for (int c = 0; c < NC; c++) begin
      write(c * 16 + 1, 32'h3);
      read(c * 16 + 1);
    end

    // enables change under traffic
    tx_on = 1'b1;
    for (int i = 0; i < 6; i++) begin
      client_write(random_below(NC), 0, {31'h0, 1'(random64())});
      run(100);
    end

    // one client holds every position
    client_low  = 7;
    client_high = 7;
    client_write(7, 0, 32'h1);
    answer_missing_pct = 3;
    answer_wrong_pct   = 3;
    run(500);
    client_low  = 0;
    client_high = NC - 1;

    // counters at rest
    quiet(20);
    read_all_contexts();
  endtask

  task automatic test_counters();
    int client;
    enable_clients(100);
    rx_on = 1'b1;
    tx_on = 1'b1;
    rx_idle_pct  = 30;
    tx_valid_pct = 100;
    tx_hole_pct  = 0;

    // eight increments per cycle into one client
    for (int i = 0; i < 4; i++) begin
      client = random_below(NC);
      client_low  = client;
      client_high = client;
      rx_valid_pct = 100;
      rx_used_pct  = 100;
      tx_used_pct  = 100;
      rx_idle_pct  = i % 2 == 0 ? 0 : 100;
      answer_missing_pct = i % 2 == 0 ? 0 : 50;
      answer_wrong_pct   = i % 2 == 0 ? 0 : 50;
      run(300);

      // snapshot under traffic, then the high words
      for (int offset = 2; offset <= 8; offset += 2) begin
        read(client * 16 + offset);
        run(random_below(20));
        read(client * 16 + offset + 1);
      end
    end

    // every client, every counter, while counting
    client_low  = 0;
    client_high = NC - 1;
    rx_valid_pct = 90;
    rx_used_pct  = 90;
    rx_idle_pct  = 20;
    answer_missing_pct = 8;
    answer_wrong_pct   = 8;
    run(200);
    read_all_contexts();

    // the high word keeps the snapshot of the low read
    client = random_below(NC);
    read(client * 16 + 2);
    run(300);
    read(client * 16 + 3);
    read(client * 16 + 6);
    run(300);
    read(client * 16 + 7);

    // counters at rest
    quiet(20);
    read_all_contexts();
  endtask

  task automatic test_registers();
    logic [31:0] data;

    // reset values of every address
    for (int addr = 0; addr < (1 << REG_ADDR_W); addr++) read(addr);

    // writes to every address, then read back
    for (int addr = 0; addr < (1 << REG_ADDR_W); addr++) begin
      data = 32'(random64());
      write(addr, data);
      if ((addr % 16 <= 9 && addr / 16 < NC) || addr == REVISION_WORD) read(addr);
    end

    // MAP_REVISION refuses every write and keeps reading 0
    write(REVISION_WORD, 32'hFFFF_FFFF);
    write(REVISION_WORD, 32'h0000_0001);
    read(REVISION_WORD);
    if (revision_reads != 3) fail($sformatf("MAP_REVISION answered %0d reads, expected 3", revision_reads));

    // alarms set by traffic, then cleared bit by bit
    enable_clients(100);
    tx_on = 1'b1;
    answer_missing_pct = 30;
    answer_wrong_pct   = 30;
    run(600);
    quiet(20);
    for (int c = 0; c < NC; c++) begin
      read(c * 16 + 1);
      write(c * 16 + 1, 32'hFFFF_FFFE);
      read(c * 16 + 1);
      write(c * 16 + 1, 32'h1);
      read(c * 16 + 1);
    end

    // counters are not written by their addresses
    rx_on = 1'b1;
    run(400);
    quiet(20);
    for (int c = 0; c < NC; c++) begin
      for (int offset = 2; offset <= 9; offset++) write(c * 16 + offset, 32'hFFFF_FFFF);
      read_counters(c);
    end

    // requests back to back
    for (int i = 0; i < 200; i++) begin
      if (chance(50)) read(random_below(1 << REG_ADDR_W));
      else write(random_below(NC * 16) | 1, 32'(random64()));
    end
  endtask

  task automatic test_workload();
    int   start_cycle;
    int   rx_start;
    int   tx_start;
    real  cycles;

    // every position used, valid and answered
    enable_clients(100);
    rx_on = 1'b1;
    tx_on = 1'b1;
    rx_valid_pct = 100;
    rx_used_pct  = 100;
    rx_idle_pct  = 0;
    tx_valid_pct = 100;
    tx_used_pct  = 100;
    tx_hole_pct  = 0;
    answer_missing_pct = 0;
    answer_wrong_pct   = 0;
    lane_junk = 1'b0;
    run(40);

    // measured window
    start_cycle = cycle;
    rx_start    = rx_blocks_seen;
    tx_start    = tx_blocks_seen;
    run(4000);
    read_counters(random_below(NC));
    run(2000);
    cycles = real'(cycle - start_cycle);
    $display("FIGURE rx_blocks_per_cycle %0.3f", real'(rx_blocks_seen - rx_start) / cycles);
    $display("FIGURE tx_blocks_per_cycle %0.3f", real'(tx_blocks_seen - tx_start) / cycles);
    if (rx_blocks_seen - rx_start != 8 * (cycle - start_cycle) || tx_blocks_seen - tx_start != 8 * (cycle - start_cycle)) begin
      fail("sustained run carried fewer than 8 blocks per cycle");
    end

    quiet(20);
    read_all_contexts();
  endtask

  // Each client in turn holds every position in both directions, with every
  // grant answered and only idles received. TXB and RXD of every client
  // then count 8 x CARRY_CYCLES, past bit 17, through the carries between
  // the counter bytes.
  task automatic test_carry();
    enable_clients(100);
    rx_on = 1'b1;
    tx_on = 1'b1;
    rx_valid_pct = 100;
    rx_used_pct  = 100;
    rx_idle_pct  = 100;
    tx_valid_pct = 100;
    tx_used_pct  = 100;
    tx_hole_pct  = 0;
    answer_missing_pct = 0;
    answer_wrong_pct   = 0;
    lane_junk = 1'b0;

    for (int c = 0; c < NC; c++) begin
      client_low  = c;
      client_high = c;
      run(CARRY_CYCLES);
    end

    // counters at rest
    quiet(20);
    read_all_contexts();
    for (int c = 0; c < NC; c++) begin
      if (counter[TXB][c] != 8 * CARRY_CYCLES || counter[RXD][c] != 8 * CARRY_CYCLES) begin
        fail($sformatf("client %0d counted %0d transmitted blocks and %0d idles, expected %0d each", c,
                       counter[TXB][c], counter[RXD][c], 8 * CARRY_CYCLES));
      end
    end
  endtask

  // Random inputs until the last cycle in which the logic is in reset
  task automatic junk_reset(int cycles);
    junk_inputs = 1'b1;
    reset_hold  = cycles;
    run(cycles + RESET_LATENCY);
    junk_inputs = 1'b0;
  endtask

  task automatic test_reset();
    int fall;

    // random state, then reset at its minimum length with random inputs
    junk_inputs = 1'b1;
    run(300);
    junk_reset(RESET_CYCLES);

    // access in the first cycle out of reset
    read(random_below(NC) * 16);
    read_all_contexts();

    // A request and a transmit word in the last cycle in reset are ignored,
    // and those in the first cycle out of reset are taken. Traffic holds no
    // client, so the words carry idles only.
    for (int c = 0; c < NC; c++) frozen[c] = 1'b1;
    tx_on        = 1'b1;
    tx_valid_pct = 100;
    reset_hold   = RESET_CYCLES;
    run(RESET_CYCLES + RESET_LATENCY - 1);
    write(2 * 16, 32'h1);
    write(3 * 16, 32'h1);
    read(2 * 16);
    read(3 * 16);
    quiet(DRAIN_CYCLES);
    for (int c = 0; c < NC; c++) frozen[c] = 1'b0;
    tx_valid_pct = 80;

    // reset in mid-traffic, with traffic driven during reset
    enable_clients(100);
    rx_on = 1'b1;
    tx_on = 1'b1;
    for (int i = 0; i < 4; i++) begin
      run(200 + random_below(100));
      apply_reset(RESET_CYCLES);
      client_write(random_below(NC), 0, 32'h1);
      run(50);
      quiet(20);
      read_all_contexts();
      enable_clients(100);
      rx_on = 1'b1;
      tx_on = 1'b1;
    end

    // The logic enters reset in every cycle of a pending register access,
    // from the cycle of the request to the cycle after the latest ack.
    // rst_n falls RESET_LATENCY cycles before that.
    for (int entry = 0; entry <= REG_ACK_MAX + 1; entry++) begin
      run(50);
      fall = entry - RESET_LATENCY;
      if (fall < 0) begin
        reset_hold = RESET_CYCLES;
        run(-fall);
      end
      issue_request = 1'b1;
      issue_write   = 1'b0;
      issue_addr    = random_below(NC) * 16 + 6;
      issue_wdata   = 32'h0;
      if (fall >= 0) begin
        run(fall);
        reset_hold = RESET_CYCLES;
        run(RESET_CYCLES + RESET_LATENCY);
      end else begin
        run(RESET_CYCLES + fall + RESET_LATENCY);
      end
      read(random_below(NC) * 16 + 6);
      enable_clients(100);
    end

    // requests while the logic is held in reset get no answer
    quiet(20);
    reset_hold = RESET_LATENCY + 4 * 3 + RESET_CYCLES;
    run(RESET_LATENCY);
    for (int i = 0; i < 4; i++) begin
      issue_request = 1'b1;
      issue_write   = 1'b1;
      issue_addr    = random_below(NC) * 16;
      issue_wdata   = 32'h1;
      run(3);
    end
    run(RESET_CYCLES + RESET_LATENCY);
    read_all_contexts();

    // random state again, then a write in the first cycle out of reset
    junk_inputs = 1'b1;
    checking    = 1'b0;
    run(200);
    junk_reset(RESET_CYCLES);
    write(random_below(NC) * 16 + 1, 32'h3);
    read_all_contexts();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "receive";
    random_state = 64'h9E37_79B9_7F4A_7C15;
    void'($value$plusargs("seed=%d", random_state));
    if (random_state == 0) random_state = 1;

    cycle       = 0;
    cycle_limit = test_name == "carry" ? NC * CARRY_CYCLES + CYCLE_LIMIT : CYCLE_LIMIT;
    errors      = 0;
    checking    = 1'b0;
    reset_hold  = RESET_CYCLES;
    issue_request = 1'b0;
    revision_reads = 0;
    pending       = 1'b0;
    last_done     = 1'b0;
    rx_blocks_seen = 0;
    tx_blocks_seen = 0;
    started = 1'b0;
    for (int i = 0; i < RING; i++) answer_valid[i] = 1'b0;
    for (int id = 0; id < SIGNALS; id++) history_clear(id, 0);
    clear_pipeline();
    traffic_defaults();

    rst_n         = test_name == "reset";
    // The partition's reset stages hold whatever they powered up with until
    // rst_n has passed through them, so the logic counts as in reset only
    // RESET_LATENCY cycles after the start, and no output is checked before.
    rst_n_line    = '1;
    scan_en       = 1'b0;
    scan_in       = '0;
    bus_rx_in     = '0;
    rx_sel_used   = '0;
    rx_sel_client = '0;
    tx_word_valid = 1'b0;
    tx_word_hole  = '0;
    tx_word_mfs   = 1'b0;
    tx_word_cbit  = 1'b0;
    tx_sel_used   = '0;
    tx_sel_client = '0;
    cli_tx_data   = '0;
    cli_tx_client = '0;
    cli_tx_valid  = '0;
    reg_req       = 1'b0;
    reg_write     = 1'b0;
    reg_addr      = '0;
    reg_wdata     = '0;
    started       = 1'b1;

    if (test_name == "reset") begin
      // the reset test starts from whatever state the inputs leave
      reset_hold = 0;
      test_reset();
    end else begin
      run(RESET_CYCLES + RESET_LATENCY);
      case (test_name)
        "receive":   test_receive();
        "transmit":  test_transmit();
        "counters":  test_counters();
        "registers": test_registers();
        "workload":  test_workload();
        "carry":     test_carry();
        default:     fail($sformatf("unknown test %s", test_name));
      endcase
    end
    run(20);
    finish_run();
  end

endmodule
