# ============================================================================
# block_views.tcl : abstract and timing model of a block, one corner
# ============================================================================

# Each corner runs in its own session with only its Liberty loaded, so that
# every view keeps its own corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)
file mkdir $views

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
set design [[ord::get_db_block] getName]

# ============================================================================
# Constraints and parasitics
# ============================================================================

# The block's SDC is read without set_driving_cell, because the model would
# otherwise count the clock port's driver into every arc.
set source [open $::env(VIEW_SDC)]
set text   [read $source]
close $source

set sdc_file $views/${design}_$corner.sdc
set sdc [open $sdc_file w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc $line
  }
}
close $sdc
read_sdc $sdc_file

read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ============================================================================
# Views
# ============================================================================

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
report_worst_slack -max
report_worst_slack -min
