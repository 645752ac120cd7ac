# Usage: FLOW_BUILD=build/slb THREADS=4 SDC_FILE=constraints/slb_func.sdc DATABASE=build/slb/7_final.odb \
#   SPEF=build/slb/7_final.spef openroad -no_init -exit scripts/clock_figures.tcl
# Holds core_clk's tree on extracted parasitics to the budget of the clock plan.

foreach name {FLOW_BUILD SDC_FILE DATABASE SPEF} {
  if {![info exists ::env($name)] || ($name ne "FLOW_BUILD" && ![file readable $::env($name)])} {
    puts "FAIL setup: $name is not set or not readable"
    exit 1
  }
}
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/corners.tcl
set corners {SS TT FF}
read_corner_views $corners
read_db $::env(DATABASE)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
read_built_sdc
set failures 0

proc verdict {item passed detail} {
  global failures
  if {$passed} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# budget of the clock plan, in ps
set insertion_max 450
set spread_max 100
set port_skew_max 50

# registers on port paths, the scan ports aside
# The sets are traced through the netlist, since a path search stops at its
# path count and misses registers behind the widest ports.
set port_registers [dict create]
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_full_name $port}] {^scan_}]
set outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] {^scan_}]
set port_pins [concat [get_fanout -from [get_ports $inputs] -endpoints_only -flat] \
  [get_fanin -to [get_ports $outputs] -startpoints_only -flat]]
foreach pin $port_pins {
  if {[string first / [get_full_name $pin]] >= 0} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
if {[dict size $latencies] == 0 || [dict size $port_registers] == 0} {
  verdict setup 0 "[dict size $latencies] core_clk registers and [dict size $port_registers] port registers found"
  exit 1
}
foreach corner $corners {
  set times {}
  set port_times {}
  set worst_register ""
  dict for {pin by_corner} $latencies {
    set time [expr {[dict get $by_corner $corner] * 1e12}]
    lappend times $time
    set register [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $port_registers $register]} {
      lappend port_times [list $time $register]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  set skew 0
  foreach item $port_times {
    lassign $item time register
    if {abs($time - $mean) > $skew} {
      set skew [expr {abs($time - $mean)}]
      set worst_register $register
    }
  }
  puts "figure insertion_$corner [format %.1f $mean]"
  puts "figure spread_$corner [format %.1f $spread]"
  puts "figure port_skew_$corner [format %.1f $skew]"
  if {$corner eq "SS"} {
    verdict insertion_$corner [expr {$mean <= $insertion_max}] "mean register arrival [format %.1f $mean] ps (at most $insertion_max)"
    verdict spread_$corner [expr {$spread <= $spread_max}] "[format %.1f $spread] ps over [llength $times] registers (at most $spread_max)"
  }
  verdict port_skew_$corner [expr {$skew <= $port_skew_max}] "[format %.1f $skew] ps from the mean at $worst_register, over [llength $port_times] port registers (at most $port_skew_max)"
}
puts "clock_figures: $failures failed"
exit [expr {$failures ? 1 : 0}]
