source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/balance.tcl
source [file dirname [info script]]/swaps.tcl

# Threshold-voltage swaps on the second ECO round's extraction, which keep
# every wire: setup, then hold where setup allows, then setup again with the
# hold swaps kept. The clock's skew swaps are made in that round, ahead of
# its hold repair, since in run r12 they moved hold here where nothing could
# mend it.

set_thread_count $threads
read_corner_views {SS FF}
read_db $build/6_eco_hold_route.odb
set_parasitics
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_eco_hold_route.spef
}
read_built_sdc
set before [timing_figures]

set to_slvt [setup_swaps 10 0]
set to_rvt [hold_swaps 4 40]
incr to_slvt [setup_swaps 10 1]
set after [timing_figures]

set summary [open $reports/swap_summary.txt w]
foreach {prefix lines} [list before_ $before] {
  foreach line $lines {
    puts $summary "$prefix[lindex $line 0] [lindex $line 1]"
  }
}
puts $summary "cells_to_slvt $to_slvt"
puts $summary "cells_to_rvt $to_rvt"
foreach line $after {
  puts $summary [join $line " "]
}
close $summary
write_stage 6_eco
