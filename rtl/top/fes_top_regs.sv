// ============================================================================
// fes_top_regs.sv : core register master and top registers
// ============================================================================

module fes_top_regs
  import fes_pkg::*;
#(
  parameter int PARTITIONS = NUM_PHYS + 1,
  parameter int ENTRY_W    = CLIENT_W + 1
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           access,
  input  logic                           access_write,
  input  logic [15:2]                    access_addr,
  input  logic [31:0]                    access_wdata,
  output logic                           done,
  output logic [31:0]                    done_rdata,
  output logic                           done_err,
  output logic [PARTITIONS-1:0]          bus_req,
  output logic                           bus_write,
  output logic [REG_ADDR_W-1:0]          bus_addr,
  output logic [31:0]                    bus_wdata,
  input  logic [PARTITIONS-1:0]          bus_ack,
  input  logic [PARTITIONS-1:0]          bus_err,
  input  logic [PARTITIONS*32-1:0]       bus_rdata,
  output logic                           tx_enable,
  output logic                           rx_enable,
  output logic [ROUNDS_W-1:0]            rounds,
  output logic [PACE_W-1:0]              pace_num,
  output logic [PACE_W-1:0]              pace_den,
  output logic [3:0]                     calendar_write,
  output logic [6:0]                     calendar_slot,
  output logic [ENTRY_W-1:0]             calendar_entry,
  input  logic [NUM_SLOTS*ENTRY_W-1:0]   tx_calendar_a,
  input  logic [NUM_SLOTS*ENTRY_W-1:0]   tx_calendar_b,
  input  logic [NUM_SLOTS*ENTRY_W-1:0]   rx_calendar_a,
  input  logic [NUM_SLOTS*ENTRY_W-1:0]   rx_calendar_b,
  input  logic [1:0]                     rx_calendar_busy,
  input  logic                           rx_select_pending,
  input  logic                           tx_active,
  input  logic [2:0]                     tx_state,
  input  logic                           rx_active,
  input  logic                           far_cr_seen,
  input  logic                           ca_sent,
  input  logic                           answered,
  input  logic                           tx_holdoff,
  output logic                           tx_request,
  output logic                           tx_cancel,
  output logic                           rx_ready,
  input  logic [1:0]                     deskew_state,
  input  logic [NUM_PHYS-1:0]            locked,
  input  logic [NUM_PHYS-1:0]            writing,
  input  logic [15:0]                    rearm_count,
  input  logic                           alarm_overflow,
  input  logic                           alarm_mfs,
  input  logic                           alarm_lock,
  input  logic [NUM_PHYS-1:0]            alarm_cbit
);

  // --------------------------------------------------------------------------
  // Word addresses of the top registers
  // --------------------------------------------------------------------------
  localparam logic [9:0] ID_WORD            = 10'h000;
  localparam logic [9:0] CONTROL_WORD       = 10'h001;
  localparam logic [9:0] ROUNDS_WORD        = 10'h002;
  localparam logic [9:0] PACE_NUM_WORD      = 10'h003;
  localparam logic [9:0] PACE_DEN_WORD      = 10'h004;
  localparam logic [9:0] SWITCH_CMD_WORD    = 10'h008;
  localparam logic [9:0] SWITCH_STATUS_WORD = 10'h009;
  localparam logic [9:0] ALARMS_WORD        = 10'h00A;
  localparam logic [9:0] DESKEW_STATUS_WORD = 10'h00B;
  localparam logic [9:0] REVISION_WORD      = 10'h00C;

  localparam logic [31:0] ID_VALUE = 32'h4645_5302;

  localparam logic [REG_ADDR_W-1:0] PHY_TX_CAL_A = REG_ADDR_W'(10'h020);
  localparam logic [REG_ADDR_W-1:0] PHY_TX_CAL_B = REG_ADDR_W'(10'h040);

  localparam logic [2:0] SWITCH_IDLE    = 3'd0;
  localparam logic [2:0] SWITCH_LATCHED = 3'd4;

  localparam logic [31:0] ENTRY_BITS = 32'h100 | ((32'd1 << CLIENT_W) - 32'd1);

  typedef enum logic [2:0] {
    IDLE     = 3'd0,
    DECODE   = 3'd1,
    GATHER   = 3'd2,
    SELECT   = 3'd3,
    EXECUTE  = 3'd4,
    WAIT_ACK = 3'd5
  } state_t;

  state_t                state;
  logic                  write;
  logic [15:2]           addr;
  logic [31:0]           wdata;
  logic [PARTITIONS-1:0] bus_req_sent;
  logic [6:0]            alarms;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  logic [9:0]            word;
  logic                  in_top;
  logic [PARTITIONS-1:0] partition;
  logic                  is_calendar;
  logic [1:0]            calendar_table;
  logic [6:0]            slot;

  assign word   = addr[11:2];
  assign in_top = addr[15:12] == 4'h0;

  for (genvar phy = 0; phy < NUM_PHYS; phy++) begin : g_decode
    assign partition[phy] = addr[15:12] == 4'(phy + 1);
  end
  assign partition[NUM_PHYS] = addr[15:12] == 4'h8;

  assign calendar_table = {word[9], word[7]};
  assign slot           = word[6:0];
  assign is_calendar    = in_top && (word[9:8] == 2'b01 || word[9:8] == 2'b10) &&
                          slot < 7'(NUM_SLOTS);

  // --------------------------------------------------------------------------
  // Decode and select stages
  // --------------------------------------------------------------------------
  // The address, the write data and the configuration registers are static
  // during an access, so the decode, the value checks and the read data are
  // registered in DECODE, GATHER and SELECT. Only the checks on switch and
  // calendar state are left to EXECUTE, in the cycle that the write takes
  // effect. A calendar read decodes its row in DECODE, gathers the row of
  // each table and PHY in GATHER, and picks the table and the PHY in SELECT.
  logic                 entry_ok;
  logic                 static_ok;
  logic [31:0]          top_rdata;
  logic [PHY_SLOTS-1:0] row_select;
  logic [ENTRY_W-1:0]   group_entry [4][NUM_PHYS];
  logic [ENTRY_W-1:0]   group_stage [4][NUM_PHYS];
  logic [ENTRY_W-1:0]   read_entry;

  assign entry_ok = (wdata & ~ENTRY_BITS) == 32'd0 &&
                    {1'b0, wdata[CLIENT_W-1:0]} < (CLIENT_W+1)'(NUM_CLIENTS);

  always_ff @(posedge clk) begin
    for (int row = 0; row < PHY_SLOTS; row++) begin
      row_select[row] <= slot[6:2] == 5'(row);
    end
  end

  always_comb begin
    for (int phy = 0; phy < NUM_PHYS; phy++) begin
      for (int index = 0; index < 4; index++) begin
        group_entry[index][phy] = '0;
      end
      for (int row = 0; row < PHY_SLOTS; row++) begin
        group_entry[0][phy] = group_entry[0][phy] |
                              (tx_calendar_a[(NUM_PHYS*row+phy)*ENTRY_W +: ENTRY_W] & {ENTRY_W{row_select[row]}});
        group_entry[1][phy] = group_entry[1][phy] |
                              (tx_calendar_b[(NUM_PHYS*row+phy)*ENTRY_W +: ENTRY_W] & {ENTRY_W{row_select[row]}});
        group_entry[2][phy] = group_entry[2][phy] |
                              (rx_calendar_a[(NUM_PHYS*row+phy)*ENTRY_W +: ENTRY_W] & {ENTRY_W{row_select[row]}});
        group_entry[3][phy] = group_entry[3][phy] |
                              (rx_calendar_b[(NUM_PHYS*row+phy)*ENTRY_W +: ENTRY_W] & {ENTRY_W{row_select[row]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int phy = 0; phy < NUM_PHYS; phy++) begin
      for (int index = 0; index < 4; index++) begin
        group_stage[index][phy] <= group_entry[index][phy];
      end
    end
  end

  assign read_entry = group_stage[calendar_table][slot[1:0]];

  // Metal revision field of the top
  logic [3:0] revision;

  fes_revision u_revision (
    .revision (revision)
  );

  always_comb begin
    static_ok = 1'b1;
    top_rdata = '0;

    if (is_calendar) begin
      static_ok = !write || entry_ok;
    end else begin
      case (word)
        ID_WORD: begin
          static_ok = !write;
          top_rdata = ID_VALUE;
        end

        CONTROL_WORD: begin
          top_rdata[1:0] = {rx_enable, tx_enable};
        end

        ROUNDS_WORD: begin
          static_ok = !write || (wdata[ROUNDS_W-1:0] != '0 && !tx_enable && !rx_enable);
          top_rdata = 32'(rounds);
        end

        PACE_NUM_WORD: begin
          static_ok = !write || (!tx_enable && wdata[PACE_W-1:0] <= pace_den);
          top_rdata = 32'(pace_num);
        end

        PACE_DEN_WORD: begin
          static_ok = !write || (!tx_enable && wdata[PACE_W-1:0] != '0 && pace_num <= wdata[PACE_W-1:0]);
          top_rdata = 32'(pace_den);
        end

        SWITCH_CMD_WORD: begin
          static_ok = !write || (wdata[2:0] & (wdata[2:0] - 3'd1)) == 3'd0;
        end

        SWITCH_STATUS_WORD: begin
          static_ok      = !write;
          top_rdata[7:0] = {answered, ca_sent, far_cr_seen, rx_active, tx_state, tx_active};
        end

        ALARMS_WORD: begin
          top_rdata[7:0] = {alarms[6:3], 1'b0, alarms[2:0]};
        end

        DESKEW_STATUS_WORD: begin
          static_ok        = !write;
          top_rdata[31:16] = rearm_count;
          top_rdata[11:8]  = writing;
          top_rdata[7:4]   = locked;
          top_rdata[1:0]   = deskew_state;
        end

        REVISION_WORD: begin
          static_ok      = !write;
          top_rdata[3:0] = revision;
        end

        default: begin
          static_ok = 1'b0;
        end
      endcase
    end
  end

  logic                  top_access;
  logic                  bus_access;
  logic                  calendar_access;
  logic                  control_access;
  logic                  rounds_access;
  logic                  pace_num_access;
  logic                  pace_den_access;
  logic                  command_access;
  logic                  alarms_access;
  logic                  access_ok;
  logic [31:0]           top_rdata_stage;
  logic [31:0]           read_data;

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      top_access      <= in_top;
      bus_access      <= |partition;
      calendar_access <= is_calendar;
      control_access  <= in_top && word == CONTROL_WORD;
      rounds_access   <= in_top && word == ROUNDS_WORD;
      pace_num_access <= in_top && word == PACE_NUM_WORD;
      pace_den_access <= in_top && word == PACE_DEN_WORD;
      command_access  <= in_top && word == SWITCH_CMD_WORD;
      alarms_access   <= in_top && word == ALARMS_WORD;
      access_ok       <= static_ok;
      top_rdata_stage <= top_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SELECT) begin
      read_data <= calendar_access ? 32'(read_entry[CLIENT_W-1:0]) | (32'(read_entry[CLIENT_W]) << 8) :
                                     top_rdata_stage;
    end
  end

  // --------------------------------------------------------------------------
  // Switch and calendar state checks
  // --------------------------------------------------------------------------
  logic       calendar_b;
  logic       tx_locked;
  logic       rx_locked;
  logic [2:0] command;
  logic       dynamic_ok;
  logic       top_ok;
  logic       forward_ok;

  assign calendar_b = calendar_table[0];
  assign tx_locked  = (tx_enable && calendar_b == tx_active) ||
                      (tx_state != SWITCH_IDLE && calendar_b != tx_active);
  assign rx_locked  = rx_calendar_busy[calendar_b] || (answered && calendar_b != rx_active);
  assign command    = wdata[2:0];

  always_comb begin
    dynamic_ok = 1'b1;
    if (write && calendar_access) begin
      dynamic_ok = !(calendar_table[1] ? rx_locked : tx_locked);
    end else if (write && command_access) begin
      dynamic_ok = !(command[0] && !(tx_state == SWITCH_IDLE && tx_enable && !tx_holdoff)) &&
                   !(command[1] && (tx_state == SWITCH_IDLE || tx_state == SWITCH_LATCHED)) &&
                   !(command[2] && !(far_cr_seen && !answered && !rx_select_pending));
    end
  end

  assign top_ok     = access_ok && dynamic_ok;
  assign forward_ok = calendar_access && write && access_ok && !calendar_table[1] && !tx_locked;

  // --------------------------------------------------------------------------
  // Write strobes
  // --------------------------------------------------------------------------
  logic top_write;
  logic control_write;
  logic rounds_write;
  logic pace_num_write;
  logic pace_den_write;
  logic alarms_write;

  assign top_write      = state == EXECUTE && top_access && write && top_ok;
  assign control_write  = top_write && control_access;
  assign rounds_write   = top_write && rounds_access;
  assign pace_num_write = top_write && pace_num_access;
  assign pace_den_write = top_write && pace_den_access;
  assign alarms_write   = top_write && alarms_access;
  assign tx_request     = top_write && command_access && command[0];
  assign tx_cancel      = top_write && command_access && command[1];
  assign rx_ready       = top_write && command_access && command[2];

  // Calendar writes are registered before they fan out to the 80 entries.
  // They land one cycle after the check, which is still ahead of any word
  // that could read the entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      calendar_write <= '0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        calendar_write[index] <= top_write && calendar_access && calendar_table == 2'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    calendar_slot  <= slot;
    calendar_entry <= {wdata[8], wdata[CLIENT_W-1:0]};
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  logic config_clk;

  fes_clkgate u_config_gate (
    .clk         (clk),
    .enable      (control_write || rounds_write || pace_num_write || pace_den_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      tx_enable <= 1'b0;
      rx_enable <= 1'b0;
      rounds    <= ROUNDS_W'(ROUNDS_DEFAULT);
      pace_num  <= PACE_W'(PACE_NUM_DEFAULT);
      pace_den  <= PACE_W'(PACE_DEN_DEFAULT);
    end else begin
      if (control_write) begin
        tx_enable <= wdata[0];
        rx_enable <= wdata[1];
      end
      if (rounds_write) begin
        rounds <= wdata[ROUNDS_W-1:0];
      end
      if (pace_num_write) begin
        pace_num <= wdata[PACE_W-1:0];
      end
      if (pace_den_write) begin
        pace_den <= wdata[PACE_W-1:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sticky alarms
  // --------------------------------------------------------------------------
  // A new event in the cycle of a clearing write stays set.
  logic [6:0] alarm_set;
  logic [6:0] alarm_clear;

  assign alarm_set   = {alarm_cbit, alarm_lock, alarm_mfs, alarm_overflow};
  assign alarm_clear = alarms_write ? {wdata[7:4], wdata[2:0]} : 7'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarms <= '0;
    end else begin
      alarms <= (alarms & ~alarm_clear) | alarm_set;
    end
  end

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------
  logic [31:0] partition_rdata;
  logic        partition_err;
  logic        partition_ack;

  always_comb begin
    partition_rdata = '0;
    partition_err   = 1'b0;
    for (int index = 0; index < PARTITIONS; index++) begin
      if (bus_req_sent[index]) begin
        partition_rdata = partition_rdata | bus_rdata[index*32 +: 32];
        partition_err   = partition_err | bus_err[index];
      end
    end
  end

  assign partition_ack = |(bus_ack & bus_req_sent);

  always_ff @(posedge clk) begin
    if (access) begin
      write <= access_write;
      addr  <= access_addr;
      wdata <= access_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      done         <= 1'b0;
      bus_req      <= '0;
      bus_req_sent <= '0;
    end else begin
      done    <= 1'b0;
      bus_req <= '0;

      case (state)
        IDLE: begin
          if (access) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          state <= GATHER;
        end

        GATHER: begin
          state <= SELECT;
        end

        SELECT: begin
          state <= EXECUTE;
        end

        EXECUTE: begin
          if (forward_ok) begin
            bus_req      <= PARTITIONS'(1) << slot[1:0];
            bus_req_sent <= PARTITIONS'(1) << slot[1:0];
            state        <= WAIT_ACK;
          end else if (bus_access) begin
            bus_req      <= partition;
            bus_req_sent <= partition;
            state        <= WAIT_ACK;
          end else begin
            done  <= 1'b1;
            state <= IDLE;
          end
        end

        WAIT_ACK: begin
          if (partition_ack) begin
            done         <= 1'b1;
            bus_req_sent <= '0;
            state        <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Register bus payload and response
  // --------------------------------------------------------------------------
  // The payload is static, so it is loaded in SELECT. For a transmit
  // calendar it already holds the copy for the instance.
  always_ff @(posedge clk) begin
    if (state == SELECT) begin
      if (calendar_access && !calendar_table[1]) begin
        bus_write <= 1'b1;
        bus_addr  <= (calendar_b ? PHY_TX_CAL_B : PHY_TX_CAL_A) + REG_ADDR_W'(slot[6:2]);
        bus_wdata <= {24'd0, wdata[8], 2'b00, 5'(wdata[CLIENT_W-1:0])};
      end else begin
        bus_write <= write;
        bus_addr  <= addr[11:2];
        bus_wdata <= wdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == EXECUTE && top_access && !forward_ok) begin
      done_rdata <= write ? 32'd0 : read_data;
      done_err   <= !top_ok;
    end else if (state == EXECUTE && !top_access && !bus_access) begin
      done_rdata <= 32'd0;
      done_err   <= 1'b1;
    end else if (state == WAIT_ACK && partition_ack) begin
      done_rdata <= write ? 32'd0 : partition_rdata;
      done_err   <= partition_err;
    end
  end

endmodule
