Trial: the top's ports stage also takes each result output's BUFx2 port buffer to a BUFx3
(run record Register map decode as a change to the routed top, Trial of the
result outputs' port buffers). Applies to the files of bad150f with patch -p1.

--- a/flow/cls_top.tcl
+++ b/flow/cls_top.tcl
@@ -14,6 +14,7 @@
 # with none, -8.9 ps and -3.2 ps. Each entry is the number of hold buffers
 # found and the number to leave.
 set ready_hold_buffers {res2_ready {2 1} res3_ready {0 1}}
+set result_output_buffers {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL}
 set final_source 10_ports
 
 # Four lanes in a row with 11.7 um channels and 8 um of rows below them, the
--- a/flow/ready_ports.tcl
+++ b/flow/ready_ports.tcl
@@ -92,7 +92,24 @@
     lappend touched [$pin getNet]
     puts "ports: $port now has $wanted hold buffers"
 }
-foreach net [legalize_changed $added] {
+# The result outputs' port buffers: each of the first master takes the second
+set resized {}
+if {[info exists result_output_buffers]} {
+    lassign $result_output_buffers from to
+    set master [[ord::get_db] findMaster $to]
+    foreach bterm [$block getBTerms] {
+        if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^res[0-9]+_} [$bterm getName]]} continue
+        foreach iterm [[$bterm getNet] getITerms] {
+            set inst [$iterm getInst]
+            if {[$iterm isOutputSignal] && [[$inst getMaster] getName] eq $from} {
+                $inst swapMaster $master
+                lappend resized [$inst getName]
+            }
+        }
+    }
+    puts "ports: [llength $resized] result output buffers from $from to $to"
+}
+foreach net [legalize_changed [concat $added $resized]] {
     lappend touched $net
 }
 reroute_nets [lsort -unique $touched] $results/ports_drc.rpt
