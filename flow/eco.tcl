source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/balance.tcl
source [file dirname [info script]]/swaps.tcl

# ECO on the extracted routed database: threshold-voltage swaps, a repair of
# slew and capacitance, and delay cells on the hold misses that swaps leave.
# Only the nets whose pins changed or moved lose their wires, but the router
# then runs over the whole design (48 minutes on two threads in a trial on
# run r10's database). A second round (flow/eco_hold.tcl) mends hold on the
# new extraction, and the swap stage then swaps threshold voltages on its
# extraction.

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
set before [timing_figures]

# cells as routed, before any resizing
set routed [routed_cells]

# clock slew, ahead of the skew swaps, which then balance the resized branches
set clock_resized [clock_slew_repair 2 58]

# swaps
set clock_swapped [clock_swaps 4 35 10]
set to_slvt [setup_swaps 10 0]
set to_rvt [hold_swaps 4 40]
set swap_figures [timing_figures]

# clock buffers off crowded rails
set fence [$block findRegion lookup_fence]
set group [$block findGroup lookup_fence]
set rail_peak_before [rail_span_peak]
set spread [spread_clock_buffers 3]

remove_fillers
global_route -start_incremental

# slew and capacitance on extracted parasitics
# Nets that repair changes lose their SPEF and are estimated (EST-0027). In
# the trial on r10, a repair to the limits left 100 pins over them after
# the new routes, so it aims 15% below.
repair_design -slew_margin 15 -cap_margin 10
set repair_figures [timing_figures]

# hold delay cells
# The margin covers part of the drift of the new routes: in the trial on
# r10, endpoints at 0 ps before routing missed by up to 23.5 ps after it,
# and a margin of 25 ps took 6,076 cells.
set delay_cells [hold_delay_cells HB1xp67_ASAP7_75t_R 10 60 3 eco_hold]
set delay_figures [timing_figures]
incr to_slvt [setup_swaps 10 1]

set route [eco_route $routed $spread 6_eco_route]
set rail_peak_after [rail_span_peak]
set routed_figures [timing_figures]

set summary [open $reports/eco_summary.txt w]
foreach {prefix lines} [list before_ $before after_swaps_ $swap_figures after_repair_ $repair_figures \
    after_delay_cells_ $delay_figures] {
  foreach line $lines {
    puts $summary "$prefix[lindex $line 0] [lindex $line 1]"
  }
}
puts $summary "clock_buffers_resized $clock_resized"
puts $summary "clock_buffers_swapped $clock_swapped"
puts $summary "cells_to_slvt $to_slvt"
puts $summary "cells_to_rvt $to_rvt"
puts $summary "delay_cells $delay_cells"
puts $summary "clock_buffers_spread [llength $spread]"
puts $summary "clock_buffers_rail_peak_before $rail_peak_before"
puts $summary "clock_buffers_rail_peak_after $rail_peak_after"
dict for {key value} $route {
  puts $summary "$key $value"
}
foreach line $routed_figures {
  puts $summary [join $line " "]
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
