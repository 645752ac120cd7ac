source [file dirname [info script]]/settings.tcl

load_stage $build/2_floorplan.odb
set_parasitics
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set group [$block findGroup lookup_fence]
set density 0.62

# Buffers that placement and repair add on the lookup paths join the fence,
# as do the lookup ports' buffers: outside it they would be pushed away from
# the trees that they drive. These are the cells in the fan-in of the lookup
# outputs that belong to no other unit and drive no other port.
proc on_other_port {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {![string match lookup_* [$bterm getName]]} {
        return 1
      }
    }
  }
  return 0
}

proc adopt_fence_cells {} {
  global group
  set adopted 0
  foreach cell [get_fanin -to [get_ports {lookup_poisoned* lookup_epoch*}] -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [$inst getGroup] ne "NULL" || [$inst isFixed]} {
      continue
    }
    set name [$inst getName]
    if {([string match u_* $name] && ![string match u_poison.* $name]) || [on_other_port $inst]} {
      continue
    }
    $group addInst $inst
    incr adopted
  }
  utl::info FLW 20 "$adopted cells joined the lookup fence"
}

# Synthesis buffers go, about a seventh of the cells, and repair buffers the
# placed nets instead.
remove_buffers
buffer_ports -inputs -outputs
adopt_fence_cells

# timing-driven global placement, with the pins where the floorplan froze them
# The timing-driven pass keeps none of its trial buffers: those on lookup
# paths would be placed outside the exclusive fence.
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 -density $density
adopt_fence_cells
detailed_placement
estimate_parasitics -placement

repair_design
adopt_fence_cells
detailed_placement
estimate_parasitics -placement

repair_timing -setup -repair_tns 100
adopt_fence_cells
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# lookup trees in SLVT
# Every LVT cell on a lookup path with less than 20 ps of slack moves to
# SLVT, leaving that margin for routed parasitics. Paths are read again after
# each round, since a swap changes its neighbours' loads, and the rounds stop
# once the lookup slack gains less than 1 ps. The footprints match, so the
# placement stays legal.
set margin 20.0
set swapped 0
set previous [lookup_slack]
for {set round 0} {$round < 20} {incr round} {
  set count 0
  foreach inst [lookup_path_cells $margin] {
    set faster [[ord::get_db] findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
    if {[vt_of [[$inst getMaster] getName]] eq "LVT" && $faster ne "NULL" && [$inst swapMaster $faster]} {
      incr count
    }
  }
  incr swapped $count
  estimate_parasitics -placement
  set slack [lookup_slack]
  utl::info FLW 22 "round $round: $count cells to SLVT, lookup slack [format %.1f $slack] ps"
  if {$count == 0 || $slack < $previous + 1.0} {
    break
  }
  set previous $slack
}
utl::info FLW 21 "$swapped lookup cells moved to SLVT"

# A last repair may use SLVT anywhere. Its worst paths are the lookup paths,
# so SLVT goes mostly there, and the summary counts what lands elsewhere.
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup -repair_tns 100
set_dont_use $dont_use_cells
adopt_fence_cells
detailed_placement
estimate_parasitics -placement
global_connect

set outside 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL" && [vt_of [[$inst getMaster] getName]] eq "SLVT"} {
    incr outside
  }
}
report_summary place fence_cells [llength [$group getInsts]] lookup_slvt_swaps $swapped slvt_outside_fence $outside

write_stage 3_place
write_def $build/3_place.def
