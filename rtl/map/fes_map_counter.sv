// ============================================================================
// fes_map_counter.sv : 40-bit event counter with read snapshot
// ============================================================================

module fes_map_counter import fes_pkg::*; (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [NUM_LANES-1:0] events,
  input  logic                 snapshot_take,
  output logic [31:0]          count_low,
  output logic [7:0]           snapshot_high
);

  localparam int COUNT_W     = 40;
  localparam int LOW_W       = 8;
  localparam int HIGH_BYTES  = (COUNT_W - LOW_W) / 8;
  localparam int INCREMENT_W = $clog2(NUM_LANES + 1);

  // --------------------------------------------------------------------------
  // Event count
  // --------------------------------------------------------------------------
  logic [INCREMENT_W-1:0] increment_next;
  logic [INCREMENT_W-1:0] increment;

  always_comb begin
    increment_next = '0;
    for (int i = 0; i < NUM_LANES; i++) begin
      increment_next = increment_next + INCREMENT_W'(events[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment <= increment_next;
    end
  end

  // --------------------------------------------------------------------------
  // Counter
  // --------------------------------------------------------------------------
  logic                   count_clk;
  logic [COUNT_W-1:0]     count;
  logic [HIGH_BYTES-2:0]  ones;
  logic [HIGH_BYTES-1:0]  propagate;
  logic [LOW_W:0]         low_sum;
  logic                   carry;
  logic [COUNT_W-1:LOW_W] high_next;

  // The all-ones flags of the high bytes are one update old. They are exact
  // whenever the low byte carries, because after a carry the low byte needs
  // at least 31 more updates of 8 or fewer to carry again.
  assign propagate = {1'b0, ones};

  always_comb begin
    low_sum = {1'b0, count[LOW_W-1:0]} + (LOW_W + 1)'(increment);
    carry   = low_sum[LOW_W];
    for (int k = 0; k < HIGH_BYTES; k++) begin
      high_next[LOW_W + 8*k +: 8] = count[LOW_W + 8*k +: 8] + 8'(carry);
      carry = carry & propagate[k];
    end
  end

  fes_clkgate u_count_gate (
    .clk         (clk),
    .enable      ((increment != '0) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count <= '0;
      ones  <= '0;
    end else begin
      count <= {high_next, low_sum[LOW_W-1:0]};
      for (int k = 0; k < HIGH_BYTES - 1; k++) begin
        ones[k] <= &count[LOW_W + 8*k +: 8];
      end
    end
  end

  assign count_low = count[31:0];

  // --------------------------------------------------------------------------
  // Snapshot
  // --------------------------------------------------------------------------
  // Only the high byte is stored, because the low word of the snapshot is
  // returned by the same read that takes it.
  logic snapshot_clk;

  fes_clkgate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!rst_n) begin
      snapshot_high <= '0;
    end else begin
      snapshot_high <= count[COUNT_W-1:32];
    end
  end

endmodule
