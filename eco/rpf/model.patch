diff -ruN -x __pycache__ a/model/fes_model.py b/model/fes_model.py
--- a/model/fes_model.py
+++ b/model/fes_model.py
@@ -301,11 +301,13 @@
 
         phy_words = []
         for phy in range(NUM_PHYS):
+            status = self.extractors[phy].status
+            rpf = int(not (status.frame_lock and status.mf_lock))
             line = []
             for half in range(2):
                 if word.hole[half]:
                     inserter = self.inserters[phy]
-                    line.append(inserter.fill(word.mfs, cbit, self.tx_switch.cr, self.rx_switch.ca))
+                    line.append(inserter.fill(word.mfs, cbit, self.tx_switch.cr, self.rx_switch.ca, rpf))
                 else:
                     line.append(blocks[4 * half + phy])
             phy_words.append((3, line))
diff -ruN -x __pycache__ a/model/fes_overhead.py b/model/fes_overhead.py
--- a/model/fes_overhead.py
+++ b/model/fes_overhead.py
@@ -60,6 +60,7 @@
 class OverheadFields:
     c: int = 0
     omf: int = 0
+    rpf: int = 0
     cr: int = 0
     ca: int = 0
     group: int = 0
@@ -91,6 +92,7 @@
     block = ordered_block(OCODE_FRAME)
     block |= (fields.c & 1) << 10
     block |= (fields.omf & 1) << 11
+    block |= (fields.rpf & 1) << 12
     block |= (fields.cr & 1) << 13
     block |= (fields.ca & 1) << 14
     block |= (fields.group & 0xFFFFF) << 16
@@ -116,6 +118,7 @@
     return OverheadFields(
         c=bits(block, 10, 1),
         omf=bits(block, 11, 1),
+        rpf=bits(block, 12, 1),
         cr=bits(block, 13, 1),
         ca=bits(block, 14, 1),
         group=bits(block, 16, 20),
@@ -152,10 +155,15 @@
         self.c = 0
         self.cr = 0
         self.ca = 0
+        self.rpf = 0
         self.pending = []
 
-    def fill(self, mfs, cbit, cr, ca):
-        """Overhead block for the next hole."""
+    def fill(self, mfs, cbit, cr, ca, rpf=0):
+        """Overhead block for the next hole.
+
+        rpf is 1 while the PHY's own receive side is out of multiframe lock
+        (release 1.2). It is taken with CR and CA as block 0 is formed.
+        """
         if mfs:
             self.index = 0
             self.frame = 0
@@ -163,10 +171,12 @@
         if self.index == 0:
             self.cr = cr
             self.ca = ca
+            self.rpf = rpf
             slot = frame_slot(self.frame, 0)
             fields = OverheadFields(
                 c=self.c,
                 omf=omf_of(self.frame),
+                rpf=self.rpf,
                 cr=self.cr,
                 ca=self.ca,
                 group=self.group,
