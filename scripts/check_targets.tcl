# ============================================================================
# check_targets.tcl : utilization, channels, pin sides and SLVT share
# ============================================================================

# Environment: PME_TILE_ODB, PME_TOP_ODB (final layouts of both levels) and
# PME_LIMITS (optional, tighter limits as name value pairs).

set failed 0

proc fail {message} {
  global failed
  puts "FAIL: $message"
  incr failed
}

proc pass {message} {
  puts "ok:   $message"
}

# ============================================================================
# Targets
# ============================================================================

# Utilization is the specification's final figure, with scan flops, the
# tree and repair buffers in. It may not be exceeded, and an outline more
# than half a point below it is oversized.
set limits {
  tile_utilization_max 58.0
  tile_utilization_min 57.5
  top_utilization_max  52.0
  top_utilization_min  51.5
  channel_max_um       12.0
  slvt_share_max       35.0
}

# A limit can be tightened from outside, never relaxed
if {[info exists ::env(PME_LIMITS)]} {
  foreach {name value} $::env(PME_LIMITS) {
    if {![dict exists $limits $name] || ![string is double -strict $value]} {
      fail "PME_LIMITS: unknown limit or value '$name $value'"
      continue
    }
    set given [dict get $limits $name]
    set looser [expr {[string match *_min $name] ? $value < $given : $value > $given}]
    if {$looser} {
      fail "PME_LIMITS: $name $value is looser than $given"
      continue
    }
    dict set limits $name $value
  }
}

set top_pin_sides {
  north {clk rst_n}
  west  {s_axis_pos_* scan_en scan_in* scan_out*}
  east  {m_axis_res_* apb_* pclk presetn}
}
set tile_pin_sides {
  south {*}
}

# ============================================================================
# Databases
# ============================================================================

proc load {path} {
  if {![file isfile $path]} {
    fail "no database $path"
    return ""
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "cannot read $path: $message"
    return ""
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$path holds no block"
    return ""
  }
  return [$chip getBlock]
}

set tile [load $::env(PME_TILE_ODB)]
set top  [load $::env(PME_TOP_ODB)]
if {$tile eq "" || $top eq ""} {
  puts "check_targets: $failed failures"
  exit 1
}
foreach {block name} [list $tile pme_tile $top pme_top] {
  if {[$block getName] ne $name} {
    fail "database holds [$block getName], wanted $name"
  }
}

proc microns {block dbu} {
  return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}

# Cells without a signal pin (taps, fill, decap) are physical only
proc is_physical {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

# ============================================================================
# Utilization
# ============================================================================

# Every instance but fill and decap counts, so taps, macros and the tiles
# are in, as in the specification's sizing of both outlines.
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

foreach level {tile top} {
  set block [set $level]
  set value [utilization $block]
  set low   [dict get $limits ${level}_utilization_min]
  set high  [dict get $limits ${level}_utilization_max]
  set core  [$block getCoreArea]
  set text  [format "%s utilization %.2f%% of a %.2f x %.2f um core" [$block getName] $value \
              [microns $block [$core dx]] [microns $block [$core dy]]]
  if {$value > $high} {
    fail "$text, above $high%"
  } elseif {$value < $low} {
    fail "$text, below $low% (outline oversized)"
  } else {
    pass "$text"
  }
}

# ============================================================================
# Channels between tiles
# ============================================================================

set tiles {}
set macros {}
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict set macros [$inst getName] $bounds
  if {[$master getName] eq "pme_tile"} {
    dict set tiles [$inst getName] $bounds
  }
}
set tile_count [dict size $tiles]
if {$tile_count != 8} {
  fail "pme_top holds $tile_count pme_tile instances, wanted 8"
}

# Two tiles face each other across a channel when they overlap along one
# axis and the strip between them holds no other macro. Tiles across the
# spine have the banks and SRAMs between them, so the spine is no channel.
proc strip_is_clear {macros skip x0 y0 x1 y1} {
  dict for {name bounds} $macros {
    if {$name in $skip} {
      continue
    }
    lassign $bounds mx0 my0 mx1 my1
    if {$mx0 < $x1 && $x0 < $mx1 && $my0 < $y1 && $y0 < $my1} {
      return 0
    }
  }
  return 1
}

