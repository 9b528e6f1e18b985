# ============================================================================
# view_sdc.tcl : block SDC for a timing model session
# ============================================================================

# The copy leaves out set_driving_cell and set_load. A driving cell would be
# counted into every arc through the clock port. An output's table starts
# from its arrival at the session's load but is indexed by the port's own
# net, to which a reader adds its load, so a load set here would be counted
# twice. A port environment that can't be left out line by line stops the
# session.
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
