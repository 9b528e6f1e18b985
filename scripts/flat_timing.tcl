# ============================================================================
# flat_timing.tcl : flat timing of pme_top with eight tiles, one corner
# ============================================================================

# Environment: PME_ROOT, FLAT_CORNER, FLAT_MODE, FLAT_LIBS, FLAT_TILE_NETLIST,
# FLAT_TOP_NETLIST, FLAT_TILE_SPEF, FLAT_TOP_SPEF, FLAT_REPORTS and
# FLAT_LIMITS (optional, tighter limits as name value pairs).

set corner  $::env(FLAT_CORNER)
set mode    $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
set failed  0
file mkdir $reports

proc fail {message} {
  global failed
  puts "FAIL: $message"
  incr failed
}

proc pass {message} {
  puts "ok:   $message"
}

proc verdict {} {
  global failed corner mode
  puts "flat_timing $corner $mode: $failed failures"
  exit [expr {$failed ? 1 : 0}]
}

# ============================================================================
# Limits
# ============================================================================

# Insertion is the latest arrival at a core_clk sink with the late derate.
# Skew is taken between the sinks' mean arrivals (midway between early and
# late), as sign-off takes it at each level.
set limits {
  insertion_max_ps 595.0
  skew_max_ps      100.0
  slack_min_ps     0.0
}
if {[info exists ::env(FLAT_LIMITS)]} {
  foreach {name value} $::env(FLAT_LIMITS) {
    if {![dict exists $limits $name] || ![string is double -strict $value]} {
      fail "FLAT_LIMITS: unknown limit or value '$name $value'"
      continue
    }
    set given [dict get $limits $name]
    if {[string match *_min_* $name] ? $value < $given : $value > $given} {
      fail "FLAT_LIMITS: $name $value is looser than $given"
      continue
    }
    dict set limits $name $value
  }
}

set tiles        {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
set tile_module  pme_tile
set position_ram fakeram_256x128
set clock        core_clk

# Memory macros: count and clock pins
set memories {
  fakeram_256x128    {4 clk}
  fakeregfile_128x64 {8 {rclk wclk}}
}

# ============================================================================
# Design
# ============================================================================

set inputs [list $::env(FLAT_TILE_NETLIST) $::env(FLAT_TOP_NETLIST) \
                 $::env(FLAT_TILE_SPEF) $::env(FLAT_TOP_SPEF) \
                 $::env(PME_ROOT)/constraints/pme_top/$mode.sdc {*}$::env(FLAT_LIBS)]
foreach path $inputs {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing input $path"
  }
}
if {$failed} {
  verdict
}

suppress_msg 1212
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
sta::redirect_string_begin
set status [catch {link_design pme_top} message]
set text [sta::redirect_string_end]
puts $text
if {$status} {
  fail "link_design: $message"
  verdict
}
foreach line [split $text "\n"] {
  if {[regexp -nocase {not found|black box} $line]} {
    fail "link_design: $line"
  }
}

# Every tile must be linked to the tile netlist, not left as a black box
foreach tile $tiles {
  set cell [get_cells -quiet $tile]
  if {$cell eq "" || [get_property $cell ref_name] ne $tile_module || ![get_property $cell is_hierarchical]} {
    fail "$tile is not an instance of the $tile_module netlist"
  }
}
if {$failed} {
  verdict
}

# ============================================================================
# Parasitics
# ============================================================================

# Sign-off writes a flat layout's SPEF with '|' as divider when names hold
# slashes, so each file is read with its own divider.
proc spef_divider {path} {
  set file [open $path]
  set divider ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match "\*NAME_MAP*" $line]} {
      break
    }
  }
  close $file
  return $divider
}

# The top's SPEF goes first. Read last, it builds each top net again and
# drops the tile side of every net that crosses a tile edge (1,643 drivers
# on run r4, the tiles' scan outputs among them with no wire at all).
foreach {path scope} [concat [list $::env(FLAT_TOP_SPEF) ""] \
                             [join [lmap tile $tiles {list $::env(FLAT_TILE_SPEF) $tile}]]] {
  set divider [spef_divider $path]
  if {$divider eq ""} {
    fail "$path has no *DIVIDER line"
    verdict
  }
  sta::set_path_divider $divider
  if {$scope eq ""} {
    set status [catch {read_spef $path} message]
  } else {
    set status [catch {read_spef -path $scope $path} message]
  }
  sta::set_path_divider /
  if {$status} {
    fail "read_spef $path $scope: $message"
    verdict
  }
}

