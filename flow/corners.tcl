# Liberty of one corner: every cell group in LVT, RVT and SLVT, unpacked
# into the build folder by make, and the macros' single view.
proc corner_libs {corner} {
  global lib_dir macro_libs
  set files {}
  foreach vt {L R SL} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set file $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release.lib
      if {![file exists $file]} {
        utl::error FLW 80 "$file not found"
      }
      lappend files $file
    }
  }
  return [concat $files $macro_libs]
}

# Views for timing at the given corners (SS, TT, FF), one scene each.
proc read_corner_views {corners} {
  global tech_lef cell_lefs macro_lefs
  suppress_message STA 1212
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Once the tree is built, port budgets count from the mean clock arrival at
# the registers, so the SDC is read after the parasitics.
proc read_built_sdc {} {
  global sdc_file
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}

# Timing figures at the slow and fast corners, as key and value lines.
proc corner_figures {} {
  set lines {}
  lappend lines "setup_wns_ss_ps [format %.1f [sta::worst_slack -max -corner SS]]"
  lappend lines "setup_tns_ss_ps [format %.1f [sta::total_negative_slack -max -corner SS]]"
  lappend lines "hold_wns_ff_ps [format %.1f [sta::worst_slack -min -corner FF]]"
  lappend lines "hold_tns_ff_ps [format %.1f [sta::total_negative_slack -min -corner FF]]"
  lappend lines "hold_wns_ss_ps [format %.1f [sta::worst_slack -min -corner SS]]"
  lappend lines "setup_wns_ff_ps [format %.1f [sta::worst_slack -max -corner FF]]"
  return $lines
}

# Spread of the clock arrival over the registers of one clock at one corner,
# in ps. Clock gates and macros are not counted: macros are clocked early on
# purpose (flow/balance.tcl).
proc latency_spread {clock corner} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    lappend times [dict get $corners $corner]
  }
  set times [lsort -real $times]
  return [format %.1f [expr {([lindex $times end] - [lindex $times 0]) * 1e12}]]
}

# Cells that repair adds inside the lookup fence join it, so that
# legalization does not push the lookup path's buffers out of the region.
proc adopt_fence_cells {} {
  global block fence group
  set box [lindex [$fence getBoundaries] 0]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
    }
  }
}
