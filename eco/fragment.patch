Revision 1: a non-first fragment (flag bit 0) looks up the any-port class 0
in fields 2 and 3, forced on both class ID copies ahead of the hash.

--- a/rtl/cls_lane.sv
+++ b/rtl/cls_lane.sv
@@ -264,6 +264,36 @@
     assign key_read[field] = 32'(field_key_read);
   end
 
+  // Any-port class for non-first fragments
+  // Both class ID copies are forced after their registers, because the leaf
+  // select ahead of them is the lane's critical path.
+  localparam logic [CLASS_W-1:0] ANY_PORT_CLASS = '0;
+
+  logic fragment;
+  logic fragment_n;
+  logic [KEY_W-1:0] issue_key;
+  logic [KEY_W-1:0] issue_hash_key;
+
+  // Register the flag's complement again for the forcing gates. The layout
+  // takes a copy of this register beside each group of gates, because the
+  // edge 6 flag is a single small flop far from them.
+  always_ff @(posedge clk) begin
+    fragment_n <= !flags_stage[5][0];
+  end
+
+  assign fragment = !fragment_n;
+
+  always_comb begin
+    issue_key = lookup_key;
+    issue_hash_key = hash_key;
+    if (fragment) begin
+      for (int field = 2; field <= 3; field++) begin
+        issue_key[CLASS_W*field +: CLASS_W] = ANY_PORT_CLASS;
+        issue_hash_key[CLASS_W*field +: CLASS_W] = ANY_PORT_CLASS;
+      end
+    end
+  end
+
   // Hash, credits and issue, edge 7
   logic rob_free;
   logic [FLAGS_W-1:0] req_flags;
@@ -272,8 +302,8 @@
     .clk          (clk),
     .reset        (reset),
     .lookup_valid (valid_stage[6]),
-    .lookup_key   (lookup_key),
-    .hash_key     (hash_key),
+    .lookup_key   (issue_key),
+    .hash_key     (issue_hash_key),
     .lookup_len   (len_stage[6]),
     .lookup_flags (flags_stage[6]),
     .rob_free     (rob_free),
