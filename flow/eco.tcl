source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/corners.tcl

# ECO on the routed database, by threshold-voltage swaps only.
#
# An LVT, RVT and SLVT cell of one function and size share every pin shape,
# so a swap keeps all wires and needs no new routing. Setup misses at SS take
# SLVT on the cells of the failing paths; hold misses at FF take RVT on the
# cells of the short paths where the setup slack through the cell at SS
# leaves room. Buffering and sizing are left out: on run r07's routed
# database buffering stopped with RSZ-0074 (no tree from the global routes),
# and re-routing hold buffers stopped with DRT-1231 on a neighbour's pin,
# after which the router started over from 40,969 violations.

set_thread_count $threads
read_corner_views {SS FF}
read_db $build/6_route.odb
set_parasitics
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_route.spef
}
read_built_sdc
set db [ord::get_db]
set block [ord::get_db_block]
set before [corner_figures]

# the same cell in another threshold voltage
proc vt_twin {master_name vt} {
  global db
  set base [regsub {_ASAP7_75t_(L|R|SL)$} $master_name {}]
  if {$base eq $master_name} {
    return NULL
  }
  return [$db findMaster ${base}_ASAP7_75t_$vt]
}

# Cells of the data paths to the given endpoints, with the clock network,
# the macros and the ports left out.
proc path_cells {paths} {
  set cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set clock 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set clock 1
        }
      }
      if {!$clock} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  return [dict values $cells]
}

# setup: SLVT on the failing paths at SS, round by round. In the last pass,
# cells already slowed to RVT for hold keep it.
proc setup_swaps {rounds keep_rvt} {
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -scenes SS -slack_max 0 \
      -group_path_count 5000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      break
    }
    set swapped 0
    foreach inst [path_cells $paths] {
      set name [[$inst getMaster] getName]
      if {[vt_of $name] eq "SLVT" || ($keep_rvt && [vt_of $name] eq "RVT")} {
        continue
      }
      set twin [vt_twin $name SL]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
        incr swapped
      }
    }
    incr total $swapped
    if {$swapped == 0} {
      break
    }
  }
  return $total
}
set to_slvt [setup_swaps 10 0]
set setup_figures [corner_figures]

# hold: RVT on the cells of failing short paths at FF, where each cell keeps
# hold_guard ps of setup slack at SS
set hold_guard 40
set to_rvt 0
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay min -scenes FF -slack_max 0 \
    -group_path_count 5000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  set swapped 0
  foreach inst [path_cells $paths] {
    set name [[$inst getMaster] getName]
    if {[vt_of $name] ne "LVT"} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
    if {$output eq ""} {
      continue
    }
    set slack [get_property [get_pins $output] slack_max]
    if {$slack < $hold_guard} {
      continue
    }
    set twin [vt_twin $name R]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
      incr swapped
    }
  }
  incr to_rvt $swapped
  if {$swapped == 0} {
    break
  }
}

set hold_figures [corner_figures]
incr to_slvt [setup_swaps 10 1]

set summary [open $reports/eco_summary.txt w]
foreach line $before {
  puts $summary "before_[lindex $line 0] [lindex $line 1]"
}
foreach {prefix lines} [list after_setup_swaps_ $setup_figures after_hold_swaps_ $hold_figures] {
  foreach line $lines {
    puts $summary "$prefix[lindex $line 0] [lindex $line 1]"
  }
}
puts $summary "cells_to_slvt $to_slvt"
puts $summary "cells_to_rvt $to_rvt"
foreach line [corner_figures] {
  puts $summary [join $line " "]
}
close $summary
write_stage 6_eco