set annotation [with_output_to_variable text { report_parasitic_annotation -report_unannotated }]
set annotation_file [open $reports/annotation.rpt w]
puts $annotation_file $text
close $annotation_file
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} \
        $text -> unannotated_count unannotated partial_count partial]} {
  fail "no annotation summary in report_parasitic_annotation"
  verdict
}

# Leaf pins, ports and hierarchical pins that a driver's net reaches
proc connected {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return {}
  }
  if {[$pin is_top_level_port]} {
    set net [[$pin term] net]
  } else {
    set net [$pin net]
  }
  if {$net eq "NULL"} {
    return {}
  }
  set found {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    lappend found [get_full_name [$pins next]]
  }
  $pins finish
  return $found
}

# A driver without parasitics must have no load, and no net may be only
# partly annotated
set loaded {}
foreach name [lmap line [split $unannotated "\n"] {string trim $line}] {
  if {$name eq ""} {
    continue
  }
  if {[llength [lsearch -all -inline -exact -not [connected $name] $name]]} {
    lappend loaded $name
  }
}
set partly [lsearch -all -inline -not -exact [lmap line [split $partial "\n"] {string trim $line}] ""]
if {[llength $loaded] || [llength $partly]} {
  fail "[llength $loaded] loaded drivers without parasitics and [llength $partly] partly annotated,\
        first [lindex [concat $loaded $partly] 0] (annotation.rpt)"
} else {
  pass "parasitics of [llength $tiles] tile SPEFs and the top SPEF on every loaded net"
}

# ============================================================================
# Constraints
# ============================================================================

# The layout is final, so the SDC's port budgets are set against the flat
# mean arrival and every clock is propagated.
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc $::env(PME_ROOT)/constraints/pme_top/$mode.sdc} message]
set text [sta::redirect_string_end]
puts $text
if {$status} {
  fail "read_sdc: $message"
  verdict
}
foreach line [split $text "\n"] {
  if {[regexp {^(Warning|Error)} $line]} {
    fail "SDC: $line"
  }
}
set_propagated_clock [all_clocks]

# ============================================================================
# Clock insertion and skew
# ============================================================================

# Every core_clk sink counts, each at the edge that clocks it: the register
# clock pins, tiles' flops included, and every clock pin of the memories.
# The arrivals come from the sign-off helper that the SDC sources, so that
# they are measured as sign-off measures them. Clock gates drive clocks and
# are no sinks.
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc clock_arrivals {vertex edge clock side} {
  set found {}
  dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
    if {[lindex $key 0] eq $clock} {
      lappend found $time
    }
  }
  return $found
}

# {pin early late mean} in ps, or empty where the clock does not arrive
proc sink_entry {pin edge} {
  global clock
  set vertex [lindex [$pin vertices] 0]
  set early  [clock_arrivals $vertex $edge $clock min]
  set late   [clock_arrivals $vertex $edge $clock max]
  if {![llength $early] || ![llength $late]} {
    return {}
  }
  set early [tcl::mathfunc::min {*}$early]
  set late  [tcl::mathfunc::max {*}$late]
  return [list [sta::get_full_name $pin] [ps $early] [ps $late] [ps [expr {($early + $late) / 2}]]]
}

# A register file's write clock has setup and hold checks but no arc to an
# output, so all_registers leaves it out and the helper finds no edge for
# it. Its edge is then that of its checks.
proc check_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {setup hold}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

if {[info procs ::clock_arrival::edges] eq "" || [info procs ::clock_arrival::active_edge] eq ""} {
  fail "the SDC did not load the sign-off clock arrival helper"
  verdict
}
sta::worst_slack_cmd max

# Registers
set register_sinks {}
set memory_masters [dict keys $memories]
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] in $memory_masters} {
    continue
  }
  set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
  if {$edge eq ""} {
    continue
  }
  set entry [sink_entry $pin $edge]
  if {[llength $entry]} {
    lappend register_sinks $entry
  }
}

