--- a/flow/balance.tcl
+++ b/flow/balance.tcl
@@ -104,6 +104,29 @@
   $buffer setPlacementStatus PLACED
 }
 
+# Puts a feeder between a clock input pin and its net, beside the net's
+# driver, so that the long wire to the pin hangs on the feeder.
+proc feed_clock_pin {iterm name} {
+  global block feeder_master
+  set upper [$iterm getNet]
+  set feeder [odb::dbInst_create $block $feeder_master $name]
+  set net [odb::dbNet_create $block $name.clk]
+  $net setSigType CLOCK
+  $iterm disconnect
+  [$feeder findITerm A] connect $upper
+  [$feeder findITerm Y] connect $net
+  $iterm connect $net
+  place_at_driver $feeder
+  return $feeder
+}
+
+proc place_at_driver {inst} {
+  set driver [[[$inst findITerm A] getNet] getFirstOutput]
+  lassign [[$driver getInst] getLocation] x y
+  $inst setLocation $x $y
+  $inst setPlacementStatus PLACED
+}
+
 proc mean {values} {
   if {[llength $values] == 0} {
     return 0.0
@@ -127,7 +150,7 @@
   set moves {}
   foreach inst [$block getInsts] {
     set master [$inst getMaster]
-    if {$round > $gate_rounds && [string match BUF* [$master getName]] && ![string match *.clock_buffer [$inst getName]]} {
+    if {$round > $gate_rounds && [string match BUF* [$master getName]] && ![string match *.clock_buffer [$inst getName]] && ![string match *.clock_feeder [$inst getName]]} {
       set output [$inst findITerm Y]
       if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
         continue
@@ -173,7 +196,9 @@
       }
       set excess [expr {[dict get $arrivals $name] - ($register_mean - $macro_lead)}]
       set buffer [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
-      if {$excess > 15 && [hang_higher [$buffer findITerm A]]} {
+      set feeder [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
+      if {$excess > 15 && [hang_higher [$feeder findITerm A]]} {
+        place_at_driver $feeder
         lappend moves "$round $name macro [format %.1f $excess] higher"
       }
     }
@@ -411,3 +436,231 @@
   }
   return $moves
 }
+
+# Registers on port paths, the scan ports aside, by instance name.
+proc port_registers {} {
+  set names [dict create]
+  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_full_name $port}] {^scan_}]
+  set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] {^scan_}]
+  foreach pin [concat [get_fanout -from [get_ports $inputs] -endpoints_only -flat] \
+      [get_fanin -to [get_ports $outputs] -startpoints_only -flat]] {
+    if {[string first / [get_full_name $pin]] >= 0} {
+      dict set names [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
+    }
+  }
+  return $names
+}
+
+# The clock gate above a clock net, or the clock's root net.
+proc clock_domain {net} {
+  while {1} {
+    set driver [$net getFirstOutput]
+    if {$driver eq "NULL"} {
+      return [$net getName]
+    }
+    set inst [$driver getInst]
+    if {[string match ICG* [[$inst getMaster] getName]]} {
+      return [$inst getName]
+    }
+    set input [$inst findITerm A]
+    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
+      return [$net getName]
+    }
+    set net [$input getNet]
+  }
+}
+
+# Port registers more than limit ps from the registers' mean arrival at SS
+# move to the nearest leaf net of their own clock domain within reach um,
+# whose registers arrive within half the limit of the mean and which drives
+# fewer than leaf_size registers. Each move is a report line.
+proc hang_port_registers {clock limit reach leaf_size} {
+  global block
+  set dbu [$block getDbUnitsPerMicron]
+  set arrivals [sink_arrivals $clock SS]
+  set times {}
+  dict for {name time} $arrivals {
+    if {![[[$block findInst $name] getMaster] isBlock]} {
+      lappend times $time
+    }
+  }
+  set register_mean [mean $times]
+
+  # leaf nets by clock domain
+  set leaves [dict create]
+  set loads [dict create]
+  foreach inst [$block getInsts] {
+    if {![string match BUF* [[$inst getMaster] getName]]} {
+      continue
+    }
+    set net [[$inst findITerm Y] getNet]
+    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
+      continue
+    }
+    set times {}
+    foreach iterm [$net getITerms] {
+      set sink [[$iterm getInst] getName]
+      if {[$iterm isInputSignal] && [dict exists $arrivals $sink] && ![[[$iterm getInst] getMaster] isBlock]} {
+        lappend times [dict get $arrivals $sink]
+      }
+    }
+    if {[llength $times] == 0} {
+      continue
+    }
+    dict lappend leaves [clock_domain $net] [list $net [$inst getLocation] [mean $times]]
+    dict set loads [$net getName] [llength $times]
+  }
+
+  set moves {}
+  dict for {name unused} [port_registers] {
+    if {![dict exists $arrivals $name]} {
+      continue
+    }
+    set offset [expr {[dict get $arrivals $name] - $register_mean}]
+    if {abs($offset) <= $limit} {
+      continue
+    }
+    set inst [$block findInst $name]
+    set pin [$inst findITerm CLK]
+    set net [$pin getNet]
+    set domain [clock_domain $net]
+    if {![dict exists $leaves $domain]} {
+      continue
+    }
+    set place [$inst getLocation]
+    set best ""
+    set best_distance [expr {$reach * $dbu}]
+    foreach leaf [dict get $leaves $domain] {
+      lassign $leaf other other_place time
+      if {[$other getName] eq [$net getName] || abs($time - $register_mean) > $limit / 2.0 ||
+          [dict get $loads [$other getName]] >= $leaf_size} {
+        continue
+      }
+      set distance [manhattan $place $other_place]
+      if {$distance < $best_distance} {
+        set best $other
+        set best_distance $distance
+      }
+    }
+    if {$best ne ""} {
+      $pin disconnect
+      $pin connect $best
+      dict incr loads [$best getName]
+      dict incr loads [$net getName] -1
+      lappend moves [format "%s %.1f -> %s %.1f um" $name $offset [$best getName] [expr {$best_distance / double($dbu)}]]
+    }
+  }
+  return $moves
+}
+
+# Leaf buffers whose registers arrive more than limit ps after the
+# registers' mean at SS move to the nearest net of their clock domain within
+# reach um that drives leaves arriving within half the limit of the mean. Such
+# a net takes at most two. Hung one level higher instead, late leaves loaded
+# the upper nets and the spread grew.
+proc rehang_late_leaves {clock round limit reach} {
+  global block
+  set dbu [$block getDbUnitsPerMicron]
+  set arrivals [sink_arrivals $clock SS]
+  set times {}
+  dict for {name time} $arrivals {
+    if {![[[$block findInst $name] getMaster] isBlock]} {
+      lappend times $time
+    }
+  }
+  set register_mean [mean $times]
+
+  # leaf arrivals, and the nets that drive leaves
+  set leaf_times [dict create]
+  set parents [dict create]
+  foreach inst [$block getInsts] {
+    if {![string match BUF* [[$inst getMaster] getName]]} {
+      continue
+    }
+    set net [[$inst findITerm Y] getNet]
+    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
+      continue
+    }
+    set times {}
+    foreach iterm [$net getITerms] {
+      set sink [[$iterm getInst] getName]
+      if {[$iterm isInputSignal] && [dict exists $arrivals $sink] && ![[[$iterm getInst] getMaster] isBlock]} {
+        lappend times [dict get $arrivals $sink]
+      }
+    }
+    if {[llength $times] == 0} {
+      continue
+    }
+    dict set leaf_times [$inst getName] [mean $times]
+    set parent [[$inst findITerm A] getNet]
+    if {$parent ne "NULL"} {
+      dict lappend parents [$parent getName] [mean $times]
+    }
+  }
+  set targets [dict create]
+  dict for {name times} $parents {
+    set net [$block findNet $name]
+    set driver [$net getFirstOutput]
+    if {$driver eq "NULL" || abs([mean $times] - $register_mean) > $limit / 2.0} {
+      continue
+    }
+    dict lappend targets [clock_domain $net] [list $net [[$driver getInst] getLocation]]
+  }
+
+  set taken [dict create]
+  set moves {}
+  dict for {name time} $leaf_times {
+    set excess [expr {$time - $register_mean}]
+    if {$excess <= $limit} {
+      continue
+    }
+    set inst [$block findInst $name]
+    set pin [$inst findITerm A]
+    set net [$pin getNet]
+    set domain [clock_domain $net]
+    if {![dict exists $targets $domain]} {
+      continue
+    }
+    set place [$inst getLocation]
+    set best ""
+    set best_distance [expr {$reach * $dbu}]
+    foreach target [dict get $targets $domain] {
+      lassign $target other other_place
+      if {[$other getName] eq [$net getName] || ([dict exists $taken [$other getName]] && [dict get $taken [$other getName]] >= 2)} {
+        continue
+      }
+      set distance [manhattan $place $other_place]
+      if {$distance < $best_distance} {
+        set best $other
+        set best_distance $distance
+      }
+    }
+    if {$best ne ""} {
+      $pin disconnect
+      $pin connect $best
+      dict incr taken [$best getName]
+      lappend moves [format "%d %s leaf %.1f -> %s %.1f um" $round $name $excess [$best getName] [expr {$best_distance / double($dbu)}]]
+    }
+  }
+  return $moves
+}
+
+# Clock buffers whose loads all moved away, which would only load their
+# parent nets.
+proc remove_idle_clock_buffers {} {
+  global block
+  set removed 0
+  foreach inst [$block getInsts] {
+    if {![string match clkbuf_* [$inst getName]]} {
+      continue
+    }
+    set net [[$inst findITerm Y] getNet]
+    if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
+      continue
+    }
+    odb::dbInst_destroy $inst
+    odb::dbNet_destroy $net
+    incr removed
+  }
+  return $removed
+}
--- a/flow/cts.tcl
+++ b/flow/cts.tcl
@@ -11,6 +11,7 @@
 set block [ord::get_db_block]
 set dbu [$block getDbUnitsPerMicron]
 set fence [$block findRegion lookup_fence]
