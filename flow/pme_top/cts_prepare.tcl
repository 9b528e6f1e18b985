# ============================================================================
# cts_prepare.tcl : clock trunk, tile H-tree and spine taps
# ============================================================================

# The trunk, the tile H-tree and every branch that the tree builder makes
# above the leaves are routed on M6 and M7 (MIN_CLK_ROUTING_LAYER), so the
# builder estimates its wires with the platform's values for those layers
# instead of its clock default of 51 ohm/um.
set_wire_rc -clock -h_resistance 0.0118619 -h_capacitance 0.176146 \
                   -v_resistance 0.0125311 -v_capacitance 0.147030

set block [ord::get_db_block]
set db    [ord::get_db]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean location of a list of instances
proc middle {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [centre [$inst getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {int($sum_x / [llength $insts])}] [expr {int($sum_y / [llength $insts])}]]
}

# ============================================================================
# Memory clock pins
# ============================================================================

# The tree builder puts block pins on a macro tree next to the clock gates,
# which lands the memories far ahead of the registers that they talk to.
# Their pins are taken off the clock here and get a branch of their own
# below.
set clock_net [[$block findBTerm clk] getNet]
set memory_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "pme_tile"} {
    dict lappend memory_pins $inst $iterm
    $iterm disconnect
  }
}

# ============================================================================
# Memory channels
# ============================================================================

# The four SRAMs of the position buffer stand side by side in column 0,
# 84 um tall with 10 to 20 um channels between them, and the memory grid
# covers 77% of M7 over each. A clock net of the tree builder that joined
# registers in two channels crossed an SRAM on M6 only where global
# routing left room: on run r5 three such nets went round the whole block
# instead (339 um of wire for 68 um between its pins, 260 ps of slew), and
# the feeder's registers behind them arrived 90 to 120 ps late, which set
# the flat skew (160.7 ps) and the port skew at the chain ends. Registers
# and clock gates are therefore grouped by channel: within the block's
# rows, a pin's channel is the number of tall memories to its west (the
# strip between the block and the core's west edge is channel 0), pins
# above or below the block within its span are north or south of it, and
# every other pin is in the open. The gates' bands and the spine
# taps below never join two channels, so only the taps' own input net
# crosses a memory, at the spine.
set ::tall_memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock] && [$master getName] ne "pme_tile" && [$box getDY] > [dbu 50.0]} {
    lappend ::tall_memories [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $::tall_memories]} {
  set ::memory_span [list \
    [tcl::mathfunc::min {*}[lmap box $::tall_memories {lindex $box 0}]] \
    [tcl::mathfunc::max {*}[lmap box $::tall_memories {lindex $box 2}]]]
}

proc channel_of {x y} {
  if {![llength $::tall_memories]} {
    return open
  }
  lassign $::memory_span span_x0 span_x1
  if {$x > $span_x1} {
    return open
  }
  set inside 0
  set west 0
  set south 0
  foreach box $::tall_memories {
    lassign $box x0 y0 x1 y1
    if {$y < $y0} {
      set south 1
    }
    if {$y < $y0 || $y > $y1} {
      continue
    }
    set inside 1
    if {$x >= $x1} {
      incr west
    }
  }
  if {$inside} {
    return channel_$west
  }
  if {$x < $span_x0} {
    return open
  }
  return [expr {$south ? "south" : "north"}]
}

proc pin_channel {iterm} {
  lassign [centre [[$iterm getInst] getBBox]] x y
  return [channel_of $x $y]
}

# ============================================================================
# Clock gates
# ============================================================================

