# ============================================================================
# clock_cells.tcl : clock buffers over the straps, leaf drivers at their sinks
# ============================================================================

# Sourced by cts_finish.tcl once the builder has made the leaves, before
# the tap balance, so that the balance counts the moved cells. Detailed
# placement at the end of that stage legalises them.
#
# Run r3 showed two classes of miss that follow from where clock cells
# stand (runs/top_route_r4.rst):
#
# - Static drop: column 0's tap buffers stood at the west end of a 16 um
#   row segment between memories, 5 um from the only M5 strap pair that
#   feeds the segment's rails, and read 2.74% on VDD against 2.25%. Each
#   BUFx16f of the trunk, the taps and the memory branches is centred on
#   the nearest VDD M5 strap that crosses its row within the row's segment
#   (the VSS strap runs beside it), if that strap is within CLOCK_STRAP_REACH
#   (a cell whose row no strap crosses nearby stays).
# - Clock pin slew: the builder left some leaf drivers at their tap, at
#   one end of their sinks (131 ps at TT on a 51 um leaf). A leaf driver
#   further than CLOCK_LEAF_OFFSET from the median of its sinks moves to it.

proc clock_cells_microns {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

proc clock_cells_row {inst} {
  set box [$inst getBBox]
  foreach row [[ord::get_db_block] getRows] {
    set rb [$row getBBox]
    if {[$rb yMin] <= [$box yMin] && [$rb yMax] >= [$box yMax] &&
        [$rb xMin] <= [$box xMin] && [$rb xMax] >= [$box xMax]} {
      return $row
    }
  }
  return NULL
}

# Origin on the row's site grid for a cell of the given width centred at x
proc clock_cells_snap {row x width} {
  set rb [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [expr {[$rb xMin] + round(double($x - $width / 2 - [$rb xMin]) / $site) * $site}]
  return [expr {max([$rb xMin], min($origin, [$rb xMax] - $width))}]
}

proc clock_cells_over_straps {distance_um reach_um} {
  set block [ord::get_db_block]
  set straps {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  if {![llength $straps]} {
    utl::error FLW 970 "No M5 VDD strap found for the clock cells."
  }
  set limit [ord::microns_to_dbu $distance_um]
  set reach [ord::microns_to_dbu $reach_um]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clock_* [$inst getName]] || ![string match BUFx16f* [[$inst getMaster] getName]]} {
      continue
    }
    set row [clock_cells_row $inst]
    if {$row eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set rb [$row getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set half [expr {[$box getDX] / 2}]
    set best ""
    foreach strap $straps {
      lassign $strap x y0 y1
      if {$y0 > [$box yMin] || $y1 < [$box yMax] || $x - $half < [$rb xMin] || $x + $half > [$rb xMax]} {
        continue
      }
      if {$best eq "" || abs($x - $centre) < abs($best - $centre)} {
        set best $x
      }
    }
    if {$best eq "" || abs($best - $centre) <= $limit || abs($best - $centre) > $reach} {
      continue
    }
    set origin [clock_cells_snap $row $best [$box getDX]]
    utl::info FLW 971 "[$inst getName] moves from x [clock_cells_microns [$box xMin]] to\
      [clock_cells_microns $origin] um, over the M5 strap at [clock_cells_microns $best] um."
    $inst setLocation $origin [$box yMin]
    incr moved
  }
  return $moved
}

proc clock_cells_median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Leaf drivers: the builder's buffers whose loads are all registers, clock
# gates or memories
proc clock_leaf_drivers_to_sinks {offset_um} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $offset_um]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set xs {}
    set ys {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        set leaf 0
        break
      }
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {!$leaf || ![llength $xs]} {
      continue
    }
    set inst [$driver getInst]
    set box [$inst getBBox]
    set x [clock_cells_median $xs]
    set y [clock_cells_median $ys]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $cx) + abs($y - $cy) <= $limit} {
      continue
    }
    # an even number of rows keeps the cell's orientation legal
    set y [expr {[$box yMin] + 2 * round(double($y - $cy) / (2 * $row_height)) * $row_height}]
    utl::info FLW 972 "[$inst getName] moves from ([clock_cells_microns [$box xMin]],\
      [clock_cells_microns [$box yMin]]) to the median of its [llength $xs] sinks\
      ([clock_cells_microns $x], [clock_cells_microns $y]) um."
    $inst setLocation [expr {$x - [$box getDX] / 2}] $y
    incr moved
  }
  return $moved
}
