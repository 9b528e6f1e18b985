# ============================================================================
# clock_cells.tcl : clock buffers over the straps, long leaves split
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
# - Clock pin slew: the builder's leaves under the register taps span up to
#   125 um (r3: 131 ps at TT on a leaf whose driver stands at one end of
#   its 51 um of sinks). Moving such a driver to its sinks' median (run r4)
#   only lengthened its input wire (141 ps on one stage) and broke setup,
#   port skew and skew. A leaf that spans more than CLOCK_LEAF_SPAN is
#   split instead, with a buffer at each part of its sinks.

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

# Leaves: the builder's nets whose loads are all registers, clock gates,
# memories or the builder's dummy loads (clkload*), with their pins and
# those pins' places
proc clock_leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![string match clkload* [$inst getName]] &&
        ([string match BUF* [$master getName]] || [string match INV* [$master getName]])} {
      return {}
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      return {}
    }
    lappend sinks [list $iterm $x $y]
  }
  return $sinks
}

# Width plus height of the box around a list of {iterm x y}
proc clock_leaf_span {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Halves at the median of the box's longer side until each part spans at
# most the limit
proc clock_leaf_parts {sinks limit} {
  if {[llength $sinks] < 2 || [clock_leaf_span $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_leaf_parts [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [clock_leaf_parts [lrange $sorted $half end] $limit]]
}

# A leaf whose sinks span more than the limit is split: its sinks are
# halved by place until each part spans at most the limit, and each part
# gets a buffer of the builder's kind at the sink nearest the part's
# centre, driven by the leaf's driver where it stands. Every sink of a
# split leaf is one stage further down; the tap balance that follows
# counts it.
proc clock_leaf_split {span_um} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set limit  [ord::microns_to_dbu $span_um]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set sinks [clock_leaf_sinks $net]
    if {[llength $sinks] > 1 && [clock_leaf_span $sinks] > $limit} {
      lappend leaves $net $sinks
    }
  }
  set buffers 0
  foreach {net sinks} $leaves {
    set parts [clock_leaf_parts $sinks $limit]
    foreach part $parts {
      set cx [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / [llength $part]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 2}]] / [llength $part]}]
      set nearest [lindex [lsort -integer -index 0 [lmap sink $part {
        list [expr {abs([lindex $sink 1] - $cx) + abs([lindex $sink 2] - $cy)}] {*}$sink
      }]] 0]
      lassign [[[lindex $nearest 1] getInst] getLocation] x y
      set name "clock_split_[incr ::clock_split_count]"
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setSourceType TIMING
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set out [odb::dbNet_create $block ${name}_net]
      $out setSigType CLOCK
      [$buffer findITerm Y] connect $out
      foreach sink $part {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $out
      }
      incr buffers
    }
    utl::info FLW 972 [format "%s: %d sinks over %.1f um split into %d parts." [$net getName] \
      [llength $sinks] [ord::dbu_to_microns [clock_leaf_span $sinks]] [llength $parts]]
  }
  return [list [expr {[llength $leaves] / 2}] $buffers]
}
