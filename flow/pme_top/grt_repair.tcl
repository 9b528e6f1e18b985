# ============================================================================
# grt_repair.tcl : slew, setup and hold repair on global-route wires
# ============================================================================

# The stock repair after global routing is replaced by the steps below,
# with hold repaired last and never at the cost of setup. On run r1 a hold
# pass here added 880 buffers without moving the worst slack, because the
# port register sat 50 ps after the ports' mean arrival. The ingress groups
# are now placed ahead of that mean, and on c6 the routed ports missed hold
# by at most 24 ps at FF, which the pass below repairs on the input nets.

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

estimate_parasitics -global_routing
repair_timing -hold -hold_margin 5 -repair_tns 100 -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
