// ============================================================================
// fes_tb_pkg.sv : block formats and functions of the system testbench
// ============================================================================

package fes_tb_pkg;

  import fes_pkg::*;

  typedef logic [BLOCK_W-1:0] block_t;

  // --------------------------------------------------------------------------
  // Tagged data blocks
  // --------------------------------------------------------------------------
  // Payload of a client block: marker, direction, PHY, client, sequence
  // number, multiframe and data index (receive) or answer cycle (transmit).
  localparam logic [7:0] MARK_CLIENT = 8'hC5;
  localparam logic [7:0] MARK_FILL   = 8'h3A;

  localparam int SEQ_W = 22;
  localparam int DMF_W = 22;

  typedef struct packed {
    logic [7:0]       marker;
    logic             transmit;
    logic [1:0]       phy;
    logic [4:0]       client;
    logic [SEQ_W-1:0] seq;
    logic [3:0]       mf;
    logic [DMF_W-1:0] index;
  } tag_t;

  function automatic block_t tag_block(tag_t tag);
    return {tag, SYNC_DATA};
  endfunction

  function automatic tag_t block_tag(block_t block);
    return tag_t'(block[BLOCK_W-1:2]);
  endfunction

  function automatic bit is_client_block(block_t block);
    tag_t tag = block_tag(block);
    return block[1:0] == SYNC_DATA && tag.marker == MARK_CLIENT;
  endfunction

  // --------------------------------------------------------------------------
  // Overhead blocks
  // --------------------------------------------------------------------------
  function automatic logic [15:0] crc16(logic [63:0] payload);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'h0;
    for (int b = 0; b < 64; b++) begin
      feedback = crc[15] ^ payload[b];
      crc = {crc[14:0], 1'b0} ^ (feedback ? CRC_POLY : 16'h0);
    end
    return crc;
  endfunction

  function automatic block_t overhead_block0(bit c, bit omf, bit cr, bit ca,
                                             logic [19:0] group, logic [7:0] phy,
                                             logic [7:0] entry_a, logic [7:0] entry_b);
    block_t block;
    block        = '0;
    block[1:0]   = SYNC_CONTROL;
    block[9:2]   = TYPE_ORDERED;
    block[10]    = c;
    block[11]    = omf;
    block[13]    = cr;
    block[14]    = ca;
    block[35:16] = group;
    block[39:36] = OCODE_FRAME;
    block[47:40] = phy;
    block[55:48] = entry_a;
    block[63:56] = entry_b;
    return block;
  endfunction

  function automatic block_t overhead_block(int index, logic [15:0] crc);
    block_t block;
    block        = '0;
    block[1:0]   = SYNC_CONTROL;
    block[9:2]   = TYPE_ORDERED;
    block[39:36] = OCODE_OTHER;
    if (index == 1)
      block[25:10] = crc;
    return block;
  endfunction

  function automatic logic [7:0] entry_byte(bit used, int client);
    return {used, 2'b00, 5'(client)};
  endfunction

endpackage
