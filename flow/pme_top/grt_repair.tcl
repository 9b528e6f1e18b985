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

# Hold is repaired on wire values fitted to the extraction
# (grt_layer_rc.tcl, scripts/fit_layer_rc.py), not on the platform's. On
# run r10 the platform's values put the global route's wire capacitance
# 26% above the extraction's, and every one of the 12 endpoints that the
# extracted route read under 5 ps of hold at FF (worst -7.52 ps) had 9.6
# to 28.7 ps here: their scan wires were estimated up to 1.6 times the
# extracted load. On the fitted values the extraction read at most 12.3 ps
# less hold than this estimate on any endpoint, and 5.8 ps at the 0.1%
# point (runs/top_route_r11.rst). Setup stays on the platform's values,
# since the fit reads the long, loaded nets too fast: the extracted route
# of r10 read the m_axis_res_tready paths 52 ps slower than the fit and
# 10 ps slower than the platform's values.
source [file join [file dirname [info script]] grt_layer_rc.tcl]
estimate_parasitics -global_routing
# The scan inputs have a margin of their own on top: their short port
# wires were estimated at twice the extracted load on r10 (scan_in[36],
# 7.1 fF against 3.2 fF), and they read 10.0 and 11.9 ps less hold after
# routing than on the fitted values. The flow's budget is tightened for
# the repair only; the SDC's own is put back after it.
# The fit reads long, loaded nets too fast for setup (by up to 66.8 ps on
# r10), so the hold repair is given a setup margin of that size on it
# (GRT_HOLD_SETUP_MARGIN). Run r11's trial A, without it, put a 47 ps hold
# buffer on the m_axis_res_tready input and ended this stage at setup
# -40.45 ps on the platform's values; trial B, with it, ended at r10's
# -38.94 ps, but still put one on a branch of that input, which the
# extracted route read at -34.68 ps and the flavor ECO took to +17.31 ps.
set scan_hold -$::env(GRT_SCAN_IN_HOLD_MARGIN)
set_input_delay {*}$core_outside -min $scan_hold $core_scan_in
set_input_delay {*}$apb_outside  -min $scan_hold $apb_scan_in
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -setup_margin $::env(GRT_HOLD_SETUP_MARGIN) \
  -repair_tns 100 -verbose
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_input_delay {*}$apb_outside  -min 0 $apb_scan_in
source $::env(PLATFORM_DIR)/setRC.tcl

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
