# ============================================================================
# cts_finish.tcl : tap balance to the tile flops, then repair
# ============================================================================

set hooks [file dirname [info script]]
source [file join $hooks clock_report.tcl]
source [file join $hooks clock_cells.tcl]

set block [ord::get_db_block]

# Clock buffers over the M5 straps and long leaves split, before anything
# is balanced (clock_cells.tcl)
set strap_moves [clock_cells_over_straps $::env(CLOCK_STRAP_DISTANCE) $::env(CLOCK_STRAP_REACH)]
lassign [clock_leaf_split $::env(CLOCK_LEAF_SPAN)] split_leaves split_buffers
utl::info FLW 973 "$strap_moves clock buffers moved over straps, $split_leaves leaves split with $split_buffers buffers."
estimate_parasitics -placement

# ============================================================================
# Target
# ============================================================================

# The tile flops see the tile pin's arrival plus the tile's own insertion,
# which its slow Liberty view gives as min and max clock tree paths. Every
# register group and the memories are brought to the middle of that window.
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

proc late_arrivals {names} {
  return [lmap name $names {get_property [get_pins $name] arrival_max_rise}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pme_tile"} {
    lappend tile_pins [$inst getName]/clk
  }
}
set tile_pin_mean [mean [late_arrivals $tile_pins]]
set target [expr {$tile_pin_mean + ($tile_insertion_min + $tile_insertion_max) / 2.0}]
utl::info FLW 987 [format "Tile pins %.1f ps, tile insertion %.1f to %.1f ps: target %.1f ps." \
  $tile_pin_mean $tile_insertion_min $tile_insertion_max $target]

# ============================================================================
# Tap balance
# ============================================================================

# Register and memory clock pins below a net, through buffers and gates
proc clock_sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match SDFH* [$master getName]]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      set output [$inst findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $found
}

# BUFx12f stages ahead of a clock pin (a tap's or a gate's input), placed
# at its cell. A stage takes about 19 ps at the slow corner, where it
# drives the next stage or the cell and its share of the net's load. The
# later rounds add or remove stages to close what the first one left.
set ::stage_delay 19.0
set ::delay_stages 0
proc delay_pin {input count} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set net    [$input getNet]
  lassign [[$input getInst] getLocation] x y
  $input disconnect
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
  $input connect $net
}

proc remove_stage {input} {
  set stage [[[$input getNet] getFirstOutput] getInst]
  if {![string match clock_delay_* [$stage getName]]} {
    return 0
  }
  set upstream [[$stage findITerm A] getNet]
  set between [$input getNet]
  $input disconnect
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $between
  $input connect $upstream
  return 1
}

# Stages that bring a group's mean to its target, added or removed
proc balance {input sinks target} {
  set group_mean [mean [late_arrivals $sinks]]
  set stages [expr {int(round(($target - $group_mean) / $::stage_delay))}]
  if {$stages > 0} {
    delay_pin $input $stages
  }
  set changed [expr {max($stages, 0)}]
  for {} {$stages < 0 && [remove_stage $input]} {incr stages} {
    incr changed
  }
  return [list $group_mean $stages $changed]
}

# The input register's hold check compares a late capture clock with an
# early reference at the 5% derate, so the ingress groups are set ahead of
# the target, within the port skew bound of 45.5 ps. The memories need 50
# ps of hold on every input, and their branch parts from the registers'
# about 180 ps before the pins, so they are set 70 ps ahead. Their write
# paths keep about 680 ps.
# The port groups are cut by memory channel (cts_prepare.tcl), so each
# offset holds for every group whose name starts with its key.
set offsets {ingress_gates -30.0 ingress_flops -30.0}
dict for {column tap_name} $::memory_taps {
  dict set offsets memory_$column -70.0
}
proc group_offset {offsets group} {
  dict for {key offset} $offsets {
    if {$group eq $key || [string match ${key}_* $group]} {
      return $offset
    }
  }
  return 0.0
}

set taps $::clock_taps
dict for {column tap_name} $::memory_taps {
  dict set taps memory_$column $tap_name
}

for {set round 0} {$round < 3} {incr round} {
  set changed 0
  dict for {group tap_name} $taps {
    set tap [$block findInst $tap_name]
    set sinks [clock_sinks [[$tap findITerm Y] getNet]]
    set offset [group_offset $offsets $group]
    lassign [balance [$tap findITerm A] $sinks [expr {$target + $offset}]] group_mean stages count
    utl::info FLW 988 [format "Round %d, %s: %d clock pins at %.1f ps, %+d stages." $round $group \
      [llength $sinks] $group_mean $stages]
    incr changed $count
  }
  estimate_parasitics -placement
  if {!$changed} {
    break
  }
}

# ============================================================================
# Gate balance
# ============================================================================

# A gate with few flops ends early under its tap (a single flop 70 ps
# ahead of the target). Every gate whose flops end a stage or more early
# gets stages at its clock input. Gates that end late are left, since the
# tap's own balance already counts them.
foreach round {0 1} {
  set delayed 0
  set added 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] ||
        [lindex [clock_root [[$inst findITerm CLK] getNet]] 0] ne "clk"} {
      continue
    }
    set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
    if {![llength $sinks]} {
      continue
    }
    set group_target $target
    if {[string match u_ingress.* [$inst getName]]} {
      set group_target [expr {$target + [dict get $offsets ingress_gates]}]
    }
    set group_mean [mean [late_arrivals $sinks]]
    if {$group_mean > $group_target - $::stage_delay} {
      continue
    }
    lassign [balance [$inst findITerm CLK] $sinks $group_target] group_mean stages count
    incr delayed
    incr added $count
  }
  utl::info FLW 989 "Round $round: $delayed clock gates delayed by $added stages."
  estimate_parasitics -placement
}
detailed_placement

estimate_parasitics -placement
report_clock_groups built

# ============================================================================
# Port budgets and repair
# ============================================================================

# The port budgets count from the mean arrival of the built tree, so the SDC
# is read again before repair (SDC_FILE is unset in this stage). The tile's
# repair script is not shared, because it balances the tile's own register
# groups and port margins.
set ::clock_tree_built 1
source $::env(PME_SDC)

# scan_en stays live, as in the earlier stages
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_groups repaired
