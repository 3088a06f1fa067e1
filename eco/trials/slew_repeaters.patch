diff --git a/flow/cls_top.tcl b/flow/cls_top.tcl
index 7d92487..1834003 100644
--- a/flow/cls_top.tcl
+++ b/flow/cls_top.tcl
@@ -168,6 +168,12 @@ set hold_trim_guard 3
 set sizing_setup_margin 10
 set sizing_load_limit 8
 
+# Loads that the extraction reads over 288 ps, a tenth inside sign-off's
+# 320 ps slew limit, get a repeater
+set slew_repair_limit 288
+set slew_repair_buffer BUFx6f_ASAP7_75t_L
+set slew_repair_load_floor 10
+
 proc snap {value step} {
     return [expr {round($value / $step) * $step}]
 }
diff --git a/flow/eco.tcl b/flow/eco.tcl
index 20c1e94..fe4e764 100644
--- a/flow/eco.tcl
+++ b/flow/eco.tcl
@@ -43,6 +43,18 @@ if {$violations} {
             extract_routed_wires $results/10_eco.spef
         }
     }
+
+    # Repeaters in front of the loads that the extraction reads over the
+    # level's slew limit, in two rounds at most
+    if {[info exists slew_repair_limit]} {
+        for {set round 1} {$round <= 2} {incr round} {
+            set added [buffer_slow_loads $slew_repair_limit $slew_repair_buffer $slew_repair_load_floor]
+            if {![llength $added]} break
+            global_route -start_incremental
+            reroute_nets [legalize_changed $added] $results/eco_slew_drc.rpt
+            extract_routed_wires $results/10_eco.spef
+        }
+    }
 }
 
 # Report
diff --git a/flow/eco_edits.tcl b/flow/eco_edits.tcl
index 6cef762..876e1ec 100644
--- a/flow/eco_edits.tcl
+++ b/flow/eco_edits.tcl
@@ -235,3 +235,56 @@ proc legalize_changed {names} {
     }
     return $nets
 }
+
+# Put a repeater in front of the loads whose slew at the slow corner is over
+# a limit, halfway from the net's driver to those loads, and return the new
+# instances. Only nets over a load are read, since a net with little
+# capacitance cannot break the limit.
+proc buffer_slow_loads {limit buffer_cell load_floor} {
+    set block [ord::get_db_block]
+    set added {}
+    set count 0
+    foreach net [get_nets *] {
+        set load [get_property $net capacitance]
+        if {$load eq "" || $load < $load_floor} continue
+        set late {}
+        set driver ""
+        foreach pin [get_pins -of_objects $net] {
+            if {[get_property $pin direction] eq "output"} {
+                set driver $pin
+            } elseif {[get_property $pin slew_max] > $limit} {
+                lappend late $pin
+            }
+        }
+        if {$driver eq "" || ![llength $late]} continue
+        # Halfway from the driver to the centre of the late loads, on cells
+        # alone, since a block's pin lies far from its instance's centre
+        set centres {}
+        foreach pin [concat [list $driver] $late] {
+            set inst [get_cells -of_objects $pin]
+            if {[get_property $inst is_hierarchical] || [get_property $inst is_macro]} break
+            set box [[$block findInst [get_full_name $inst]] getBBox]
+            lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
+        }
+        if {[llength $centres] != 2 * (1 + [llength $late])} {
+            puts "slew: [get_full_name $net] is left, since a block drives it or takes it"
+            continue
+        }
+        set late_x 0
+        set late_y 0
+        foreach {load_x load_y} [lrange $centres 2 end] {
+            set late_x [expr {$late_x + $load_x / [llength $late]}]
+            set late_y [expr {$late_y + $load_y / [llength $late]}]
+        }
+        set dbu [$block getDbUnitsPerMicron]
+        set mid_x [expr {([lindex $centres 0] + $late_x) / 2.0 / $dbu}]
+        set mid_y [expr {([lindex $centres 1] + $late_y) / 2.0 / $dbu}]
+        incr count
+        set inst [insert_buffer -buffer_cell $buffer_cell -load_pins $late -location [list $mid_x $mid_y] \
+            -buffer_name slew_repeater -net_name slew_repeater_net]
+        lappend added [get_full_name $inst]
+        puts "slew: [get_full_name $net], [llength $late] loads over $limit, repeater at [format {%.1f %.1f} $mid_x $mid_y]"
+    }
+    puts "slew: $count repeaters added"
+    return $added
+}
