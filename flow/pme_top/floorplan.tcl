# ============================================================================
# floorplan.tcl : top outline from the tile size and utilization
# ============================================================================

source [file join [file dirname [info script]] .. scripts free_scan_enable.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# ============================================================================
# Area to place
# ============================================================================

# Macros count at their size. Top cells grow by the scan swap of every
# flop, then by TOP_GROWTH for taps, the clock tree and the repair and hold
# buffers.
set macro_area 0.0
set cell_area  0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
  } else {
    set cell_area [expr {$cell_area + [area_of $master]}]
    if {[string match DFFHQN* [$master getName]]} {
      incr flops
    }
  }
}
set scan_delta [expr {[area_of [$db findMaster SDFHx1_ASAP7_75t_R]] - [area_of [$db findMaster DFFHQNx1_ASAP7_75t_R]]}]
set grown_area [expr {($cell_area + $flops * $scan_delta) * $::env(TOP_GROWTH)}]
set core_area  [expr {($macro_area + $grown_area) / $::env(TOP_UTILIZATION)}]

# ============================================================================
# Outline
# ============================================================================

# The width is four tiles and three channels. The height gives the rest
# of the area to the spine, in whole rows.
set tile    [$db findMaster pme_tile]
set width   [expr {4 * [microns [$tile getWidth]] + 3 * $::env(TILE_CHANNEL)}]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row     [microns [$site getHeight]]
set rows    [expr {int(ceil($core_area / $width / $row))}]
set height  [expr {$rows * $row}]
set inset   2.16

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $inset $inset [expr {$inset + $width}] [expr {$inset + $height}]]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" [expr {2 * $inset + $width}] [expr {2 * $inset + $height}]]

utl::info FLW 970 [format "Macros %.1f um2, top cells %.1f um2 (%d flops), grown %.1f um2." \
  $macro_area $cell_area $flops $grown_area]
utl::info FLW 971 [format "Core %.3f x %.3f um (%.1f um2), die %s." $width $height \
  [expr {$width * $height}] $::env(DIE_AREA)]
