set design slb
set platform /opt/orfs/flow/platforms/asap7
set build $::env(FLOW_BUILD)
set reports $build/reports
set threads $::env(THREADS)
set sdc_file $::env(SDC_FILE)
file mkdir $reports

# kit views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L R SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeram7_64x256}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform/lef/$master.lef
  lappend macro_libs $platform/lib/NLDM/$master.lib
}

# slow corner liberty, unpacked into the build folder by make
set lib_dir $build/lib
proc slow_libs {vt} {
  global lib_dir
  set files {}
  foreach group {AO INVBUF OA SIMPLE} {
    lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib]
  }
  lappend files {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
  return $files
}
set lvt_libs [slow_libs L]
set slow_lib_files [concat $lvt_libs [slow_libs R] [slow_libs SL] $macro_libs]

# cells
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_low {TIELOx1_ASAP7_75t_L L}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set plain_flop DFFHQNx1_ASAP7_75t_L
set scan_flop SDFHx1_ASAP7_75t_L

# floorplan margins: macro keep-out and the channel at each bank's pins
set halo 1.08
set channel 10.8

# The platform bars the weak *x1p* and *xp* cells. RVT and SLVT are barred
# from repair so that new cells are LVT. Placement sets SLVT on the lookup
# trees by hand.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DH* DL* *_ASAP7_75t_R *_ASAP7_75t_SL}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25

proc read_views {} {
  global tech_lef cell_lefs macro_lefs slow_lib_files
  # the kit's own list: timing groups on output pins of a few cells
  suppress_message STA 1212
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib $slow_lib_files {
    read_liberty $lib
  }
}

proc load_stage {odb} {
  global sdc_file threads
  set_thread_count $threads
  read_views
  read_db $odb
  read_sdc $sdc_file
}

proc set_parasitics {} {
  global platform signal_layers clock_layers layer_adjustment
  source $platform/setRC.tcl
  # M8 and M9 carry no resistance in the platform, which stops the grid
  # analysis, so they take the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
}

# Cells on lookup paths with less than the given slack.
proc lookup_path_cells {margin} {
  set cells {}
  foreach path [find_timing_paths -from [get_ports lookup_tag*] -to [get_ports {lookup_poisoned* lookup_epoch*}] \
      -path_delay max -group_path_count 2000 -endpoint_path_count 50 -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst ne "NULL"} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  return [dict values $cells]
}

proc vt_of {master_name} {
  if {[string match *_ASAP7_75t_SL $master_name]} {
    return SLVT
  } elseif {[string match *_ASAP7_75t_L $master_name]} {
    return LVT
  } elseif {[string match *_ASAP7_75t_R $master_name]} {
    return RVT
  }
  return other
}