# The placer puts a clock gate near its enable logic, and the flops of one
# gate can spread along the spine (reduction column 0 over 551 um). Each
# gate's flops are cut by memory channel, then into bands of at most 100 um
# along the spine and at most 80 flops, every band gets its own copy of the
# gate at the middle of its flops, and every copy is sized up to ICGx4. A gate of 232 flops (a
# feeder column) otherwise arrived 40 ps after the gates of 70. The enable
# path repair after the tree pays for the moves.
set gate_master [$db findMaster ICGx4_ASAP7_75t_R]
set band_width  [dbu 100.0]
set band_flops  80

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
  set by_channel [dict create]
  foreach load [lsort -integer -index 0 $loads] {
    dict lappend by_channel [pin_channel [lindex $load 1]] $load
  }
  set bands {}
  set band -1
  foreach channel [lsort [dict keys $by_channel]] {
    set start ""
    set count 0
    foreach load [dict get $by_channel $channel] {
      if {$start eq "" || [lindex $load 0] - $start >= $band_width || $count == $band_flops} {
        incr band
        set start [lindex $load 0]
        set count 0
      }
      dict lappend bands $band [lindex $load 1]
      incr count
    }
  }

  set first 1
  dict for {band iterms} $bands {
    set place [middle [lmap iterm $iterms {$iterm getInst}]]
    if {$first} {
      $gate setLocation {*}$place
      set first 0
      continue
    }
    set name "[$gate getName]_band_$band"
    set copy [odb::dbInst_create $block $gate_master $name]
    $copy setLocation {*}$place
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

set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pme_tile"} {
    regexp {u_tile(\d)} [$inst getName] -> index
    set pin [$inst findITerm clk]
    dict lappend columns [expr {$index % 4}] [list $pin {*}[centre [$pin getBBox]]]
  }
}
set column_x {}
foreach column {0 1 2 3} {
  lappend column_x [lindex [dict get $columns $column] 0 1]
}

set spine_y0  [[[$block findInst u_tile4] getBBox] yMax]
set spine_y1  [[[$block findInst u_tile0] getBBox] yMin]
set spine_y   [expr {($spine_y0 + $spine_y1) / 2}]
set channel_x [expr {([[[$block findInst u_tile1] getBBox] xMax] + [[[$block findInst u_tile2] getBBox] xMin]) / 2}]

# A load belongs to the column of the tile above or below it, and a load in
# a channel to the nearer tile
set ::column_span {}
foreach column {0 1 2 3} {
  set box [[$block findInst u_tile$column] getBBox]
  lappend ::column_span [list [$box xMin] [$box xMax]]
}
proc column_of {x} {
  set best 0
  set best_distance inf
  foreach column {0 1 2 3} {
    lassign [lindex $::column_span $column] x0 x1
    set distance [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    if {$distance < $best_distance} {
      set best $column
      set best_distance $distance
    }
  }
  return $best
}

# ============================================================================
# Tree buffers
# ============================================================================

# The trunk, the H-tree, the leaves and the taps are SLVT BUFx16f. Inverter
# pairs were measured no faster at the slow corner, where the wire between
# repeaters sets the pace. The trunk and H-tree nets carry the spacing rule
# below. Every cell but the taps is marked as a timing cell, and only the
# taps' nets are handed to the tree builder.
create_ndr -name clock_trunk -spacing {M6 0.064 M7 0.064}
set ::trunk_rule    [$block findNonDefaultRule clock_trunk]
set ::buffer_master [$db findMaster BUFx16f_ASAP7_75t_SL]

proc tree_buffer {name x y input {kind trunk}} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::buffer_master $name]
  if {$kind ne "tap"} {
    $buffer setSourceType TIMING
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  if {$kind eq "trunk"} {
    $output setNonDefaultRule $::trunk_rule
  }
  [$buffer findITerm Y] connect $output
  return $output
}

# A straight run of wire with a repeater at least every 100 um, the last one
# at the far end
set ::segment_limit 100.0
proc run {name x0 y0 x1 y1 input} {
  set length [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  set count [expr {max(1, int(ceil($length / $::segment_limit)))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $index / double($count)}]
    set net [tree_buffer ${name}_$index $x $y $net]
  }
  return $net
}

# ============================================================================
# Trunk
# ============================================================================