+set cells_at_start [llength [$block getInsts]]
 set group [$block findGroup lookup_fence]
 
 # The platform's clock wire estimate (51 ohm/um) is far above M5, which
@@ -93,8 +94,13 @@
 # Each macro gets a buffer of its own at its clock pin, a sibling of a leaf
 # buffer of its clock on the nearest parent net, so that it is clocked with
 # the registers and no leaf carries a long wire to a macro. The buffer is as
-# strong as the tree's own, because a macro clock pin has 25 fF.
+# strong as the tree's own, because a macro clock pin has 25 fF. A feeder
+# beside the parent's driver carries the wire to the macro buffer, so that
+# the tree net sees one short stub. Hung straight on the tree, the macro
+# wires of up to 110 um made the registers below those nets 100 ps late at
+# SS on global-route parasitics.
 set macro_buffer [$db findMaster BUFx12_ASAP7_75t_L]
+set feeder_master [$db findMaster BUFx8_ASAP7_75t_L]
 set hung {}
 foreach item $macro_clocks {
   lassign $item inst root
@@ -124,6 +130,7 @@
   [$inst findITerm clk] connect $net
   $buffer setLocation [expr {$px - [$macro_buffer getWidth]}] [expr {$py - [$macro_buffer getHeight] / 2}]
   $buffer setPlacementStatus PLACED
+  feed_clock_pin [$buffer findITerm A] [regsub {_buffer$} $name {_feeder}]
   lappend hung "[$inst getName] [$parent getName] [format %.1f [expr {$best_distance / double($dbu)}]]"
 }
 set_propagated_clock [all_clocks]
