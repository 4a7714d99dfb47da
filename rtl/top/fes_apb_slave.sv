// ============================================================================
// fes_apb_slave.sv : APB3 slave and request side of the crossing
// ============================================================================

module fes_apb_slave (
  input  logic        apb_clk,
  input  logic        rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        core_rst_n,
  output logic        req,
  output logic        req_write,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] resp_rdata,
  input  logic        resp_err
);

  typedef enum logic [1:0] {
    IDLE      = 2'd0,
    WAIT_FREE = 2'd1,
    WAIT_ACK  = 2'd2
  } state_t;

  state_t state;
  logic   core_ready;
  logic   ack_sync;
  logic   start;

  // --------------------------------------------------------------------------
  // Synchronizers from the core clock
  // --------------------------------------------------------------------------
  fes_sync #(
    .RESET_VALUE (1'b0)
  ) u_ready_sync (
    .clk   (apb_clk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  fes_sync #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (apb_clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // An access also starts from its access phase when its setup phase fell in
  // the cycles in which this slave was still held in reset by its synchronizer.
  // The cycle that completes an access is not taken as a new one.
  assign start = psel && (!penable || !pready);

  // --------------------------------------------------------------------------
  // Request capture
  // --------------------------------------------------------------------------
  always_ff @(posedge apb_clk) begin
    if (state == IDLE && start) begin
      req_write <= pwrite;
      req_addr  <= paddr[15:2];
      req_wdata <= pwdata;
    end
  end

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------
  // The response registers are loaded one cycle ahead, so a refused access
  // completes in its first access cycle.
  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      state   <= IDLE;
      req     <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;

      case (state)
        IDLE: begin
          if (start && !core_ready) begin
            pready  <= 1'b1;
            pslverr <= 1'b1;
          end else if (start && ack_sync) begin
            state <= WAIT_FREE;
          end else if (start) begin
            req   <= 1'b1;
            state <= WAIT_ACK;
          end
        end

        WAIT_FREE: begin
          if (!core_ready) begin
            pready  <= 1'b1;
            pslverr <= 1'b1;
            state   <= IDLE;
          end else if (!ack_sync) begin
            req   <= 1'b1;
            state <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (ack_sync) begin
            pready  <= 1'b1;
            pslverr <= resp_err;
            prdata  <= resp_rdata;
            req     <= 1'b0;
            state   <= IDLE;
          end else if (!core_ready) begin
            pready  <= 1'b1;
            pslverr <= 1'b1;
            req     <= 1'b0;
            state   <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
