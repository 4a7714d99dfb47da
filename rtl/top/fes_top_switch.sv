// ============================================================================
// fes_top_switch.sv : calendar switch request and acknowledge
// ============================================================================

module fes_top_switch
  import fes_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                tx_enable,
  input  logic                tx_request,
  input  logic                tx_cancel,
  input  logic                rx_ready,
  input  logic [NUM_PHYS-1:0] oh_valid,
  input  logic [NUM_PHYS-1:0] oh_c,
  input  logic [NUM_PHYS-1:0] oh_cr,
  input  logic [NUM_PHYS-1:0] oh_ca,
  input  logic                rx_active,
  input  logic                boundary,
  input  logic                rx_boundary,
  input  logic                arm,
  output logic                word_calendar,
  output logic                tx_active,
  output logic [2:0]          tx_state,
  output logic                cr_sent,
  output logic                ca_sent,
  output logic                answered,
  output logic                tx_holdoff,
  output logic                far_cr_seen
);

  localparam logic [2:0] IDLE        = 3'd0;
  localparam logic [2:0] WAIT_CA_LOW = 3'd1;
  localparam logic [2:0] WAIT_CA     = 3'd2;
  localparam logic [2:0] CA_SEEN     = 3'd3;
  localparam logic [2:0] LATCHED     = 3'd4;

  logic [NUM_PHYS-1:0] far_cr;
  logic [NUM_PHYS-1:0] far_cr_current;
  logic                far_cr_high;
  logic                far_cr_low;
  logic                ca_low_all;
  logic                ca_high_all;
  logic                flip;

  function automatic logic three_of_four(logic [NUM_PHYS-1:0] votes);
    return (votes[0] && votes[1] && votes[2]) ||
           (votes[0] && votes[1] && votes[3]) ||
           (votes[0] && votes[2] && votes[3]) ||
           (votes[1] && votes[2] && votes[3]);
  endfunction

  // --------------------------------------------------------------------------
  // Far-end overhead
  // --------------------------------------------------------------------------
  // A request counts as seen only from frames sent on the receive calendar
  // in use. CR kept from a frame sent before a far-end flip that this end
  // has followed, while the frames after it fail their CRC, is therefore
  // not answered. CR low is judged on every PHY's CR, whatever its C.
  assign far_cr         = oh_valid & oh_cr;
  assign far_cr_current = far_cr & ~(oh_c ^ {NUM_PHYS{rx_active}});
  assign far_cr_high    = three_of_four(far_cr);
  assign far_cr_seen    = three_of_four(far_cr_current);
  assign far_cr_low     = &oh_valid && !far_cr_high;
  assign ca_low_all  = &(oh_valid & ~oh_ca);
  assign ca_high_all = &(oh_valid & oh_ca);

  // --------------------------------------------------------------------------
  // Transmit switch
  // --------------------------------------------------------------------------
  assign flip          = boundary && tx_state == LATCHED && tx_enable;
  assign word_calendar = tx_active ^ flip;
  assign cr_sent       = tx_state != IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_state  <= IDLE;
      tx_active <= 1'b0;
    end else begin
      tx_active <= word_calendar;

      if (!tx_enable || tx_cancel) begin
        tx_state <= IDLE;
      end else begin
        case (tx_state)
          IDLE: begin
            if (tx_request) begin
              tx_state <= WAIT_CA_LOW;
            end
          end

          WAIT_CA_LOW: begin
            if (ca_low_all) begin
              tx_state <= WAIT_CA;
            end
          end

          WAIT_CA: begin
            if (ca_high_all) begin
              tx_state <= CA_SEEN;
            end
          end

          CA_SEEN: begin
            if (boundary) begin
              tx_state <= LATCHED;
            end
          end

          LATCHED: begin
            if (boundary) begin
              tx_state <= IDLE;
            end
          end

          default: begin
            tx_state <= IDLE;
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Receive acknowledge
  // --------------------------------------------------------------------------
  // CR counts as low only with valid overhead on all four PHYs, so a lock
  // loss neither drops CA nor releases the answer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ca_sent <= 1'b0;
    end else if (rx_ready) begin
      ca_sent <= 1'b1;
    end else if (far_cr_low) begin
      ca_sent <= 1'b0;
    end
  end

  // A request right after a cancel or a reset could pass WAIT_CA_LOW on
  // overhead sent before the far end answered, and then take that old CA.
  // So a new request waits for two transmit multiframe boundaries.
  logic [1:0] holdoff_count;

  assign tx_holdoff = holdoff_count != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff_count <= 2'd2;
    end else if (tx_cancel || (!tx_enable && tx_state != IDLE)) begin
      holdoff_count <= 2'd2;
    end else if (boundary && tx_holdoff) begin
      holdoff_count <= holdoff_count - 2'd1;
    end
  end

  // The far end drops CR in the first frame of the new multiframe, which can be
  // written well before the reads reach that boundary. So answered holds until
  // the first receive boundary after CR has been seen low, and the vote there
  // still sees it.
  //
  // An arm keeps the answer only where the far end may still flip on a CA
  // that this end sent before the arm: while CA is sent, and after a core
  // reset, which loses what was sent. A request that was not answered stays
  // open across an arm, so RX_READY can answer it. Without CA at the arm, an
  // answer whose CR has been seen low is released, since its flip lies before
  // the multiframe that the arm reads first.
  //
  // After a core reset, the far end can flip on a CA sent before the reset
  // only at its next two multiframe boundaries. Every arm in that window holds
  // the answer until the second receive boundary after it, or the first one
  // after CR has been seen low. An answer given by RX_READY in the window
  // still waits for CR low.
  logic       cr_low_seen;
  logic       reset_window;
  logic       window_first_seen;
  logic       release_answer;

  assign release_answer = rx_boundary && (cr_low_seen || (reset_window && window_first_seen && !ca_sent));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cr_low_seen <= 1'b0;
    end else if (rx_ready || arm) begin
      cr_low_seen <= 1'b0;
    end else if (answered && far_cr_low) begin
      cr_low_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_window      <= 1'b1;
      window_first_seen <= 1'b0;
    end else if (arm) begin
      window_first_seen <= 1'b0;
    end else if (rx_boundary && reset_window) begin
      window_first_seen <= 1'b1;
      if (window_first_seen || cr_low_seen) begin
        reset_window <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answered <= 1'b0;
    end else if (rx_ready) begin
      answered <= 1'b1;
    end else if (arm) begin
      answered <= ca_sent || reset_window;
    end else if (release_answer) begin
      answered <= 1'b0;
    end
  end

endmodule
