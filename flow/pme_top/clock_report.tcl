# ============================================================================
# clock_report.tcl : core clock arrival by sink group
# ============================================================================

# Clock port behind a net, and whether a clock gate lies on the way
proc clock_root {net} {
  set gated 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
      set input [$inst findITerm CLK]
    } else {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list "" $gated]
}

# Groups: tile clock pins, top flops of core_clk, memory clock pins. The
# late arrival of the rising edge is read at each pin, which is the slow
# corner's where both are loaded. The flat figures of each corner, with
# the tile's own insertion from its Liberty clock tree paths, come from
# report_clock_latency.
proc report_clock_groups {title} {
  set groups [dict create tile_pins {} registers {} memories {}]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {$name eq "pme_tile"} {
      dict lappend groups tile_pins [get_pins "[$inst getName]/clk"]
    } elseif {[$master isBlock]} {
      foreach pin {clk rclk wclk} {
        if {[$inst findITerm $pin] ne "NULL"} {
          dict lappend groups memories [get_pins "[$inst getName]/$pin"]
        }
      }
    } elseif {[string match SDFH* $name]} {
      if {[lindex [clock_root [[$inst findITerm CLK] getNet]] 0] eq "clk"} {
        dict lappend groups registers [get_pins "[$inst getName]/CLK"]
      }
    }
  }

  puts [format "%-10s %-10s %6s %9s %9s %9s" $title group pins "late min" "late max" "spread"]
  dict for {group pins} $groups {
    set late {}
    foreach pin $pins {
      lappend late [get_property $pin arrival_max_rise]
    }
    set late_min [tcl::mathfunc::min {*}$late]
    set late_max [tcl::mathfunc::max {*}$late]
    puts [format "%-10s %-10s %6d %9.1f %9.1f %9.1f" $title $group [llength $pins] \
      $late_min $late_max [expr {$late_max - $late_min}]]
  }
  foreach scene [sta::scenes] {
    report_clock_latency -clocks core_clk -scenes $scene -include_internal_latency
  }
}

# Clock pin slew: every register, clock gate, memory and tile clock pin
# over the limit (ps), grouped by the net that drives it, with that net's
# driver and the span of its loads. Sign-off reads the clock pin slew at
# the typical corner against 60 ps (the specification, section 10.5).
proc report_clock_pin_slew {title limit_ps} {
  set block [ord::get_db_block]
  set pins [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]]
  set over {}
  set worst 0.0
  set count 0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    incr count
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit_ps} {
      dict lappend over [get_full_name [get_nets -of_objects $pin]] [list [get_full_name $pin] $slew]
    }
  }
  set over_count [tcl::mathop::+ 0 {*}[lmap {net list} $over {llength $list}]]
  puts [format "%-10s clock pin slew: %d of %d pins over %.0f ps, worst %.1f ps, on %d nets" \
    $title $over_count $count $limit_ps $worst [dict size $over]]
  dict for {name list} $over {
    set net [$block findNet $name]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [lindex [$iterm getAvgXY] 0]} {
        lappend xs [lindex [$iterm getAvgXY] 1]
        lappend ys [lindex [$iterm getAvgXY] 2]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set source "port [[lindex [$net getBTerms] 0] getName]"
    } else {
      set source "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
    }
    set worst_pin [lindex [lsort -real -decreasing -index 1 $list] 0]
    puts [format "%-10s   %s: %d loads over %.1f x %.1f um, %d over, worst %s %.1f ps" $title \
      $source [llength $xs] \
      [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
      [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]] \
      [llength $list] {*}$worst_pin]
  }
}
