# ============================================================================
# cts_finish.tcl : memory clocks, branch balance, then repair
# ============================================================================

set hooks [file dirname [info script]]
source [file join $hooks clock_report.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Memory clock pins
# ============================================================================

# A leaf net is driven by a tree buffer, clocks at least one flop and is
# reached from clk without a clock gate, whose enable would otherwise stop
# the memory's clock too. Hung straight on the nearest leaf, the memories
# came 85 ps after the registers (50 to 70 um of leaf wire), and hold at
# the register files' inputs (50 ps in their Liberty) started at -147 ps
# and could not be repaired. Each memory gets a buffer at its clock pins
# instead, fed from the net above the nearest leaf. The register groups
# below are delayed after this choice, so the memory clock ends up ahead of
# the registers, which costs the short write paths some setup and gives the
# read paths more time.
proc tree_parent {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops && [clock_root $net] eq {clk 0}} {
    lappend leaves [list [tree_parent $net 1] {*}[[$driver getInst] getLocation]]
  }
}
if {![llength $leaves]} {
  utl::error FLW 981 "The register tree has no leaf net for the memory clock pins."
}

set memories {}
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend memories $inst_name $pin_name
}

set buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]
dict for {inst_name pin_names} $memories {
  set memory [$block findInst $inst_name]
  set box [[$memory findITerm [lindex $pin_names 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  # The macro's pins sit on its edge, so the buffer goes just outside it
  set name "clock_memory_[regsub -all {[^A-Za-z0-9]+} $inst_name _]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setSourceType TIMING
  set memory_box [$memory getBBox]
  set outside [expr {abs($x - [$memory_box xMin]) < abs($x - [$memory_box xMax]) ?
    [$memory_box xMin] - [ord::microns_to_dbu 2.0] : [$memory_box xMax] + [ord::microns_to_dbu 2.0]}]
  $buffer setLocation [expr {int($outside)}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$memory findITerm $pin_name] connect $net
  }
  utl::info FLW 982 [format "%s clocked from %s, %.1f um away" $inst_name [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}
estimate_parasitics -placement

# ============================================================================
# Register groups
# ============================================================================

# The tree builder leaves the gated branches up to 180 ps ahead of the free
# flops, which the hold repair could not close. Each clock gate's flops and
# the free flops of each clock net form a group, and every group that ends
# early gets BUFx12f stages in front of it, up to the latest group. One
# stage with one load takes 16.6 ps at the slow corner.
set stage_delay 16.6

# A chain of BUFx12f stages from a clock net to some of its loads, placed
# at the net's driver
set ::delay_stages 0
proc delay_loads {net loads count} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  foreach load $loads {
    $load disconnect
  }
  for {set index 0} {$index < $count} {incr index} {
    set name "clock_delay_[incr ::delay_stages]"
    set stage [odb::dbInst_create $block $master $name]
    $stage setSourceType TIMING
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    [$stage findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$stage findITerm Y] connect $net
  }
  foreach load $loads {
    $load connect $net
  }
}

# Latest arrival over a list of clock pins
proc late_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [tcl::mathfunc::max {*}$arrivals]
}

# A gated flop's group is its clock gate, delayed at the gate's CLK. A free
# flop's group is the flops on its own clock net, delayed on their way from
# that net, so that buffers on the same net (long-wire repeaters of the
# tree) keep their timing.
proc register_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    lassign [clock_root $net] port gated
    if {$port ne "clk"} {
      continue
    }
    if {$gated} {
      set gate [[$net getFirstOutput] getInst]
      while {![string match ICG* [[$gate getMaster] getName]]} {
        set gate [[[[$gate findITerm A] getNet] getFirstOutput] getInst]
      }
      dict lappend groups "gate [$gate getId]" [list $clock [$gate findITerm CLK]]
    } else {
      dict lappend groups "net [$net getId]" [list $clock $net]
    }
  }
  set result {}
  dict for {key members} $groups {
    set pins [lmap member $members {get_pins "[[[lindex $member 0] getInst] getName]/CLK"}]
    lappend result [list [lindex $key 0] [lindex $members 0 1] [lmap member $members {lindex $member 0}] \
      [late_arrival $pins]]
  }
  return $result
}

