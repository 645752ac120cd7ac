# Threshold-voltage swaps on a routed database. An LVT, RVT and SLVT cell of
# one function and size share every pin shape, so a swap keeps all wires.

# After a register changes master, the timer's running worst and total
# slack can keep an endpoint's slack from before the swap (-1,037 ps at SS in
# run r10's ECO, where the same path read +508 ps when asked). Figures are
# read after a full update.
proc timing_figures {} {
  sta::delays_invalid
  return [corner_figures]
}

# Swaps go through the timer's own cell replacement: a bare swapMaster on
# clock buffers left the timer's paths stale, and reading them crashed
# openroad.
proc swap_master {inst master} {
  return [replace_cell [sta::find_instance [$inst getName]] [$master getName]]
}

# the same cell in another threshold voltage
proc vt_twin {master_name vt} {
  set base [regsub {_ASAP7_75t_(L|R|SL)$} $master_name {}]
  if {$base eq $master_name} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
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

# setup: SLVT on the failing paths at SS, round by round. With keep_rvt,
# cells slowed to RVT for hold keep it.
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
        swap_master $inst $twin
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

# hold: RVT on the LVT cells of failing short paths at FF and SS, where each
# cell keeps guard ps of setup slack at SS. A search for paths, or a slack
# query, frees the paths found before (openroad crashed on them), so each
# search's paths are read at once.
proc hold_swaps {rounds guard} {
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set cells [dict create]
    foreach scene {FF SS} {
      foreach inst [path_cells [find_timing_paths -path_delay min -scenes $scene -slack_max 0 \
          -group_path_count 5000 -endpoint_path_count 1]] {
        dict set cells [$inst getName] $inst
      }
    }
    if {[dict size $cells] == 0} {
      break
    }
    set swapped 0
    foreach inst [dict values $cells] {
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
      if {$output eq "" || [get_property [get_pins $output] slack_max] < $guard} {
        continue
      }
      set twin [vt_twin $name R]
      if {$twin ne "NULL"} {
        swap_master $inst $twin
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

# Clock skew: a clock buffer all of whose registers arrive late against the
# registers' mean at SS, some by more than target ps, takes a faster Vt, and
# one all of whose registers arrive early, some by more than target ps, a
# slower one. Only the highest such buffer on a branch is swapped in a
# round. A BUFx8 at SS is about 9 ps faster in SLVT and 15 ps slower in RVT
# than in LVT. Clock gates and the macros' buffers are left as they are.
proc clock_swaps {rounds target floor} {
  set block [ord::get_db_block]

  # clock buffers above each register, nearest first
  set ancestors [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set chain {}
    set iterm [$inst findITerm CLK]
    while {1} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
        break
      }
      set parent [$driver getInst]
      if {![string match BUF* [[$parent getMaster] getName]]} {
        break
      }
      lappend chain $parent
      set iterm [$parent findITerm A]
    }
    dict set ancestors [$inst getName] $chain
  }

  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    set arrivals [sink_arrivals core_clk SS]
    set times {}
    dict for {name time} $arrivals {
      if {[dict exists $ancestors $name]} {
        lappend times $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [dict create]
    set high [dict create]
    dict for {name chain} $ancestors {
      if {![dict exists $arrivals $name]} {
        continue
      }
      set offset [expr {[dict get $arrivals $name] - $mean}]
      foreach buffer $chain {
        set key [$buffer getName]
        if {![dict exists $low $key] || $offset < [dict get $low $key]} {
          dict set low $key $offset
        }
        if {![dict exists $high $key] || $offset > [dict get $high $key]} {
          dict set high $key $offset
        }
      }
    }
    set chosen [dict create]
    dict for {name chain} $ancestors {
      foreach buffer [lreverse $chain] {
        set key [$buffer getName]
        if {![dict exists $low $key]} {
          continue
        }
        set late [expr {[dict get $low $key] > $floor && [dict get $high $key] > $target}]
        set early [expr {[dict get $high $key] < -$floor && [dict get $low $key] < -$target}]
        if {!$late && !$early} {
          continue
        }
        set master [[$buffer getMaster] getName]
        set next [expr {$late ? {RVT L LVT SL SLVT -} : {SLVT L LVT R RVT -}}]
        if {![dict exists $next [vt_of $master]]} {
          continue
        }
        set twin [vt_twin $master [dict get $next [vt_of $master]]]
        if {$twin ne "NULL"} {
          dict set chosen $key [list $buffer $twin]
          break
        }
      }
    }
    dict for {key item} $chosen {
      lassign $item buffer twin
      swap_master $buffer $twin
    }
    incr total [dict size $chosen]
    if {[dict size $chosen] == 0} {
      break
    }
  }
  return $total
}

# Clock slew: the driver of a clock net with a pin over target ps at the
# slowest loaded corner takes the next larger buffer of its Vt, up to BUFx24.
# Sign-off holds clock pins to 60 ps at TT, where this tree's pins read about
# 15% below SS. The macros' buffers sit far from their parent nets' other
# loads, so those nets carry the longest clock wires.
proc clock_slew_repair {rounds target} {
  set block [ord::get_db_block]
  set sizes {BUFx4 BUFx8 BUFx12 BUFx16f BUFx24}
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    sta::delays_invalid
    set chosen {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt]} {
        continue
      }
      set worst 0.0
      foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        if {[get_property $pin direction] eq "input"} {
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
      set index [lsearch -exact $sizes $size]
      if {$worst > $target && $index >= 0 && $index < [llength $sizes] - 1} {
        lappend chosen $inst [[ord::get_db] findMaster [lindex $sizes $index+1]_ASAP7_75t_$vt]
        utl::info FLW 96 "clock slew [format %.1f $worst] ps on [$net getName]: [$inst getName] to [lindex $sizes $index+1]"
      }
    }
    foreach {inst master} $chosen {
      swap_master $inst $master
    }
    incr total [expr {[llength $chosen] / 2}]
    if {[llength $chosen] == 0} {
      break
    }
  }
  return $total
}

# cells as routed: master without its Vt, location and placement status
proc routed_cells {} {
  set routed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set routed [$inst getName] [list [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}] \
      [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $routed
}

# the M1 and M2 rails at both edges of a row, each cut into spans between
# the M5 straps (pitch 10.8 um from 2.7 um)
proc rail_spans {x y height} {
  set span [expr {($x - 2700) / 10800}]
  return [list "$y $span" "[expr {$y + $height}] $span"]
}

# Clock buffers switch every cycle, and the tree builder can line dozens of
# them up along two rows that share one rail (run r12: 60 buffers within
# 38 um at the east edge, and 18.3 mV on that VSS rail against 7 mV on its
# neighbours). Each rail span takes at most limit clock buffers. The others
# move to the nearest row, up to 20 rows away, whose rails have room, and
# are legalized with the ECO's new cells.
proc spread_clock_buffers {limit} {
  global fence
  set block [ord::get_db_block]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set keep_out [lindex [$fence getBoundaries] 0]

  set buffers {}
  set load [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst getGroup] ne "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    lappend buffers $inst
    lassign [$inst getLocation] x y
    foreach key [rail_spans [expr {$x + [[$inst getMaster] getWidth] / 2}] $y $height] {
      dict incr load $key
    }
  }

  set moved {}
  foreach inst $buffers {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set keys [rail_spans [expr {$x + $width / 2}] $y $height]
    if {[dict get $load [lindex $keys 0]] <= $limit && [dict get $load [lindex $keys 1]] <= $limit} {
      continue
    }
    set target {}
    for {set step 1} {$step <= 20 && $target eq ""} {incr step} {
      foreach sign {1 -1} {
        set row_y [expr {$y + $sign * $step * $height}]
        if {![dict exists $rows $row_y]} {
          continue
        }
        set orient ""
        foreach segment [dict get $rows $row_y] {
          lassign $segment low high row_orient
          if {$x >= $low && $x + $width <= $high} {
            set orient $row_orient
          }
        }
        if {$orient eq "" || ($x + $width > [$keep_out xMin] && $x < [$keep_out xMax] \
            && $row_y + $height > [$keep_out yMin] && $row_y < [$keep_out yMax])} {
          continue
        }
        set new_keys [rail_spans [expr {$x + $width / 2}] $row_y $height]
        set room 1
        foreach key $new_keys {
          if {[dict exists $load $key] && [dict get $load $key] >= $limit} {
            set room 0
          }
        }
        if {$room} {
          set target [list $row_y $orient $new_keys]
          break
        }
      }
    }
    if {$target eq ""} {
      continue
    }
    lassign $target row_y orient new_keys
    foreach key $keys {
      dict incr load $key -1
    }
    foreach key $new_keys {
      dict incr load $key
    }
    $inst setOrient $orient
    $inst setLocation $x $row_y
    lappend moved $inst
  }
  return $moved
}

# most clock buffers on one rail span
proc rail_span_peak {} {
  set block [ord::get_db_block]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set load [dict create]
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach key [rail_spans [expr {$x + [[$inst getMaster] getWidth] / 2}] $y $height] {
      dict incr load $key
    }
  }
  return [tcl::mathfunc::max 0 {*}[dict values $load]]
}