set channel_max [dict get $limits channel_max_um]
set channels {}
set names [lsort -dictionary [dict keys $tiles]]
foreach first $names {
  lassign [dict get $tiles $first] ax0 ay0 ax1 ay1
  foreach second $names {
    if {$first eq $second} {
      continue
    }
    lassign [dict get $tiles $second] bx0 by0 bx1 by1
    set low_y  [expr {max($ay0, $by0)}]
    set high_y [expr {min($ay1, $by1)}]
    set low_x  [expr {max($ax0, $bx0)}]
    set high_x [expr {min($ax1, $bx1)}]
    if {$high_y > $low_y && $bx0 > $ax0} {
      set axis x
      set gap [expr {$bx0 - $ax1}]
      set strip [list $ax1 $low_y $bx0 $high_y]
    } elseif {$high_x > $low_x && $by0 > $ay0} {
      set axis y
      set gap [expr {$by0 - $ay1}]
      set strip [list $low_x $ay1 $high_x $by0]
    } else {
      continue
    }
    if {$gap > 0 && ![strip_is_clear $macros [list $first $second] {*}$strip]} {
      continue
    }
    set width [microns $top $gap]
    lappend channels [list $first $second $axis $width]
  }
}

set widest 0.0
foreach channel $channels {
  lassign $channel first second axis width
  set widest [expr {max($widest, $width)}]
  if {$width < 0.0} {
    fail [format "%s and %s overlap by %.3f um in %s" $first $second [expr {-$width}] $axis]
  } elseif {$width > $channel_max} {
    fail [format "channel %s to %s is %.3f um in %s, above %.1f um" $first $second $width $axis $channel_max]
  }
}
if {![llength $channels]} {
  fail "no channel between tiles found"
} elseif {$widest <= $channel_max} {
  set widths [lsort -unique [lmap channel $channels {format %.3f [lindex $channel 3]}]]
  pass [format "%d channels between tiles, widths %s um, at most %.1f um" [llength $channels] $widths $channel_max]
}

# ============================================================================
# Pin sides
# ============================================================================

proc check_sides {block sides} {
  set die [$block getDieArea]
  set name [$block getName]
  set bad 0
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set port [$bterm getName]
    set wanted ""
    dict for {side patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $port]} {
          set wanted $side
        }
      }
    }
    if {$wanted eq ""} {
      fail "$name: no side is given for pin $port"
      incr bad
      continue
    }
    set boxes {}
    foreach pin [$bterm getBPins] {
      if {[$pin getPlacementStatus] eq "NONE"} {
        continue
      }
      lappend boxes {*}[$pin getBoxes]
    }
    if {![llength $boxes]} {
      fail "$name: pin $port is not placed"
      incr bad
      continue
    }
    foreach box $boxes {
      set side ""
      if {[$box yMin] == [$die yMin]} { set side south }
      if {[$box yMax] == [$die yMax]} { set side north }
      if {[$box xMin] == [$die xMin]} { set side west }
      if {[$box xMax] == [$die xMax]} { set side east }
      if {$side ne $wanted} {
        fail "$name: pin $port on side '$side', wanted $wanted"
        incr bad
      }
    }
    incr count
  }
  if {!$count} {
    fail "$name: no signal pin found"
  } elseif {!$bad} {
    pass "$name: $count signal pins on their sides ([join [dict keys $sides] {, }])"
  }
}

check_sides $tile $tile_pin_sides
check_sides $top  $top_pin_sides

# ============================================================================
# SLVT share across the hierarchy
# ============================================================================

# Cells are counted by threshold flavour, the suffix of the master name.
# The tile's cells count once for each instance of the tile at the top.
proc flavours {block} {
  set counts {SL 0 L 0 R 0 other 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    } else {
      dict incr counts other
    }
  }
  return $counts
}

set tile_cells [flavours $tile]
set top_cells  [flavours $top]
set total {}
dict for {flavour count} $tile_cells {
  dict set total $flavour [expr {$tile_count * $count + [dict get $top_cells $flavour]}]
}
set all [tcl::mathop::+ {*}[dict values $total]]
if {$all == 0} {
  fail "no cells counted"
} else {
  set share [expr {100.0 * [dict get $total SL] / $all}]
  set text [format "SLVT %.1f%% of %d cells (%d x %d in tiles and %d at the top), SLVT %d, LVT %d, RVT %d, other %d" \
    $share $all $tile_count [tcl::mathop::+ {*}[dict values $tile_cells]] [tcl::mathop::+ {*}[dict values $top_cells]] \
    [dict get $total SL] [dict get $total L] [dict get $total R] [dict get $total other]]
  if {$share > [dict get $limits slvt_share_max]} {
    fail "$text, above [dict get $limits slvt_share_max]%"
  } else {
    pass $text
  }
}

# ============================================================================
# Verdict
# ============================================================================

puts "check_targets: $failed failures"
if {$failed} {
  exit 1
}
