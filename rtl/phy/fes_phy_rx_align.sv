// ============================================================================
// fes_phy_rx_align.sv : receive port register and frame lock
// ============================================================================

module fes_phy_rx_align
  import fes_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [2*BLOCK_W-1:0]  phy_rx_data,
  input  logic [1:0]            phy_rx_valid,
  input  logic [ROUNDS_W-1:0]   cfg_rounds,
  output logic [2*BLOCK_W-1:0]  align_data,
  output logic [1:0]            align_data_valid,
  output logic [1:0]            align_block0,
  output logic [1:0]            align_block1,
  output logic                  align_locked,
  output logic                  align_lost
);

  localparam int PERIOD_W = 15;

  typedef enum logic [1:0] {
    HUNT    = 2'd0,
    CONFIRM = 2'd1,
    LOCKED  = 2'd2
  } lock_state_t;

  typedef struct packed {
    lock_state_t state;
    logic [1:0]  run;
    logic [2:0]  index;
    logic        bad0;
  } align_state_t;

  typedef struct packed {
    align_state_t next;
    logic         data;
    logic         block0;
    logic         block1;
    logic         load;
    logic         lost;
  } align_step_t;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  logic [2*BLOCK_W-1:0] rx_data;
  logic [1:0]           rx_valid;
  logic [ROUNDS_W-1:0]  rounds;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_data  <= '0;
      rx_valid <= '0;
    end else begin
      rx_data  <= phy_rx_data;
      rx_valid <= phy_rx_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Overhead period
  // --------------------------------------------------------------------------
  // The period register holds 20*R, the data blocks between two overhead
  // blocks. The rounds are static, so both registers load through reset too,
  // and a frame start in the first cycle after reset already sees the period.
  logic [PERIOD_W-1:0] period;

  always_ff @(posedge clk) begin
    rounds <= cfg_rounds;
    period <= PERIOD_W'({rounds, 4'b0000}) + PERIOD_W'({rounds, 2'b00});
  end

  // --------------------------------------------------------------------------
  // Block decode
  // --------------------------------------------------------------------------
  logic [1:0] ordered;
  logic [1:0] frame_start;
  logic [1:0] frame_other;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      ordered[half]     = rx_data[half*BLOCK_W +: 2] == SYNC_CONTROL
                       && rx_data[half*BLOCK_W+2 +: 8] == TYPE_ORDERED;
      frame_start[half] = ordered[half] && rx_data[half*BLOCK_W+36 +: 4] == OCODE_FRAME;
      frame_other[half] = ordered[half] && rx_data[half*BLOCK_W+36 +: 4] == OCODE_OTHER;
    end
  end

  // --------------------------------------------------------------------------
  // Lock step for one block
  // --------------------------------------------------------------------------
  // A block that fails an expected position and returns the state to HUNT is
  // not examined again as a candidate. Hunting resumes with the next block.
  // In frame lock, four bad overhead blocks in a row, or a bad block 0 in two
  // frames in a row, lose the lock. The second rule leaves a lock whose index
  // is rotated against the stream, which has two bad blocks in eight.
  function automatic align_step_t align_step(align_state_t current, logic valid,
                                             logic at_overhead, logic start, logic other);
    align_step_t result;
    logic        good;
    result        = '0;
    result.next   = current;
    good          = 1'b0;
    if (valid) begin
      if (current.state == HUNT) begin
        if (start) begin
          result.next.state = CONFIRM;
          result.next.run   = 2'd1;
          result.next.index = 3'd0;
          result.next.bad0  = 1'b0;
          result.load       = 1'b1;
        end
      end else if (at_overhead) begin
        result.load       = 1'b1;
        result.next.index = current.index + 3'd1;
        good              = (result.next.index == 3'd0) ? start : other;
        if (current.state == CONFIRM) begin
          if (!good) begin
            result.next.state = HUNT;
          end else if (current.run == 2'd3) begin
            result.next.state = LOCKED;
            result.next.run   = 2'd0;
          end else begin
            result.next.run = current.run + 2'd1;
          end
        end else begin
          if (result.next.index == 3'd0) begin
            result.next.bad0 = !good;
          end
          if (good) begin
            result.next.run = 2'd0;
          end else if (current.run == 2'd3 || (result.next.index == 3'd0 && current.bad0)) begin
            result.next.state = HUNT;
            result.lost       = 1'b1;
          end else begin
            result.next.run = current.run + 2'd1;
          end
          result.block0 = !result.lost && result.next.index == 3'd0;
          result.block1 = !result.lost && result.next.index == 3'd1;
        end
      end else begin
        result.data = current.state == LOCKED;
      end
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Two blocks per cycle in line order
  // --------------------------------------------------------------------------
  align_state_t        state;
  logic [PERIOD_W-1:0] remaining;
  logic                near;
  align_step_t         step0;
  align_step_t         step1;
  logic                at_overhead0;
  logic                at_overhead1;
  logic [PERIOD_W-1:0] remaining_next;

  // Near is set from the previous count while it is below 16 and not
  // reloaded, so the zero and one tests need only the low four bits. This is
  // exact because the count drops by at most two a cycle and reloads at 19 or
  // more, and it keeps a 15-bit compare out of the lock loop.
  assign at_overhead0 = near && remaining[3:0] == 4'd0;
  assign step0        = align_step(state, rx_valid[0], at_overhead0, frame_start[0], frame_other[0]);
  assign at_overhead1 = !step0.load && (rx_valid[0] ? near && remaining[3:0] == 4'd1 : at_overhead0);
  assign step1        = align_step(step0.next, rx_valid[1], at_overhead1, frame_start[1], frame_other[1]);

  always_comb begin
    if (step1.load) begin
      remaining_next = period;
    end else if (step0.load) begin
      remaining_next = period - PERIOD_W'(rx_valid[1]);
    end else begin
      remaining_next = remaining - PERIOD_W'(rx_valid[0]) - PERIOD_W'(rx_valid[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= '0;
      remaining <= '0;
      near      <= 1'b0;
    end else begin
      state     <= step1.next;
      remaining <= remaining_next;
      near      <= remaining[PERIOD_W-1:4] == '0 && !step0.load && !step1.load;
    end
  end

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_data       <= '0;
      align_data_valid <= '0;
      align_block0     <= '0;
      align_block1     <= '0;
      align_locked     <= 1'b0;
      align_lost       <= 1'b0;
    end else begin
      align_data       <= rx_data;
      align_data_valid <= {step1.data, step0.data};
      align_block0     <= {step1.block0, step0.block0};
      align_block1     <= {step1.block1, step0.block1};
      align_locked     <= step1.next.state == LOCKED;
      align_lost       <= step0.lost | step1.lost;
    end
  end

endmodule
