--- a/flow/backend.mk
+++ b/flow/backend.mk
@@ -15,7 +15,7 @@
 	asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
 CORNER_LIBS := $(addprefix $(LIB_DIR)/,$(CORNER_LIB_NAMES))
 
-.PHONY: scan cts groute route eco eco_hold swap final views gds
+.PHONY: scan cts groute route eco eco_hold swap eco_setup final views gds
 
 scan: $(BUILD)/3b_scan.odb
 cts: $(BUILD)/5_cts.odb
@@ -24,6 +24,7 @@
 eco: $(BUILD)/6_eco_route.odb
 eco_hold: $(BUILD)/6_eco_hold_route.odb
 swap: $(BUILD)/6_eco.odb
+eco_setup: $(BUILD)/6_eco_setup.odb
 final: $(BUILD)/7_final.odb
 views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/slb_$(corner).lib) $(VIEWS)/slb_shift.sdc
 gds: $(BUILD)/7_final.gds
@@ -52,6 +53,9 @@
 $(STAMPS)/swap: FORCE
 	$(call digest,flow/settings.tcl flow/corners.tcl flow/balance.tcl flow/swaps.tcl flow/swap.tcl $(CONSTRAINTS),$(SDC))
 
+$(STAMPS)/eco_setup: FORCE
+	$(call digest,flow/settings.tcl flow/corners.tcl flow/balance.tcl flow/swaps.tcl flow/eco_setup.tcl $(CONSTRAINTS),$(SDC) $(ROUTE_THREADS))
+
 $(STAMPS)/final: FORCE
 	$(call digest,flow/settings.tcl flow/corners.tcl flow/final.tcl $(CONSTRAINTS),$(SDC))
 
@@ -91,7 +95,12 @@
 $(BUILD)/6_eco.odb: $(BUILD)/6_eco_hold_route.odb $(STAMPS)/swap
 	$(call run_stage,swap,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/swap.tcl)
 
-$(BUILD)/7_final.odb: $(BUILD)/6_eco.odb $(STAMPS)/final
+# The last setup and slew misses are mended on the swap stage's extraction,
+# and only the changed cells' nets are routed again.
+$(BUILD)/6_eco_setup.odb: $(BUILD)/6_eco.odb $(STAMPS)/eco_setup
+	$(call run_stage,eco_setup,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/eco_setup.tcl)
+
+$(BUILD)/7_final.odb: $(BUILD)/6_eco_setup.odb $(STAMPS)/final
 	$(call run_stage,final,$(OPENROAD) -no_init -threads $(THREADS) -exit flow/final.tcl)
 
 $(BUILD)/7_final.def $(BUILD)/7_final.v $(BUILD)/7_final.spef $(VIEWS)/slb_func_model.sdc: $(BUILD)/7_final.odb ;