# Hold: a delay cell on each endpoint within margin ps of a hold miss at FF
# or SS whose setup slack at SS leaves guard ps. Later rounds take only the
# endpoints that still miss. The platform bars the HB cells with its *xp*
# pattern, so the cell is freed for this step only.
proc hold_delay_cells {cell margin guard rounds prefix} {
  unset_dont_use $cell
  set count 0
  for {set round 0} {$round < $rounds} {incr round} {
    set round_margin [expr {$round == 0 ? $margin : 0}]
    set ends {}
    foreach scene {FF SS} {
      foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $round_margin \
          -group_path_count 5000 -endpoint_path_count 1] {
        lappend ends [get_property $path endpoint]
      }
    }
    set loads [dict create]
    foreach pin $ends {
      if {[get_property $pin is_port] || [get_property $pin slack_max] < $guard} {
        continue
      }
      dict set loads [get_full_name $pin] 1
    }
    utl::info FLW 95 "hold round $round: [dict size $loads] delay cells within $round_margin ps"
    if {[dict size $loads] == 0} {
      break
    }
    foreach load [dict keys $loads] {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $load] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
      incr count
    }
  }
  set_dont_use $cell
  return $count
}

# Slew at the far end of a long wire: where input pins read over target ps
# while their driver's output reads under it, a buffer halfway between the
# driver and a group of them takes that group over. Pins within 20 um of a
# group's first pin join it. In run r12 the repair left one such pin at
# 354 ps, a clock gate's test enable 75 um from the BUFx24 of a scan enable
# branch whose other loads sit within 20 um of it.
proc wire_slew_repeaters {cell target prefix} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  sta::delays_invalid
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      continue
    }
    set driver_name [[$driver getInst] getName]/[[$driver getMTerm] getName]
    if {[get_property [get_pins $driver_name] slew_max] > $target} {
      continue
    }
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {[get_property [get_pins $name] slew_max] > $target} {
        lassign [$iterm getAvgXY] - x y
        lappend far [list $iterm $x $y $name]
      }
    }
    if {[llength $far] > 0} {
      lappend found $driver $far
    }
  }

  set count 0
  foreach {driver far} $found {
    lassign [$driver getAvgXY] - driver_x driver_y
    set groups {}
    foreach pin [lsort -integer -index 1 $far] {
      lassign $pin - x y
      set index 0
      set joined 0
      foreach group $groups {
        lassign [lindex $group 0] - first_x first_y
        if {abs($x - $first_x) + abs($y - $first_y) <= 20 * $dbu} {
          lset groups $index [linsert $group end $pin]
          set joined 1
          break
        }
        incr index
      }
      if {!$joined} {
        lappend groups [list $pin]
      }
    }
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach pin $group {
        lassign $pin - x y name
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [get_pins $name]
      }
      set x [expr {($driver_x + $sum_x / [llength $group]) / 2.0 / $dbu}]
      set y [expr {($driver_y + $sum_y / [llength $group]) / 2.0 / $dbu}]
      utl::info FLW 97 "wire slew: [llength $group] pins of [[$driver getNet] getName] to a repeater at ($x, $y)"
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
      incr count
    }
  }
  return $count
}

