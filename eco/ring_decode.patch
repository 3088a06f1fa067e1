diff --git a/rtl/cls_ring_stop.sv b/rtl/cls_ring_stop.sv
index 33dff93..cf92639 100644
--- a/rtl/cls_ring_stop.sv
+++ b/rtl/cls_ring_stop.sv
@@ -3,7 +3,8 @@
 module cls_ring_stop
   import cls_pkg::*;
 #(
-  parameter logic [7:0] STOP_ID = 8'h01
+  parameter logic [7:0] STOP_ID = 8'h01,
+  parameter int FANOUT = SEARCH_FANOUT
 ) (
   input  logic ring_clk,
   input  logic rst_n,
@@ -70,6 +71,10 @@ module cls_ring_stop
   logic from_bridge;
   logic address_bad;
   logic opcode_bad;
+  logic [13:0] offset;
+  logic key_bad;
+  logic node_bad;
+  logic register_bad;
 
   cls_sync u_init_sync (
     .clk(ring_clk),
@@ -134,8 +139,28 @@ module cls_ring_stop
     end
   end
 
-  // Check the register address and the opcode
-  assign address_bad = (address[27:14] != 14'd0) || (address[31:28] > 4'd4);
+  // Check the address and the opcode against the whole register map
+  // Every cause of BAD_ADDRESS is found here, ahead of the NOT_READY check,
+  // since the nodes that own the registers cannot answer while the core is
+  // in reset or initializing. The nodes keep their own checks.
+  assign offset = address[13:0];
+  assign key_bad = offset[7:6] != 2'd0 || 32'(offset[2:0]) >= FANOUT - 1
+                   || (offset[8] ? 32'(offset[5:3]) >= FANOUT : offset[5:3] != 3'd0);
+  assign node_bad = 32'(offset[8:6]) >= FANOUT || 32'(offset[5:3]) >= FANOUT || offset[2];
+
+  always_comb begin
+    case (address[31:28])
+      4'd0: register_bad = !((offset == 14'd0 && opcode == 4'd1)
+                             || (offset == 14'd1 && (opcode == 4'd1 || opcode == 4'd3)));
+      4'd1: register_bad = opcode == 4'd3 || key_bad;
+      4'd2: register_bad = opcode == 4'd3 || node_bad;
+      4'd3: register_bad = opcode == 4'd3 || offset[13];
+      4'd4: register_bad = opcode == 4'd2 || offset[13:12] != 2'd0;
+      default: register_bad = 1'b1;
+    endcase
+  end
+
+  assign address_bad = (address[27:14] != 14'd0) || register_bad;
   assign opcode_bad = !(opcode == 4'd1 || opcode == 4'd2 || opcode == 4'd3);
 
   // Hand a good request to the bridge
