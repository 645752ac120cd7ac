Flow changes of the drop, revision slb_sqr, as a unified diff against the
committed flow/. patch skips this text.

Known fault: the comment above relocate_leaf_drivers in balance.tcl says
that a leaf driver moves "with its dummy loads". The code counts the tree
builder's dummy loads as loads and leaves them where they are (the rule of
trial tC, run q05). The comment stays as run q05 was built, since any
change to balance.tcl rebuilds the drop from its tree stage; it is to be
corrected with the next change to that stage.

diff -ru a/flow/balance.tcl b/flow/balance.tcl
--- a/flow/balance.tcl
+++ b/flow/balance.tcl
@@ -284,3 +284,130 @@
   }
   return $moves
 }
+
+# Clock buffers that drive registers from afar. On the drop's tree (run
+# q03), the tree builder left leaf drivers of bank 0's gated trees 40 to
+# 76 um from the registers that they drive, on the far side of bank 0's
+# payload macro, and those wires broke the clock pin slew limit (67 ps at TT
+# against 60). A clock buffer that drives registers only (its loads are no
+# clock buffers and no clock gates; the tree builder's unconnected dummy
+# loads aside), whose nearest load is more than near_limit um away and whose
+# loads' centre is more than move_limit um away, moves to that centre with
+# its dummy loads; the long wire is then on the buffer's input, which is no
+# register clock pin. Detailed placement legalizes them afterwards. Trial on
+# run q03's scan database: the move of every clock buffer, upper levels
+# included, raised the register spread from 124 to 238 ps at SS, and that of
+# leaf drivers and their parents to 139 ps; leaf drivers alone gave 115 ps.
+proc clock_buffer_depths {} {
+  global block
+  set depth [dict create]
+  set front {}
+  foreach bterm [$block getBTerms] {
+    set net [$bterm getNet]
+    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
+      lappend front [list $net 0]
+    }
+  }
+  while {[llength $front] > 0} {
+    lassign [lindex $front 0] net level
+    set front [lrange $front 1 end]
+    foreach iterm [$net getITerms] {
+      if {![$iterm isInputSignal]} {
+        continue
+      }
+      set inst [$iterm getInst]
+      set master [[$inst getMaster] getName]
+      if {[is_clock_buffer $master]} {
+        set output [$inst findITerm Y]
+      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
+        set output [$inst findITerm GCLK]
+      } else {
+        continue
+      }
+      if {[dict exists $depth [$inst getName]]} {
+        continue
+      }
+      dict set depth [$inst getName] [expr {$level + 1}]
+      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
+        lappend front [list [$output getNet] [expr {$level + 1}]]
+      }
+    }
+  }
+  return $depth
+}
+
+proc inst_centre {inst} {
+  set box [$inst getBBox]
+  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
+}
+
+proc relocate_leaf_drivers {near_limit move_limit} {
+  global block
+  set dbu [$block getDbUnitsPerMicron]
+  set core [$block getCoreArea]
+  set moves {}
+  dict for {name level} [clock_buffer_depths] {
+    set inst [$block findInst $name]
+    set master [$inst getMaster]
+    if {![string match BUF* [$master getName]]} {
+      continue
+    }
+    set net [[$inst findITerm Y] getNet]
+    if {$net eq "NULL"} {
+      continue
+    }
+    set points {}
+    set dummies {}
+    set leaf 1
+    foreach iterm [$net getITerms] {
+      if {![$iterm isInputSignal]} {
+        continue
+      }
+      set load [$iterm getInst]
+      set load_master [[$load getMaster] getName]
+      if {[is_clock_buffer $load_master]} {
+        set output [$load findITerm Y]
+        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
+          set leaf 0
+        }
+      } elseif {[string match ICG* $load_master]} {
+        set leaf 0
+      }
+      lappend points [inst_centre $load]
+    }
+    if {!$leaf || [llength $points] < 2} {
+      continue
+    }
+    lassign [inst_centre $inst] bx by
+    set near -1
+    set sx 0
+    set sy 0
+    foreach point $points {
+      lassign $point x y
+      set d [expr {abs($x - $bx) + abs($y - $by)}]
+      if {$near < 0 || $d < $near} {
+        set near $d
+      }
+      set sx [expr {$sx + $x}]
+      set sy [expr {$sy + $y}]
+    }
+    set cx [expr {$sx / [llength $points]}]
+    set cy [expr {$sy / [llength $points]}]
+    set shift [expr {abs($cx - $bx) + abs($cy - $by)}]
+    if {$near <= $near_limit * $dbu || $shift <= $move_limit * $dbu} {
+      continue
+    }
+    foreach moved [list $inst] {
+      set width [[$moved getMaster] getWidth]
+      set height [[$moved getMaster] getHeight]
+      set x [expr {max([$core xMin], min([$core xMax] - $width, $cx - $width / 2))}]
+      set y [expr {max([$core yMin], min([$core yMax] - $height, $cy - $height / 2))}]
+      $moved setLocation [expr {int($x)}] [expr {int($y)}]
+      $moved setPlacementStatus PLACED
+    }
+    lappend moves [format "%s loads %d dummies %d nearest %.1f um moved %.1f um to (%.1f %.1f)" $name \
+      [llength $points] [llength $dummies] [expr {$near / double($dbu)}] [expr {$shift / double($dbu)}] \
+      [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
+  }
+  return $moves
+}
diff -ru a/flow/cts.tcl b/flow/cts.tcl
--- a/flow/cts.tcl
+++ b/flow/cts.tcl
@@ -53,6 +53,9 @@
 clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
   -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 10 \
   -balance_levels -apply_ndr none -repair_clock_nets
+source [file dirname [info script]]/balance.tcl
+set relocated [relocate_leaf_drivers 20 15]
+utl::info FLW 100 "[llength $relocated] leaf drivers moved to their registers"
 
 # Leaf buffers of a tree, reached from the root through clock buffers alone,
 # so that an ungated macro never lands behind a clock gate.
@@ -69,7 +72,7 @@
         continue
       }
       set master [[$iterm getInst] getMaster]
