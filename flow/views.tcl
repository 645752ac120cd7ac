source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl

set view $::env(VIEW)
set views $build/views
set_thread_count $threads

# Shift mode is timed at SS and FF on the final layout, and its SDC is kept
# beside the functional one.
if {$view eq "shift"} {
  read_corner_views {SS FF}
  read_db $build/7_final.odb
  foreach corner {SS FF} {
    read_spef -corner $corner $build/7_final.spef
  }
  set sdc_file [file normalize constraints/slb_shift.sdc]
  read_built_sdc
  report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/shift_setup_ss.txt
  report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/shift_hold_ff.txt
  set summary [open $reports/shift_summary.txt w]
  puts $summary [join [corner_figures] "\n"]
  close $summary
  write_sdc -no_timestamp $views/slb_shift.sdc
} else {
  # Each timing model is written in a session with its own corner alone.
  # With several corners loaded, the fast model took the slow clock-to-output.
  read_corner_views [list $view]
  read_db $build/7_final.odb
  read_spef $build/7_final.spef
  read_sdc $views/slb_func_model.sdc
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name slb_$view -cell_name slb $views/slb_$view.lib
}

if {$view eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/slb.lef
  file copy -force $build/7_final.v $views/slb.v
  foreach corner {SS TT FF} {
    file copy -force $build/7_final.spef $views/slb_$corner.spef
  }
}
