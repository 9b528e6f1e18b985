# ============================================================================
# grt_repair.tcl : slew, setup and hold repair on global-route wires
# ============================================================================

# The stock repair after global routing is replaced by the steps below,
# with hold repaired last and never at the cost of setup. On run r1 a hold
# pass here added 880 buffers without moving the worst slack, because the
# port register sat 50 ps after the ports' mean arrival. The ingress groups
# are now placed ahead of that mean, and on c6 the routed ports missed hold
# by at most 24 ps at FF, which the pass below repairs on the input nets.

# The port budgets count from the mean arrival of the tree, which the clock
# tree stage measured on the placer's estimate of its wires. They are
# measured again here on the globally routed tree, as the post-route stage
# does on the extracted one, so that the repairs below work to the budgets
# that sign-off will read. On run r8 the post-route stage, measuring them on
# the extracted tree, found scan_in[37] to u_ingress.in_data[125] 4.45 ps
# short of hold at FF after this stage had left it 5 ps above, which cost an
# ECO route of 65 minutes.
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(PME_SDC)
# scan_en stays live, as in the earlier stages
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# Slew and capacitance are repaired 20% inside the limits. On run r2 the
# extracted slew of 19 long spine nets came out up to 18% above the global
# route's estimate (377 ps against the 320 ps limit).
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20 -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental

# Setup is repaired to a 10 ps margin on the global route's estimate. With
# a zero margin here, run r7's egress register u_egress.m_axis_res_tdata[51]
# read -1.8 ps on the extracted route before the post-route stage and
# -5.2 ps in sign-off.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental

# Scan nets whose repeaters the setup repair removed (run r8: 21 of 488,
# which only the post-route stage put back) get them again ahead of the
# hold repair (scan_repeaters.tcl).
source [file join [file dirname [info script]] scan_repeaters.tcl]
if {[scan_repeaters 1]} {
  global_route -start_incremental
  scan_repeaters
  detailed_placement
  global_route -end_incremental
}

# Hold is repaired 8 ps above zero: on run r8 the extracted route read up
# to 9.5 ps less hold at FF than this stage's estimate on the ports' scan
# paths, with the budgets then measured on the placer's tree.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -repair_tns 100 -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental

# The setup repair's moves include removing buffers, and on run r8 this
# stage ended with 32 pins over the slew limit (u_tile3/pos_data[127] at
# 678 ps on the global route's estimate, 640 ps extracted), which made the
# post-route stage repair and route again. Slew and capacitance are
# repaired once more after the timing repairs.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20 -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