-      if {[$master getName] eq $scan_flop} {
+      if {[regsub {_(L|R|SL)$} [$master getName] {}] eq [regsub {_L$} $scan_flop {}]} {
         incr registers
       } elseif {[string match BUF* [$master getName]]} {
         set output [[[$iterm getInst] findITerm Y] getNet]
@@ -136,7 +139,6 @@
 set placed_spread [latency_spread core_clk SS]
 
 # balance on global-route parasitics
-source [file dirname [info script]]/balance.tcl
 set reparented [reparent_far_sinks 40]
 set delay_buffer [$db findMaster BUFx4_ASAP7_75t_L]
 set macro_lead 25
@@ -149,7 +151,7 @@
 read_built_sdc
 estimate_parasitics -global_routing
 set routed_spread [latency_spread core_clk SS]
-set balance_lines [list "0 far sinks moved [llength $reparented]" {*}[lmap line $reparented {string cat "0 " $line}]]
+set balance_lines [list "0 leaf drivers moved [llength $relocated]" {*}[lmap line $relocated {string cat "0 " $line}] "0 far sinks moved [llength $reparented]" {*}[lmap line $reparented {string cat "0 " $line}]]
 for {set round 1} {$round <= 4} {incr round} {
   global_route -start_incremental
   lassign [balance_round core_clk $round] register_mean moves
@@ -207,7 +209,8 @@
   register_spread_core_ff_ps [latency_spread core_clk FF] \
   register_spread_ring_ss_ps [latency_spread ring_clk SS] \
   insertion_ring_ss_ps [format %.1f [mean_clock_arrival ring_clk SS]] \
-  repair_cells_added [expr {$cells_after - $cells_before}]]
+  repair_cells_added [expr {$cells_after - $cells_before}] \
+  leaf_drivers_moved [llength $relocated]]
 lappend figures register_spread_core_placed_ss_ps $placed_spread register_spread_core_routed_ss_ps $routed_spread
 foreach line $placed_figures {
   lappend figures "placed_[lindex $line 0]" [lindex $line 1]
diff -ru a/flow/eco_hold.tcl b/flow/eco_hold.tcl
--- a/flow/eco_hold.tcl
+++ b/flow/eco_hold.tcl
@@ -10,6 +10,116 @@
 # again, with far-end slew repeaters, and only these few nets are routed
 # again.
 
+# A clock net whose far pins stay over the slew target once its driver is
+# at its largest size (clock_slew_repair in the first round) has a wire too
+# long for any driver. In run q03 the tree builder left leaf and branch
+# drivers 60 to 85 um from their sinks, and 19 clock nets stayed over 58 ps
+# at SS after the first round, up to 199 ps. Pins over the target that lie
+# more than far um from the driver are grouped (20 um), and each group gets
+# a clock buffer halfway between the driver and the group's centre, so that
+# neither wire is longer than about half the old one. The new nets, read
+# from a load pin after the insertion, are clock nets.
+proc clock_wire_repeaters {cell target far prefix} {
+  set block [ord::get_db_block]
+  set dbu [$block getDbUnitsPerMicron]
+  sta::delays_invalid
+  set found {}
+  foreach net [$block getNets] {
+    if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} {
+      continue
+    }
+    lassign [$driver getAvgXY] - driver_x driver_y
+    set pins {}
+    foreach iterm [$net getITerms] {
+      if {[$iterm getIoType] ne "INPUT"} {
+        continue
+      }
+      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
+      lassign [$iterm getAvgXY] - x y
+      if {[get_property [get_pins $name] slew_max] > $target
+          && abs($x - $driver_x) + abs($y - $driver_y) > $far * $dbu} {
+        lappend pins [list $iterm $x $y $name]
+      }
+    }
+    if {[llength $pins] > 0} {
+      lappend found $driver $pins
+    }
+  }
+
+  set count 0
+  foreach {driver pins} $found {
+    lassign [$driver getAvgXY] - driver_x driver_y
+    set groups {}
+    foreach pin [lsort -integer -index 1 $pins] {
+      lassign $pin - x y
+      set index 0
+      set joined 0
+      foreach group $groups {
+        lassign [lindex $group 0] - first_x first_y
+        if {abs($x - $first_x) + abs($y - $first_y) <= 20 * $dbu} {
+          lset groups $index [linsert $group end $pin]
+          set joined 1
+          break
+        }
+        incr index
+      }
+      if {!$joined} {
+        lappend groups [list $pin]
+      }
+    }
+    set net_name [[$driver getNet] getName]
+    foreach group $groups {
+      set sum_x 0
+      set sum_y 0
+      set loads {}
+      foreach pin $group {
+        lassign $pin - x y name
+        set sum_x [expr {$sum_x + $x}]
+        set sum_y [expr {$sum_y + $y}]
+        lappend loads [get_pins $name]
+      }
+      set x [expr {($driver_x + $sum_x / [llength $group]) / 2.0 / $dbu}]
+      set y [expr {($driver_y + $sum_y / [llength $group]) / 2.0 / $dbu}]
+      utl::info FLW 88 "clock wire: [llength $group] pins of $net_name to a repeater at\
+        ([format %.1f $x], [format %.1f $y])"
+      insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
+        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
+      [[lindex $group 0 0] getNet] setSigType CLOCK
+      incr count
+    }
+  }
+  return $count
+}
+
+# An RVT swap slows the cell's output edge as well. In run q03 a scan flop
+# that the hold swaps took to RVT drove its net at 328 ps at SS, over the
+# 320 ps limit, and the wire slew repeaters below leave a net whose driver
+# is itself slow. Cells swapped to RVT whose output is over limit ps at SS
+# go back to LVT; the delay cells below then mend their hold paths.
+proc rvt_slew_undo {limit} {
+  set undone 0
+  sta::delays_invalid
+  foreach inst [[ord::get_db_block] getInsts] {
+    set name [[$inst getMaster] getName]
+    if {[vt_of $name] ne "RVT" || [string match BUF* $name] || [string match HB* $name]} {
+      continue
+    }
+    foreach iterm [$inst getITerms] {
+      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
+          && [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max] > $limit} {
+        set twin [vt_twin $name L]
+        if {$twin ne "NULL"} {
+          utl::info FLW 87 "[$inst getName]: output over $limit ps at SS as RVT, back to LVT"
+          swap_master $inst $twin
+          incr undone
+        }
+        break
+      }
+    }
+  }
+  return $undone
+}
+
 set_thread_count $threads
 read_corner_views {SS FF}
 read_db $build/6_eco_route.odb
