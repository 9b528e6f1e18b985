# ============================================================================
# top_timing.tcl : setup, hold and clock tree of one corner
# ============================================================================

# One corner a session, as sign-off reads it, with that corner's Liberty
# of the cells, the memories and the tile.
set corner $::env(PME_CORNER)
foreach lib $::env(PME_LIBS) {
  read_liberty $lib
}
read_db $::env(PME_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(PME_ROOT)/flow/pme_top/clock_report.tcl

set block [ord::get_db_block]
set tree_built [expr {[$block findInst clock_port] ne "NULL"}]

# ============================================================================
# Parasitics
# ============================================================================

# placement: the placer's estimate (clock wires at the M6 and M7 values that
# the tree was built with), global: a global route in this session, extracted:
# OpenRCX on the routed layout, with the SPEF kept beside the database.
set source $::env(PME_PARASITICS)
set spef [file rootname $::env(PME_ODB)]_$corner.spef

proc annotate {} {
  global source spef
  switch $source {
    placement {
      set_wire_rc -clock -h_resistance 0.0118619 -h_capacitance 0.176146 \
                         -v_resistance 0.0125311 -v_capacitance 0.147030
      estimate_parasitics -placement
    }
    global {
      estimate_parasitics -global_routing
    }
    extracted {
      read_spef $spef
    }
  }
}

switch $source {
  global {
    set_global_routing_layer_adjustment M2-M7 0.25
    set_routing_layers -signal M2-M7 -clock M6-M7
    global_route -congestion_iterations 30
  }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
  }
}

# The port budgets count from the built tree's mean arrival, and the SDC's
# loads need the parasitics read again.
annotate
set ::clock_tree_built $tree_built
source $::env(PME_ROOT)/constraints/pme_top/func.sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
annotate

# ============================================================================
# Figures
# ============================================================================

set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_wns  [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_tns  [expr {[sta::total_negative_slack_cmd min] * 1e12}]
puts [format "TIMING %-6s %-10s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f ps" \
  $corner $source $setup_wns $setup_tns $hold_wns $hold_tns]

if {$tree_built} {
  report_clock_groups $corner
  report_clock_pin_slew $corner 60.0
}
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