@@ -140,6 +147,7 @@
 
 # balance on global-route parasitics
 set reparented [reparent_far_sinks 40]
+set idle_removed [remove_idle_clock_buffers]
 set delay_buffer [$db findMaster BUFx4_ASAP7_75t_L]
 set macro_lead 25
 set gate_late 20
@@ -155,6 +163,9 @@
 for {set round 1} {$round <= 4} {incr round} {
   global_route -start_incremental
   lassign [balance_round core_clk $round] register_mean moves
+  if {$round > $gate_rounds} {
+    lappend moves {*}[rehang_late_leaves core_clk $round 30 30]
+  }
   lappend balance_lines "$round register_mean_ss_ps $register_mean moves [llength $moves]" {*}$moves
   detailed_placement
   global_route -end_incremental
@@ -163,6 +174,11 @@
     break
   }
 }
+
+# port registers by arrival
+set port_moves [hang_port_registers core_clk 30 25 8]
+lappend balance_lines "5 port registers moved [llength $port_moves]" {*}[lmap line $port_moves {string cat "5 " $line}]
+
 # Repair after an incremental route stops with EST-0104 (inconsistent
 # parasitics state), so the balanced tree is routed again from the start.
 global_route -congestion_iterations 20 -allow_congestion
@@ -186,8 +202,6 @@
 # global-route parasitics moved (run r08: 4,051 hold buffers here, then 1,474
 # new hold misses at global route). The groute stage repairs setup and hold
 # once, on its own routes.
-set cells_before [llength [$block getInsts]]
-set cells_after $cells_before
 check_placement
 global_connect
 
@@ -209,8 +223,14 @@
   register_spread_core_ff_ps [latency_spread core_clk FF] \
   register_spread_ring_ss_ps [latency_spread ring_clk SS] \
   insertion_ring_ss_ps [format %.1f [mean_clock_arrival ring_clk SS]] \
-  repair_cells_added [expr {$cells_after - $cells_before}] \
-  leaf_drivers_moved [llength $relocated]]
+  clock_cells_added [expr {[llength [$block getInsts]] - $cells_at_start}] \
+  macro_feeders_added [llength $macro_clocks] \
+  delay_buffers_added [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] *.clock_delay_*]] \
+  leaf_drivers_moved [llength $relocated] \
+  far_sinks_moved [llength $reparented] \
+  idle_clock_buffers_removed $idle_removed \
+  late_leaves_moved [llength [lsearch -all -glob $balance_lines "* leaf * -> *"]] \
+  port_registers_moved [llength $port_moves]]
 lappend figures register_spread_core_placed_ss_ps $placed_spread register_spread_core_routed_ss_ps $routed_spread
 foreach line $placed_figures {
   lappend figures "placed_[lindex $line 0]" [lindex $line 1]
