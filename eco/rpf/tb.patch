diff -ruN a/tb/fes_phy_tb.sv b/tb/fes_phy_tb.sv
--- a/tb/fes_phy_tb.sv
+++ b/tb/fes_phy_tb.sv
@@ -22,6 +22,9 @@
   localparam int FILL_MAX       = 2047;
   localparam int TX_WATCH       = 8;
 
+  // CRC-16 of block 0 bit 12 alone, which a set RPF adds to the CRC
+  localparam logic [15:0] RPF_CRC_TERM = 16'hA203;
+
   localparam longint DONT_CARE = -1;
 
   // Status signals followed by the reference model
@@ -43,7 +46,8 @@
   localparam int S_LOCK_LOSSES = 15;
   localparam int S_CAL_A       = 16;
   localparam int S_CAL_B       = 36;
-  localparam int SIGNALS       = 56;
+  localparam int S_OH_RPF      = 56;
+  localparam int SIGNALS       = 57;
 
   // Lock states
   localparam int HUNT      = 0;
@@ -282,6 +286,7 @@
     logic [BLOCK_W-1:0] block;
     logic [15:0]        crc;
     logic [BLOCK_W-1:0] difference;
+    if (crc16(64'h1 << 10) !== RPF_CRC_TERM) fail("bench CRC-16 of block 0 bit 12 alone is not 0xA203");
     for (int i = 0; i < VECTORS; i++) begin
       if (crc16(crc_vectors[i][79:16]) !== crc_vectors[i][15:0]) begin
         fail($sformatf("bench CRC-16 disagrees with tests/cases/crc16.hex line %0d", i));
@@ -382,6 +387,7 @@
   int          line_budget;
   int          line_sent_frame;
   int          line_frames_sent;
+  bit [31:0]   line_rpf_frames;
 
   int          fault_bad_index;
   int          fault_bad_count;
@@ -389,6 +395,7 @@
   bit [31:0]   fault_crc_frames;
   bit [31:0]   fault_omf_frames;
   bit [31:0]   fault_ocode_frames;
+  bit [31:0]   fault_rpf_frames;
   bit          fault_slip;
   bit          fault_slip_now;
 
@@ -452,6 +459,7 @@
     end else if (line_index == 0) begin
       omf   = (line_frame >= 16) ^ fault_omf_frames[line_frame];
       block = frame_block(line_c, omf, line_cr, line_ca, line_group, line_phy, line_cal_a[line_frame], line_cal_b[line_frame]);
+      block[12] = line_rpf_frames[line_frame];
       fault_omf_frames[line_frame] = 1'b0;
       if (fault_ocode_frames[line_frame]) block[39:36] = OCODE_OTHER;
       fault_ocode_frames[line_frame] = 1'b0;
@@ -462,6 +470,10 @@
         else block[16 + flip] = ~block[16 + flip];
         fault_crc_frames[line_frame] = 1'b0;
       end
+
+      // RPF inverted after the CRC, so the frame fails its CRC
+      if (fault_rpf_frames[line_frame]) block[12] = ~block[12];
+      fault_rpf_frames[line_frame] = 1'b0;
     end else begin
       block = overhead_block(line_index, line_crc);
     end
@@ -601,6 +613,7 @@
     status(S_OH_CA, DONT_CARE, n);
     status(S_RX_PHY, DONT_CARE, n);
     status(S_RX_GROUP, DONT_CARE, n);
+    status(S_OH_RPF, DONT_CARE, n);
   endfunction
 
   function automatic void tables_free(int n);
@@ -680,6 +693,7 @@
         status(S_OH_C, block0[10], n);
         status(S_OH_CR, block0[13], n);
         status(S_OH_CA, block0[14], n);
+        status(S_OH_RPF, block0[12], n);
         status(S_RX_PHY, block0[47:40], n);
         status(S_RX_GROUP, block0[35:16], n);
       end else begin
@@ -819,6 +833,9 @@
   logic [7:0]  tx_cal_a [20];
   logic [7:0]  tx_cal_b [20];
   int          tx_frames_checked;
+  int          tx_rpf;
+  logic        tx_rpf_sent;
+  int          rpf_checked [2];
 
   function automatic void plan_transmit();
     logic [191:0] bits;
@@ -858,26 +875,46 @@
       cal_b  = tx_frame < 20 ? tx_cal_b[tx_frame] : 8'h00;
       block  = frame_block(tx_c, tx_frame >= 16, cr, ca, group_number, phy_number, cal_a, cal_b);
       tx_crc = crc16(block[65:2]);
+      block[12] = tx_rpf == 1;
     end else begin
-      block = overhead_block(tx_index, tx_crc);
+      block = overhead_block(tx_index, tx_rpf_sent ? tx_crc ^ RPF_CRC_TERM : tx_crc);
     end
     return block;
   endfunction
 
+  // RPF of a block 0 formed now: 1 out of multiframe lock and 0 in lock,
+  // either (2) where the lock changed within the status window
+  function automatic int rpf_expected(int n);
+    bit locked;
+    bit unlocked;
+    locked   = history_match(S_LOCKED, 1, n - STATUS_WINDOW, n);
+    unlocked = history_match(S_LOCKED, 0, n - STATUS_WINDOW, n);
+    if (locked && unlocked) return 2;
+    return unlocked ? 1 : 0;
+  endfunction
+
   logic [133:0] expect_phy_tx [RING];
+  int           expect_rpf    [RING][2];
 
   function automatic void model_transmit(int n);
     logic [133:0] word;
+    int           slot;
     word = bus_tx[133:0];
+    slot = (n + PHY_TX_LAT) % RING;
     tx_since_frame++;
     for (int h = 0; h < 2; h++) begin
+      expect_rpf[slot][h] = -1;
       if (bus_tx[TX_HOLE_LSB + h]) begin
         if (bus_tx[TX_MFS_BIT]) begin
           tx_index = 0;
           tx_frame = 0;
           tx_c     = bus_tx[TX_CBIT_BIT];
         end
-        if (tx_index == 0) tx_since_frame = 0;
+        if (tx_index == 0) begin
+          tx_since_frame      = 0;
+          tx_rpf              = rpf_expected(n);
+          expect_rpf[slot][h] = tx_rpf;
+        end
         word[h*66 +: 66] = transmit_overhead(oh_tx_cr, oh_tx_ca);
         tx_index++;
         if (tx_index == 8) begin
@@ -888,7 +925,7 @@
       end
     end
     if (bus_tx[TX_VALID_LSB] && first_tx_in_cycle < 0) first_tx_in_cycle = n;
-    expect_phy_tx[(n + PHY_TX_LAT) % RING] = word;
+    expect_phy_tx[slot] = word;
   endfunction
 
   // ==========================================================================
@@ -1032,11 +1069,12 @@
       'h004: if (!history_match(S_CRC_ERRORS, longint'(data), first, n)) fail($sformatf("CRC_ERRORS read %0d, model %0d", data, crc_errors));
       'h005: if (!history_match(S_LOCK_LOSSES, longint'(data), first, n)) fail($sformatf("LOCK_LOSSES read %0d, model %0d", data, lock_losses));
       'h006: begin
