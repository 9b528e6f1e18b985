# ============================================================================
# route_eco.tcl : timing ECO on the routed tile and top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

# ============================================================================
# Extraction
# ============================================================================

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes nothing but the SPEF.
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  exit
}

# ============================================================================
# Constraints and parasitics
# ============================================================================

# The port budgets follow the routed tree, so the SDC is read after the
# parasitics and they are read again because the SDC sets the loads.
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

read_parasitics $::env(ECO_SPEF)
set ::clock_tree_built 1
source $::env(PME_SDC)
read_parasitics $::env(ECO_SPEF)

# scan_en stays live so that the shift paths into SI keep their hold repair
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc report_corners {title} {
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      set wns [worst_slack -corner $corner -$side]
      set tns [total_negative_slack -corner $corner -$side]
      puts [format "%-7s %-5s %-4s WNS %8.2f ps  TNS %10.2f ps" $title $corner $side $wns $tns]
    }
  }
}

report_corners "routed"

# ============================================================================
# Flavor swaps
# ============================================================================

# The ASAP7 cells of one function have the same layout in every threshold
# flavor (only the implant layers differ), so a swap between _R, _L and _SL
# keeps every wire valid and needs no routing. A setup miss gets the cells
# of its worst path one flavor faster, a hold miss one flavor slower, and a
# round that costs the other side its margin is undone.
set ::flavors {R L SL}
set ::dont_use_masters $::env(DONT_USE_CELLS)

proc flavor_master {master step {any_cell 0}} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavor]} {
    return ""
  }
  set index [expr {[lsearch -exact $::flavors $flavor] + $step}]
  if {$index < 0 || $index >= [llength $::flavors]} {
    return ""
  }
  set name $base[lindex $::flavors $index]
  foreach pattern $::dont_use_masters {
    if {[string match $pattern $name] && !$any_cell} {
      return ""
    }
  }
  return [[ord::get_db] findMaster $name]
}

# Combinational cells on the worst path of one side, with their swaps.
# Cells of the clock tree on the path are left alone. A hold path from one
# flop straight into the next has no such cell, so its launching scan flop,
# the last one that the path lists, then takes the slower flavor, although
# the flow's own mapping never picks one.
proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The clock gate above a register, through at most three tree buffers
proc clock_gate {inst} {
  set pin CLK
  for {set level 0} {$level < 4} {incr level} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
    set inst ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set inst [$other getInst]
      }
    }
    if {$inst eq ""} {
      return ""
    }
    if {[string match {ICG*} [[$inst getMaster] getName]]} {
      return $inst
    }
    set pin A
  }
  return ""
}

