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
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# repair on extracted parasitics
remove_fillers
set original [net_signatures]
set cells_before [llength [$block getInsts]]
global_route -start_incremental
# Setup repair may use SLVT. The specification caps its share at 28% of
# cells, which check_vt holds the final netlist to.
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup -repair_tns 100 -skip_pin_swap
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
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/eco_drc.rpt \
  -drc_report_iter_step 10 -verbose 1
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
close $summary
write_stage 6b_eco
