source [file dirname [info script]]/settings.tcl

load_stage $build/3_place.odb
set_parasitics
set_dont_use $dont_use_cells

# The route runs on through congestion, so that the overflow is counted and
# drawn rather than stopping the stage.
utl::teeStringBegin
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $reports/grt_congestion.rpt
set route_log [utl::teeStringEnd]
set overflow ""
foreach line [split $route_log "\n"] {
  if {[regexp {^Total\s+.*\s(\d+)\s*$} $line -> total]} {
    set overflow $total
  }
}
if {$overflow eq ""} {
  utl::error FLW 40 "global route printed no overflow total"
}

estimate_parasitics -global_routing
report_summary grt overflow $overflow

write_stage 4_grt
