# ============================================================================
# drt_resume.tcl : the routing stage's repair and ECO route again, on the
# database that its detailed route wrote before the repair
# ============================================================================

# The detailed route of the top takes about two hours, and the repair after
# it (drt_repair.tcl) writes the plain route to 5_2_route_unrepaired.odb
# first. When the session stops after that write, this script takes the
# stage up there: it loads that database, with the global route's guides
# that it keeps, runs the same repair and ECO route with the same router
# arguments as detail_route.tcl of the flow, and writes 5_2_route.odb as the
# stage does. The flow's fill and copy steps follow (top.mk, top-route-resume).
utl::set_metrics_stage "detailedroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_unrepaired.odb 5_1_grt.sdc
if {![grt::have_routes]} {
  error "5_2_route_unrepaired.odb holds no global route guides"
}
if {![design_is_routed]} {
  error "5_2_route_unrepaired.odb has unrouted nets"
}

erase_non_stage_variables route
set_propagated_clock [all_clocks]

# The router's arguments as detail_route.tcl builds them
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"
set arguments [expr {
  [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ? $::env(DETAILED_ROUTE_ARGS) :
  [concat $additional_args {-drc_report_iter_step 5}]
}]
set all_args [concat [list \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log] \
  $arguments]

source $::env(POST_DETAIL_ROUTE_TCL)

check_antennas -report_file $env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
