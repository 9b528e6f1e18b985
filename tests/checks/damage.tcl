# ============================================================================
# damage.tcl : copies of a layout with one target broken
# ============================================================================

# Environment: DAMAGE_ODB, DAMAGE_OUT, DAMAGE (move_tile or move_pin).

read_db $::env(DAMAGE_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]

switch -- $::env(DAMAGE) {
  move_tile {
    # u_tile1 moves 5 um east, so the channel west of it widens
    set inst [$block findInst u_tile1]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [ord::microns_to_dbu 5.0]}] $y
    $inst setPlacementStatus FIRM
  }
  move_pin {
    # pos_valid moves from the south edge to the north edge
    set bterm [$block findBTerm pos_valid]
    set pin   [lindex [$bterm getBPins] 0]
    set box   [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x0 [$box xMin]
    set x1 [$box xMax]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $x0 [expr {[$die yMax] - $height}] $x1 [$die yMax]
    $pin setPlacementStatus PLACED
  }
  default {
    puts "unknown damage $::env(DAMAGE)"
    exit 1
  }
}

write_db $::env(DAMAGE_OUT)
