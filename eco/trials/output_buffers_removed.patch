Trial: the top's ports stage also takes the port buffer off every result output
(run record Register map decode as a change to the routed top, Trial of the
result outputs' port buffers). Applies to the files of bad150f with patch -p1.
As run: it was made from output_buffers.patch, and the masters of the
setting, the list lane_nets and the first comment are left unused or stale.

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
@@ -92,7 +92,34 @@
     lappend touched [$pin getNet]
     puts "ports: $port now has $wanted hold buffers"
 }
-foreach net [legalize_changed $added] {
+# The result outputs' port buffers: each of the given master takes the next
+set resized {}
+set removed_outputs {}
+if {[info exists result_output_buffers]} {
+    lassign $result_output_buffers from to
+    set master [[ord::get_db] findMaster $to]
+    foreach bterm [$block getBTerms] {
+        if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^res[0-9]+_} [$bterm getName]]} continue
+        foreach iterm [[$bterm getNet] getITerms] {
+            set inst [$iterm getInst]
+            if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
+                lappend removed_outputs [$inst getName]
+            }
+        }
+    }
+    set lane_nets {}
+    foreach name $removed_outputs {
+        lappend lane_nets [[[$block findInst $name] findITerm A] getNet]
+    }
+    remove_buffers {*}$removed_outputs
+    foreach bterm [$block getBTerms] {
+        if {[$bterm getIoType] eq "OUTPUT" && [regexp {^res[0-9]+_} [$bterm getName]]} {
+            lappend touched [$bterm getNet]
+        }
+    }
+    puts "ports: [llength $removed_outputs] result output buffers removed"
+}
+foreach net [legalize_changed [concat $added $resized]] {
     lappend touched $net
 }
 reroute_nets [lsort -unique $touched] $results/ports_drc.rpt
