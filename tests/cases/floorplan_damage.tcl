# Plants one fault for each item of scripts/check_floorplan.tcl in a copy of a
# placed database: DATABASE=in.odb DAMAGED=out.odb openroad -exit floorplan_damage.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a macro turned round
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set macro [lindex $macros 0]
$macro setPlacementStatus PLACED
$macro setOrient R180

# a cell in a macro's keep-out
set box [[lindex $macros 1] getBBox]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getRegion] eq "NULL" && [$inst isPlaced]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMin] - $dbu / 4}] [$box yMin]
    break
  }
}

# a drain pin on the south edge
set bterm [$block findBTerm {drain_valid[0]}]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set die [$block getDieArea]
odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer M5] [expr {[$die xMin] + $dbu}] [$die yMin] [expr {[$die xMin] + $dbu + 24}] [expr {[$die yMin] + 192}]
$bpin setPlacementStatus PLACED

# the lookup fence grown to 48 um
foreach region [$block getRegions] {
  foreach fence [$region getBoundaries] {
    set x1 [$fence xMax]
    set y1 [$fence yMax]
    odb::dbBox_destroy $fence
    odb::dbBox_create $region [expr {$x1 - 48 * $dbu}] [expr {$y1 - 48 * $dbu}] $x1 $y1
  }
}

# a scan flip-flop with its enable cut
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm SE] disconnect
    break
  }
}

write_db $::env(DAMAGED)