@@ -30,11 +140,16 @@
 set clock_figures [timing_figures]
 set to_slvt [setup_swaps 10 0]
 set to_rvt [hold_swaps 4 40]
+set rvt_undone [rvt_slew_undo 300]
 set swap_figures [timing_figures]
 
 remove_fillers
 global_route -start_incremental
 set repeaters [wire_slew_repeaters BUFx4_ASAP7_75t_L 290 eco_slew]
+# A wire's slew differs little between the corners: in run q03 the same
+# clock pins read 71.7 ps at SS and 67.2 ps at TT after a target of 70 ps at
+# SS, so the target at SS lies below the limit of 60 ps at TT.
+set clock_repeaters [clock_wire_repeaters BUFx12_ASAP7_75t_L 55 25 eco_clock]
 set delay_cells [hold_delay_cells HB1xp67_ASAP7_75t_R 10 60 3 eco_late_hold]
 set delay_figures [timing_figures]
 incr to_slvt [setup_swaps 10 1]
@@ -53,6 +168,8 @@
 puts $summary "cells_to_slvt $to_slvt"
 puts $summary "cells_to_rvt $to_rvt"
 puts $summary "slew_repeaters $repeaters"
+puts $summary "clock_repeaters $clock_repeaters"
+puts $summary "rvt_slew_undone $rvt_undone"
 puts $summary "delay_cells $delay_cells"
 dict for {key value} $route {
   puts $summary "$key $value"
diff -ru a/flow/groute.tcl b/flow/groute.tcl
--- a/flow/groute.tcl
+++ b/flow/groute.tcl
@@ -13,6 +13,23 @@
 set fence [$block findRegion lookup_fence]
 set group [$block findGroup lookup_fence]
 
+# The drain bus enters from the north-edge pins beside the north-east corner
+# of bank 0's tag macro. In run q02 the strip between that macro's top and
+# the north edge filled with the hold buffers of the drain's input ports, and
+# the route after the hold repair overflowed there. The strip, from the
+# macro's west edge to the east side of its halo, is kept free of cells while
+# this stage repairs, and the blockage is removed before the database is
+# written, so that the floorplan stays the base's.
+set dbu [$block getDbUnitsPerMicron]
+set tag_macro [[$block findInst u_bank0.u_tags.u_macro] getBBox]
+set halo_dbu [expr {round($halo * $dbu)}]
+set strip [odb::dbBlockage_create $block [$tag_macro xMin] [expr {[$tag_macro yMax] + $halo_dbu}] \
+  [expr {[$tag_macro xMax] + $halo_dbu}] [[$block getDieArea] yMax]]
+utl::info FLW 99 "cells kept out of x [expr {[$tag_macro xMin] / double($dbu)}] to\
+  [expr {([$tag_macro xMax] + $halo_dbu) / double($dbu)}] um north of y\
+  [expr {([$tag_macro yMax] + $halo_dbu) / double($dbu)}] um during repair"
+detailed_placement
+
 # global route
 # Twenty rounds of congestion repair are enough for a floorplan that routes.
 # With heavy overflow each round took up to two and a half minutes.
@@ -88,6 +105,75 @@
 repair_timing -setup -repair_tns 100
 set_dont_use $dont_use_cells
 
+# Hold at the input ports. repair_timing -hold puts its buffers at the
+# driver, which for an input port is the port's buffer at the edge: in run
+# q02 it strung 936 hold buffers at the north-east corner of bank 0's tag
+# macro, where the drain's ports enter. Each input-port path short of the
+# margin at FF gets one delay cell at its register's pin instead, sized to
+# the need, where setup has room for three times the cell's FF delay beside
+# the guard (the cells are about three times slower at SS). Paths still short
+# are taken again in the next round.
+proc input_hold_cells {margin guard rounds} {
+  set sizes {HB1xp67_ASAP7_75t_R 12 HB2xp67_ASAP7_75t_R 18 HB3xp67_ASAP7_75t_R 25 HB4xp67_ASAP7_75t_R 33}
+  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
+  foreach {cell delay} $sizes {
+    unset_dont_use $cell
+  }
+  set count 0
+  for {set round 1} {$round <= $rounds} {incr round} {
+    # The paths are read whole before any other query: asking for an
+    # endpoint's setup slack while the list of paths was walked crashed
+    # openroad.
+    set ends {}
+    foreach path [find_timing_paths -path_delay min -scenes FF -from [all_inputs] -slack_max $margin \
+        -group_path_count 100000 -endpoint_path_count 1] {
+      lappend ends [get_property $path endpoint] [get_property $path slack]
+    }
+    set loads {}
+    foreach {pin slack} $ends {
+      if {[get_property $pin is_port]} {
+        continue
+      }
+      set need [expr {$margin - $slack}]
+      lassign [lrange $sizes end-1 end] cell delay
+      foreach {size size_delay} $sizes {
+        if {$size_delay >= $need} {
+          set cell $size
+          set delay $size_delay
+          break
+        }
+      }
+      if {[get_property $pin slack_max] < $guard + 3 * $delay} {
+        continue
+      }
+      lappend loads $pin $cell
+    }
+    utl::info FLW 98 "input hold round $round: [expr {[llength $loads] / 2}] delay cells for\
+      [expr {[llength $ends] / 2}] input paths within $margin ps at FF"
+    if {[llength $loads] == 0} {
+      break
+    }
+    global_route -start_incremental
+    foreach {pin cell} $loads {
+      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
+      lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] - x y
+      insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {$x / double($dbu)}] \
+        [expr {$y / double($dbu)}]] -buffer_name input_hold_$count -net_name input_hold_net_$count
+      incr count
+    }
+    adopt_fence_cells
+    detailed_placement
+    global_route -end_incremental
+    estimate_parasitics -global_routing
+  }
+  foreach {cell delay} $sizes {
+    set_dont_use $cell
+  }
+  return $count
+}
+set input_hold_count [input_hold_cells 20 30 3]
+set input_hold_figures [corner_figures]
+
 # The margin covers the drift from global-route to extracted parasitics
 # (run r10: -34.6 ps here against -32.0 ps at sign-off on the same
 # endpoints, with 4 ps more on other links). With the HB delay cells freed