# Placement and routing of an ECO's changes. Every cell as routed is locked
# around the legalizer, so that only new, resized and moved cells move, and
# cells that repair adds inside the lookup fence join it first. Each net on
# a cell that moved or changed loses its wires, and the router then runs
# over the whole design. Returns the figures of the step as a dict.
proc eco_route {routed moved stage} {
  global block fence group reports build
  adopt_fence_cells
  set moving $moved
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set base [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]
    if {[lsearch -exact $moved $inst] >= 0} {
      continue
    }
    if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] eq $base} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend moving $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name]} {
      $inst setPlacementStatus [lindex [dict get $routed $name] 2]
    }
  }
  check_placement

  # nets to route again: every signal net on a new, resized or moved cell
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [lindex [dict get $routed $name] 1] eq [$inst getLocation] \
        && [lsearch -exact $moving $inst] < 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  # detailed route
  set_thread_count $::env(ROUTE_THREADS)
  set start [clock seconds]
  detailed_route -output_drc $reports/${stage}_drc.rpt -drc_report_iter_step 10 -verbose 1
  set route_seconds [expr {[clock seconds] - $start}]
  set_thread_count $::env(THREADS)
  set violations [detailed_route_num_drvs]
  set antennas [check_antennas -report_file $reports/${stage}_antennas.txt]

  # filler
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  check_placement
  global_connect

  # Extraction drops the router's patches from the database, so the
  # database is written first.
  write_stage $stage
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $build/$stage.spef
  file delete slb.totCap
  foreach corner {SS FF} {
    read_spef -corner $corner $build/$stage.spef
  }
  if {$violations > 0 || $antennas > 0} {
    utl::warn FLW 94 "$violations routing violations and $antennas antenna violations after the ECO route"
  }
  return [dict create cells_moved [llength $moving] nets_rerouted [dict size $touched] \
    detailed_route_s $route_seconds drc_violations $violations antenna_violations $antennas]
}
