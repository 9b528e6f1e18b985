# ============================================================================
# scan_repeaters.tcl : repeaters on the top's scan nets
# ============================================================================

# Sourced by place_repair.tcl after the placer's buffering. The tiles' scan
# pins carry no slew limit in the tile's Liberty view, so the placer's
# repair left nets of up to 429 um from one buffer to a tile scan input
# (run r5: u_tile3/scan_in[0] from a BUFx24 at the west edge). Flat timing
# then missed setup by 63.9 ps at SS from scan_in[12], and the top's timing
# model missed the scan ports against flat timing by up to 125 ps.
#
# Every net on a scan path, from a scan port through buffers to the first
# register or tile pin (and back from scan_out), gets:
# - a repeater 2 um outside the tile beside each tile scan pin that it
#   reaches or leaves, unless a cell is already within 5 um,
# - a port driver just inside the core beside each scan_out port, unless
#   the last driver's output is already within 5 um of the port, and
# - repeaters at most 80 um apart along an L-shaped path, on nets longer
#   than 120 um (the x leg at the y of the end nearer the spine's centre).
# The timing model extends a port's output table from its last driver
# alone. Release run r12 placed scan_out drivers up to 117 um from their
# ports, and its model's clock-to-output read up to 25.2 ps from flat
# timing at FF.
# Detailed placement legalizes the new cells. The global route's repair
# and the post-route stage (drt_repair.tcl) run the same walk again, and
# repeat any net that has lost its repeaters or its port driver.

set ::scan_repeat_distance 80.0
set ::scan_pin_offset      2.0
set ::scan_repeat_master   BUFx12f_ASAP7_75t_SL
set ::scan_repeat_count    0

# Port drivers are narrower than the repeaters. Sixteen scan_out pins share
# under 3 um of the west edge, and on r12's placement six BUFx12f drivers
# ended 5.1 to 5.5 um from their pins after the improvement pass and the
# clock tree stage's legalization, where BUFx4f ones stayed within 4.6 um.
set ::scan_port_reach      5.0
set ::scan_port_prefix     scan_port_driver
set ::scan_port_master     BUFx4f_ASAP7_75t_SL
set ::scan_port_count      0