proc path_swaps {side step} {
  set swaps {}
  set launch {}
  # One path a group, sorted by slack, so that the first is the worst of all
  # clocks: unsorted, the top's first was its APB clock's (run r8)
  set path_end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq ""} {
    return $swaps
  }
  foreach pin [[$path_end path] pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [dict exists $swaps [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    if {[string match {SDF*} [$master getName]]} {
      set launch $inst
      continue
    }
    if {[string match {ICG*} [$master getName]] || [$master getType] ne "CORE" || [clock_cell $inst]} {
      continue
    }
    set other [flavor_master [$master getName] $step]
    if {$other ne "" && $other ne "NULL"} {
      dict set swaps [$inst getName] [list $inst $master $other]
    }
  }
  if {![dict size $swaps] && $side eq "min" && $launch ne ""} {
    set other [flavor_master [[$launch getMaster] getName] $step 1]
    if {$other ne "" && $other ne "NULL"} {
      dict set swaps [$launch getName] [list $launch [$launch getMaster] $other]
    }
  }

  # A hold miss from an input port through R buffers into an R register has
  # no slower flavor left. The capture register's clock gate then takes the
  # faster one, which clocks the gate's whole group a few ps earlier.
  if {![dict size $swaps] && $side eq "min"} {
    set capture [sta::sta_to_db_inst [[$path_end pin] instance]]
    if {$capture ne "NULL" && $capture ne ""} {
      set gate [clock_gate $capture]
      if {$gate ne ""} {
        set other [flavor_master [[$gate getMaster] getName] [expr {-$step}] 1]
        if {$other ne "" && $other ne "NULL"} {
          dict set swaps [$gate getName] [list $gate [$gate getMaster] $other]
        }
      }
    }
  }
  return $swaps
}

proc apply_swaps {swaps which} {
  dict for {name swap} $swaps {
    lassign $swap inst old new
    $inst swapMaster [expr {$which eq "new" ? $new : $old}]
  }
}

proc flavor_repair {side step margin other_margin} {
  set other [expr {$side eq "max" ? "min" : "max"}]
  set swapped 0
  set frozen {}
  for {set round 0} {$round < 60} {incr round} {
    set slack [expr {[worst_slack -$side] * 1.0}]
    if {$slack >= $margin} {
      break
    }
    set swaps [path_swaps $side $step]
    foreach name $frozen {
      dict unset swaps $name
    }
    if {![dict size $swaps]} {
      break
    }
    set other_before [worst_slack -$other]
    apply_swaps $swaps new
    set other_after [worst_slack -$other]
    if {[worst_slack -$side] <= $slack
        || ($other_after < $other_margin && $other_after < $other_before)} {
      apply_swaps $swaps old
      lappend frozen {*}[dict keys $swaps]
      continue
    }
    incr swapped [dict size $swaps]
  }
  return $swapped
}

# Outputs named in ECO_FAST_OUTPUTS get the fastest flavor on their worst
# path, the launching register included, however much slack they show here.
# The tile's scan outputs meet their own budget with room to spare, but at
# the top the chains of the east tiles cross the die to their ports on the
# west edge through repeaters that are already SLVT, so only the tile can
# give those paths more time. A round that takes hold below its margin, or
# any slack lower, is undone and ends that port's rounds.
proc output_repair {patterns setup_margin hold_margin} {
  set swapped 0
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    set first ""
    # A register's output feeds other paths too, so a round refused with the
    # register is tried again without it
    set registers 1
    for {set round 0} {$round < 6} {incr round} {
      set path_end [lindex [find_timing_paths -path_delay max -to $port -group_path_count 1] 0]
      if {$path_end eq ""} {
        break
      }
      # A path end's slack is in seconds, worst_slack's in the SDC's ps
      set slack [$path_end slack]
      if {$first eq ""} {
        set first $slack
      }
      set swaps {}
      set with_register 0
      foreach pin [[$path_end path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || [dict exists $swaps [$inst getName]]} {
          continue
        }
        set master [$inst getMaster]
        set register [string match {SDF*} [$master getName]]
        if {$register && !$registers} {
          continue
        }
        if {!$register && ([string match {ICG*} [$master getName]] || [$master getType] ne "CORE"
                           || [clock_cell $inst])} {
          continue
        }
        set other [flavor_master [$master getName] 1 $register]
        if {$other ne "" && $other ne "NULL"} {
          dict set swaps [$inst getName] [list $inst $master $other]
          set with_register [expr {$with_register || $register}]
        }
      }
      if {![dict size $swaps]} {
        break
      }
      set setup_before [worst_slack -max]
      set hold_before  [worst_slack -min]
      apply_swaps $swaps new
      set setup_after [worst_slack -max]
      set hold_after  [worst_slack -min]
      set after [[lindex [find_timing_paths -path_delay max -to $port -group_path_count 1] 0] slack]
      if {$after <= $slack
          || ($hold_after < $hold_margin && $hold_after < $hold_before)
          || ($setup_after < $setup_margin && $setup_after < $setup_before)} {
        apply_swaps $swaps old
        if {!$with_register} {
          break
        }
        set registers 0
        continue
      }
      incr swapped [dict size $swaps]
    }
    if {$first ne ""} {
      set last [[lindex [find_timing_paths -path_delay max -to $port -group_path_count 1] 0] slack]
      puts [format "output %-14s setup %8.2f ps before, %8.2f ps after" $name \
        [expr {$first * 1e12}] [expr {$last * 1e12}]]
    }
  }
  return $swapped
}

# Pins over the slew limit less ECO_SLEW_MARGIN percent, as sign-off's own
# extraction reads a few ps more than OpenRCX here. The driver of each net
# gets one flavor faster, which strengthens its output stage.
proc slew_drivers {} {
  set limit [expr {320.0 * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    set pins [get_pins -quiet [lindex $line 0]]
    if {![llength $pins]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pins] -filter "direction == output"] {
      dict set drivers [sta::sta_to_db_inst [$driver instance]] 1
    }
  }
  return [dict keys $drivers]
}

