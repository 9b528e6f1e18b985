# ============================================================================
# tile_pins.tcl : south-edge pin regions of pme_tile
# ============================================================================

# Every pin faces the spine below the tile. The grid writes and scan
# inputs come in at the west end, the position bus and stall across the
# middle around clk, and the loss bus leaves at the east end next to the
# scatter-add lane.

set block [ord::get_db_block]

# With a pin file (PME_TILE_PINS), fixed_pins.tcl drew every pin LOCKED at
# the floorplan. The pin placer then has nothing to place, and it stops on a
# region constraint that names a placed pin, so none is set here.
if {[info exists ::env(PME_TILE_PINS)] && $::env(PME_TILE_PINS) ne ""} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} &&
        [$bterm getFirstPinPlacementStatus] ne "LOCKED"} {
      error "tile_pins.tcl: pin [$bterm getName] is not LOCKED, though $::env(PME_TILE_PINS) is given"
    }
  }
  puts "tile_pins.tcl: every pin is drawn from $::env(PME_TILE_PINS), no region set"
  return
}
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set centre [expr {$width / 2.0}]

proc south_region {from to} {
  return [format "bottom:%.2f-%.2f" $from $to]
}

# Clock at the centre
set_io_pin_constraint -pin_names {clk} \
  -region [south_region [expr {$centre - 0.5}] [expr {$centre + 0.5}]]

# West end: grid writes, reset and scan inputs
set_io_pin_constraint \
  -pin_names {grid_wr_en grid_wr_addr* grid_wr_data* rst_n scan_en scan_in*} \
  -region [south_region 2.0 [expr {0.19 * $width}]]

# Middle: position broadcast and stall
set_io_pin_constraint \
  -pin_names {pos_valid pos_last pos_data* stall} \
  -region [south_region [expr {0.20 * $width}] [expr {0.80 * $width}]]

# East end: loss and scan outputs
set_io_pin_constraint \
  -pin_names {loss_valid loss_last loss_point loss_account* loss_value* scan_out*} \
  -region [south_region [expr {0.81 * $width}] [expr {$width - 2.0}]]
