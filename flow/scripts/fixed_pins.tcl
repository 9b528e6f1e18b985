# ============================================================================
# fixed_pins.tcl : the tile's signal pins drawn where a pin file has them
# ============================================================================

# FOOTPRINT_TCL of the tile flow, sourced at the floorplan. PME_TILE_PINS
# names a file written by scripts/freeze_tile_pins.tcl, which sets pins_dbu
# and the list pins ({name layer x1 y1 x2 y2} in database units). Each pin
# gets exactly that shape, LOCKED (DEF FIXED), and every signal pin of the
# tile must be in the file. ORFS then skips the placement without pins,
# and the pin placer finds nothing to place (tile_pins.tcl).

source $::env(PME_TILE_PINS)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
if {[$block getDefUnits] != $pins_dbu} {
  error "fixed_pins.tcl: database units [$block getDefUnits], $pins_dbu in $::env(PME_TILE_PINS)"
}

foreach pin $pins {
  lassign $pin name layer_name x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "fixed_pins.tcl: no pin $name in the tile"
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "fixed_pins.tcl: no layer $layer_name for pin $name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus LOCKED
}

set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
if {$signal_pins != [llength $pins]} {
  error "fixed_pins.tcl: the tile has $signal_pins signal pins, $::env(PME_TILE_PINS) draws [llength $pins]"
}
puts "fixed_pins.tcl: [llength $pins] pins drawn from $::env(PME_TILE_PINS), LOCKED"
