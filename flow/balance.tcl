# Clock balancing on global-route parasitics, after the tree is built.
#
# The tree builder balances with placement estimates. On global-route
# parasitics (run r08's tree), the register arrivals of one leaf moved by 5 to
# 95 ps at SS, and the subtrees behind the drain's and rename's clock gates by
# about 60 ps against 29 ps on average, which left 1,474 hold misses after the
# tree's own hold repair. Each round here measures the arrivals on
# global-route parasitics and moves whole branches (reparent_far_sinks below
# first moves sinks that the tree builder left far from their driver):
# - a clock gate whose registers arrive late against the mean of all
#   registers is hung one level higher on the tree; one that is early gets a
#   clock buffer in front of it;
# - a leaf buffer whose registers are early gets a clock buffer in front of
#   it. Late leaves stay: hung higher, 179 leaves loaded the upper nets and
#   the spread grew from 139 to 233 ps in a trial on run r08's tree;
# - each macro is hung higher until it is clocked macro_lead ps ahead of the
#   registers' mean at SS. A macro input needs 50 ps of hold at every corner,
#   which a flip-flop next to it does not give; clocking the macro early meets
#   most of that without hold buffers, against setup slack on the macro
#   inputs, which run r08 gave as 53 ps or more after hold buffers. Hung
#   beside a leaf buffer, as before, run r08's macros were clocked 24 to
#   119 ps after the registers' mean on global-route parasitics, which is
#   where most of its 4,051 hold buffers went.

# Clock arrival at each clock sink of a clock at one corner, in ps, keyed by
# instance name. Macros are included; clock gates are not.
proc sink_arrivals {clock corner} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    lassign [sta::sta_to_db_pin $pin] iterm bterm
    if {$iterm eq "" || $iterm eq "NULL"} {
      continue
    }
    dict set arrivals [[$iterm getInst] getName] [expr {[dict get $corners $corner] * 1e12}]
  }
  return $arrivals
}

proc is_clock_buffer {master_name} {
  return [expr {[string match BUF* $master_name] || [string match CKINV* $master_name]}]
}

# Registers and macros that a clock net feeds through clock buffers, short of
# any further clock gate.
proc downstream_sinks {net} {
  set sinks {}
  set front [list $net]
  while {[llength $front] > 0} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_clock_buffer $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend front [$output getNet]
        }
      } elseif {![string match ICG* $master]} {
        lappend sinks [$inst getName]
      }
    }
  }
  return $sinks
}

# Hangs a clock input pin on the input net of the buffer that now drives it:
# one level nearer the root. Returns 0 where the driver is no clock buffer.
proc hang_higher {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set upper [[$inst findITerm A] getNet]
  if {$upper eq "NULL"} {
    return 0
  }
  $iterm disconnect
  $iterm connect $upper
  return 1
}

