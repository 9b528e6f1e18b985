# ============================================================================
# drt_repair.tcl : slew, setup and hold repair on extracted wires, then an ECO route
# ============================================================================

# The global route's estimate missed 19 slew violations of run r2, which
# only the extracted layout showed. The routed top is extracted here, and
# any slew or capacitance violation is repaired and routed again. The
# database is kept before the repair, so that a failed ECO route leaves the
# plain routed top to go on from.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb

# The flow sets its list of cells not to use in the placement, clock tree
# and global route stages, not in this one, so that the repair below chose
# HB1xp67 wire and hold buffers on run r4, which sign-off found over the
# capacitance and slew limits (wire26101: 27.4 fF, 535 ps on its load).
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Extraction runs in a session of its own on the written database. Run in
# this session, it drops the router's patches (the short M2 and M3 shapes
# that it adds for enclosure and minimum area) from the database in memory,
# which the flow then writes as 5_2_route.odb: run r3 lost 86,600 of them,
# and sign-off's DRC found V1 without M2 enclosure (V1.M2.EN.2) at 18,897
# stacked M1 to M3 vias and corner spacing markers on M2 and M3.
set spef $::env(RESULTS_DIR)/5_2_route_extracted.spef
proc extract_apart {odb spef} {
  set script [file rootname $spef]_extract.tcl
  set stream [open $script w]
  puts $stream "read_db $odb"
  puts $stream "define_process_corner -ext_model_index 0 X"
  puts $stream "extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules"
  puts $stream "write_spef $spef"
  close $stream
  exec [info nameofexecutable] -no_init -exit -threads $::env(NUM_CORES) \
    -log [file rootname $spef]_extract.log $script >@ stdout 2>@ stderr
}
extract_apart $::env(RESULTS_DIR)/5_2_route_unrepaired.odb $spef

# The flow loads the slow and the fast corner, and the one extraction
# serves both, since the kit has one set of rules
proc read_extracted {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
read_extracted $spef

# The port budgets count from the mean arrival of the routed tree, as in
# sign-off, so the SDC is read again on the extracted route, and the
# parasitics after it, since the SDC sets the port loads. The stage's own
# SDC keeps the reference pin chosen after the tree was built: on run r7
# u_egress.m_axis_res_tdata[51] read +2.8 ps here against that pin and
# -5.2 ps in sign-off, which measured from another register's clock pin.
set ::clock_tree_built 1
source $::env(PME_SDC)
read_extracted $spef
# scan_en stays live, as in the earlier stages
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# with_output_to_variable catches none of this report, so the string
# redirect is used. On r2's final database it counts the 19 slew
# violations that sign-off found.
proc violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  return [regexp -all -line {\(VIOLATED\)} $text]
}

set before [violations]
utl::info FLW 992 "$before slew and capacitance violations on the extracted route."

# Hold is judged on the extracted route too. On run r3 one ingress bit
# that the repair after global routing had left read -15.6 ps at FF in
# sign-off, while the global route's estimate had it met.
set hold_margin $::env(POST_ROUTE_HOLD_MARGIN)
set hold_before [worst_slack -min]
utl::info FLW 996 [format "Worst hold slack on the extracted route %.2f ps (margin %s ps)." \
  $hold_before $hold_margin]
set hold_short [expr {$hold_before < $::env(POST_ROUTE_HOLD_TRIGGER)}]

# Setup is judged on the extracted route too, since no stage after global
# routing repaired it. Run r7 left u_egress.m_axis_res_tdata[51] 5.2 ps short
# at SS in sign-off: m_axis_res_tready reaches it through a 39-load OR2x6
# net (49.5 ps of wire) and an AO221x1 and an OAI21x1 (runs/top_route_r7.rst).
# The repair works to a margin, because sign-off read that path 3.4 ps worse
# than this stage's extraction before the ECO.
set setup_margin $::env(POST_ROUTE_SETUP_MARGIN)
set setup_before [worst_slack -max]
utl::info FLW 998 [format "Worst setup slack on the extracted route %.2f ps (margin %s ps)." \
  $setup_before $setup_margin]
set setup_short [expr {$setup_before < $::env(POST_ROUTE_SETUP_TRIGGER)}]

# Scan nets that lost their repeaters to a timing repair since placement
# (run r6: 35 of 264 at global routing) get them again here, and a
# scan_out port whose driver was removed or moved away gets it back
# (scan_repeaters.tcl).
source [file join [file dirname [info script]] scan_repeaters.tcl]
set scan_short [scan_repeaters 1]

# A failed repair or ECO route is reported, and the stage's result is the
# plain route that 5_2_route_unrepaired.odb holds (see the end of this file).
if {($before || $hold_short || $setup_short || $scan_short) && [catch {
  set block [ord::get_db_block]
  set cells_before [llength [$block getInsts]]

  # Every cell that the repair adds or resizes is legalized, and the nets
  # on the moved cells lose their wires, so that the ECO route redoes them.
  set masters {}
  set locations {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  if {$scan_short} {
    scan_repeaters
  }
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  if {$setup_short} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
    # The setup repair can remove buffers, scan repeaters and port drivers among them
    if {[scan_repeaters 1]} {
      scan_repeaters
    }
  }
  # The setup repair can take hold slack, so hold is judged again after it
  if {$hold_short || [worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
  }
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] ||
        [dict get $locations $name] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_connect
  global_route -end_incremental
  utl::info FLW 993 "[expr {[llength [$block getInsts]] - $cells_before}] cells added,\
    [dict size $touched] nets routed again."
  detailed_route {*}$::all_args

  orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
  extract_apart $::env(RESULTS_DIR)/5_2_route_eco.odb $spef
  read_extracted $spef
  utl::info FLW 994 "[violations] slew and capacitance violations after the ECO route."
  utl::info FLW 997 [format "Worst hold slack after the ECO route %.2f ps." [worst_slack -min]]
  utl::info FLW 999 [format "Worst setup slack after the ECO route %.2f ps." [worst_slack -max]]
} message]} {
  utl::warn FLW 995 "Slew repair after routing stopped: $message"
  # The database in memory then holds the repair's cells with only part of
  # their wires: on run r20 the ECO route stopped in its third pass with
  # DRT-1231 (a scan input pin without an access point), and the stage
  # ended on unrouted nets. The plain route, which has passed the antenna
  # check, becomes the stage's result instead, and the session ends here;
  # the flavor ECO after routing (top_eco.mk) judges its misses.
  file copy -force $::env(RESULTS_DIR)/5_2_route_unrepaired.odb $::env(RESULTS_DIR)/5_2_route.odb
  utl::warn FLW 988 "5_2_route.odb is the plain route of 5_2_route_unrepaired.odb, without the repair."
  exit
}