-        if (data[31:16] !== '0 || data[7:3] !== '0 ||
+        if (data[31:16] !== '0 || data[7:4] !== '0 ||
             !history_match(S_OH_C, data[0], first, n) || !history_match(S_OH_CR, data[1], first, n) ||
-            !history_match(S_OH_CA, data[2], first, n) || !history_match(S_RX_PHY, data[15:8], first, n)) begin
-          fail($sformatf("RX_OVERHEAD read 0x%08x, model C %0d CR %0d CA %0d PHY 0x%0x", data, history_now(S_OH_C),
-                         history_now(S_OH_CR), history_now(S_OH_CA), history_now(S_RX_PHY)));
+            !history_match(S_OH_CA, data[2], first, n) || !history_match(S_OH_RPF, data[3], first, n) ||
+            !history_match(S_RX_PHY, data[15:8], first, n)) begin
+          fail($sformatf("RX_OVERHEAD read 0x%08x, model C %0d CR %0d CA %0d RPF %0d PHY 0x%0x", data, history_now(S_OH_C),
+                         history_now(S_OH_CR), history_now(S_OH_CA), history_now(S_OH_RPF), history_now(S_RX_PHY)));
         end
       end
       'h007: if (data[31:20] !== '0 || !history_match(S_RX_GROUP, data[19:0], first, n)) fail($sformatf("RX_GROUP read 0x%08x, model 0x%0x", data, history_now(S_RX_GROUP)));