proc scan_repeat_point {object} {
  if {[string match *dbBTerm* $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$object getAvgXY] ok x y
  if {!$ok} {
    set box [[$object getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc scan_repeat_sta_pin {object} {
  if {[string match *dbBTerm* $object]} {
    return [get_ports [$object getName]]
  }
  return [get_pins "[[$object getInst] getName]/[[$object getMTerm] getName]"]
}

# A point just outside the tile, beside its pin
proc scan_repeat_outside {iterm} {
  lassign [scan_repeat_point $iterm] x y
  set box [[$iterm getInst] getBBox]
  set offset [ord::microns_to_dbu $::scan_pin_offset]
  set row [ord::microns_to_dbu 0.27]
  set west  [expr {abs($x - [$box xMin])}]
  set east  [expr {abs($x - [$box xMax])}]
  set south [expr {abs($y - [$box yMin])}]
  set north [expr {abs($y - [$box yMax])}]
  set nearest [tcl::mathfunc::min $west $east $south $north]
  if {$nearest == $south} {
    return [list $x [expr {[$box yMin] - $offset - $row}]]
  } elseif {$nearest == $north} {
    return [list $x [expr {[$box yMax] + $offset}]]
  } elseif {$nearest == $west} {
    return [list [expr {[$box xMin] - $offset}] $y]
  }
  return [list [expr {[$box xMax] + $offset}] $y]
}

# One buffer on net, driving the given loads (dbITerm or dbBTerm) of it,
# at x y in dbu. Returns the buffer's input iterm.
proc scan_repeat_insert {net loads x y {prefix scan_repeater} {master ""}} {
  if {$master eq ""} {
    set master $::scan_repeat_master
  }
  set name "${prefix}_[incr ::scan_repeat_count]"
  set pins [lmap load $loads {scan_repeat_sta_pin $load}]
  # The resizer appends a number to both names
  set made [insert_buffer -load_pins $pins -buffer_cell $master \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name ${name}_net]
  set inst [[ord::get_db_block] findInst [get_full_name $made]]
  if {$inst eq "NULL"} {
    utl::error FLW 952 "insert_buffer made no $name on [$net getName]."
  }

  return [$inst findITerm A]
}

# The net's driver and loads (dbITerm or dbBTerm)
proc scan_repeat_ends {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $bterm
    } else {
      lappend loads $bterm
    }
  }
  return [list $driver $loads]
}

proc scan_repeat_is_tile {object} {
  return [expr {![string match *dbBTerm* $object] && [[[$object getInst] getMaster] isBlock]}]
}

proc scan_repeat_is_buffer {object} {
  return [expr {![string match *dbBTerm* $object] &&
                [string match BUF* [[[$object getInst] getMaster] getName]]}]
}

proc scan_port_is_out {object} {
  return [expr {[string match *dbBTerm* $object] && [string match scan_out* [$object getName]]}]
}

# Distance in dbu from a driver's output to the port's pin shape
proc scan_port_distance {driver bterm} {
  lassign [scan_repeat_point $driver] x y
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set dx [tcl::mathfunc::max [expr {[$box xMin] - $x}] [expr {$x - [$box xMax]}] 0]
  set dy [tcl::mathfunc::max [expr {[$box yMin] - $y}] [expr {$y - [$box yMax]}] 0]
  return [expr {$dx + $dy}]
}

# Cells near the die edges, collected once a walk. Each port driver is
# given a free site of its own: left to the legalizer, the drivers of one
# pin cluster pushed each other up to 5.8 um from their pins.
proc scan_port_occupied {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set band [ord::microns_to_dbu [expr {3 * $::scan_port_reach}]]
  set ::scan_port_boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] + $band || [$box xMax] > [$die xMax] - $band ||
        [$box yMin] < [$die yMin] + $band || [$box yMax] > [$die yMax] - $band} {
      lappend ::scan_port_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
    }
  }
}

# Origin and orientation of the free site nearest the port, whose driver
# output then lies within the reach, or "" when there is none. Sites are
# judged in their row's orientation, because any later legalization puts
# back the cells that the placer's mirroring pass flipped.
proc scan_port_slot {bterm skip} {
  set block [ord::get_db_block]
  set master [$skip getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set pin [[$master findMTerm Y] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set port [[lindex [$bterm getBPins] 0] getBBox]
  set reach [ord::microns_to_dbu $::scan_port_reach]
  set x0 [expr {[$port xMin] - $reach - $width}]
  set x1 [expr {[$port xMax] + $reach + $width}]
  set y0 [expr {[$port yMin] - $reach - $height}]
  set y1 [expr {[$port yMax] + $reach + $height}]

  set boxes {}
  foreach box $::scan_port_boxes {
    lassign $box bx0 by0 bx1 by1 inst
    if {$bx1 > $x0 && $bx0 < $x1 && $by1 > $y0 && $by0 < $y1 && $inst ne $skip} {
      lappend boxes $box
    }
  }

  set candidates {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $y0 || [$row_box yMax] > $y1 || [$row_box xMax] < $x0 || [$row_box xMin] > $x1} {
      continue
    }
    set orient [$row getOrient]
    set y [$row_box yMin]
    set out_y [expr {$orient eq "MX" ? $y + $height - $pin_y : $y + $pin_y}]
    set dy [tcl::mathfunc::max [expr {[$port yMin] - $out_y}] [expr {$out_y - [$port yMax]}] 0]
    set step [$row getSpacing]
    set first [tcl::mathfunc::max 0 [expr {($x0 - [$row_box xMin] + $step - 1) / $step}]]
    for {set site $first} {1} {incr site} {
      set x [expr {[$row_box xMin] + $site * $step}]
      if {$x + $width > [$row_box xMax] || $x > $x1} {
        break
      }
      set out_x [expr {$x + $pin_x}]
      set dx [tcl::mathfunc::max [expr {[$port xMin] - $out_x}] [expr {$out_x - [$port xMax]}] 0]
      if {$dx + $dy <= $reach} {
        lappend candidates [list [expr {$dx + $dy}] $x $y $orient]
      }
    }
  }

  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost x y orient
    set free 1
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$bx1 > $x && $bx0 < $x + $width && $by1 > $y && $by0 < $y + $height} {
        set free 0
        break
      }
    }
    if {$free} {
      return [list $x $y $orient]
    }
  }
  return ""
}