# Memories
set memory_sinks {}
set memory_pins  0
dict for {master expected} $memories {
  lassign $expected count names
  set cells [get_cells -quiet -hierarchical -filter "ref_name == $master" *]
  if {[llength $cells] != $count} {
    fail "found [llength $cells] instances of $master, the top holds $count"
  }
  incr memory_pins [expr {$count * [llength $names]}]
  foreach cell $cells {
    foreach name $names {
      set label "[get_full_name $cell]/$name"
      set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $name"]
      if {[llength $pin] != 1} {
        fail "memory clock pin $label not found"
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      set edge   [::clock_arrival::active_edge $vertex]
      if {$edge eq ""} {
        set edge [check_edge $vertex]
      }
      set entry {}
      if {$edge ne ""} {
        set entry [sink_entry $pin $edge]
      }
      if {![llength $entry]} {
        fail "memory clock pin $label has no $clock arrival"
        continue
      }
      lappend memory_sinks $entry
    }
  }
}
if {[llength $memory_sinks] != $memory_pins} {
  fail "$clock reaches [llength $memory_sinks] of the $memory_pins memory clock pins"
}

set latency_file [open $reports/clock_pins.tsv w]
puts $latency_file "pin\tgroup\tearly_ps\tlate_ps\tmean_ps"
foreach {group entries} [list register $register_sinks memory $memory_sinks] {
  foreach entry $entries {
    puts $latency_file [join [linsert $entry 1 $group] \t]
  }
}
close $latency_file

proc spread {entries} {
  set latest  [lindex [lsort -real -index 2 $entries] end]
  set by_mean [lsort -real -index 3 $entries]
  return [list $latest [lindex $by_mean 0] [lindex $by_mean end]]
}

# Insertion and skew over every sink
set sinks      [concat $register_sinks $memory_sinks]
set tile_sinks [llength [lsearch -all -regexp [lmap entry $register_sinks {lindex $entry 0}] {^u_tile\d/}]]
if {[llength $register_sinks] == 0 || $tile_sinks == 0} {
  fail "$clock reaches [llength $register_sinks] register clock pins, $tile_sinks of them in tiles"
} else {
  lassign [spread $sinks] latest first last
  set insertion [lindex $latest 2]
  set skew [expr {[lindex $last 3] - [lindex $first 3]}]
  set text [format "%s insertion %.1f ps at %s (%d sinks, %d in tiles, %d on memories)" $clock $insertion \
    [lindex $latest 0] [llength $sinks] $tile_sinks [llength $memory_sinks]]
  if {$insertion > [dict get $limits insertion_max_ps]} {
    fail "$text, above [dict get $limits insertion_max_ps] ps"
  } else {
    pass $text
  }
  set text [format "%s skew %.1f ps, mean arrival %.1f ps at %s to %.1f ps at %s" $clock $skew \
    [lindex $first 3] [lindex $first 0] [lindex $last 3] [lindex $last 0]]
  if {$skew > [dict get $limits skew_max_ps]} {
    fail "$text, above [dict get $limits skew_max_ps] ps"
  } else {
    pass $text
  }
}

# Each group's own spread, to show which one sets the skew
foreach {group entries} [list registers $register_sinks memories $memory_sinks] {
  if {[llength $entries]} {
    lassign [spread $entries] latest first last
    set format "note: %s %s: %d pins, insertion %.1f ps, spread %.1f ps, mean arrival %.1f ps at %s to %.1f ps at %s"
    puts [format $format $clock $group [llength $entries] [lindex $latest 2] \
      [expr {[lindex $last 3] - [lindex $first 3]}] [lindex $first 3] [lindex $first 0] [lindex $last 3] [lindex $last 0]]
  }
}

# ============================================================================
# Setup and hold
# ============================================================================

# The worst path of a group, as {slack_ps startpoint endpoint}, or empty
proc worst {side args} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
              -sort_by_slack {*}$args]
  set found {}
  foreach end $ends {
    set slack [ps [$end slack]]
    if {![llength $found] || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
    }
  }
  return $found
}

proc judge {label side found} {
  global limits
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  if {![llength $found]} {
    fail "$label: no $check path found"
    return
  }
  lassign $found slack from to
  set text [format "%s %s slack %.1f ps, %s to %s" $label $check $slack $from $to]
  if {$slack < [dict get $limits slack_min_ps]} {
    fail $text
  } else {
    pass $text
  }
}