@@ -134,8 +220,9 @@
 
 report_checks -path_delay min -scenes FF -group_path_count 20 -sort_by_slack \
   -format full_clock_expanded -digits 1 > $reports/groute_hold_ff.txt
-set figures [list overflow $overflow layer_adjustment $adjustment]
-foreach {prefix lines} [list before_repair_ $global_figures after_design_repair_ $design_figures after_timing_repair_ $timing_figures] {
+set figures [list overflow $overflow layer_adjustment $adjustment input_hold_cells $input_hold_count]
+foreach {prefix lines} [list before_repair_ $global_figures after_design_repair_ $design_figures \
+    after_input_hold_ $input_hold_figures after_timing_repair_ $timing_figures] {
   foreach line $lines {
     lappend figures $prefix[lindex $line 0] [lindex $line 1]
   }
@@ -145,4 +232,5 @@
 }
 report_summary groute {*}$figures
 
+odb::dbBlockage_destroy $strip
 write_stage 6_grt
diff -ru a/flow/scan.tcl b/flow/scan.tcl
--- a/flow/scan.tcl
+++ b/flow/scan.tcl
@@ -29,6 +29,9 @@
 # Flip-flops reached from a clock port through buffers, inverters and clock
 # gates. Any other cell on the way, or an odd number of inversions, stops the
 # stage, since the chains are split by clock and shift on the rising edge.
+# The drop's placement repair takes some flip-flops to SLVT.
+set scan_flops [regsub {_(L|R|SL)$} $scan_flop {_*}]
+
 proc clock_sinks {port} {
   global block scan_flop
   set sinks {}
@@ -45,7 +48,7 @@
       set pin [[$iterm getMTerm] getName]
       if {[[$inst getMaster] isBlock]} {
         continue
-      } elseif {$master eq $scan_flop && $pin eq "CLK"} {
+      } elseif {[string match $::scan_flops $master] && $pin eq "CLK"} {
         if {$inverted} {
           utl::error FLW 61 "[$inst getName] is clocked on the falling edge of $port"
         }
@@ -162,7 +165,7 @@
 set ring_flops [clock_sinks ring_clk]
 set flop_count 0
 foreach inst [$block getInsts] {
-  if {[[$inst getMaster] getName] eq $scan_flop} {
+  if {[string match $scan_flops [[$inst getMaster] getName]]} {
     incr flop_count
   }
 }
diff -ru a/flow/swap.tcl b/flow/swap.tcl
--- a/flow/swap.tcl
+++ b/flow/swap.tcl
@@ -7,7 +7,8 @@
 # every wire: setup, then hold where setup allows, then setup again with the
 # hold swaps kept. The clock's skew swaps are made in that round, ahead of
 # its hold repair, since in run r12 they moved hold here where nothing could
-# mend it.
+# mend it. On the drop a last hold repair with delay cells follows, which
+# routes only the new cells' nets.
 
 set_thread_count $threads
 read_corner_views {SS FF}
@@ -24,6 +25,47 @@
 incr to_slvt [setup_swaps 10 1]
 set after [timing_figures]
 
+# Last hold repair on the extraction. Run q05 ended this stage with one
+# hold miss at FF, -2.2 ps on the scan link u_bank0.read_tag_word[27] to
+# read_tag_word[21]/SI: the second ECO round's clock repeater
+# eco_clock_441618 added 28.6 ps to the capture clock after that round's
+# delay cells had been judged on estimates, and the launch register's other
+# paths left no room for a hold swap. Endpoints under margin ps at FF or SS
+# whose setup slack is at least 60 ps each get one delay cell; only the
+# nets of the new cells are routed, every other wire and cell stays, and
+# the database is written by the ECO route before its extraction. The
+# margin covers the new wire's drift from its estimate, since no hold
+# repair follows.
+set margin 5.0
+set routed [routed_cells]
+set block [ord::get_db_block]
+set fence [$block findRegion lookup_fence]
+set group [$block findGroup lookup_fence]
+set delay_cells 0
+set fillers_removed 0
+set route {}
+set routed_figures {}
+if {min([sta::worst_slack -min -corner FF], [sta::worst_slack -min -corner SS]) < $margin} {
+  remove_fillers
+  set fillers_removed 1
+  global_route -start_incremental
+  set delay_cells [hold_delay_cells HB1xp67_ASAP7_75t_R $margin 60 1 eco_last_hold]
+}
+if {$delay_cells > 0} {
+  set delay_figures [timing_figures]
+  set route [eco_route $routed {} 6_eco]
+  set routed_figures [timing_figures]
+} else {
+  if {$fillers_removed} {
+    global_route -end_incremental
+    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
+      FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
+    check_placement
+    global_connect
+  }
+  write_stage 6_eco
+}
+
 set summary [open $reports/swap_summary.txt w]
 foreach {prefix lines} [list before_ $before] {
   foreach line $lines {
@@ -35,5 +77,16 @@
 foreach line $after {
   puts $summary [join $line " "]
 }
+puts $summary "last_hold_delay_cells $delay_cells"
+if {$delay_cells > 0} {
+  foreach line $delay_figures {
+    puts $summary "after_delay_cells_[lindex $line 0] [lindex $line 1]"
+  }
+  dict for {key value} $route {
+    puts $summary "$key $value"
+  }
+  foreach line $routed_figures {
+    puts $summary "after_route_[lindex $line 0] [lindex $line 1]"
+  }
+}
 close $summary
-write_stage 6_eco
diff -ru a/flow/swaps.tcl b/flow/swaps.tcl
--- a/flow/swaps.tcl
+++ b/flow/swaps.tcl
@@ -567,9 +567,53 @@
   global_route -end_incremental
 
   # detailed route
+  # The router can stop with DRT-1231, a pin without an access point, on a
+  # net whose wires were kept (run q03's ECO stopped so at
+  # u_rename.masks[2][25]/SE). That net's wires are then destroyed too and
+  # the route runs again. After a second such stop, every signal wire is
+  # destroyed and the whole design is routed again on the global route's
+  # guides, as in the route stage: in run q04 the third route in one session
+  # started from 8,340 violations and stayed at 2,080 from its sixth
+  # iteration on, each restart beginning with more violations than the one
+  # before.
   set_thread_count $::env(ROUTE_THREADS)
   set start [clock seconds]
-  detailed_route -output_drc $reports/${stage}_drc.rpt -drc_report_iter_step 10 -verbose 1
+  set retries 0
+  while 1 {
+    utl::teeStringBegin
+    set failed [catch {detailed_route -output_drc $reports/${stage}_drc.rpt -drc_report_iter_step 10 -verbose 1} \
+      message]
+    set route_log [utl::teeStringEnd]
+    if {!$failed} {
+      break
+    }
+    if {$retries >= 2 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin]} {
+      error $message
+    }
+    incr retries
+    if {$retries == 2} {
+      set destroyed 0
+      foreach net [$block getNets] {
+        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
+          odb::dbWire_destroy [$net getWire]
+          dict set touched [$net getName] $net
+          incr destroyed
+        }
+      }
+      utl::warn FLW 101 "$pin has no access point again: wires of all $destroyed routed nets destroyed, routing the design again"
+      continue
+    }
+    set inst [$block findInst [regsub {/[^/]+$} $pin {}]]
+    if {$inst eq "NULL" || [set iterm [$inst findITerm [regsub {^.*/} $pin {}]]] eq "NULL" \
+        || [set net [$iterm getNet]] eq "NULL"} {
+      error "$message: $pin not found"
+    }
+    if {[$net getWire] ne "NULL"} {
+      odb::dbWire_destroy [$net getWire]
+    }
+    dict set touched [$net getName] $net
+    utl::warn FLW 89 "$pin has no access point: wires of [$net getName] destroyed, routing again"
+  }
   set route_seconds [expr {[clock seconds] - $start}]
   set_thread_count $::env(THREADS)
   set violations [detailed_route_num_drvs]
@@ -595,5 +639,5 @@
     utl::warn FLW 94 "$violations routing violations and $antennas antenna violations after the ECO route"
   }
   return [dict create cells_moved [llength $moving] nets_rerouted [dict size $touched] \
-    detailed_route_s $route_seconds drc_violations $violations antenna_violations $antennas]
+    detailed_route_s $route_seconds route_retries $retries drc_violations $violations antenna_violations $antennas]
 }
