# ============================================================================
# macros.tcl : tiles, position SRAMs and accumulator banks
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Snap down to a grid, in microns
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

set core    [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# ============================================================================
# Find the macros by master
# ============================================================================

set tiles {}
set srams {}
set banks {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "pme_tile" && [regexp {u_tile(\d)$} $name -> index]} {
    dict set tiles $index $inst
  } elseif {$master eq "fakeram_256x128" && [regexp {u_sram(\d)_(lo|hi)} $name -> index half]} {
    dict set srams $index$half $inst
  } elseif {$master eq "fakeregfile_128x64" && [regexp {g_lane\\?\[(\d)\\?\]} $name -> index]} {
    dict set banks $index $inst
  }
}
if {[dict size $tiles] != 8 || [dict size $srams] != 4 || [dict size $banks] != 8} {
  utl::error FLW 920 "Found [dict size $tiles] tiles, [dict size $srams] SRAMs and\
    [dict size $banks] banks; expected 8, 4 and 8."
}

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  utl::info FLW 921 [format "%-40s %-2s %9.3f %9.3f %9.3f %9.3f" [$inst getName] $orient \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ============================================================================
# Tiles
# ============================================================================

# Tile x origins stay on 0.432 um, a common multiple of the M3 and M5
# track pitches and the site width, so that tile pins land on the top's
# tracks in both orientations. Rows of tiles touch the core's top and
# bottom edges, so that no sliver of rows is left outside them.
set tile_master [$db findMaster pme_tile]
set tile_width  [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set channel     $::env(TILE_CHANNEL)

for {set column 0} {$column < 4} {incr column} {
  set x [expr {$core_x0 + $column * ($tile_width + $channel)}]
  if {[ord::microns_to_dbu $x] % [ord::microns_to_dbu 0.432] != 0} {
    utl::error FLW 927 [format "Tile column %d at x %.3f um is off the 0.432 um grid; the channel (%.3f um) and the tile width (%.3f um) must add up to a multiple of it." \
      $column $x $channel $tile_width]
  }
  place [dict get $tiles $column]              $x [expr {$core_y1 - $tile_height}] R0
  place [dict get $tiles [expr {$column + 4}]] $x $core_y0 MX
}

set spine_y0 [expr {$core_y0 + $tile_height}]
set spine_y1 [expr {$core_y1 - $tile_height}]

# ============================================================================
# Position SRAMs
# ============================================================================

# Each buffer is a pair: its low half mirrored (pins east) and its high
# half upright (pins west), so both face one channel that holds their
# hold buffers. A narrower gap between the pairs carries power straps.
# The ingress registers keep a column of their own at the west edge.
set sram_master  [$db findMaster fakeram_256x128]
set sram_width   [microns [$sram_master getWidth]]
set sram_height  [microns [$sram_master getHeight]]
set ingress_room 20.16
set pair_channel 20.16
set strap_gap    10.08

set sram_y [snap [expr {($spine_y0 + $spine_y1 - $sram_height) / 2.0}] 2.16]
set x [expr {$core_x0 + $ingress_room}]
foreach buffer {0 1} {
  place [dict get $srams ${buffer}lo] $x $sram_y MY
  set x [expr {$x + $sram_width + $pair_channel}]
  place [dict get $srams ${buffer}hi] $x $sram_y R0
  set x [expr {$x + $sram_width + $strap_gap}]
}

# ============================================================================
# Accumulator banks
# ============================================================================

# Each bank sits across the spine from its tile's loss pins, its west
# edge at their midpoint, so that the lane fills the space between the
# pins and the bank's own pins. A gap is left for the tile pins' escape.
set loss_min $tile_width
set loss_max 0.0
foreach mterm [$tile_master getMTerms] {
  if {[string match loss_* [$mterm getName]]} {
    set box [$mterm getBBox]
    set loss_min [expr {min($loss_min, [microns [$box xMin]])}]
    set loss_max [expr {max($loss_max, [microns [$box xMax]])}]
  }
}
set loss_middle [expr {($loss_min + $loss_max) / 2.0}]

set bank_master [$db findMaster fakeregfile_128x64]
set bank_height [microns [$bank_master getHeight]]
set escape      4.32

for {set column 0} {$column < 4} {incr column} {
  set tile_x [microns [[[dict get $tiles $column] getBBox] xMin]]
  set x [snap [expr {$tile_x + $loss_middle}] 0.432]
  place [dict get $banks $column]              $x [expr {$spine_y1 - $escape - $bank_height}] R0
  place [dict get $banks [expr {$column + 4}]] $x [expr {$spine_y0 + $escape}] MX
}
