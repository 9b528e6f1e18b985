# ============================================================================
# block_views.tcl : timing model, abstract or SDC of a block
# ============================================================================

# A session writes the timing model of one corner (and, at the slow corner,
# the abstract), or with VIEW_MODE set, the resolved SDC of that mode. Only
# the corner's own Liberty is loaded, because with several corners in one
# session every model gets the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)
set work   $::env(VIEW_WORK)
set mode   [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
file mkdir $views $work

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
set design [[ord::get_db_block] getName]
read_spef $::env(VIEW_SPEF)

# The port budgets count from the registers' mean clock arrival, which the
# SDC measures only once the tree is marked as built
set ::clock_tree_built 1

# ============================================================================
# SDC of one mode
# ============================================================================

# The committed SDC measures the mean arrival with the sign-off's helper.
# The written copy holds the result (a reference register for each budget)
# and reads without the helper.
if {$mode ne ""} {
  read_sdc $::env(VIEW_SDC)
  write_sdc -no_timestamp $views/${design}_$mode.sdc
  report_worst_slack -max
  report_worst_slack -min
  exit
}

# ============================================================================
# Constraints of the model
# ============================================================================

source [file join [file dirname [info script]] view_sdc.tcl]
set sdc_file $work/${design}_$corner.sdc
write_view_sdc $::env(VIEW_SDC) $sdc_file
read_sdc $sdc_file

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Scan paths stay in the model, so that the next level's shift mode sees them
unset_case_analysis [get_ports scan_en]

# ============================================================================
# Views
# ============================================================================

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
report_worst_slack -max
report_worst_slack -min
