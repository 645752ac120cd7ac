source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/balance.tcl
source [file dirname [info script]]/swaps.tcl

# Second ECO round, on the first round's extraction. The first round's new
# routes, the clock nets of the buffers that it resized and moved above all,
# move hold at FF: in run r12 its estimate of 0.0 ps read -32.2 ps once
# routed. So the clock's skew swaps come first here, then hold is mended
# again, with far-end slew repeaters, and only these few nets are routed
# again.

set_thread_count $threads
read_corner_views {SS FF}
read_db $build/6_eco_route.odb
set_parasitics
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_eco_route.spef
}
read_built_sdc
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set fence [$block findRegion lookup_fence]
set group [$block findGroup lookup_fence]
set before [timing_figures]
set routed [routed_cells]

# swaps
set clock_swapped [clock_swaps 4 35 10]
set clock_figures [timing_figures]
set to_slvt [setup_swaps 10 0]
set to_rvt [hold_swaps 4 40]
set swap_figures [timing_figures]

remove_fillers
global_route -start_incremental
set repeaters [wire_slew_repeaters BUFx4_ASAP7_75t_L 290 eco_slew]
set delay_cells [hold_delay_cells HB1xp67_ASAP7_75t_R 10 60 3 eco_late_hold]
set delay_figures [timing_figures]
incr to_slvt [setup_swaps 10 1]

set route [eco_route $routed {} 6_eco_hold_route]
set routed_figures [timing_figures]

set summary [open $reports/eco_hold_summary.txt w]
foreach {prefix lines} [list before_ $before after_clock_swaps_ $clock_figures after_swaps_ $swap_figures \
    after_delay_cells_ $delay_figures] {
  foreach line $lines {
    puts $summary "$prefix[lindex $line 0] [lindex $line 1]"
  }
}
puts $summary "clock_buffers_swapped $clock_swapped"
puts $summary "cells_to_slvt $to_slvt"
puts $summary "cells_to_rvt $to_rvt"
puts $summary "slew_repeaters $repeaters"
puts $summary "delay_cells $delay_cells"
dict for {key value} $route {
  puts $summary "$key $value"
}
foreach line $routed_figures {
  puts $summary [join $line " "]
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_hold_electrical.txt