proc slew_repair {} {
  set swapped 0
  foreach inst [slew_drivers] {
    if {$inst eq "NULL"} {
      continue
    }
    set faster [flavor_master [[$inst getMaster] getName] 1]
    if {$faster ne "" && $faster ne "NULL"} {
      $inst swapMaster $faster
      incr swapped
    }
  }
  return $swapped
}

# With ECO_MOVES = flavor the database keeps every cell and wire in place,
# so neither routing nor a new extraction follows.
if {$::env(ECO_MOVES) eq "flavor"} {
  set slew_swaps  [slew_repair]
  set setup_swaps [flavor_repair max 1 $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)]
  set hold_swaps  [flavor_repair min -1 $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN)]
  if {[info exists ::env(ECO_FAST_OUTPUTS)] && $::env(ECO_FAST_OUTPUTS) ne ""} {
    set output_swaps [output_repair $::env(ECO_FAST_OUTPUTS) $::env(ECO_SETUP_MARGIN) \
      $::env(ECO_HOLD_MARGIN)]
    utl::info FLW 928 "$output_swaps cells one flavor faster on the paths to $::env(ECO_FAST_OUTPUTS)."
  }
  utl::info FLW 926 "$slew_swaps drivers one flavor faster for slew, $setup_swaps cells for setup,\
    and $hold_swaps cells one flavor slower for hold."
  set_max_transition 320 [current_design]
  report_check_types -max_slew -violators
  write_db $::env(ECO_OUT)
  file copy -force $::env(ECO_SPEF) [file rootname $::env(ECO_OUT)].spef
  report_corners "eco"
  report_design_area
  exit
}

# ============================================================================
# Repair
# ============================================================================

foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
}

remove_fillers
global_route -start_incremental

# Margins come from eco.mk. Each new or moved cell can cost a pin access in
# the detailed route, so a database that is nearly met gets small ones.
repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# ============================================================================
# Placement of new and resized cells
# ============================================================================

# Cells that repair left alone are locked, so that legalisation moves only
# the new and resized ones and the rest keep their wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ============================================================================
# Wires of changed nets
# ============================================================================

# repair_timing already drops the wires of the nets that it edits. The
# nets of moved cells and any net whose pins differ lose theirs here.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]
      || [dict get $masters $name] ne [[$inst getMaster] getName]
      || [dict get $places $name] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}

set destroyed 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
utl::info FLW 920 "[dict size $changed] nets changed, $destroyed wires destroyed, $unrouted nets to route."

# ============================================================================
# Routing
# ============================================================================

global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The router can stop on a pin that has lost its access point (DRT-1231),
# on nets that the ECO did not touch. Their wires are destroyed as well, and
# the route runs again, at most three times.
set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
set reported {}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {
    detailed_route \
      -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/maze_eco.log \
      -verbose 1
  } message]} {
    break
  }
  if {$attempt == 3 || ![string match "*DRT-1231*" $message]} {
    utl::error FLW 922 "ECO detailed route stopped: $message"
  }

  set log [open $log_file]
  set text [read $log]
  close $log
  set freed 0
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    if {[lsearch -exact $reported $pin] >= 0} {
      continue
    }
    lappend reported $pin
    set name     $pin
    set split    [string last "/" $name]
    set instance [$block findInst [string range $name 0 [expr {$split - 1}]]]
    set iterm    NULL
    if {$instance ne "NULL"} {
      set iterm [$instance findITerm [string range $name [expr {$split + 1}] end]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 923 "No net at pin $name named by DRT-1231."
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr freed
    }
  }
  if {$freed == 0} {
    utl::error FLW 924 "DRT-1231 named no pin with a wire left to free: $message"
  }
  utl::info FLW 925 "Detailed route attempt $attempt stopped on DRT-1231, $freed more nets freed."
}

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 921 "The ECO left unrouted nets."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUT)

# ============================================================================
# Timing after the ECO
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file rootname $::env(ECO_OUT)].spef
read_parasitics [file rootname $::env(ECO_OUT)].spef

report_corners "eco"
report_design_area