# From clk on the north edge down the channel between tiles 1 and 2 to the
# spine's centre. A buffer sits at the port, so the port's driver sees one
# pin.
lassign [centre [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] port_x port_y
set row_height [dbu 1.08]
set first_y [expr {[[$block getCoreArea] yMax] - $row_height}]
set trunk_start [tree_buffer clock_port $channel_x $first_y $clock_net]
set trunk_end [run clock_trunk $channel_x $first_y $channel_x $spine_y $trunk_start]

# ============================================================================
# Tile H-tree
# ============================================================================

# Root at the spine's centre, a half buffer between the two columns of each
# side, and a column buffer on the spine's centre line under each tile
# column. Every column buffer is reached through the same cells and the
# same length of wire. Each tile pin gets a leaf buffer beside it. A second
# buffer at each column point drives the column's taps, so that their wire
# (up to 90 um to the ingress at the west edge) does not load the leaves.
# A point that falls on a macro moves along the spine to the macro's edge
# on the side of toward_x, and a column point also past every macro that
# lies between it and its half point, so that the half net, which drives
# four buffers at the column point besides the next column's, crosses no
# memory. Column 0's point lies on an SRAM with another SRAM between it and
# the half point: in run r17, with the point between the two, global routing
# gave the half net 38.9 fF of wire for 173 um between its ends, and its
# branch across the SRAM took 75 ps at FF and 72 ps at SS, against 32 ps for
# the other column's. Moved along the line towards the half point, the
# point keeps the same length of wire to its tile pins.
proc clear_of_macros {x y toward_x {between 0}} {
  set clearance [ord::microns_to_dbu 2.0]
  # A point that stops on a macro edge is not on the macro, so the passes end
  for {set pass 0} {$pass < 20} {incr pass} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
      set box [$inst getBBox]
      if {![[$inst getMaster] isBlock] || $y < [$box yMin] || $y > [$box yMax]} {
        continue
      }
      set on [expr {$x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance}]
      set ahead [expr {$between && (($toward_x > $x && [$box xMin] > $x && [$box xMax] < $toward_x) ||
                                    ($toward_x < $x && [$box xMax] < $x && [$box xMin] > $toward_x))}]
      if {$on || $ahead} {
        set x [expr {$toward_x > $x ? [$box xMax] + $clearance : [$box xMin] - $clearance}]
        set moved 1
      }
    }
    if {!$moved} {
      return $x
    }
  }
  utl::error FLW 982 "No place clear of macros on the spine near [ord::dbu_to_microns $x] um."
}

set half_x [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}] \
                 [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]]
set leaf_nets {}
set column_nets {}
foreach side {0 1} side_name {west east} {
  set half [run clock_half_$side_name $channel_x $spine_y [lindex $half_x $side] $spine_y $trunk_end]
  foreach column [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
    set point_x [clear_of_macros [lindex $column_x $column] $spine_y [lindex $half_x $side] 1]
    dict set leaf_nets $column [run clock_column_$column [lindex $half_x $side] $spine_y \
      $point_x $spine_y $half]
    set last [[[dict get $leaf_nets $column] getFirstOutput] getInst]
    dict set column_nets $column [tree_buffer clock_column_${column}_taps $point_x $spine_y \
      [[$last findITerm A] getNet]]
    dict set column_points $column [list $point_x [[$last findITerm A] getNet]]
  }
}

set leaf_offset [dbu 1.5]
dict for {column pins} $columns {
  foreach pin $pins {
    lassign $pin iterm pin_x pin_y
    set tile [[$iterm getInst] getName]
    set y [expr {$pin_y > $spine_y ? $pin_y - $leaf_offset - $row_height : $pin_y + $leaf_offset}]
    set leaf [tree_buffer clock_leaf_$tile $pin_x $y [dict get $leaf_nets $column] leaf]
    $iterm disconnect
    $iterm connect $leaf
  }
}

# ============================================================================
# Port register groups
# ============================================================================

# The port budgets count from the mean arrival of the top registers, so the
# registers on the position and result streams hang on taps of their own,
# which the balance after the tree brings to that mean. A gated register
# brings its clock gate, and gates and free flops get separate taps, as in
# the columns below.
proc clock_load {iterm} {
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] findITerm CLK]
  }
  return $iterm
}

proc register_inst {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Registers reached from the nets through combinational cells, forward
# from inputs or backward from outputs
proc registers_from {nets direction} {
  set found {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      if {[register_inst $inst]} {
        lappend found $inst
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} {
          continue
        }
        if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend nets $next
        }
      }
    }
  }
  # Sorted by name, because handles sort by address, which differs between runs
  set names [dict create]
  foreach inst $found {
    dict set names [$inst getName] $inst
  }
  return [lmap name [lsort [dict keys $names]] {dict get $names $name}]
}

