# ============================================================================
# check_view_timing.tcl : flat port timing of pme_top, one corner
# ============================================================================

# Environment: VIEW_LIBS, VIEW_TILE_NETLIST, VIEW_TOP_NETLIST,
# VIEW_TILE_SPEF, VIEW_TOP_SPEF, VIEW_PORTS (output table).

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

# ============================================================================
# Design
# ============================================================================

foreach path [list $::env(VIEW_TILE_NETLIST) $::env(VIEW_TOP_NETLIST) $::env(VIEW_TILE_SPEF) \
                   $::env(VIEW_TOP_SPEF) {*}$::env(VIEW_LIBS)] {
  if {![file isfile $path] || [file size $path] == 0} {
    stop "missing input $path"
  }
}

suppress_msg 1212
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_TILE_NETLIST)
read_verilog $::env(VIEW_TOP_NETLIST)
if {[catch {link_design pme_top} message]} {
  stop "link_design: $message"
}
foreach tile $tiles {
  set cell [get_cells -quiet $tile]
  if {$cell eq "" || ![get_property $cell is_hierarchical]} {
    stop "$tile is not linked to the tile netlist"
  }
}

# Each SPEF is read with its own divider, '|' where flat names hold slashes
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

# The top's SPEF goes first. A tile's SPEF read after it adds each port net
# of the tile to the top net that continues it, whereas a top SPEF read last
# starts those nets afresh, and every net across a tile edge loses the
# tile's part of its wire (all of it where the driver is in the tile).
foreach {path scope} [concat [list $::env(VIEW_TOP_SPEF) ""] \
                             [join [lmap tile $tiles {list $::env(VIEW_TILE_SPEF) $tile}]]] {
  set divider [spef_divider $path]
  if {$divider eq ""} {
    stop "$path has no *DIVIDER line"
  }
  sta::set_path_divider $divider
  if {$scope eq ""} {
    set status [catch {read_spef $path} message]
  } else {
    set status [catch {read_spef -path $scope $path} message]
  }
  sta::set_path_divider /
  if {$status} {
    stop "read_spef $path $scope: $message"
  }
}

# A net with part of its wire missing would be timed on the rest alone
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) partially unannotated drivers\.\n(.*)$} $annotation -> partial drivers]} {
  stop "no count of partially unannotated drivers in report_parasitic_annotation"
}
if {$partial > 0} {
  stop "$partial drivers have nets only partly annotated, first [lindex $drivers 0]"
}

# ============================================================================
# Constraints as the models were written
# ============================================================================

# The models hold each port's setup, hold and clock-to-output against its
# clock pin, from an ideal edge with no source latency, no driver and no
# uncertainty, with scan_en free. The timer writes them without the SDC's
# derates, so none is set here either. The same environment makes the flat
# slack read as those figures.
set periods {core_clk 909.0 apb_clk 5000.0}
create_clock -name core_clk -period [dict get $periods core_clk] [get_ports clk]
create_clock -name apb_clk  -period [dict get $periods apb_clk]  [get_ports pclk]
set_propagated_clock [all_clocks]

# The clocks are asynchronous, so a port is timed only against its own
set_clock_groups -asynchronous -group core_clk -group apb_clk

set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(clk|pclk)$}]
set load_ff 5.0
set_load $load_ff [all_outputs]
foreach clock {core_clk apb_clk} {
  set_input_delay  0 -clock $clock -add_delay [get_ports $data_inputs]
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

# ============================================================================
# Port figures
# ============================================================================

# Setup is the period less the slack, hold the negated slack, and an
# output's clock-to-output the period less its setup slack.
proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return ""
  }
  set slack [get_property [lindex $paths 0] slack]
  if {$slack eq "INF" || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

set table [open $::env(VIEW_PORTS) w]
puts $table "port\tclock\tkind\tps"
set figures 0
foreach clock {core_clk apb_clk} {
  set period [dict get $periods $clock]
  foreach name $data_inputs {
    set port [get_ports $name]
    set slack [worst -from $port -to [get_clocks $clock] -path_delay max]
    if {$slack ne ""} {
      puts $table [format "%s\t%s\tsetup\t%.2f" $name $clock [expr {$period - $slack}]]
      incr figures
    }
    set slack [worst -from $port -to [get_clocks $clock] -path_delay min]
    if {$slack ne ""} {
      puts $table [format "%s\t%s\thold\t%.2f" $name $clock [expr {-$slack}]]
      incr figures
    }
  }
  foreach port [all_outputs] {
    set slack [worst -from [get_clocks $clock] -to $port -path_delay max]
    if {$slack ne ""} {
      puts $table [format "%s\t%s\tclock_to_output\t%.2f" [get_full_name $port] $clock [expr {$period - $slack}]]
      incr figures
    }
  }
}
close $table
puts "check_view_timing: $figures port figures at load $load_ff fF in $::env(VIEW_PORTS)"
