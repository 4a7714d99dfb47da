// ============================================================================
// fes_phy_dsk_buffer.sv : deskew SRAM banks and their pin registers
// ============================================================================

module fes_phy_dsk_buffer
  import fes_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  output logic                    phase,
  input  logic [3:0]              write_valid,
  input  logic [3:0][7:0]         write_row,
  input  logic [3:0][BLOCK_W+1:0] write_word,
  input  logic                    fetch,
  input  logic [7:0]              read_row,
  output logic [3:0][BLOCK_W+1:0] read_word
);

  // --------------------------------------------------------------------------
  // Access phase
  // --------------------------------------------------------------------------
  // Phase 0 cycles write and phase 1 cycles read. Every instance leaves reset
  // in the same cycle, so all four agree on the phase.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic                sram_ce;
    logic                sram_we;
    logic [7:0]          sram_addr;
    logic [BLOCK_W+1:0]  sram_wdata;

    // The pins load the write set at the end of a read cycle and the read
    // row at the end of a write cycle.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sram_ce    <= 1'b0;
        sram_we    <= 1'b0;
        sram_addr  <= '0;
        sram_wdata <= '0;
      end else begin
        sram_ce    <= phase ? write_valid[bank] : fetch;
        sram_we    <= phase;
        sram_addr  <= phase ? write_row[bank] : read_row;
        sram_wdata <= write_word[bank];
      end
    end

    fes_sram_256x34 u_sram_lo (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata (sram_wdata[33:0]),
      .rdata (read_word[bank][33:0])
    );

    fes_sram_256x34 u_sram_hi (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata (sram_wdata[67:34]),
      .rdata (read_word[bank][67:34])
    );
  end

endmodule
