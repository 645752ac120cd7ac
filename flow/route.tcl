source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl

set_thread_count $threads
read_corner_views {SS FF}
read_db $build/6_grt.odb
set_parasitics
read_built_sdc
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# antennas
# The kit's LEF has no antenna rules and no diode cell, so only jumpers
# could repair a violation.
repair_antennas -jumper_only

# detailed route
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/route_drc.rpt \
  -drc_report_iter_step 10 -verbose 1
set_thread_count $threads

set violations [detailed_route_num_drvs]
write_db $build/6_droute.odb
set antennas [check_antennas -report_file $reports/route_antennas.txt]

# filler
# Plain filler only: decap cells placed after routing can break spacing to
# the M1 wires around them. Each threshold voltage needs its own filler
# beside its cells (the clock gates are RVT).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

# Timing is read after extraction, in the final stage.
set summary [open $reports/route_summary.txt w]
puts $summary "drc_violations $violations"
puts $summary "antenna_violations $antennas"
close $summary

# Markers are counted here and judged at sign-off, so that the final views
# can still be built from the best routed database.
if {$violations > 0 || $antennas > 0} {
  utl::warn FLW 92 "$violations routing violations and $antennas antenna violations after detailed route"
}
write_stage 6_route
