# Clock balancing on global-route parasitics, after the tree is built.
#
# The tree builder balances with placement estimates. On global-route
# parasitics (run r08's tree), the register arrivals of one leaf moved by 5 to
# 95 ps at SS, and the subtrees behind the drain's and rename's clock gates by
# about 60 ps against 29 ps on average, which left 1,474 hold misses after the
# tree's own hold repair. Each round here measures the arrivals on
# global-route parasitics and moves whole branches:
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