@@ -1165,15 +1203,34 @@
     int first;
     int deskew_first;
     logic [RX_BUS_W-1:0] mask;
+    logic [133:0]        expect_tx;
+    logic                sent;
     slot         = n % RING;
     first        = n - STATUS_WINDOW;
     deskew_first = n - DESKEW_WINDOW;
 
+    // RPF of each block 0, kept for the CRC of its block 1
+    expect_tx = expect_phy_tx[slot];
+    for (int h = 0; h < 2; h++) begin
+      if (expect_rpf[slot][h] < 0) continue;
+      sent = phy_tx_data[h*66 + 12];
+      if (expect_rpf[slot][h] != 2) begin
+        if (sent !== 1'(expect_rpf[slot][h])) begin
+          fail($sformatf("block 0 sent with RPF %b, expected %0d (receive side %s multiframe lock)", sent,
+                         expect_rpf[slot][h], expect_rpf[slot][h] == 1 ? "out of" : "in"));
+        end else begin
+          rpf_checked[expect_rpf[slot][h]]++;
+        end
+      end
+      expect_tx[h*66 + 12] = sent;
+      tx_rpf_sent          = sent;
+    end
+
     // transmit port
-    if ({phy_tx_valid, phy_tx_data} !== expect_phy_tx[slot]) begin
-      fail($sformatf("phy_tx valid %b, expected %b%s%s", phy_tx_valid, expect_phy_tx[slot][133:132],
-                     phy_tx_data[65:0] !== expect_phy_tx[slot][65:0] ? ", block 0 differs" : "",
-                     phy_tx_data[131:66] !== expect_phy_tx[slot][131:66] ? ", block 1 differs" : ""));
+    if ({phy_tx_valid, phy_tx_data} !== expect_tx) begin
+      fail($sformatf("phy_tx valid %b, expected %b%s%s", phy_tx_valid, expect_tx[133:132],
+                     phy_tx_data[65:0] !== expect_tx[65:0] ? ", block 0 differs" : "",
+                     phy_tx_data[131:66] !== expect_tx[131:66] ? ", block 1 differs" : ""));
     end
 
     // receive bus
@@ -1250,6 +1307,8 @@
     tx_frame       = 0;
     tx_c           = 1'b0;
     tx_crc         = 16'h0;
+    tx_rpf         = 1;
+    tx_rpf_sent    = 1'b0;
     tx_since_frame = -1000000;
     phy_number     = 8'h0;
     group_number   = 20'h0;
@@ -1259,6 +1318,7 @@
     end
     for (int i = 0; i < RING; i++) begin
       expect_phy_tx[i] = '0;
+      expect_rpf[i]    = '{-1, -1};
       expect_bus_rx[i] = '0;
       expect_free[i]   = 1'b0;
       expect_ft_rx[i]  = '0;
@@ -1511,12 +1571,14 @@
     line_crc         = 16'h0;
     line_sent_frame  = -1;
     line_frames_sent = 0;
+    line_rpf_frames  = '0;
     fault_bad_index  = -1;
     fault_bad_count  = 0;
     fault_bad_active = 1'b0;
     fault_crc_frames   = '0;
     fault_omf_frames   = '0;
     fault_ocode_frames = '0;
+    fault_rpf_frames   = '0;
     fault_slip         = 1'b0;
     fault_slip_now     = 1'b0;
     line_new_calendar();
@@ -1985,6 +2047,140 @@
     read_status();
   endtask
 
+  // At least `least` block 0s checked with RPF `value` since the count was `start`
+  function automatic void rpf_count(string phase, bit value, int start, int least);
+    if (rpf_checked[value] - start < least) begin
+      fail($sformatf("%0d block 0s checked with RPF %0d %s, expected at least %0d", rpf_checked[value] - start, value,
+                     phase, least));
+    end
+  endfunction
+
+  task automatic read_rpf(bit value);
+    if (history_now(S_OH_RPF) != longint'(value)) begin
+      fail($sformatf("bench: received RPF %0d in the model, expected %0d", history_now(S_OH_RPF), value));
+    end
+    read('h006);
+  endtask
+
+  // Sent RPF from reset through lock, loss of frame lock, loss of the
+  // multiframe lock alone, relock and a reset in mid-traffic.
+  task automatic test_rpf_sent();
+    int ones;
+    int zeros;
+    line_start(1, 6, 0);
+    line_vary = 1'b1;
+
+    // no stream after reset, then frame lock ahead of multiframe lock
+    line_on = 1'b0;
+    run(1200);
+    rpf_count("with no stream after reset", 1'b1, 0, 8);
+    line_on = 1'b1;
+    wait_for("frame lock", 4000);
+    ones = rpf_checked[1];
+    wait_for("locked", 20000);
+    rpf_count("in frame lock before the first multiframe lock", 1'b1, ones, 3);
+    zeros = rpf_checked[0];
+    run(1000);
+    rpf_count("in multiframe lock", 1'b0, zeros, 6);
+    read_status();
+
+    // loss of frame lock, and RPF 1 until the multiframe lock is found again
+    wait_line_frame(18, 20000);
+    fault_bad_index = 2;
+    fault_bad_count = 4;
+    wait_for("unlocked", 4000);
+    ones = rpf_checked[1];
+    wait_for("locked", 20000);
+    rpf_count("after the loss of frame lock", 1'b1, ones, 3);
+    zeros = rpf_checked[0];
+    run(1000);
+    rpf_count("after the relock", 1'b0, zeros, 6);
+
+    // two OMF errors lose the multiframe lock alone
+    wait_line_frame(1, 20000);
+    fault_omf_frames = 32'h0000_C000;
+    wait_line_frame(16, 20000);
+    if (mf_locked || lock_state != LOCKED) fail("bench: the multiframe lock alone was not lost");
+    ones = rpf_checked[1];
+    wait_for("locked", 20000);
+    rpf_count("after the loss of multiframe lock alone", 1'b1, ones, 6);
+    if (lock_losses != 1) fail($sformatf("%0d frame lock losses in the model, expected 1", lock_losses));
+    zeros = rpf_checked[0];
+    run(1000);
+    rpf_count("after the multiframe relock", 1'b0, zeros, 6);
+    read_status();
+
+    // an instance reset in mid-traffic, then RPF 1 until the relock
+    wait_line_frame(18, 20000);
+    apply_reset(RESET_CYCLES);
+    ones = rpf_checked[1];
+    wait_for("locked", 20000);
+    rpf_count("after the instance reset", 1'b1, ones, 3);
+    zeros = rpf_checked[0];
+    run(1000);
+    rpf_count("after the relock from reset", 1'b0, zeros, 6);
+  endtask
+
+  // Received RPF: taken from frames with a good CRC, kept through CRC errors
+  // and loss of lock, and cleared by a reset in mid-traffic.
+  task automatic test_rpf_received();
+    line_start(1, 6, 0);
+    line_vary       = 1'b1;
+    line_rpf_frames = '1;
+    wait_for("locked", 20000);
+    wait_line_frame(2, 20000);
+    read_rpf(1'b1);
+
+    // RPF 0 from frame 8, then frames 12 to 19 fail their CRC with RPF 1
+    line_rpf_frames = 32'h0000_00FF;
+    wait_line_frame(10, 20000);
+    read_rpf(1'b0);
+    fault_rpf_frames = 32'h000F_F000;
+    wait_line_frame(14, 20000);
+    read_rpf(1'b0);
+    wait_line_frame(19, 20000);
+    read_rpf(1'b0);
+    read('h004);
+
+    // RPF 1 again, then frames 28 to 31 fail their CRC with RPF 0
+    line_rpf_frames = '1;
+    wait_line_frame(24, 20000);
+    read_rpf(1'b1);
+    fault_rpf_frames = 32'hF000_0000;
+    wait_line_frame(30, 20000);
+    read_rpf(1'b1);
+    wait_line_frame(0, 20000);
+    read_rpf(1'b1);
+    read_status();
+
+    // kept through the loss of lock with the stream gone
+    wait_line_frame(4, 20000);
+    fault_bad_index = 2;
+    fault_bad_count = 4;
+    wait_for("unlocked", 4000);
+    line_on = 1'b0;
+    run(400);
+    read('h000);
+    read_rpf(1'b1);
+
+    // relock on frames with RPF 0
+    line_rpf_frames = '0;
+    line_on = 1'b1;
+    wait_for("locked", 20000);
+    wait_line_frame(4, 20000);
+    read_rpf(1'b0);
+
+    // an instance reset in mid-traffic clears it
+    line_rpf_frames = '1;
+    wait_line_frame(8, 20000);
+    read_rpf(1'b1);
+    apply_reset(RESET_CYCLES);
+    read_rpf(1'b0);
+    wait_for("locked", 20000);
+    wait_line_frame(4, 20000);
+    read_rpf(1'b1);
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -2003,8 +2199,8 @@
       crc_vectors[i]      = '1;
       overhead_vectors[i] = '1;
     end
-    $readmemh("tests/cases/crc16.hex", crc_vectors);
-    $readmemh("tests/cases/overhead.hex", overhead_vectors);
+    $readmemh("build/eco/rpf/tests/cases/crc16.hex", crc_vectors);
+    $readmemh("build/eco/rpf/tests/cases/overhead.hex", overhead_vectors);
     if (&crc_vectors[VECTORS-1] || &overhead_vectors[VECTORS-1]) fail("model vectors in tests/cases could not be read");
     check_vectors();
 
@@ -2026,6 +2222,7 @@
     first_tx_in_cycle  = -1;
     first_tx_out_cycle = -1;
     tx_frames_checked = 0;
+    rpf_checked     = '{0, 0};
     ft_enable_next  = ft_setting != 0;
     rounds_next     = 1;
     for (int id = 0; id < SIGNALS; id++) history_clear(id, 0, 0);
@@ -2085,6 +2282,8 @@
         "overflow":     test_overflow();
         "transmit":     test_transmit();
         "registers":    test_registers();
+        "rpf_sent":     test_rpf_sent();
+        "rpf_received": test_rpf_received();
         default:        fail($sformatf("unknown test %s", test_name));
       endcase
     end
diff -ruN a/tb/fes_tb.sv b/tb/fes_tb.sv
--- a/tb/fes_tb.sv
+++ b/tb/fes_tb.sv
@@ -734,6 +734,9 @@
   longint      tx_mf_count;
   longint      tx_words;
   block_t      tx_b0 [NUM_PHYS];
+  int          tx_rpf_rule  [NUM_PHYS];
+  int          tx_rpf_count [NUM_PHYS][2];
+  int          tx_rpf_mark  [NUM_PHYS][2];
   int          exp_cr;
   int          exp_ca;
   bit          obs_cr;
@@ -844,8 +847,12 @@
           entry_a = byte_allowed(0, slot, block[55:48]) ? block[55:48] : tx_byte_now[0][slot];
           entry_b = byte_allowed(1, slot, block[63:56]) ? block[63:56] : tx_byte_now[1][slot];
         end
+        if (tx_rpf_rule[k] != 2 && block[12] != tx_rpf_rule[k][0])
+          error($sformatf("PHY %0d frame %0d sends RPF %0d, expected %0d", k, tx_frame, block[12], tx_rpf_rule[k]));
+        tx_rpf_count[k][block[12]]++;
         expected = overhead_block0(tx_c, tx_frame >= 16, block[13], block[14],
                                    group_number[k], phy_number[k], entry_a, entry_b);
+        expected[12] = block[12];
         tx_b0[k] = block;
       end else begin
         expected = overhead_block(tx_oh, crc16(tx_b0[k][65:2]));
@@ -1529,9 +1536,13 @@
       idle_head[c]    = 0;
       idle_size[c]    = 0;
     end
+    // With no stream since the reset no receive side can be in lock, so
+    // every block 0 carries RPF 1. Otherwise either value is taken unless a
+    // test says which.
     for (int k = 0; k < NUM_PHYS; k++) begin
       phy_number[k]   = 8'h00;
       group_number[k] = 20'h0;
+      tx_rpf_rule[k]  = fe_run ? 2 : 1;
     end
     for (int s = 0; s < 64; s++) begin
       grant_mask[s]    = 8'h00;
@@ -1672,6 +1683,7 @@
         ring_word[k][s] = '0;
       for (int s = 0; s < ARRIVAL; s++)
         fe_arrival[k][s] = 0;
+      tx_rpf_count[k] = '{0, 0};
     end
     for (int s = 0; s < RING; s++) begin
       ring_index[s][0] = -1;
@@ -1760,6 +1772,7 @@
       phy_pause[k] = 0;
     end
     fe_run = 1'b1;
+    tx_rpf_rule = '{2, 2, 2, 2};
     if (debug)
       note($sformatf("far end delays %0d %0d %0d %0d", phy_delay(0), phy_delay(1), phy_delay(2), phy_delay(3)));
   endtask
@@ -1793,12 +1806,14 @@
     logic [79:0] word;
 
     mismatches = 0;
-    $readmemh("tests/cases/crc16.hex", crc_vectors);
+    if (crc16(64'h1 << 10) != 16'hA203)
+      mismatches++;
+    $readmemh("build/eco/rpf/tests/cases/crc16.hex", crc_vectors);
     for (int n = 0; n < vector_count; n++)
       if (crc16(crc_vectors[n][79:16]) != crc_vectors[n][15:0])
         mismatches++;
 
-    $readmemh("tests/cases/overhead.hex", overhead_vectors);
+    $readmemh("build/eco/rpf/tests/cases/overhead.hex", overhead_vectors);
     for (int n = 0; n < vector_count; n++) begin
       fields   = overhead_vectors[n][591:528];
       expected = overhead_block0(fields[0], fields[1], fields[2], fields[3], fields[23:4], fields[31:24],
@@ -1818,7 +1833,7 @@
     end
 
     // Transmit schedule at the full pace, R = 1 then R = 2
-    $readmemh("tests/cases/sequencer.hex", sequencer_vectors);
+    $readmemh("build/eco/rpf/tests/cases/sequencer.hex", sequencer_vectors);
     for (int n = 0; n < 12000; n++) begin
       int r     = n < 6000 ? 1 : 2;
       int w     = n < 6000 ? n : n - 6000;
@@ -2242,6 +2257,7 @@
         set_control(1'b1, 1'b1);
       end
     end
+    tx_rpf_rule = '{0, 0, 0, 0};
     $display("receive stream started at cycle %0d in frame %0d of 64-round frames", stream_start, START_FRAME);
     $display("all four PHYs locked by cycle %0d (%0d after the start)", locked_at, locked_at - stream_start);
     $display("deskew armed by cycle %0d (%0d), reading by cycle %0d (%0d)", armed_at,
@@ -3417,6 +3433,63 @@
   endtask
 
   // ==========================================================================
+  // Test: remote PHY fault with one receive stream held out of lock
+  // ==========================================================================
+  localparam int RPF_HELD = 2;
+
+  // Every PHY with a rule sent at least `least` block 0s under it since the mark
+  task automatic rpf_sent_since_mark(input string phase, input int least);
+    int value;
+    for (int k = 0; k < NUM_PHYS; k++) begin
+      value = tx_rpf_rule[k];
+      if (value != 2 && tx_rpf_count[k][value] - tx_rpf_mark[k][value] < least)
+        error($sformatf("PHY %0d sent %0d block 0s with RPF %0d %s, expected at least %0d", k,
+                        tx_rpf_count[k][value] - tx_rpf_mark[k][value], value, phase, least));
+    end
+    tx_rpf_mark = tx_rpf_count;
+  endtask
+
+  task automatic test_rpf_hold();
+    set_rounds(1);
+    set_pace(1, 1);
+    plan_calendar(0, 0, 50, NUM_CLIENTS - 1);
+    program_calendar(0, 0);
+    enable_clients(NUM_CLIENTS - 1);
+    set_numbers();
+
+    // transmit with no stream: RPF 1 on every PHY
+    set_control(1'b1, 1'b0);
+    tx_rpf_mark = tx_rpf_count;
+    wait_cycles(20 * frame_cycles());
+    rpf_sent_since_mark("with no receive stream", 15);
+
+    // PHY 2 gets idles in place of its stream, and the other three lock
+    phy_garbage[RPF_HELD] = 1 << 30;
+    far_end_start(1, START_FRAME, 0, 0, 0, 0);
+    for (int k = 0; k < NUM_PHYS; k++)
+      if (k != RPF_HELD)
+        wait_status(phy_address(k, P_STATUS), 32'h3, 32'h3, 40 * frame_cycles());
+    reg_expect(phy_address(RPF_HELD, P_STATUS), 32'h0, 32'h3);
+    reg_expect(A_DESKEW_STATUS, 32'hB0, 32'hF0);
+    tx_rpf_rule = '{0, 0, 0, 0};
+    tx_rpf_rule[RPF_HELD] = 1;
+    tx_rpf_mark = tx_rpf_count;
+    wait_cycles(30 * frame_cycles());
+    rpf_sent_since_mark("with PHY 2 held out of lock", 25);
+    reg_expect(phy_address(RPF_HELD, P_STATUS), 32'h0, 32'h3);
+
+    // PHY 2's stream back: it locks and sends RPF 0 like the others
+    phy_garbage[RPF_HELD] = 0;
+    tx_rpf_rule[RPF_HELD] = 2;
+    wait_status(phy_address(RPF_HELD, P_STATUS), 32'h3, 32'h3, 40 * frame_cycles());
+    reg_expect(A_DESKEW_STATUS, 32'hF0, 32'hF0);
+    tx_rpf_rule[RPF_HELD] = 0;
+    tx_rpf_mark = tx_rpf_count;
+    wait_cycles(20 * frame_cycles());
+    rpf_sent_since_mark("after PHY 2 locked", 15);
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
   longint cycle_limit;
@@ -3452,8 +3525,13 @@
       "m4_reset_lock": test_m4_reset_lock();
       "fabric":    test_fabric();
       "resets":    test_resets();
+      "rpf_hold":  test_rpf_hold();
       default:     error($sformatf("unknown test %s", test_name));
     endcase
+    // +rpf_hold appends the held-PHY test to another one, so that it needs
+    // no run of its own
+    if ($test$plusargs("rpf_hold") && test_name != "rpf_hold")
+      test_rpf_hold();
     wait_cycles(200);
     $display("%s: %0d transmit words, %0d client blocks received, %0d cycles", test_name, tx_words,
              rx_delivered, cycle);