proc port_loads {inputs outputs clock_net} {
  set block [ord::get_db_block]
  set input_nets {}
  set output_nets {}
  foreach bterm [$block getBTerms] {
    foreach pattern $inputs {
      if {[string match $pattern [$bterm getName]]} {
        lappend input_nets [$bterm getNet]
      }
    }
    foreach pattern $outputs {
      if {[string match $pattern [$bterm getName]]} {
        lappend output_nets [$bterm getNet]
      }
    }
  }
  set loads {}
  foreach inst [concat [registers_from $input_nets forward] [registers_from $output_nets backward]] {
    set load [clock_load [$inst findITerm CLK]]
    if {[$load getNet] eq $clock_net && [lsearch -exact $loads $load] < 0} {
      lappend loads $load
    }
  }
  return $loads
}

# The bus patterns carry no brackets: string match reads [*] as a set of
# one character, and no bit of either bus matched.
set groups {}
foreach {name inputs outputs} {
  ingress {s_axis_pos_tdata* s_axis_pos_tvalid s_axis_pos_tlast} s_axis_pos_tready
  egress  m_axis_res_tready {m_axis_res_tdata* m_axis_res_tvalid m_axis_res_tlast}
} {
  foreach iterm [port_loads $inputs $outputs $clock_net] {
    set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "flops"}]
    dict lappend groups ${name}_${kind}_[pin_channel $iterm] $iterm
  }
}

# ============================================================================
# Spine taps
# ============================================================================

# Every other register and clock gate hangs on a tap of its tile column,
# which sits among them, so that no branch crosses the spine. The clock
# gates of a column get a tap apart from its free flops, so that the gate
# and its own small tree take the place of the levels that the builder puts
# above the free flops.
set taken [concat {*}[dict values $groups]]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal] || [lsearch -exact $taken $iterm] >= 0} {
    continue
  }
  set inst [$iterm getInst]
  if {[$inst getSourceType] eq "TIMING"} {
    continue
  }
  lassign [centre [$inst getBBox]] x y
  set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gates" : "flops"}]
  set column [column_of $x]

  # A lane's registers and gates hang on its own tile's column. The lanes
  # sit under the loss pins at the tile's east end and spill into the
  # channel: in run r14 a clock gate of lane 4 was grouped with column 1,
  # and its registers were clocked 126 ps after the rest of the lane.
  if {[regexp {^g_lane\\?\[(\d)\\?\]} [$inst getName] -> lane]} {
    set column [expr {$lane % 4}]
  }
  dict lappend groups column_${column}_${kind}_[channel_of $x $y] $iterm
}

# The taps of each memory channel hang on a buffer of their own in that
# channel on the spine's centre line. The buffer of the channel that holds
# the column point is fed from the point's input, and each further one
# from its neighbour nearer the point, so that a net crosses at most one
# memory. One buffer for all of column 0's channels left a net from
# channel 1 to channel 3 whose global route went round the whole block
# (run r6: 483 um of guides for 124 um between its pins, 88 ps at FF).
# The port groups get a chain of their own beside the column's, and both
# chains drive a channel's taps through a branch buffer beside the hop, so
# that each hop's net drives only the next hop and that buffer. When each
# hop drove the first delay stages of its channel's taps, up to 45 um off
# the spine, as in run r16, those nets held 60 to 160 um of routed wire, and
# the four hops to the ingress took 149 ps at SS and 137 ps at FF, since
# the extraction gives a wire the same delay at both corners. The branches
# that the ingress is balanced against hold delay stages, which take about
# half as long at FF as at SS, so the ingress registers were clocked 21 ps
# early at SS and 88 ps late at FF against the port budget's reference pin,
# and no number of hold buffers on the position inputs met both corners.
set memory_edges [lsort -integer -index 0 $::tall_memories]
set channel_nets {}
proc tap_input {group column} {
  upvar column_nets column_nets column_points column_points channel_nets channel_nets spine_y spine_y \
    memory_edges memory_edges
  if {![regexp {_channel_(\d+)$} $group -> channel]} {
    return [dict get $column_nets $column]
  }
  set chain column_$column
  if {[regexp {^(ingress|egress)_} $group -> port]} {
    set chain $port
  }
  lassign [dict get $column_points $column] point_x input
  set first 0
  foreach box $memory_edges {
    if {[lindex $box 2] <= $point_x} {
      incr first
    }
  }
  set first [expr {min(max($first, 1), [llength $memory_edges])}]
  set step [expr {$channel >= $first ? 1 : -1}]
  for {set hop $first} {1} {incr hop $step} {
    if {![dict exists $channel_nets $chain $hop]} {
      if {$hop == 0} {
        set x [expr {([[[ord::get_db_block] getCoreArea] xMin] + [lindex $memory_edges 0 0]) / 2}]
      } elseif {$hop == [llength $memory_edges]} {
        # A column point east of every memory: the chain starts beside it
        set x $point_x
      } else {
        set x [expr {([lindex $memory_edges [expr {$hop - 1}] 2] + [lindex $memory_edges $hop 0]) / 2}]
      }
      dict set channel_nets $chain $hop [tree_buffer clock_${chain}_channel_$hop $x $spine_y $input]
    }
    set input [dict get $channel_nets $chain $hop]
    if {$hop != $channel} {
      continue
    }
    # A tap hangs on a branch buffer beside its hop, so that the hop's own
    # net drives only the next hop and that buffer. Only the port chain's
    # last hop, which has no hop after it, drives its taps itself.
    if {$chain ne "column_$column" && $hop == 0} {
      return $input
    }
    if {![dict exists $channel_nets branch_$chain $hop]} {
      set hop_buffer [[$input getFirstOutput] getInst]
      lassign [$hop_buffer getLocation] x
      dict set channel_nets branch_$chain $hop \
        [tree_buffer clock_${chain}_branch_$hop $x $spine_y $input]
    }
    return [dict get $channel_nets branch_$chain $hop]
  }
}