--- a/flow/eco_setup.tcl
+++ b/flow/eco_setup.tcl
@@ -0,0 +1,264 @@
+source [file dirname [info script]]/settings.tcl
+source [file dirname [info script]]/corners.tcl
+source [file dirname [info script]]/balance.tcl
+source [file dirname [info script]]/swaps.tcl
+
+# Last setup and slew misses, on the swap stage's extraction. In run s03
+# every failing path at SS ran from core_reset into u_rename.masks, whose
+# leaf clocks arrive early in the tree, and whose own paths out keep over
+# 150 ps of setup slack. A leaf whose registers have room on their paths out
+# and on the hold of their data inputs gets one or two clock buffers ahead
+# of its driver, so that they capture up to about 38 ps later at SS. The stage's first
+# form rebuilt the paths' buffer chains as trees and repaired setup, which
+# read +17 ps on estimates and -46 ps once routed, the new leaf buffers
+# driving loads 40 um apart. One OR3x1 also drove nine loads 22 um
+# away at 482 ps of slew. Only the new and resized cells move, and only
+# their nets are routed again.
+
+set_thread_count $threads
+read_corner_views {SS FF}
+read_db $build/6_eco.odb
+set_parasitics
+foreach corner {SS FF} {
+  read_spef -corner $corner $build/6_eco.spef
+}
+read_built_sdc
+set_dont_use $dont_use_cells
+set block [ord::get_db_block]
+set fence [$block findRegion lookup_fence]
+set group [$block findGroup lookup_fence]
+set before [timing_figures]
+set routed [routed_cells]
+
+remove_fillers
+global_route -start_incremental
+
+# late capture for the failing registers
+# Each leaf gets as many buffers as bring its worst endpoint to the target
+# (about 19 ps each at SS, two at most), and no more than keep its latest
+# register within port_room ps of the mean arrival, the port registers'
+# budget less a margin: in the stage's third form two buffers on every such
+# leaf took u_rename.masks[3][31] 54.1 ps from the mean.
+set setup_target 10
+set launch_room 60
+set hold_room 25
+set stage_delay 19
+set port_room 45
+set skew_buffers 0
+set skewed_leaves 0
+set arrivals [dict create]
+set total 0.0
+dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
+  set time [expr {[dict get $corners SS] * 1e12}]
+  dict set arrivals [get_full_name [get_cells -of_objects $pin]] $time
+  set total [expr {$total + $time}]
+}
+set mean_arrival [expr {$total / [dict size $arrivals]}]
+set leaves [dict create]
+foreach path [find_timing_paths -path_delay max -scenes SS -slack_max $setup_target -group_path_count 5000 \
+    -endpoint_path_count 1] {
+  set end [get_property $path endpoint]
+  if {[get_property $end is_port]} {
+    continue
+  }
+  set slack [expr {[get_property $path slack]}]
+  set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_clock == 1"]
+  if {[llength $clock_pin] == 1} {
+    set net_name [get_full_name [get_nets -of_objects $clock_pin]]
+    if {![dict exists $leaves $net_name] || [dict get $leaves $net_name] > $slack} {
+      dict set leaves $net_name $slack
+    }
+  }
+}
+dict for {net_name worst} $leaves {
+  set net [$block findNet $net_name]
+  set driver [$net getFirstOutput]
+  set room 1
+  set latest 0.0
+  foreach sink [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
+    set register [get_cells -of_objects $sink]
+    if {[dict exists $arrivals [get_full_name $register]]} {
+      set latest [expr {max($latest, [dict get $arrivals [get_full_name $register]])}]
+    }
+    foreach pin [get_pins -of_objects $register] {
+      set direction [get_property $pin direction]
+      set name [get_property $pin lib_pin_name]
+      if {($direction eq "output" && [get_property $pin slack_max] < $launch_room)
+          || ($direction eq "input" && $name eq "D" && [get_property $pin slack_min] < $hold_room)} {
+        set room 0
+      }
+    }
+  }
+  set stages [expr {min(2, int(ceil(($setup_target - $worst) / $stage_delay)),
+    int(floor(($mean_arrival + $port_room - $latest) / $stage_delay)))}]
+  if {$driver eq "NULL" || !$room || $stages < 1} {
+    utl::info FLW 112 "$net_name: no room for a later capture"
+    continue
+  }
+  set leaf [$driver getInst]
+  lassign [$leaf getLocation] x y
+  set dbu [$block getDbUnitsPerMicron]
+  for {set stage 0} {$stage < $stages} {incr stage} {
+    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins [$leaf getName]/A] \
+      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
+      -buffer_name eco_skew_$skew_buffers -net_name eco_skew_net_$skew_buffers
+    [[$leaf findITerm A] getNet] setSigType CLOCK
+    incr skew_buffers
+  }
+  incr skewed_leaves
+}
+utl::info FLW 113 "$skew_buffers skew buffers ahead of $skewed_leaves leaf drivers"
+set skew_figures [timing_figures]
+
+# slew drivers
+# The driver of each net with a load over the limit at SS is resized up its
+# own function's drive strengths until every load reads under 272 ps (15%
+# below the limit), or to the largest one.
+sta::delays_invalid
+utl::teeStringBegin
+report_check_types -max_slew -violators
+set slew_report [utl::teeStringEnd]
+set slew_drivers [dict create]
+foreach line [split $slew_report "\n"] {
+  if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
+    set net [get_nets -of_objects [get_pins $pin]]
+    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
+      dict set slew_drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $net]
+    }
+  }
+}
+set slew_resized 0
+set slew_buffers 0
+dict for {name net_name} $slew_drivers {
+  set master [[[$block findInst $name] getMaster] getName]
+  if {![regexp {^([A-Z0-9]+)x([0-9p]+)f?_ASAP7_75t_(L|R|SL)$} $master -> function drive vt]} {
+    utl::error FLW 110 "$name ($master) drives net $net_name over the slew limit and has no known larger drive"
+  }
+  set sizes {}
+  foreach lib [[ord::get_db] getLibs] {
+    foreach other [$lib getMasters] {
+      if {[regexp "^${function}x(\[0-9p\]+)f?_ASAP7_75t_${vt}\$" [$other getName] -> other_drive]
+          && [string map {p .} $other_drive] > [string map {p .} $drive]} {
+        lappend sizes [list [string map {p .} $other_drive] [$other getName]]
+      }
+    }
+  }
+  set chosen $master
+  set worst 0.0
+  foreach size [lsort -real -index 0 $sizes] {
+    set chosen [lindex $size 1]
+    replace_cell [sta::find_instance $name] $chosen
+    sta::delays_invalid
+    set worst 0.0
+    foreach load [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
+      set worst [expr {max($worst, [get_property $load slew_max])}]
+    }
+    if {$worst < 272} {
+      break
+    }
+  }
+  utl::info FLW 111 "$name: $master to $chosen for net $net_name, loads at [format %.1f $worst] ps"
+  incr slew_resized
+
+  # A driver with no larger drive that still leaves a load over 272 ps gets
+  # a buffer beside it that takes every load of its net (run s05,
+  # u_drain.cell3887, an OAI21x1).
+  sta::delays_invalid
+  set worst 0.0
+  foreach load [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
+    set worst [expr {max($worst, [get_property $load slew_max])}]
+  }
+  if {$worst >= 272} {
+    lassign [[$block findInst $name] getLocation] x y
+    set units [$block getDbUnitsPerMicron]
+    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets $net_name] \
+      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
+      -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers
+    utl::info FLW 115 "$name: buffer eco_slew_$slew_buffers for net $net_name, loads at [format %.1f $worst] ps"
+    incr slew_buffers
+  }
+}
+set slew_figures [timing_figures]
+
+# hold delay cells
+# The later capture takes hold at FF into the skewed registers under 0 ps.
+# A data input whose own setup slack is small, such as a u_rename.masks
+# input that core_reset reaches, gets its delay cell on the hold path's own
+# branch: at the last input pin of the path that keeps guard ps of setup.
+proc hold_branch_cells {cell margin guard prefix} {
+  unset_dont_use $cell
+  set paths {}
+  foreach scene {FF SS} {
+    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
+        -group_path_count 5000 -endpoint_path_count 1] {
+      lappend paths [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
+    }
+  }
+  set pins [dict create]
+  foreach names $paths {
+    for {set index [expr {[llength $names] - 2}]} {$index > 0} {incr index -1} {
+      set name [lindex $names $index]
+      if {[string first / $name] < 0} {
+        continue
+      }
+      set pin [get_pins $name]
+      if {[get_property $pin direction] eq "input" && [get_property $pin slack_max] >= $guard} {
+        dict set pins $name 1
+        break
+      }
+    }
+  }
+  set count 0
+  foreach pin [dict keys $pins] {
+    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name ${prefix}_$count \
+      -net_name ${prefix}_net_$count
+    incr count
+  }
+  set_dont_use $cell
+  utl::info FLW 114 "$count delay cells on hold branches within $margin ps"
+  return $count
+}
+
+set delay_cells [hold_delay_cells HB1xp67_ASAP7_75t_R 10 60 3 eco_setup_hold]
+incr delay_cells [hold_branch_cells HB1xp67_ASAP7_75t_R 10 60 eco_setup_branch]
+set delay_figures [timing_figures]
+
+set route [eco_route $routed {} 6_eco_setup]
+set routed_figures [timing_figures]
+
+# Hold after the route. Endpoints that the new routes take under 0 ps get a
+# delay cell each, and only the new cells' nets are routed again.
+set last_delay_cells 0
+set hold_route {}
+set hold_figures {}
+if {min([sta::worst_slack -min -corner FF], [sta::worst_slack -min -corner SS]) < 0} {
+  set routed [routed_cells]
+  remove_fillers
+  global_route -start_incremental
+  set last_delay_cells [hold_delay_cells HB1xp67_ASAP7_75t_R 5 60 1 eco_setup_last_hold]
+  incr last_delay_cells [hold_branch_cells HB1xp67_ASAP7_75t_R 5 60 eco_setup_last_branch]
+  set hold_route [eco_route $routed {} 6_eco_setup]
+  set hold_figures [timing_figures]
+}
+
+set summary [open $reports/eco_setup_summary.txt w]
+foreach {prefix lines} [list before_ $before after_skew_ $skew_figures after_slew_ $slew_figures \
+    after_delay_cells_ $delay_figures after_route_ $routed_figures after_hold_route_ $hold_figures] {
+  foreach line $lines {
+    puts $summary "$prefix[lindex $line 0] [lindex $line 1]"
+  }
+}
+puts $summary "skewed_leaves $skewed_leaves"
+puts $summary "skew_buffers $skew_buffers"
+puts $summary "slew_drivers_resized $slew_resized"
+puts $summary "slew_buffers $slew_buffers"
+puts $summary "hold_delay_cells $delay_cells"
+puts $summary "last_hold_delay_cells $last_delay_cells"
+dict for {key value} $route {
+  puts $summary "$key $value"
+}
+dict for {key value} $hold_route {
+  puts $summary "hold_$key $value"
+}
+close $summary
+report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_setup_electrical.txt
--- a/flow/final.tcl
+++ b/flow/final.tcl
@@ -3,7 +3,7 @@
 
 set_thread_count $threads
 read_corner_views {SS FF}
-read_db $build/6_eco.odb
+read_db $build/6_eco_setup.odb
 set_parasitics
 set db [ord::get_db]
 set views $build/views