# Puts a clock buffer between a clock input pin and its net, beside the pin.
proc delay_clock_pin {iterm name} {
  global block delay_buffer
  set inst [$iterm getInst]
  set buffer [odb::dbInst_create $block $delay_buffer $name]
  set net [odb::dbNet_create $block $name.clk]
  $net setSigType CLOCK
  set upper [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $upper
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# One round: returns the moves made, as report lines. Clock gates move in
# the first rounds and leaf buffers in the later ones, so that a branch is
# not moved twice in one round.
proc balance_round {clock round} {
  global block macro_lead gate_late gate_early leaf_early gate_rounds
  set arrivals [sink_arrivals $clock SS]
  set registers {}
  dict for {name time} $arrivals {
    if {![[[$block findInst $name] getMaster] isBlock]} {
      lappend registers $time
    }
  }
  set register_mean [mean $registers]
  set moves {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$round > $gate_rounds && [string match BUF* [$master getName]] && ![string match *.clock_buffer [$inst getName]]} {
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
      }
      set times {}
      foreach iterm [[$output getNet] getITerms] {
        set sink [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && [dict exists $arrivals $sink] && ![[[$iterm getInst] getMaster] isBlock]} {
          lappend times [dict get $arrivals $sink]
        }
      }
      if {[llength $times] == 0} {
        continue
      }
      set excess [expr {[mean $times] - $register_mean}]
      set pin [$inst findITerm A]
      if {$excess < -$leaf_early} {
        delay_clock_pin $pin [$inst getName].clock_delay_$round
        lappend moves "$round [$inst getName] leaf [format %.1f $excess] delayed"
      }
    } elseif {$round <= $gate_rounds && [string match ICG* [$master getName]]} {
      set times {}
      foreach sink [downstream_sinks [[$inst findITerm GCLK] getNet]] {
        if {[dict exists $arrivals $sink] && ![[[$block findInst $sink] getMaster] isBlock]} {
          lappend times [dict get $arrivals $sink]
        }
      }
      if {[llength $times] == 0} {
        continue
      }
      set excess [expr {[mean $times] - $register_mean}]
      set pin [$inst findITerm CLK]
      if {$excess > $gate_late && [hang_higher $pin]} {
        lappend moves "$round [$inst getName] gate [format %.1f $excess] higher"
      } elseif {$excess < -$gate_early} {
        delay_clock_pin $pin [$inst getName].clock_delay_$round
        lappend moves "$round [$inst getName] gate [format %.1f $excess] delayed"
      }
    } elseif {[$master isBlock]} {
      set name [$inst getName]
      if {![dict exists $arrivals $name]} {
        continue
      }
      set excess [expr {[dict get $arrivals $name] - ($register_mean - $macro_lead)}]
      set buffer [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
      if {$excess > 15 && [hang_higher [$buffer findITerm A]]} {
        lappend moves "$round $name macro [format %.1f $excess] higher"
      }
    }
  }
  return [list [format %.1f $register_mean] $moves]
}

# Sinks that the tree builder left far from their driver. On run r09's tree
# a level-4 branch of the register tree at x = 185 um drove two leaf buffers
# at x = 107 um, and single registers sat on such branches 60 um away; their
# registers were clocked up to 90 ps after the mean on global-route
# parasitics. A leaf buffer more than far_sink um from its driver moves to
# the nearest driver of the same level of the same tree, named
# clkbuf_LEVEL_*_TREE by the tree builder; a register, to the nearest leaf of
# its tree. A net takes at most two such sinks.
proc tree_level {name} {
  if {[regexp {^clkbuf_leaf_\d+_(.+)$} $name -> tree]} {
    return [list leaf $tree]
  }
  if {[regexp {^clkbuf_(\d+)_\d+(?:_\d+|__f)_(.+)$} $name -> level tree]} {
    return [list $level $tree]
  }
  return {}
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc reparent_far_sinks {far_sink} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$far_sink * $dbu}]
  # drivers by level and tree
  set drivers [dict create]
  foreach inst [$block getInsts] {
    set key [tree_level [$inst getName]]
    if {$key eq ""} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    dict lappend drivers $key [list [$output getNet] [$inst getLocation]]
  }
  set taken [dict create]
  set moves {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set key [tree_level $name]
    if {$key ne ""} {
      set pin [$inst findITerm A]
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
      set pin [$inst findITerm CLK]
    } else {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_key [tree_level [[$driver getInst] getName]]
    if {$driver_key eq ""} {
      continue
    }
    set place [$inst getLocation]
    set distance [manhattan $place [[$driver getInst] getLocation]]
    if {$distance <= $limit} {
      continue
    }
    # a register moves to a leaf of its tree; a buffer to its driver's level
    if {$key eq ""} {
      set wanted [list leaf [lindex $driver_key 1]]
      if {[lindex $driver_key 0] eq "leaf"} {
        continue
      }
    } else {
      set wanted $driver_key
    }
    if {![dict exists $drivers $wanted]} {
      continue
    }
    set best ""
    set best_distance [expr {$distance / 2}]
    foreach candidate [dict get $drivers $wanted] {
      lassign $candidate other_net other_place
      if {[$other_net getName] eq [$net getName] || ([dict exists $taken [$other_net getName]] && [dict get $taken [$other_net getName]] >= 2)} {
        continue
      }
      set d [manhattan $place $other_place]
      if {$d < $best_distance} {
        set best $other_net
        set best_distance $d
      }
    }
    if {$best ne ""} {
      $pin disconnect
      $pin connect $best
      dict incr taken [$best getName]
      lappend moves "$name [format %.1f [expr {$distance / double($dbu)}]] -> [format %.1f [expr {$best_distance / double($dbu)}]] um [$best getName]"
    }
  }
  return $moves
}