# pins
# Pins follow the data flow: drains over the bank columns, lookups over the
# fence, rename on the west, the load unit on the east, and mispredicts, the
# ring, scan, clocks and resets on the south. Every port must match one edge.
set pin_edges {
  top    {drain_* lookup_*}
  left   {reinsert_* release_* allocate_* free_*}
  right  {miss_*}
  bottom {mispredict_* checkpoint_* ring_* scan_* core_clk core_reset ring_clk ring_reset}
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

proc macro_span {pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x0 {}
  set x1 {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      if {$x0 eq "" || [$box xMin] < $x0} {
        set x0 [$box xMin]
      }
      if {$x1 eq "" || [$box xMax] > $x1} {
        set x1 [$box xMax]
      }
    }
  }
  return [list [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]
}

# Lookup pins stand in lane order, each lane's tag bits beside its poison
# bit and epoch, so that every tree can end under its own pins.
proc lookup_pin_order {} {
  set lanes [llength [get_ports lookup_poisoned*]]
  set tag_width [expr {[llength [get_ports lookup_tag*]] / $lanes}]
  set epoch_width [expr {[llength [get_ports lookup_epoch*]] / $lanes}]
  set names {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    for {set bit 0} {$bit < $tag_width} {incr bit} {
      lappend names "lookup_tag\[[expr {$lane * $tag_width + $bit}]\]"
    }
    lappend names "lookup_poisoned\[$lane\]"
    for {set bit 0} {$bit < $epoch_width} {incr bit} {
      lappend names "lookup_epoch\[[expr {$lane * $epoch_width + $bit}]\]"
    }
  }
  return $names
}

proc place_io {} {
  global pin_edges channel
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set assigned {}
  foreach {edge patterns} $pin_edges {
    foreach name [port_names $patterns] {
      dict set assigned $name $edge
    }
  }
  set unassigned {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $assigned [$bterm getName]]} {
      lappend unassigned [$bterm getName]
    }
  }
  if {[llength $unassigned] > 0} {
    utl::error FLW 10 "ports without an edge: $unassigned"
  }

  lassign [macro_span u_bank*] banks_x0 banks_x1
  set banks_x0 [expr {$banks_x0 - $channel}]
  set fence [lindex [[$block findRegion lookup_fence] getBoundaries] 0]
  set fence_x0 [expr {[$fence xMin] / double($dbu)}]
  set fence_x1 [expr {[$fence xMax] / double($dbu)}]
  set fence_y0 [expr {[$fence yMin] / double($dbu)}]
  set_io_pin_constraint -pin_names [port_names {drain_*}] -region top:[format %.3f $banks_x0]-[format %.3f $banks_x1]
  set_io_pin_constraint -pin_names [lookup_pin_order] -group -order \
    -region top:[format %.3f $fence_x0]-[format %.3f $fence_x1]
  set_io_pin_constraint -pin_names [port_names [dict get $pin_edges left]] -region left:*
  # east pins stay below the fence, whose edge leaves no room for their buffers
  set_io_pin_constraint -pin_names [port_names [dict get $pin_edges right]] -region right:0-[format %.3f $fence_y0]
  set south [port_names [dict get $pin_edges bottom]]
  set south [lsearch -all -inline -not -exact $south core_clk]
  set_io_pin_constraint -pin_names $south -region bottom:*
  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2.16
}

proc lookup_slack {} {
  set paths [find_timing_paths -from [get_ports lookup_tag*] \
    -to [get_ports {lookup_poisoned* lookup_epoch*}] -path_delay max]
  if {[llength $paths] == 0} {
    utl::error FLW 30 "no timed path from lookup_tag to the lookup outputs"
  }
  return [get_property [lindex $paths 0] slack]
}

# Timing, lookup path, area and Vt mix of a stage, under reports/.
proc report_summary {stage args} {
  global reports
  set block [ord::get_db_block]
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_setup.txt
  report_checks -from [get_ports lookup_tag*] -to [get_ports {lookup_poisoned* lookup_epoch*}] \
    -path_delay max -format full_clock_expanded -fields {slew cap input_pins fanout} \
    -digits 1 > $reports/${stage}_lookup.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt

  set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    dict incr counts [vt_of [$master getName]]
  }
  set total 0
  dict for {vt count} $counts {
    incr total $count
  }

  utl::redirectStringBegin
  report_design_area
  set area [string trim [utl::redirectStringEnd]]

  set summary [open $reports/${stage}_summary.txt w]
  puts $summary "wns_ps [format %.1f [sta::worst_slack -max]]"
  puts $summary "tns_ps [format %.1f [sta::total_negative_slack -max]]"
  puts $summary "lookup_slack_ps [format %.1f [lookup_slack]]"
  dict for {vt count} $counts {
    puts $summary "cells_[string tolower $vt] $count"
  }
  puts $summary "cells_total $total"
  puts $summary "slvt_share [format %.3f [expr {double([dict get $counts SLVT]) / $total}]]"
  foreach {key value} $args {
    puts $summary "$key $value"
  }
  puts $summary $area
  close $summary
}

proc write_stage {name} {
  global build
  write_db $build/$name.odb
}
