# ============================================================================
# cts_prepare.tcl : clock trunk and tile tree, memory clock pins off
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, while the tree's long
# branches run on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db    [ord::get_db]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ============================================================================
# Memory clock pins
# ============================================================================

# The tree builder puts every block pin on its macro tree next to the clock
# gates, which lands the memories far ahead of the registers that they talk
# to. Their clock pins are taken off the clock here and clocked from the
# register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set ::memory_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "pme_tile"} {
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
utl::info FLW 980 "[llength $::memory_clock_pins] memory clock pins taken off the clock net."

# ============================================================================
# Clock gates
# ============================================================================

# The placer puts a clock gate near its enable logic, and the flops of one
# gate can spread along the spine (reduction column 0 over 551 um). ICGx1
# took 150 to 195 ps to drive the wire to its branch's root, and such a
# branch was 170 ps deep inside. Each gate's flops are cut into bands of
# at most 100 um along the spine, every band gets its own copy of the gate
# at the middle of its flops, and every copy is sized up to ICGx4, the same
# cell at four times the drive. The enable path repair after the tree pays
# for the moves.
set gate_master [$db findMaster ICGx4_ASAP7_75t_R]
set band_width  [ord::microns_to_dbu 100.0]

proc middle {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {int($sum_x / [llength $iterms])}] [expr {int($sum_y / [llength $iterms])}]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  if {![llength $loads]} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set start [lindex $loads 0 0]
  set bands {}
  foreach load $loads {
    dict lappend bands [expr {([lindex $load 0] - $start) / $band_width}] [lindex $load 1]
  }

  set first 1
  dict for {band iterms} $bands {
    if {$first} {
      $gate setLocation {*}[middle $iterms]
      set first 0
      continue
    }
    set name "[$gate getName]_band_$band"
    set copy [odb::dbInst_create $block $gate_master $name]
    $copy setLocation {*}[middle $iterms]
    $copy setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    incr copies
  }
}
utl::info FLW 986 "[llength $gates] clock gates at the middle of their flops, $copies copies added."

# ============================================================================
# Reference points
# ============================================================================

set tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pme_tile"} {
    dict set tile_pins [$inst getName] [$inst findITerm clk]
  }
}
set spine_y0  [[[$block findInst u_tile4] getBBox] yMax]
set spine_y1  [[[$block findInst u_tile0] getBBox] yMin]
set spine_y   [expr {($spine_y0 + $spine_y1) / 2}]
set channel_x [expr {([[[$block findInst u_tile1] getBBox] xMax] + [[[$block findInst u_tile2] getBBox] xMin]) / 2}]

# ============================================================================
# Tree buffers
# ============================================================================

# The trunk and the tile tree are built here from BUFx12f, the tree
# builder's own buffer, marked as timing cells, so that the builder leaves
# their nets alone. Each buffer drives at most two loads over at most
# about 100 um of wire.
proc tree_buffer {name x y input} {
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  $buffer setSourceType TIMING
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

# ============================================================================
# Trunk
# ============================================================================

# From clk at the north edge down the channel between tiles 1 and 2 to the
# spine's centre, with a repeater about every 60 um
lassign [centre [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] port_x port_y
set trunk_length [expr {abs($port_y - $spine_y) + abs($port_x - $channel_x)}]
set repeaters    [expr {int(ceil([microns $trunk_length] / 60.0))}]

set net $clock_net
for {set index 1} {$index <= $repeaters} {incr index} {
  set y [expr {$port_y + ($spine_y - $port_y) * $index / double($repeaters)}]
  set net [tree_buffer clock_trunk_$index $channel_x $y $net]
}
set trunk_end $net

# ============================================================================
# Tile tree
# ============================================================================

# Each half of the tiles is reached through a repeater halfway to the
# middle of its two columns. Each column buffer feeds one buffer towards
# the upper tile's pins and one towards the lower tile's.
set columns {}
dict for {name iterm} $tile_pins {
  regexp {u_tile(\d)} $name -> index
  lassign [centre [$iterm getBBox]] pin_x pin_y
  dict lappend columns [expr {$index % 4}] [list $iterm $pin_x $pin_y]
}

set tile_root [tree_buffer clock_tile_root $channel_x $spine_y $trunk_end]
foreach {side first second} {west 0 1 east 2 3} {
  set x0 [lindex [dict get $columns $first] 0 1]
  set x1 [lindex [dict get $columns $second] 0 1]
  set pair_x [expr {($x0 + $x1) / 2}]
  set net [tree_buffer clock_tile_${side}_half [expr {($channel_x + $pair_x) / 2}] $spine_y $tile_root]
  set net [tree_buffer clock_tile_${side}_pair $pair_x $spine_y $net]
  foreach column [list $first $second] {
    set column_x [lindex [dict get $columns $column] 0 1]
    set column_net [tree_buffer clock_tile_column_$column $column_x $spine_y $net]
    foreach pin [dict get $columns $column] {
      lassign $pin iterm pin_x pin_y
      set tile [[$iterm getInst] getName]
      set leaf [tree_buffer clock_tile_leaf_$tile $pin_x [expr {($spine_y + $pin_y) / 2}] $column_net]
      $iterm disconnect
      $iterm connect $leaf
    }
  }
}

# ============================================================================
# Register branch
# ============================================================================

# Registers and clock gates hang on a root of their own at the trunk's end.
# It is an ordinary buffer, so the tree builder starts its tree there.
set core_root [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] clock_core_root]
$core_root setLocation [expr {int($channel_x)}] [expr {int($spine_y - [ord::microns_to_dbu 1.08])}]
$core_root setPlacementStatus PLACED
[$core_root findITerm A] connect $trunk_end
set core_net [odb::dbNet_create $block clock_core_net]
$core_net setSigType CLOCK
[$core_root findITerm Y] connect $core_net

foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && ![string match clock_* [[$iterm getInst] getName]]} {
    $iterm disconnect
    $iterm connect $core_net
  }
}
utl::info FLW 983 "Trunk of $repeaters repeaters over [format %.1f [microns $trunk_length]] um,\
  [dict size $tile_pins] tile clock pins on their own tree."
