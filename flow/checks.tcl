source [file dirname [info script]]/settings.tcl

set_thread_count $threads
read_views
read_db $build/3_place.odb
set_parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# constraints that match nothing
utl::teeStringBegin
read_sdc $sdc_file
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*STA-\d+.*$} $sdc_log]
if {[llength $unmatched] > 0} {
  lappend failures "[llength $unmatched] warnings while reading $sdc_file"
}

# unconstrained endpoints, unclocked registers and loops
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} {
  lappend failures "check_setup reports problems"
}
utl::redirectStringBegin
report_checks -unconstrained -path_delay max -group_path_count 5
set unconstrained_log [utl::redirectStringEnd]
if {[regexp {(?i)unconstrained} $unconstrained_log]} {
  lappend failures "report_checks finds unconstrained paths"
}

# macros inside the core, apart, placed and fixed
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced] || ![$inst isFixed]} {
    lappend failures "macro [$inst getName] is not placed and fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# supply pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/ci_${net}_grid.rpt} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

set report [open $reports/ci_checks.txt w]
foreach line $failures {
  puts $report $line
}
close $report
if {[llength $failures] > 0} {
  foreach line [lrange $failures 0 49] {
    puts "FAIL $line"
  }
  utl::error FLW 50 "[llength $failures] flow checks failed"
}
puts "flow checks passed"
