source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl

set_thread_count $threads
read_corner_views {SS FF}
read_db $build/6_eco.odb
set_parasitics
set db [ord::get_db]
set views $build/views
file mkdir $views

# Database, DEF and netlist are written before extraction, which drops the
# router's patches from the database.
write_db $build/7_final.odb
write_def $build/7_final.def
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/7_final.v

# extraction
# The kit has one set of extraction rules, so both corners read the same
# SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_final.spef
file delete slb.totCap
foreach corner {SS FF} {
  read_spef -corner $corner $build/7_final.spef
}
read_built_sdc

# timing at SS and FF
report_checks -path_delay max -scenes SS -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/final_setup_ss.txt
report_checks -path_delay min -scenes FF -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/final_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_skew -setup -scenes SS -digits 1 > $reports/final_skew.txt
report_clock_skew -hold -scenes FF -digits 1 >> $reports/final_skew.txt

set figures [list \
  insertion_core_ss_ps [format %.1f [mean_clock_arrival core_clk SS]] \
  insertion_core_ff_ps [format %.1f [mean_clock_arrival core_clk FF]] \
  register_spread_core_ss_ps [latency_spread core_clk SS] \
  register_spread_core_ff_ps [latency_spread core_clk FF] \
  register_spread_ring_ss_ps [latency_spread ring_clk SS]]
foreach line [corner_figures] {
  lappend figures {*}$line
}
report_summary final {*}$figures

# Hand-off constraints: the functional SDC as read on this layout, and a copy
# without driving cells for the timing models, because a driving cell on the
# clock port would be counted into every arc.
write_sdc -no_timestamp $views/slb_func.sdc
set source [open $views/slb_func.sdc r]
set target [open $views/slb_func_model.sdc w]
set command ""
while {[gets $source line] >= 0} {
  append command $line "\n"
  if {![info complete $command] || [string index $line end] eq "\\"} {
    continue
  }
  if {![string match set_driving_cell* [string trimleft $command]]} {
    puts -nonewline $target $command
  }
  set command ""
}
close $source
close $target
