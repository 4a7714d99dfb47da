// ============================================================================
// fes_pkg.sv : shared sizes, formats and addresses of the shim
// ============================================================================

package fes_pkg;

  // --------------------------------------------------------------------------
  // Sizing
  // --------------------------------------------------------------------------
  localparam int NUM_CLIENTS = 16;
  localparam int CLIENT_W    = $clog2(NUM_CLIENTS);
  localparam int NUM_PHYS    = 4;
  localparam int NUM_LANES   = 8;
  localparam int NUM_SLOTS   = 80;
  localparam int PHY_SLOTS   = 20;

  // --------------------------------------------------------------------------
  // 66-bit blocks
  // --------------------------------------------------------------------------
  localparam int BLOCK_W = 66;

  localparam logic [1:0] SYNC_DATA    = 2'b01;
  localparam logic [1:0] SYNC_CONTROL = 2'b10;

  localparam logic [7:0] TYPE_IDLE     = 8'h1E;
  localparam logic [7:0] TYPE_ORDERED  = 8'h4B;
  localparam logic [3:0] OCODE_FRAME   = 4'h5;
  localparam logic [3:0] OCODE_OTHER   = 4'h6;

  localparam logic [BLOCK_W-1:0] IDLE_BLOCK = {56'h0, TYPE_IDLE, SYNC_CONTROL};

  // --------------------------------------------------------------------------
  // Frame structure
  // --------------------------------------------------------------------------
  localparam int OH_PER_FRAME      = 8;
  localparam int FRAMES_PER_MF     = 32;
  localparam int ROUNDS_W          = 10;
  localparam int ROUNDS_DEFAULT    = 1023;
  localparam logic [15:0] CRC_POLY = 16'h8005;

  // --------------------------------------------------------------------------
  // Bus words between the instances and the mapper
  // --------------------------------------------------------------------------
  // Receive word: {cbit, mfs, valid[1:0], data[131:0]}
  localparam int RX_BUS_W     = 136;
  localparam int RX_DATA_LSB  = 0;
  localparam int RX_VALID_LSB = 132;
  localparam int RX_MFS_BIT   = 134;
  localparam int RX_CBIT_BIT  = 135;

  // Transmit word: {cbit, mfs, hole[1:0], valid[1:0], data[131:0]}
  localparam int TX_BUS_W     = 138;
  localparam int TX_DATA_LSB  = 0;
  localparam int TX_VALID_LSB = 132;
  localparam int TX_HOLE_LSB  = 134;
  localparam int TX_MFS_BIT   = 136;
  localparam int TX_CBIT_BIT  = 137;

  // --------------------------------------------------------------------------
  // Fixed latencies in core cycles, port to port
  // --------------------------------------------------------------------------
  localparam int PHY_RD_LAT      = 3;
  localparam int PHY_TX_LAT      = 3;
  localparam int MAP_RX_LAT      = 3;
  localparam int MAP_REQ_LAT     = 2;
  localparam int MAP_TX_LAT      = 8;
  localparam int TX_ANSWER_CYCLES = 4;

  // --------------------------------------------------------------------------
  // Deskew buffer
  // --------------------------------------------------------------------------
  localparam int DSK_BLOCKS   = 1024;
  localparam int DSK_FILL_W   = 11;
  localparam int DSK_MARGIN   = 64;
  localparam int DSK_OVERFLOW = 1008;

  // --------------------------------------------------------------------------
  // Scan chains per level
  // --------------------------------------------------------------------------
  localparam int PHY_SCAN_CHAINS     = 4;
  localparam int MAP_SCAN_CHAINS     = 6;
  localparam int TOP_CLK_SCAN_CHAINS = 3;
  localparam int TOP_APB_SCAN_CHAINS = 1;
  localparam int TOP_SCAN_CHAINS     = TOP_CLK_SCAN_CHAINS + TOP_APB_SCAN_CHAINS;
  localparam int SCAN_CHAINS         = NUM_PHYS * PHY_SCAN_CHAINS + MAP_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // --------------------------------------------------------------------------
  // Core register bus
  // --------------------------------------------------------------------------
  localparam int REG_ADDR_W = 10;
  localparam int REG_ACK_MAX = 8;

  // --------------------------------------------------------------------------
  // Transmit pacing default
  // --------------------------------------------------------------------------
  localparam int PACE_W           = 20;
  localparam int PACE_NUM_DEFAULT = 409575;
  localparam int PACE_DEN_DEFAULT = 557056;

endpackage
