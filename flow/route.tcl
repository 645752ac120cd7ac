source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl

set_thread_count $threads
read_corner_views {SS FF}
read_db $build/5_cts.odb
set_parasitics
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_built_sdc
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# global route
# Twenty rounds of congestion repair are enough for a floorplan that routes.
# With heavy overflow each round took up to two and a half minutes.
utl::teeStringBegin
global_route -congestion_iterations 20 -allow_congestion -verbose \
  -congestion_report_file $reports/route_congestion.rpt
set route_log [utl::teeStringEnd]
set overflow ""
foreach line [split $route_log "\n"] {
  if {[regexp {^Total\s+.*\s(\d+)\s*$} $line -> total]} {
    set overflow $total
  }
}
if {$overflow eq ""} {
  utl::error FLW 90 "global route printed no overflow total"
}
estimate_parasitics -global_routing
set global_figures [corner_figures]

# Overflow stops the stage before detailed routing. The congested gcells are
# summed by direction over tiles of 20 um, and the worst tiles are listed.
if {$overflow > 0} {
  set tiles [dict create]
  set direction ""
  set excess 0
  set report [open $reports/route_congestion.rpt r]
  while {[gets $report line] >= 0} {
    if {[regexp {violation type: (\S+)} $line -> direction]} {
      continue
    }
    if {[regexp {overflow:(\d+)} $line -> excess]} {
      continue
    }
    if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x y]} {
      set tile [list $direction [expr {20 * int($x / 20)}] [expr {20 * int($y / 20)}]]
      dict incr tiles $tile $excess
    }
  }
  close $report
  set ranked {}
  dict for {tile excess} $tiles {
    lappend ranked [list $excess {*}$tile]
  }
  set summary [open $reports/route_overflow.txt w]
  puts $summary "overflow $overflow"
  puts $summary [join $global_figures "\n"]
  puts $summary "overflow direction tile_x_um tile_y_um"
  foreach item [lrange [lsort -integer -decreasing -index 0 $ranked] 0 19] {
    puts $summary [join $item " "]
  }
  close $summary
  write_db $build/6_grt_overflow.odb
  utl::error FLW 91 "global route overflow $overflow, see $reports/route_overflow.txt"
}
write_db $build/6_grt.odb

# antennas
# The kit's LEF has no antenna rules and no diode cell, so only jumpers
# could repair a violation.
repair_antennas -jumper_only

# detailed route
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -drc_report_iter_step 10 -verbose 1
set_thread_count $threads
set violations 0
set report [open $reports/route_drc.rpt r]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $report
set antennas [check_antennas -report_file $reports/route_antennas.txt]

# filler
# Plain filler only: decap cells placed after routing can break spacing to
# the M1 wires around them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement
global_connect

set figures [list overflow $overflow drc_violations $violations antenna_violations $antennas]
foreach line $global_figures {
  lappend figures "global_route_[lindex $line 0]" [lindex $line 1]
}
report_summary route {*}$figures

# Markers are counted here and judged at sign-off, so that the final views
# can still be built from the best routed database.
if {$violations > 0 || $antennas > 0} {
  utl::warn FLW 92 "$violations routing violations and $antennas antenna violations after detailed route"
}
write_stage 6_route
