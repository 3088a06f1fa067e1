--- a/flow/respin_top.tcl
+++ b/flow/respin_top.tcl
@@ -227,14 +227,6 @@
     set hit_low [gate NOR2x1 $point respin_hit_low_$lane A [dict get $nets res_hit]]
     set offered_low [gate NAND2x1 $point respin_offered_low_$lane A [dict get $nets res_valid] B $hit_low]
     set ready [dict get $nets res_ready]
-    foreach iterm [$ready getITerms] {
-        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
-            set buffered [[[$iterm getInst] findITerm A] getNet]
-            if {[llength [$buffered getBTerms]] == 0} {
-                set ready $buffered
-            }
-        }
-    }
     set ready_low [gate INVx2 $point respin_ready_low_$lane A $ready]
     set miss [gate NOR2x1 $point respin_miss_$lane A $offered_low B $ready_low]
     set tap [need SDFHx1 $point]