# Port driver at its slot, or beside the port for the legalizer when no
# site is free
proc scan_port_place {inst bterm} {
  if {![info exists ::scan_port_boxes]} {
    scan_port_occupied
  }
  set slot [scan_port_slot $bterm $inst]
  if {$slot eq ""} {
    lassign [scan_repeat_point $bterm] x y
    set core [[ord::get_db_block] getCoreArea]
    set x [tcl::mathfunc::min [tcl::mathfunc::max $x [$core xMin]] [$core xMax]]
    set y [tcl::mathfunc::min [tcl::mathfunc::max $y [$core yMin]] [$core yMax]]
    utl::warn FLW 956 "No free site within reach of [$bterm getName], its driver is left to the legalizer."
    set slot [list $x $y R0]
  }
  lassign $slot x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  lappend ::scan_port_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
}

# Repeaters on a net of one driver and one load. With dry set, nothing is
# inserted, and the result tells whether something would be.
proc scan_repeat_net {net {dry 0}} {
  lassign [scan_repeat_ends $net] driver loads
  if {$driver eq "" || [llength $loads] != 1} {
    return 0
  }
  set load [lindex $loads 0]
  set reach [ord::microns_to_dbu $::scan_port_reach]
  set far_port [expr {[scan_port_is_out $load] && [scan_port_distance $driver $load] > $reach}]
  lassign [scan_repeat_point $driver] x0 y0
  lassign [scan_repeat_point $load] x1 y1
  if {$dry} {
    if {$far_port} {
      incr ::scan_port_short
      return 1
    }
    set near [ord::microns_to_dbu [expr {$::scan_pin_offset + 3.0}]]
    set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    return [expr {(([scan_repeat_is_tile $load] || [scan_repeat_is_tile $driver]) && $span > $near) ||
                  [ord::dbu_to_microns $span] > 1.5 * $::scan_repeat_distance}]
  }

  # Port driver beside a scan_out port. One that a later step moved away is
  # put back rather than repeated.
  if {$far_port} {
    if {![string match *dbBTerm* $driver] && [string match $::scan_port_prefix* [[$driver getInst] getName]]} {
      scan_port_place [$driver getInst] $load
      incr ::scan_port_moved
      return 1
    }
    lassign [scan_repeat_point $load] x y
    set port $load
    set load [scan_repeat_insert $net [list $load] $x $y $::scan_port_prefix $::scan_port_master]
    scan_port_place [$load getInst] $port
    incr ::scan_port_count
    lassign [scan_repeat_point $load] x1 y1
  }

  # Buffer beside a tile pin at either end, unless the other end of the net
  # is already that close
  set near [ord::microns_to_dbu [expr {$::scan_pin_offset + 3.0}]]
  set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {[scan_repeat_is_tile $load] && $span > $near} {
    lassign [scan_repeat_outside $load] x y
    set load [scan_repeat_insert $net [list $load] $x $y]
    lassign [list $x $y] x1 y1
  }
  set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {[scan_repeat_is_tile $driver] && $span > $near} {
    lassign [scan_repeat_outside $driver] x y
    set first [scan_repeat_insert $net [list $load] $x $y]
    set net [[[$first getInst] findITerm Y] getNet]
    lassign [list $x $y] x0 y0
  }

  # Repeaters from the load back to the driver, on an L-shaped path whose
  # x leg runs at the y of the end nearer the spine's centre line
  set length [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  # A net up to 1.5 times the distance keeps its one driver, so that nets
  # already repeated, whose ends moved a little in legalization, are left
  if {$length <= 1.5 * $::scan_repeat_distance} {
    return 1
  }
  set count [expr {int(ceil($length / $::scan_repeat_distance)) - 1}]
  set leg_y [expr {abs($y0 - $::scan_spine_y) < abs($y1 - $::scan_spine_y) ? $y0 : $y1}]
  set total [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  for {set index $count} {$index >= 1} {incr index -1} {
    set along [expr {$total * $index / double($count + 1)}]
    # Walk from the driver: to the x leg's y, along x, then to the load
    set points [list [list $x0 $y0] [list $x0 $leg_y] [list $x1 $leg_y] [list $x1 $y1]]
    set left $along
    set x $x0
    set y $y0
    for {set step 1} {$step < 4} {incr step} {
      lassign [lindex $points [expr {$step - 1}]] ax ay
      lassign [lindex $points $step] bx by
      set span [expr {abs($bx - $ax) + abs($by - $ay)}]
      if {$left <= $span} {
        set fraction [expr {$span > 0 ? $left / double($span) : 0.0}]
        set x [expr {int($ax + ($bx - $ax) * $fraction)}]
        set y [expr {int($ay + ($by - $ay) * $fraction)}]
        break
      }
      set left [expr {$left - $span}]
      lassign [list $bx $by] x y
    }
    set load [scan_repeat_insert $net [list $load] $x $y]
  }
  return 1
}

# Repeaters on every scan net that needs them; with dry set, only the count
# of nets that need them
proc scan_repeaters {{dry 0}} {
  set block [ord::get_db_block]
  set tile0 [[$block findInst u_tile0] getBBox]
  set tile4 [[$block findInst u_tile4] getBBox]
  set ::scan_spine_y [expr {([$tile4 yMax] + [$tile0 yMin]) / 2}]

  # Nets from each scan port through buffers, to the first cell that is no
  # buffer
  set nets {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_in* $name] && ![string match scan_out* $name]} {
      continue
    }
    set net [$bterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      lappend nets $net
      lassign [scan_repeat_ends $net] driver loads
      if {[string match scan_in* $name]} {
        if {[llength $loads] != 1 || ![scan_repeat_is_buffer [lindex $loads 0]]} {
          break
        }
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      } else {
        if {$driver eq "" || ![scan_repeat_is_buffer $driver]} {
          break
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
    }
  }
  if {$dry} {
    set needed 0
    set ::scan_port_short 0
    foreach net $nets {
      incr needed [scan_repeat_net $net 1]
    }
    utl::info FLW 954 "$needed of [llength $nets] scan nets need repeaters,\
      $::scan_port_short of them a port driver."
    return $needed
  }
  # The repeaters stay open to the timing repair. Marked dont-touch (run r7),
  # they kept their drive through every repair, which left scan_out[13]
  # -184.5 ps short at global routing through six BUFx4f in RVT, and a
  # repair_design that wanted a buffer before a marked repeater's input
  # stopped the stage (RSZ-3006). A repair that removes repeaters on its
  # estimate (run r6: 35 of 264 at global routing) is undone after
  # routing, where drt_repair.tcl runs this walk again.
  set before $::scan_repeat_count
  set ports_before $::scan_port_count
  set ::scan_port_moved 0
  unset -nocomplain ::scan_port_boxes
  foreach net $nets {
    scan_repeat_net $net
  }
  set ports [expr {$::scan_port_count - $ports_before}]
  set added [expr {$::scan_repeat_count - $before - $ports}]
  global_connect
  utl::info FLW 953 "$added scan repeaters on [llength $nets] scan nets."

  # Largest distance from a scan_out port to its driver, before legalization
  set largest 0
  foreach bterm [$block getBTerms] {
    if {[scan_port_is_out $bterm] && [$bterm getNet] ne "NULL"} {
      set driver [lindex [scan_repeat_ends [$bterm getNet]] 0]
      if {$driver ne ""} {
        set largest [tcl::mathfunc::max $largest [scan_port_distance $driver $bterm]]
      }
    }
  }
  utl::info FLW 955 [format "%d scan port drivers placed, %d moved back, largest driver-to-port distance %.2f um." \
    $ports $::scan_port_moved [ord::dbu_to_microns $largest]]
  return [expr {$added + $ports + $::scan_port_moved}]
}
