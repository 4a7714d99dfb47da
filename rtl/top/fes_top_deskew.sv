// ============================================================================
// fes_top_deskew.sv : deskew controller and receive select timing
// ============================================================================

module fes_top_deskew
  import fes_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rx_enable,
  input  logic                 answered,
  input  logic [ROUNDS_W-1:0]  rounds,
  input  logic [NUM_PHYS-1:0]  locked,
  input  logic [NUM_PHYS-1:0]  frame_window,
  input  logic [NUM_PHYS-1:0]  writing,
  input  logic [NUM_PHYS-1:0]  cbit0,
  input  logic [NUM_PHYS-1:0]  cbit,
  input  logic [NUM_PHYS-1:0]  fill_ok,
  input  logic [NUM_PHYS-1:0]  overflow,
  input  logic [NUM_PHYS-1:0]  rd_mfs,
  output logic                 arm,
  output logic                 strobe,
  output logic                 rx_boundary,
  output logic                 rx_active,
  output logic [1:0]           state,
  output logic [15:0]          rearm_count,
  output logic                 alarm_overflow,
  output logic                 alarm_mfs,
  output logic                 alarm_lock,
  output logic [NUM_PHYS-1:0]  alarm_cbit,
  output logic [1:0]           calendar_busy,
  output logic                 select_pending,
  output logic                 word_valid,
  output logic [PHY_SLOTS-1:0] word_slot0,
  output logic [PHY_SLOTS-1:0] word_slot1,
  output logic                 word_calendar
);

  // --------------------------------------------------------------------------
  // Pipeline depths
  // --------------------------------------------------------------------------
  // Delays count from the strobe register. It feeds one station before the
  // instance ports, and read data and the multiframe flag come back through
  // one more station.
  localparam int CONTROL_STAGES = 1;
  localparam int RETURN_STAGES  = 1;
  localparam int LOOKUP_STAGES  = 2;
  localparam int SELECT_DELAY   = CONTROL_STAGES + PHY_RD_LAT + RETURN_STAGES - LOOKUP_STAGES;
  localparam int CHECK_DELAY    = CONTROL_STAGES + PHY_RD_LAT + RETURN_STAGES;

  // Status seen in the first cycles after an arm still belongs to the old
  // run, so it is ignored for ARM_HOLD cycles.
  localparam logic [2:0] ARM_HOLD = 3'd7;
  localparam int         PAIRS    = PHY_SLOTS / 2;

  localparam logic [1:0] WAIT  = 2'd0;
  localparam logic [1:0] ARMED = 2'd1;
  localparam logic [1:0] RUN   = 2'd2;

  function automatic logic three_of_four(input logic [3:0] votes);
    return (votes[0] && votes[1] && votes[2]) ||
           (votes[0] && votes[1] && votes[3]) ||
           (votes[0] && votes[2] && votes[3]) ||
           (votes[1] && votes[2] && votes[3]);
  endfunction

  logic [2:0]           hold;
  logic [PAIRS-1:0]     pair;
  logic [ROUNDS_W-1:0]  round_start;
  logic [ROUNDS_W-1:0]  rounds_left;
  logic [ROUNDS_W-1:0]  rounds_left_next;
  logic [7:0]           period;
  logic                 at_start;
  logic                 first_word;
  logic [CHECK_DELAY:0] check_mfs;

  logic                 select_valid    [SELECT_DELAY+1];
  logic [PAIRS-1:0]     select_pair     [SELECT_DELAY+1];
  logic                 select_calendar [SELECT_DELAY+1];

  // --------------------------------------------------------------------------
  // Faults
  // --------------------------------------------------------------------------
  logic lock_error;
  logic overflow_error;
  logic mfs_error;
  logic fault;

  assign lock_error     = state != WAIT && !(&locked);
  assign overflow_error = (state == RUN || (state == ARMED && hold == 3'd0)) && |overflow;
  assign mfs_error      = state == RUN && rd_mfs != {NUM_PHYS{check_mfs[CHECK_DELAY]}};
  assign fault          = rx_enable && (lock_error || overflow_error || mfs_error);

  // --------------------------------------------------------------------------
  // Arm, start and strobe decisions
  // --------------------------------------------------------------------------
  logic arm_now;
  logic start_now;
  logic strobe_now;
  logic boundary;

  assign arm_now    = rx_enable && state == WAIT && &locked && &frame_window;
  assign start_now  = rx_enable && state == ARMED && hold == 3'd0 && !fault && &writing && &fill_ok;
  assign strobe_now = rx_enable && state == RUN && !fault && &fill_ok;
  assign boundary   = strobe_now && at_start && !first_word;

  assign rx_boundary    = boundary;
  assign select_pending = state == ARMED;

  // --------------------------------------------------------------------------
  // Receive calendar choice
  // --------------------------------------------------------------------------
  logic arm_calendar;
  logic boundary_calendar;
  logic next_active;

  assign arm_calendar      = three_of_four(cbit0)  ? 1'b1 :
                             three_of_four(~cbit0) ? 1'b0 : rx_active;
  assign boundary_calendar = rx_active ^ (answered && three_of_four(cbit ^ {NUM_PHYS{rx_active}}));
  assign next_active       = start_now ? arm_calendar :
                             boundary  ? boundary_calendar : rx_active;

  // --------------------------------------------------------------------------
  // Controller state
  // --------------------------------------------------------------------------
  // The re-arm count is updated two cycles after its event, from an
  // increment prepared in the cycle between. Faults are at least two cycles
  // apart, because a fault always passes through WAIT.
  logic       rearm_event;
  logic       rearm_apply;
  logic [8:0] rearm_low;

  always_ff @(posedge clk) begin
    rearm_low <= {1'b0, rearm_count[7:0]} + 9'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= WAIT;
      hold           <= '0;
      arm            <= 1'b0;
      strobe         <= 1'b0;
      rx_active      <= 1'b0;
      rearm_count    <= '0;
      rearm_event    <= 1'b0;
      rearm_apply    <= 1'b0;
      alarm_overflow <= 1'b0;
      alarm_mfs      <= 1'b0;
      alarm_lock     <= 1'b0;
      alarm_cbit     <= '0;
    end else begin
      arm            <= arm_now;
      strobe         <= strobe_now;
      rx_active      <= next_active;
      alarm_overflow <= rx_enable && overflow_error;
      alarm_mfs      <= rx_enable && mfs_error;
      alarm_lock     <= rx_enable && lock_error;

      if (start_now) begin
        alarm_cbit <= cbit0 ^ {NUM_PHYS{arm_calendar}};
      end else if (boundary) begin
        alarm_cbit <= cbit ^ {NUM_PHYS{boundary_calendar}};
      end else begin
        alarm_cbit <= '0;
      end

      if (!rx_enable || fault) begin
        state <= WAIT;
      end else if (arm_now) begin
        state <= ARMED;
      end else if (start_now) begin
        state <= RUN;
      end

      if (arm_now) begin
        hold <= ARM_HOLD;
      end else if (hold != 3'd0) begin
        hold <= hold - 3'd1;
      end

      rearm_event <= fault;
      rearm_apply <= rearm_event && !(&rearm_count);
      if (rearm_apply) begin
        rearm_count <= {rearm_count[15:8] + {7'd0, rearm_low[8]}, rearm_low[7:0]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word count within the multiframe
  // --------------------------------------------------------------------------
  // Word j carries slots 2j and 2j+1 mod 20, so a one-hot pair index is
  // enough for the lookup. A multiframe is 256 overhead periods of 20R data
  // blocks.
  logic last_pair;
  logic last_round;

  // Rounds count down, so the end of a period is a zero test. ROUNDS is
  // static while receive is enabled, and the decrement is prepared a cycle
  // ahead because the round changes at most once in ten strobes.
  always_ff @(posedge clk) begin
    round_start      <= rounds - ROUNDS_W'(1);
    rounds_left_next <= rounds_left - ROUNDS_W'(1);
  end

  assign last_pair  = pair[PAIRS-1];
  assign last_round = rounds_left == '0;

  always_ff @(posedge clk) begin
    if (!rst_n || arm_now) begin
      pair        <= PAIRS'(1);
      rounds_left <= round_start;
      period      <= '0;
      at_start    <= 1'b1;
      first_word  <= 1'b1;
    end else if (strobe_now) begin
      pair       <= {pair[PAIRS-2:0], pair[PAIRS-1]};
      at_start   <= last_pair && last_round && period == 8'hFF;
      first_word <= 1'b0;
      if (last_pair && last_round) begin
        rounds_left <= round_start;
        period      <= period + 8'd1;
      end else if (last_pair) begin
        rounds_left <= rounds_left_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Multiframe flag check
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_mfs <= '0;
    end else begin
      check_mfs <= {check_mfs[CHECK_DELAY-1:0], strobe_now && at_start};
    end
  end

  // --------------------------------------------------------------------------
  // Select pipeline, matched to the read data
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage <= SELECT_DELAY; stage++) begin
        select_valid[stage] <= 1'b0;
      end
    end else begin
      select_valid[0] <= strobe_now;
      for (int stage = 1; stage <= SELECT_DELAY; stage++) begin
        select_valid[stage] <= select_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    select_pair[0]     <= pair;
    select_calendar[0] <= next_active;
    for (int stage = 1; stage <= SELECT_DELAY; stage++) begin
      select_pair[stage]     <= select_pair[stage-1];
      select_calendar[stage] <= select_calendar[stage-1];
    end
  end

  assign word_valid    = select_valid[SELECT_DELAY];
  assign word_calendar = select_calendar[SELECT_DELAY];

  for (genvar index = 0; index < PAIRS; index++) begin : g_slots
    assign word_slot0[2*index]   = select_pair[SELECT_DELAY][index];
    assign word_slot0[2*index+1] = 1'b0;
    assign word_slot1[2*index]   = 1'b0;
    assign word_slot1[2*index+1] = select_pair[SELECT_DELAY][index];
  end

  // --------------------------------------------------------------------------
  // Calendars in use
  // --------------------------------------------------------------------------
  // A calendar stays locked while any strobed word that selected it is still
  // ahead of the lookup.
  always_comb begin
    calendar_busy = '0;
    if (rx_enable) begin
      calendar_busy[rx_active] = 1'b1;
    end
    // The arm's vote at address 0 may take either calendar into use
    if (rx_enable && state == ARMED) begin
      calendar_busy = '1;
    end
    for (int stage = 0; stage <= SELECT_DELAY; stage++) begin
      if (select_valid[stage]) begin
        calendar_busy[select_calendar[stage]] = 1'b1;
      end
    end
  end

endmodule
