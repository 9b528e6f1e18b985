# ============================================================================
# view_sdc.tcl : block SDC for a timing model session
# ============================================================================

# The copy leaves out set_driving_cell and set_load. A driving cell would be
# counted into every arc through the clock port. The load is left out so
# that no model can depend on it, although write_timing_model's tables did
# not (tile run t10, byte for byte). A port environment that can't be left
# out line by line stops the session.
proc write_view_sdc {source_file target_file} {
  set source [open $source_file]
  set text   [read $source]
  close $source

  set sdc [open $target_file w]
  foreach line [split $text "\n"] {
    set command [string trim $line]
    if {[regexp {^(set_driving_cell|set_load)\M} $command]} {
      continue
    }
    if {[regexp {\m(set_driving_cell|set_load)\M} $command] && ![string match "#*" $command]} {
      puts "FAIL views: port environment that can't be left out: $command"
      exit 1
    }
    puts $sdc $line
  }
  close $sdc
}
