// ============================================================================
// fes_top_sequencer.sv : transmit pacing, holes and slot numbers
// ============================================================================

module fes_top_sequencer
  import fes_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 tx_enable,
  input  logic [ROUNDS_W-1:0]  rounds,
  input  logic [PACE_W-1:0]    pace_num,
  input  logic [PACE_W-1:0]    pace_den,
  output logic                 word_valid,
  output logic [1:0]           word_hole,
  output logic                 word_mfs,
  output logic [PHY_SLOTS-1:0] word_slot0,
  output logic [PHY_SLOTS-1:0] word_slot1
);

  // --------------------------------------------------------------------------
  // Pacing accumulator
  // --------------------------------------------------------------------------
  // The accumulator is kept as its excess over the denominator, so a cycle
  // carries a word when the excess is not negative. Both possible next
  // excess values are held, and the four sums that follow them are formed in
  // parallel, so the loop is one adder and one mux with an early select.
  logic [PACE_W:0] pace_step;
  logic [PACE_W:0] pace_num_wide;
  logic [PACE_W:0] start_skip;
  logic [PACE_W:0] start_carry;
  logic [PACE_W:0] excess_skip;
  logic [PACE_W:0] excess_carry;
  logic            excess_sign;
  logic [PACE_W:0] skip_plus_num;
  logic [PACE_W:0] skip_plus_step;
  logic [PACE_W:0] carry_plus_num;
  logic [PACE_W:0] carry_plus_step;
  logic            word;
  logic            carry;

  // Local copy of the numerator next to the adders
  always_ff @(posedge clk) begin
    pace_num_wide <= {1'b0, pace_num};
  end

  // --------------------------------------------------------------------------
  // Start values, static while transmit is enabled
  // --------------------------------------------------------------------------
  logic [PACE_W:0] step_sum;
  logic [PACE_W:0] start_sum;

  fes_top_adder #(
    .WIDTH (PACE_W + 1)
  ) u_step (
    .a        (pace_num_wide),
    .b        (~{1'b0, pace_den}),
    .carry_in (1'b1),
    .sum      (step_sum)
  );

  fes_top_adder #(
    .WIDTH (PACE_W + 1)
  ) u_start (
    .a        (pace_step),
    .b        (pace_num_wide),
    .carry_in (1'b0),
    .sum      (start_sum)
  );

  always_ff @(posedge clk) begin
    pace_step   <= step_sum;
    start_skip  <= start_sum;
    start_carry <= {pace_step[PACE_W-1:0], 1'b0};
  end

  // --------------------------------------------------------------------------
  // Next excess candidates
  // --------------------------------------------------------------------------
  fes_top_adder #(
    .WIDTH (PACE_W + 1)
  ) u_skip_num (
    .a        (excess_skip),
    .b        (pace_num_wide),
    .carry_in (1'b0),
    .sum      (skip_plus_num)
  );

  fes_top_adder #(
    .WIDTH (PACE_W + 1)
  ) u_skip_step (
    .a        (excess_skip),
    .b        (pace_step),
    .carry_in (1'b0),
    .sum      (skip_plus_step)
  );

  fes_top_adder #(
    .WIDTH (PACE_W + 1)
  ) u_carry_num (
    .a        (excess_carry),
    .b        (pace_num_wide),
    .carry_in (1'b0),
    .sum      (carry_plus_num)
  );

  fes_top_adder #(
    .WIDTH (PACE_W + 1)
  ) u_carry_step (
    .a        (excess_carry),
    .b        (pace_step),
    .carry_in (1'b0),
    .sum      (carry_plus_step)
  );

  assign word = !excess_sign;

  always_ff @(posedge clk) begin
    if (!rst_n || !tx_enable) begin
      excess_sign  <= pace_step[PACE_W];
      excess_skip  <= start_skip;
      excess_carry <= start_carry;
      carry        <= 1'b0;
    end else if (word) begin
      excess_sign  <= excess_carry[PACE_W];
      excess_skip  <= carry_plus_num;
      excess_carry <= carry_plus_step;
      carry        <= 1'b1;
    end else begin
      excess_sign  <= excess_skip[PACE_W];
      excess_skip  <= skip_plus_num;
      excess_carry <= skip_plus_step;
      carry        <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Position schedule shared by the four PHYs
  // --------------------------------------------------------------------------
  logic                 hole_next;
  logic [PHY_SLOTS-1:0] slot;
  logic [ROUNDS_W-1:0]  round_start;
  logic [ROUNDS_W-1:0]  rounds_left;
  logic [ROUNDS_W-1:0]  rounds_left_next;
  logic [7:0]           hole_count;
  logic                 last_round;
  logic [PHY_SLOTS-1:0] slot_plus1;
  logic [PHY_SLOTS-1:0] slot_plus2;

  // Rounds count down, so the end of a period is a zero test. ROUNDS is
  // static while transmit is enabled, and the decrement is prepared a cycle
  // ahead because the round changes at most once in ten words.
  always_ff @(posedge clk) begin
    round_start      <= rounds - ROUNDS_W'(1);
    rounds_left_next <= rounds_left - ROUNDS_W'(1);
  end

  assign last_round = rounds_left == '0;
  assign slot_plus1 = {slot[PHY_SLOTS-2:0], slot[PHY_SLOTS-1]};
  assign slot_plus2 = {slot[PHY_SLOTS-3:0], slot[PHY_SLOTS-1:PHY_SLOTS-2]};

  always_ff @(posedge clk) begin
    if (!rst_n || !tx_enable) begin
      hole_next   <= 1'b1;
      slot        <= PHY_SLOTS'(1);
      rounds_left <= round_start;
      hole_count  <= '0;
      word_valid  <= 1'b0;
      word_hole   <= 2'b00;
      word_mfs    <= 1'b0;
    end else if (!carry) begin
      word_valid <= 1'b0;
      word_hole  <= 2'b00;
      word_mfs   <= 1'b0;
    end else if (hole_next) begin
      word_valid <= 1'b1;
      word_hole  <= 2'b01;
      word_mfs   <= hole_count == 8'd0;
      hole_count <= hole_count + 8'd1;
      hole_next  <= 1'b0;
      slot       <= slot_plus1;
    end else if (slot[PHY_SLOTS-1] && last_round) begin
      word_valid  <= 1'b1;
      word_hole   <= 2'b10;
      word_mfs    <= hole_count == 8'd0;
      hole_count  <= hole_count + 8'd1;
      slot        <= PHY_SLOTS'(1);
      rounds_left <= round_start;
    end else begin
      word_valid <= 1'b1;
      word_hole  <= 2'b00;
      word_mfs   <= 1'b0;
      if (slot[PHY_SLOTS-2] && last_round) begin
        hole_next   <= 1'b1;
        slot        <= PHY_SLOTS'(1);
        rounds_left <= round_start;
      end else begin
        slot <= slot_plus2;
        if (slot[PHY_SLOTS-2] || slot[PHY_SLOTS-1]) begin
          rounds_left <= rounds_left_next;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slots of the two halves
  // --------------------------------------------------------------------------
  // After a hole in half 0 the data in half 1 takes the pending slot.
  always_ff @(posedge clk) begin
    if (carry) begin
      word_slot0 <= slot;
      word_slot1 <= hole_next ? slot : slot_plus1;
    end
  end

endmodule
