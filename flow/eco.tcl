source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl

set_thread_count $threads
read_corner_views {SS FF}
read_db $build/6_route.odb
set_parasitics
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_route.spef
}
read_built_sdc
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set fence [$block findRegion lookup_fence]
set group [$block findGroup lookup_fence]
set before [corner_figures]

# Pins and places of every signal net, to find the nets that the repair
# touches.
proc net_signatures {} {
  global block
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      # A swap between threshold voltages keeps every pin shape, so it
      # needs no new wire; the master is compared without its Vt suffix.
      set master [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]/$master/[$inst getLocation]/[$inst getOrient]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# repair on extracted parasitics
# Only where a setup or hold miss remains: otherwise the routed database
# passes through unchanged.
set setup_slack [sta::worst_slack -max -corner SS]
set hold_slack [sta::worst_slack -min -corner FF]
if {$setup_slack >= 0 && $hold_slack >= 0} {
  set summary [open $reports/eco_summary.txt w]
  foreach line $before {
    puts $summary "before_[lindex $line 0] [lindex $line 1]"
  }
  puts $summary "cells_added 0"
  puts $summary "nets_rerouted 0"
  puts $summary "drc_violations 0"
  close $summary
  write_stage 6_eco
  exit
}
remove_fillers
set original [net_signatures]
set cells_before [llength [$block getInsts]]
global_route -start_incremental
# Setup repair may use SLVT. The specification caps its share at 28% of
# cells, which check_vt holds the final netlist to. It sizes and swaps Vt
# only: buffering on a routed database stops with RSZ-0074 (no tree from the
# global routes), as it did on run r07's routed database.
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup -repair_tns 100 -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal
set_dont_use $dont_use_cells
repair_timing -hold -hold_margin 5
adopt_fence_cells
detailed_placement
check_placement
set changed 0
dict for {name pins} [net_signatures] {
  if {[dict exists $original $name] && [dict get $original $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set cells_added [expr {[llength [$block getInsts]] - $cells_before}]

# detailed route of the touched nets
# The router can stop with DRT-1231 on a pin of an untouched cell beside a
# new one (no access point left). That cell's nets lose their wires too and
# the route runs again, up to five times.
proc destroy_instance_wires {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set_thread_count $::env(ROUTE_THREADS)
set access_retries 0
while {1} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 10 -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  puts "detailed_route stopped: $message"
  puts "router log ends: [string range $route_log end-600 end]"
  if {![regexp {Pin (\S+)/[^/\s]+ does not have access point} "$route_log $message" -> pin_inst] || $access_retries >= 5} {
    error $message
  }
  set inst [$block findInst $pin_inst]
  if {$inst eq "NULL"} {
    error "DRT-1231 on $pin_inst, which is not in the database"
  }
  incr access_retries
  utl::warn FLW 95 "routing again without the wires of $pin_inst (DRT-1231)"
  global_route -start_incremental
  destroy_instance_wires $inst
  global_route -end_incremental
}
set_thread_count $threads

set violations [detailed_route_num_drvs]
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

set summary [open $reports/eco_summary.txt w]
foreach line $before {
  puts $summary "before_[lindex $line 0] [lindex $line 1]"
}
puts $summary "cells_added $cells_added"
puts $summary "nets_rerouted $changed"
puts $summary "drc_violations $violations"
puts $summary "access_retries $access_retries"
foreach line [corner_figures] {
  puts $summary [join $line " "]
}
close $summary
write_stage 6_eco
