diff -ruN a/rtl/phy/fes_phy.sv b/rtl/phy/fes_phy.sv
--- a/rtl/phy/fes_phy.sv
+++ b/rtl/phy/fes_phy.sv
@@ -190,6 +190,7 @@
   logic [4:0]           rx_cal_index;
   logic [7:0]           rx_cal_a;
   logic [7:0]           rx_cal_b;
+  logic                 oh_rx_rpf;
 
   fes_phy_rx_overhead u_rx_overhead (
     .clk              (clk),
@@ -211,6 +212,7 @@
     .oh_rx_c          (oh_rx_c),
     .oh_rx_cr         (oh_rx_cr),
     .oh_rx_ca         (oh_rx_ca),
+    .oh_rx_rpf        (oh_rx_rpf),
     .rx_phy_number    (rx_phy_number),
     .rx_group_number  (rx_group_number),
     .crc_error        (crc_error),
@@ -299,6 +301,7 @@
     .bus_tx       (bus_tx),
     .oh_tx_cr     (oh_tx_cr),
     .oh_tx_ca     (oh_tx_ca),
+    .rx_mf_locked (dsk_locked),
     .phy_number   (phy_number),
     .group_number (group_number),
     .tx_cal_a     (tx_cal_a),
@@ -347,6 +350,7 @@
     .oh_rx_c         (oh_rx_c),
     .oh_rx_cr        (oh_rx_cr),
     .oh_rx_ca        (oh_rx_ca),
+    .oh_rx_rpf       (oh_rx_rpf),
     .rx_phy_number   (rx_phy_number),
     .rx_group_number (rx_group_number),
     .crc_error       (crc_error),
diff -ruN a/rtl/phy/fes_phy_regs.sv b/rtl/phy/fes_phy_regs.sv
--- a/rtl/phy/fes_phy_regs.sv
+++ b/rtl/phy/fes_phy_regs.sv
@@ -27,6 +27,7 @@
   input  logic                      oh_rx_c,
   input  logic                      oh_rx_cr,
   input  logic                      oh_rx_ca,
+  input  logic                      oh_rx_rpf,
   input  logic [7:0]                rx_phy_number,
   input  logic [19:0]               rx_group_number,
   input  logic                      crc_error,
@@ -266,7 +267,7 @@
       ADDR_GROUP_NUMBER: read_value = {12'h0, group_number};
       ADDR_CRC_ERRORS:   read_value = crc_errors;
       ADDR_LOCK_LOSSES:  read_value = lock_losses;
-      ADDR_RX_OVERHEAD:  read_value = {16'h0, rx_phy_number, 5'h0, oh_rx_ca, oh_rx_cr, oh_rx_c};
+      ADDR_RX_OVERHEAD:  read_value = {16'h0, rx_phy_number, 4'h0, oh_rx_rpf, oh_rx_ca, oh_rx_cr, oh_rx_c};
       ADDR_RX_GROUP:     read_value = {12'h0, rx_group_number};
       default:           read_value = {24'h0, table_value};
     endcase
diff -ruN a/rtl/phy/fes_phy_rx_overhead.sv b/rtl/phy/fes_phy_rx_overhead.sv
--- a/rtl/phy/fes_phy_rx_overhead.sv
+++ b/rtl/phy/fes_phy_rx_overhead.sv
@@ -24,6 +24,7 @@
   output logic                  oh_rx_c,
   output logic                  oh_rx_cr,
   output logic                  oh_rx_ca,
+  output logic                  oh_rx_rpf,
   output logic [7:0]            rx_phy_number,
   output logic [19:0]           rx_group_number,
   output logic                  crc_error,
@@ -227,6 +228,16 @@
     end
   end
 
+  // Remote PHY fault of the last good frame (release 1.2), taken with C, CR
+  // and CA, on the free-running clock with a hold for the other cycles.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      oh_rx_rpf <= 1'b0;
+    end else if (take) begin
+      oh_rx_rpf <= rx_block0[12];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       oh_rx_valid <= 1'b0;
diff -ruN a/rtl/phy/fes_phy_tx_overhead.sv b/rtl/phy/fes_phy_tx_overhead.sv
--- a/rtl/phy/fes_phy_tx_overhead.sv
+++ b/rtl/phy/fes_phy_tx_overhead.sv
@@ -11,6 +11,7 @@
   input  logic [TX_BUS_W-1:0]       bus_tx,
   input  logic                      oh_tx_cr,
   input  logic                      oh_tx_ca,
+  input  logic                      rx_mf_locked,
   input  logic [7:0]                phy_number,
   input  logic [19:0]               group_number,
   input  logic [PHY_SLOTS-1:0][7:0] tx_cal_a,
@@ -80,6 +81,12 @@
   logic [BLOCK_W-1:0] block_next;
   logic [BLOCK_W-1:0] overhead_block;
   logic               overhead_clk;
+  logic               rpf;
+
+  // Remote PHY fault (release 1.2): 1 while this instance's own receive side
+  // is out of multiframe lock as block 0 is formed. It stays in the held
+  // block 0, so that the CRC of block 1 covers the bit that was sent.
+  assign rpf = !rx_mf_locked;
 
   always_comb begin
     entry_a = '0;
@@ -95,7 +102,7 @@
   always_comb begin
     case (index)
       3'd0:    block_next = {2'b00, entry_b, entry_a, phy_number, OCODE_FRAME, group_number,
-                             1'b0, ca, cr, 1'b0, frame[4], cbit, TYPE_ORDERED, SYNC_CONTROL};
+                             1'b0, ca, cr, rpf, frame[4], cbit, TYPE_ORDERED, SYNC_CONTROL};
       3'd1:    block_next = {26'h0, OCODE_OTHER, 10'h0, tx_crc, TYPE_ORDERED, SYNC_CONTROL};
       default: block_next = {26'h0, OCODE_OTHER, 26'h0, TYPE_ORDERED, SYNC_CONTROL};
     endcase
