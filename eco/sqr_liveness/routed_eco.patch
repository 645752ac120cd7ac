--- a/flow/eco.tcl
+++ b/flow/eco.tcl
@@ -44,6 +44,10 @@
 remove_fillers
 global_route -start_incremental
 
+# buffer chains on failing paths, rebuilt as trees
+set chains [rebuild_buffer_chains 4 12 BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L chain_tree]
+set chain_figures [timing_figures]
+
 # slew and capacitance on extracted parasitics
 # Nets that repair changes lose their SPEF and are estimated (EST-0027). In
 # the trial on r10, a repair to the limits left 100 pins over them after
@@ -64,8 +68,8 @@
 set routed_figures [timing_figures]
 
 set summary [open $reports/eco_summary.txt w]
-foreach {prefix lines} [list before_ $before after_swaps_ $swap_figures after_repair_ $repair_figures \
-    after_delay_cells_ $delay_figures] {
+foreach {prefix lines} [list before_ $before after_swaps_ $swap_figures after_chains_ $chain_figures \
+    after_repair_ $repair_figures after_delay_cells_ $delay_figures] {
   foreach line $lines {
     puts $summary "$prefix[lindex $line 0] [lindex $line 1]"
   }
@@ -78,7 +82,7 @@
 puts $summary "clock_buffers_spread [llength $spread]"
 puts $summary "clock_buffers_rail_peak_before $rail_peak_before"
 puts $summary "clock_buffers_rail_peak_after $rail_peak_after"
-dict for {key value} $route {
+dict for {key value} [dict merge $chains $route] {
   puts $summary "$key $value"
 }
 foreach line $routed_figures {
--- a/flow/route.tcl
+++ b/flow/route.tcl
@@ -9,6 +9,24 @@
 set_dont_use $dont_use_cells
 set block [ord::get_db_block]
 
+# Clock buffers left without loads. The tree stage removes idle buffers
+# before it moves late leaves and port registers, and those moves can empty
+# a leaf buffer (run s02: clkbuf_leaf_81 and clkbuf_leaf_84, which stopped
+# the router with DRT-0222 on their outputs).
+set idle_clock_buffers 0
+foreach inst [$block getInsts] {
+  set output [$inst findITerm Y]
+  if {![string match clkbuf_* [$inst getName]] || $output eq "NULL" || [set net [$output getNet]] eq "NULL"} {
+    continue
+  }
+  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
+    utl::info FLW 105 "[$inst getName] drives nothing and is removed"
+    odb::dbInst_destroy $inst
+    odb::dbNet_destroy $net
+    incr idle_clock_buffers
+  }
+}
+
 # antennas
 # The kit's LEF has no antenna rules and no diode cell, so only jumpers
 # could repair a violation.
@@ -35,6 +53,7 @@
 
 # Timing is read after extraction, in the final stage.
 set summary [open $reports/route_summary.txt w]
+puts $summary "idle_clock_buffers_removed $idle_clock_buffers"
 puts $summary "drc_violations $violations"
 puts $summary "antenna_violations $antennas"
 close $summary
--- a/flow/swaps.tcl
+++ b/flow/swaps.tcl
@@ -632,3 +632,179 @@
   return [dict create cells_moved [llength $moving] nets_rerouted [dict size $touched] \
     detailed_route_s $route_seconds route_retries $retries drc_violations $violations antenna_violations $antennas]
 }
+
+# Buffer trees strung in series. The placement's slew repair can buffer a
+# net of many loads as a chain, each buffer driving a group of loads and the
+# next buffer (run s02: the clear of u_rename's record of taken tags, 160
+# loads behind seven buffers in series, 283 ps from the gate to the
+# registers). Such a tree on a failing path at SS is taken down and built
+# again in two levels: a leaf buffer at each group of up to size nearby
+# loads, and trunk buffers at groups of up to size leaf buffers.
+proc is_chain_buffer {inst} {
+  if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
+    return 0
+  }
+  foreach iterm [$inst getITerms] {
+    set net [$iterm getNet]
+    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
+      return 0
+    }
+  }
+  return 1
+}
+
+proc split_groups {items size} {
+  if {[llength $items] <= $size} {
+    return [list $items]
+  }
+  set xs [lmap item $items {lindex $item 1}]
+  set ys [lmap item $items {lindex $item 2}]
+  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
+  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
+  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
+  set half [expr {[llength $sorted] / 2}]
+  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
+    [split_groups [lrange $sorted $half end] $size]]
+}
+
+proc buffer_group {master group name input_net} {
+  set block [ord::get_db_block]
+  set sum_x 0
+  set sum_y 0
+  foreach item $group {
+    lassign $item - x y
+    set sum_x [expr {$sum_x + $x}]
+    set sum_y [expr {$sum_y + $y}]
+  }
+  set inst [odb::dbInst_create $block $master $name]
+  $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
+  $inst setPlacementStatus PLACED
+  set net [odb::dbNet_create $block ${name}_net]
+  [$inst findITerm A] connect $input_net
+  [$inst findITerm Y] connect $net
+  foreach item $group {
+    set iterm [lindex $item 0]
+    $iterm disconnect
+    $iterm connect $net
+  }
+  return $inst
+}
+
+proc rebuild_buffer_chains {chain_min size leaf_cell trunk_cell prefix} {
+  set block [ord::get_db_block]
+  sta::delays_invalid
+
+  # output pins of the gates that drive a chain on a failing path
+  set drivers [dict create]
+  foreach path [find_timing_paths -path_delay max -scenes SS -slack_max 0 \
+      -group_path_count 5000 -endpoint_path_count 1] {
+    set run 0
+    set last ""
+    set before ""
+    foreach point [get_property $path points] {
+      set pin [get_property $point pin]
+      if {[get_property $pin is_port]} {
+        set run 0
+        set before ""
+        continue
+      }
+      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
+      if {[is_chain_buffer $inst]} {
+        if {$inst ne $last} {
+          incr run
+        }
+        if {$run == $chain_min && $before ne ""} {
+          dict set drivers $before 1
+        }
+      } else {
+        set run 0
+        set before [get_full_name $pin]
+      }
+      set last $inst
+    }
+  }
+
+  set rebuilt 0
+  set removed 0
+  set added 0
+  foreach driver_name [dict keys $drivers] {
+    set driver_inst [$block findInst [regsub {/[^/]+$} $driver_name {}]]
+    set driver [$driver_inst findITerm [regsub {^.*/} $driver_name {}]]
+
+    # the tree below the driver, through buffers to its loads
+    set buffers {}
+    set leaves {}
+    set nets [list [$driver getNet]]
+    set tree_nets {}
+    set ported 0
+    while {[llength $nets] > 0} {
+      set net [lindex $nets 0]
+      set nets [lrange $nets 1 end]
+      lappend tree_nets $net
+      if {[llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL"} {
+        set ported 1
+      }
+      foreach iterm [$net getITerms] {
+        if {![$iterm isInputSignal]} {
+          continue
+        }
+        set inst [$iterm getInst]
+        if {[is_chain_buffer $inst]} {
+          lappend buffers [$inst getName]
+          foreach output [$inst getITerms] {
+            if {[$output isOutputSignal]} {
+              lappend nets [$output getNet]
+            }
+          }
+        } else {
+          lassign [$iterm getAvgXY] - x y
+          lappend leaves [list $iterm $x $y]
+        }
+      }
+    }
+    if {$ported || [llength $buffers] < $chain_min || [llength $leaves] < 2 * $size} {
+      continue
+    }
+
+    # The tree is taken down and built again on new nets. Merged or extended
+    # by remove_buffers and insert_buffer, a routed net's global route
+    # misses the pins that it takes over, and the incremental global route
+    # stops on them (GRT-0703, run s03). New nets are routed from scratch.
+    foreach leaf $leaves {
+      [lindex $leaf 0] disconnect
+    }
+    foreach name $buffers {
+      odb::dbInst_destroy [$block findInst $name]
+    }
+    $driver disconnect
+    foreach net $tree_nets {
+      odb::dbNet_destroy $net
+    }
+    incr removed [llength $buffers]
+    set root [odb::dbNet_create $block ${prefix}_${rebuilt}_root]
+    $driver connect $root
+
+    # leaf buffers, then trunk buffers
+    set leaf_master [[ord::get_db] findMaster $leaf_cell]
+    set trunk_master [[ord::get_db] findMaster $trunk_cell]
+    set trunk {}
+    set count 0
+    foreach group [split_groups $leaves $size] {
+      set inst [buffer_group $leaf_master $group ${prefix}_${rebuilt}_leaf_$count $root]
+      lassign [[$inst findITerm A] getAvgXY] - x y
+      lappend trunk [list [$inst findITerm A] $x $y]
+      incr count
+    }
+    if {[llength $trunk] > $size} {
+      foreach group [split_groups $trunk $size] {
+        buffer_group $trunk_master $group ${prefix}_${rebuilt}_trunk_$count $root
+        incr count
+      }
+    }
+    utl::info FLW 104 "$driver_name: [llength $buffers] buffers in series removed, [llength $leaves] loads\
+      behind $count buffers in two levels"
+    incr added $count
+    incr rebuilt
+  }
+  return [dict create chain_nets_rebuilt $rebuilt chain_buffers_removed $removed chain_buffers_added $added]
+}
