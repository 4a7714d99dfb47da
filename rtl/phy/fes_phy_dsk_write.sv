// ============================================================================
// fes_phy_dsk_write.sv : deskew write staging and buffer status
// ============================================================================

module fes_phy_dsk_write
  import fes_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    phase,
  input  logic                    dsk_arm,
  output logic                    arm,
  input  logic [2*BLOCK_W-1:0]    stream_data,
  input  logic [1:0]              stream_valid,
  input  logic [1:0]              stream_mfs,
  input  logic                    stream_cbit,
  input  logic                    strobe,
  output logic [3:0]              write_valid,
  output logic [3:0][7:0]         write_row,
  output logic [3:0][BLOCK_W+1:0] write_word,
  output logic                    row_done,
  output logic                    dsk_writing,
  output logic                    dsk_cbit0,
  output logic                    dsk_cbit,
  output logic [DSK_FILL_W-1:0]   dsk_fill,
  output logic                    dsk_overflow
);

  localparam int WORD_W = BLOCK_W + 2;

  // --------------------------------------------------------------------------
  // Arm port register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm <= 1'b0;
    end else begin
      arm <= dsk_arm;
    end
  end

  // --------------------------------------------------------------------------
  // Address assignment
  // --------------------------------------------------------------------------
  logic              waiting;
  logic              active;
  logic [9:0]        write_pointer;
  logic              start0;
  logic              start1;
  logic              take0;
  logic              take1;
  logic [9:0]        address0;
  logic [9:0]        address1;
  logic [WORD_W-1:0] word0;
  logic [WORD_W-1:0] word1;

  assign start0 = waiting && stream_valid[0] && stream_mfs[0];
  assign start1 = waiting && stream_valid[1] && stream_mfs[1];
  assign take0  = !arm && (active ? stream_valid[0] : start0);
  assign take1  = !arm && (active ? stream_valid[1] : (start1 || (start0 && stream_valid[1])));

  assign address0 = active ? write_pointer : '0;
  assign address1 = address0 + 10'(take0);

  assign word0 = {stream_cbit && stream_mfs[0], stream_mfs[0], stream_data[0 +: BLOCK_W]};
  assign word1 = {stream_cbit && stream_mfs[1], stream_mfs[1], stream_data[BLOCK_W +: BLOCK_W]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting       <= 1'b0;
      active        <= 1'b0;
      write_pointer <= '0;
    end else if (arm) begin
      waiting       <= 1'b1;
      active        <= 1'b0;
      write_pointer <= '0;
    end else begin
      if (take0 || take1) begin
        waiting <= 1'b0;
        active  <= 1'b1;
      end
      write_pointer <= address1 + 10'(take1);
    end
  end

  // --------------------------------------------------------------------------
  // Bank placement
  // --------------------------------------------------------------------------
  logic [3:0]              place_valid;
  logic [3:0][7:0]         place_row;
  logic [3:0][WORD_W-1:0]  place_word;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (take0 && address0[1:0] == 2'(bank)) begin
        place_valid[bank] = 1'b1;
        place_row[bank]   = address0[9:2];
        place_word[bank]  = word0;
      end else begin
        place_valid[bank] = take1 && address1[1:0] == 2'(bank);
        place_row[bank]   = address1[9:2];
        place_word[bank]  = word1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Two-cycle write set
  // --------------------------------------------------------------------------
  // The held set is loaded every cycle but only the copy from a write cycle
  // is used, merged with the blocks of the following read cycle. At most four
  // consecutive addresses arrive in the two cycles, so no bank is taken twice.
  logic [3:0]              held_valid;
  logic [3:0][7:0]         held_row;
  logic [3:0][WORD_W-1:0]  held_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      held_row   <= '0;
      held_word  <= '0;
    end else begin
      held_valid <= place_valid;
      held_row   <= place_row;
      held_word  <= place_word;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      write_valid[bank] = phase && !arm && (held_valid[bank] || place_valid[bank]);
      write_row[bank]   = place_valid[bank] ? place_row[bank] : held_row[bank];
      write_word[bank]  = place_valid[bank] ? place_word[bank] : held_word[bank];
    end
  end

  assign row_done = write_valid[3];

  // --------------------------------------------------------------------------
  // Fill and overflow
  // --------------------------------------------------------------------------
  localparam int SUM_W = DSK_FILL_W + 2;

  logic [2:0]               write_count;
  logic [2:0]               written;
  logic signed [SUM_W-1:0]  fill_sum;
  logic [DSK_FILL_W-1:0]    fill_next;

  always_comb begin
    write_count = '0;
    for (int bank = 0; bank < 4; bank++) begin
      write_count = write_count + 3'(write_valid[bank]);
    end
  end

  // The count of a write set is registered and reaches the fill at the end
  // of its SRAM write cycle, which keeps the placement logic off the adder.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      written <= write_count;
    end
  end

  assign fill_sum = $signed({2'b00, dsk_fill}) + $signed(SUM_W'(written)) - $signed(SUM_W'({strobe, 1'b0}));

  always_comb begin
    if (fill_sum < 0) begin
      fill_next = '0;
    end else if (fill_sum > $signed(SUM_W'((1 << DSK_FILL_W) - 1))) begin
      fill_next = '1;
    end else begin
      fill_next = fill_sum[DSK_FILL_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsk_fill     <= '0;
      dsk_overflow <= 1'b0;
    end else if (arm) begin
      dsk_fill     <= '0;
      dsk_overflow <= 1'b0;
    end else begin
      dsk_fill     <= fill_next;
      dsk_overflow <= dsk_overflow || fill_sum > $signed(SUM_W'(DSK_OVERFLOW));
    end
  end

  // --------------------------------------------------------------------------
  // Writing and C bits
  // --------------------------------------------------------------------------
  // The first write set after an arm holds address 0 in bank 0, and every
  // multiframe start lands there too.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsk_writing <= 1'b0;
      dsk_cbit0   <= 1'b0;
      dsk_cbit    <= 1'b0;
    end else if (arm) begin
      dsk_writing <= 1'b0;
    end else begin
      if (|write_valid) begin
        dsk_writing <= 1'b1;
      end
      if (!dsk_writing && |write_valid) begin
        dsk_cbit0 <= write_word[0][WORD_W-1];
      end
      if (write_valid[0] && write_word[0][WORD_W-2]) begin
        dsk_cbit <= write_word[0][WORD_W-1];
      end
    end
  end

endmodule