foreach side {max min} {
  judge "all paths" $side [worst $side]
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  report_checks -path_delay $side -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
    > $reports/$check.rpt
}

# ============================================================================
# Stall path
# ============================================================================

# The stall registers are found as the start points that reach the tiles'
# stall pins. Each must reach every tile's pipeline enables within one
# cycle, which the single-cycle check of each tile's paths shows.
proc data_pins {cells} {
  return [get_pins -quiet -of_objects $cells -filter "direction == input && lib_pin_name == D"]
}

set stall_pins [get_pins -quiet [lmap tile $tiles {format %s/stall $tile}]]
set stall_cells [get_fanin -to $stall_pins -startpoints_only -only_cells]
set stall_starts [get_fanin -to $stall_pins -startpoints_only]
set stall_names [lsort [lmap cell $stall_cells {get_full_name $cell}]]
if {[llength $stall_pins] != [llength $tiles] || ![llength $stall_cells]} {
  fail "found [llength $stall_pins] tile stall pins and [llength $stall_cells] registers behind them"
} else {
  puts "note: stall registers [join $stall_names {, }]"
  foreach pin $stall_starts {
    if {[$pin is_top_level_port]} {
      fail "port [get_full_name $pin] reaches a tile stall pin"
    }
  }
  foreach tile $tiles {
    foreach side {max min} {
      judge "stall to $tile" $side [worst $side -from $stall_cells -through [get_pins $tile/stall]]
    }
  }
}

# ============================================================================
# Broadcast path
# ============================================================================

# The chain is walked back from the tiles' position pins one register
# stage at a time, until a stage's start points include a position SRAM.
# It is then followed forward from the SRAMs, keeping at each stage only
# the registers that the read data reaches, so that the reset, stall and
# valid registers that feed the same stages drop out. A read reaches every
# tile's first stage after as many cycles as there are hops, provided that
# each hop meets a single-cycle check.
set position_pins [get_pins -quiet [concat {*}[lmap tile $tiles {
  list $tile/pos_valid $tile/pos_last $tile/pos_data[*]
}]]]
set stage_ends $position_pins
set behind {}
set rams {}
for {set stage 1} {$stage <= 4 && [llength $stage_ends] && ![llength $rams]} {incr stage} {
  set starts [get_fanin -to $stage_ends -startpoints_only -only_cells]
  foreach cell $starts {
    if {[get_property $cell ref_name] eq $position_ram} {
      lappend rams $cell
    }
  }
  lappend behind [lmap cell $starts {get_full_name $cell}]
  set stage_ends [data_pins $starts]
}

if {![llength $rams]} {
  fail "no $position_ram found within four register stages before the tiles' position pins"
} else {
  set depth [llength $behind]
  set chain [list $rams]
  for {set index [expr {$depth - 2}]} {$index >= 0} {incr index -1} {
    set outputs [get_pins -quiet -of_objects [lindex $chain end] -filter "direction == output"]
    set stage_names [lindex $behind $index]
    set next {}
    foreach cell [get_fanout -from $outputs -endpoints_only -only_cells] {
      if {[get_full_name $cell] in $stage_names} {
        lappend next $cell
      }
    }
    if {![llength $next]} {
      fail "the read data reaches no register of stage [expr {$depth - $index}]"
      verdict
    }
    lappend chain $next
  }

  puts "note: a read reaches the tiles' first stage on edge $depth after it ($depth hops)"
  for {set hop 1} {$hop <= $depth} {incr hop} {
    set from  [lindex $chain [expr {$hop - 1}]]
    set names [lsort -unique [lmap cell $from {regsub -all {\[\d+\]} [get_full_name $cell] {[*]}}]]
    puts "note: hop $hop starts at [llength $from] cells: [join [lrange $names 0 5] {, }]"
    if {$hop == $depth} {
      foreach tile $tiles {
        set through [get_pins [list $tile/pos_valid $tile/pos_last $tile/pos_data[*]]]
        foreach side {max min} {
          judge "broadcast hop $hop to $tile" $side [worst $side -from $from -through $through]
        }
      }
    } else {
      set ends [data_pins [lindex $chain $hop]]
      foreach side {max min} {
        judge "broadcast hop $hop" $side [worst $side -from $from -to $ends]
      }
    }
  }
}

verdict