# The target stays that of the first round. Each stage loads its parent
# net a little more than the pin it replaces, so the latest group moves
# up by itself (67 ps on the routed tile views), and chasing it overshot.
set groups [register_groups]
set latest [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 3}]]
for {set round 0} {$round < 2} {incr round} {
  if {$round} {
    set groups [register_groups]
  }
  set delayed 0
  set added 0
  foreach group $groups {
    lassign $group kind point loads late
    set stages [expr {int(($latest - 10.0 - $late) / $stage_delay)}]
    if {$stages <= 0} {
      continue
    }
    if {$kind eq "gate"} {
      delay_loads [$point getNet] [list $point] $stages
    } else {
      delay_loads $point $loads $stages
    }
    incr delayed
    incr added $stages
  }
  utl::info FLW 987 [format "%d register groups, latest %.1f ps: %d groups delayed by %d stages." \
    [llength $groups] $latest $delayed $added]
  estimate_parasitics -placement
}

# ============================================================================
# Branch balance
# ============================================================================

# The tile flops see the tile pin's arrival plus the tile's own insertion,
# which its slow Liberty view gives as min and max clock tree paths. The
# middle of that window is brought to the middle of the top registers'
# window by BUFx12f delay stages ahead of the earlier branch's root.
foreach lib $::env(SLOW_LIB_FILES) {
  if {[string match *pme_tile_slow.lib $lib]} {
    set tile_lib $lib
  }
}
set stream [open $tile_lib]
set text [read $stream]
close $stream
foreach side {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $side]
  if {![regexp $pattern $text -> tile_insertion_$side]} {
    utl::error FLW 985 "$tile_lib has no $side clock tree path."
  }
}
set tile_middle [expr {($tile_insertion_min + $tile_insertion_max) / 2.0}]

proc window {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc branch_windows {} {
  set block [ord::get_db_block]
  set tiles {}
  set registers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "pme_tile"} {
      lappend tiles [get_pins "[$inst getName]/clk"]
    } elseif {[string match SDFH* $master] && [lindex [clock_root [[$inst findITerm CLK] getNet]] 0] eq "clk"} {
      lappend registers [get_pins "[$inst getName]/CLK"]
    }
  }
  return [list [window $tiles] [window $registers]]
}

for {set round 0} {$round < 2} {incr round} {
  lassign [branch_windows] tile_window register_window
  set tile_flops      [expr {([lindex $tile_window 0] + [lindex $tile_window 1]) / 2.0 + $tile_middle}]
  set register_middle [expr {([lindex $register_window 0] + [lindex $register_window 1]) / 2.0}]
  set difference      [expr {$tile_flops - $register_middle}]
  set stages          [expr {int(round(abs($difference) / $stage_delay))}]
  utl::info FLW 984 [format "Tile pins %.1f to %.1f ps, tile flops about %.1f, registers %.1f to %.1f:\
    %d stages ahead of the %s root." {*}$tile_window $tile_flops {*}$register_window $stages \
    [expr {$difference > 0 ? "register" : "tile"}]]
  if {$stages == 0} {
    break
  }
  set root [$block findInst [expr {$difference > 0 ? "clock_core_root" : "clock_tile_root"}]]
  set input [$root findITerm A]
  delay_loads [$input getNet] [list $input] $stages
  estimate_parasitics -placement
}
detailed_placement

estimate_parasitics -placement
report_clock_groups built

# ============================================================================
# Port budgets and repair
# ============================================================================

source [file join $hooks .. scripts cts_repair.tcl]

report_clock_groups repaired