set ::clock_taps {}
dict for {group iterms} $groups {
  if {![llength $iterms]} {
    continue
  }
  set insts [lmap iterm $iterms {$iterm getInst}]
  lassign [middle $insts] x y
  set column [column_of $x]
  regexp {^column_(\d)_} $group -> column
  set tap [tree_buffer clock_tap_$group $x $y [tap_input $group $column] tap]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap
  }
  dict set ::clock_taps $group clock_tap_$group
  utl::info FLW 983 [format "Tap %s at (%.1f, %.1f) um on column %d: %d clock pins." $group \
    [microns $x] [microns $y] $column [llength $iterms]]
}

# ============================================================================
# Memory branch
# ============================================================================

# One tap for the memories of each column, and one buffer beside each
# memory's clock pins, outside the macro.
set memory_columns {}
set ::memory_taps {}
dict for {memory iterms} $memory_pins {
  lassign [centre [[lindex $iterms 0] getBBox]] x y
  dict lappend memory_columns [column_of $x] $memory
}
dict for {column memories} $memory_columns {
  lassign [middle $memories] x y
  set x [clear_of_macros $x $spine_y [lindex $column_x $column]]
  set tap [tree_buffer clock_tap_memory_$column $x $spine_y [dict get $column_nets $column] leaf]
  dict set ::memory_taps $column clock_tap_memory_$column
  foreach memory $memories {
    set iterms [dict get $memory_pins $memory]
    lassign [centre [[lindex $iterms 0] getBBox]] x y
    set box [$memory getBBox]
    set outside [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ?
      [$box xMin] - [dbu 2.0] : [$box xMax] + [dbu 2.0]}]
    set name "clock_memory_[regsub -all {[^A-Za-z0-9]+} [$memory getName] _]"
    set net [tree_buffer $name $outside $y $tap leaf]
    foreach iterm $iterms {
      $iterm connect $net
    }
  }
}

set trunk_count 0
foreach inst [$block getInsts] {
  if {[$inst getSourceType] eq "TIMING" && [string match clock_* [$inst getName]]} {
    incr trunk_count
  }
}
utl::info FLW 984 "Trunk, H-tree, leaf and memory buffers: $trunk_count; register taps: [dict size $::clock_taps]."

# ============================================================================
# Nets for the tree builder
# ============================================================================

# The builder gets only the taps, the gated nets and the APB clock, so that
# it leaves the trunk and the H-tree as built here.
set builder_nets [lmap tap [dict values $::clock_taps] {[[[$block findInst $tap] findITerm Y] getNet] getName}]
lappend builder_nets [[[$block findBTerm pclk] getNet] getName]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend builder_nets [$gated getName]
    }
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $builder_nets { }]}"
utl::info FLW 985 "[llength $builder_nets] nets for the tree builder."
