# ============================================================================
# top_eco.mk : flavor ECO on the routed top, then its finish stage
# ============================================================================

# The top's last misses are fixed as the tile's are (eco.mk): cells on the
# worst paths change threshold flavor, which keeps every cell's footprint
# and every wire, so no routing follows. Run r8's sign-off found one hold
# miss of 0.14 ps at FF (s_axis_pos_tdata[205] to u_ingress.in_data[205])
# after the post-route stage's ECO route, whose hold repair had judged the
# changed nets without their new wires.

TOP_ECO_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
include $(dir $(TOP_ECO_MK))top.mk

TOP_ECO_VARIANT ?= eco
TOP_ECO_RESULTS  = $(TOP_WORK)/results/asap7/pme_top/$(TOP_ECO_VARIANT)
TOP_ECO_LOGS     = $(TOP_WORK)/logs/asap7/pme_top/$(TOP_ECO_VARIANT)
TOP_ECO_SCRIPT   = $(PME_ROOT)/flow/scripts/route_eco.tcl
TOP_ECO_ORFS     = $(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT)

# Margins in ps and the slew margin in percent. The post-route stage leaves
# hold near its 5 ps margin at many endpoints, so the flavor repair works to
# 2 ps, which clears the miss without a round per such endpoint; a round
# that takes setup below 5 ps is undone.
TOP_ECO_ENV = ECO_MOVES=flavor ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=2 ECO_SLEW_MARGIN=5

.PHONY: top-eco

top-eco: $(TOP_ECO_RESULTS)/6_final.gds

$(TOP_ECO_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_SCRIPT)
	mkdir -p $(TOP_ECO_RESULTS)
	$(TOP_ECO_ENV) ECO_STEP=extract ECO_ODB=$< ECO_SPEF=$(TOP_ECO_RESULTS)/5_route_input.spef \
	  $(TOP_ECO_ORFS) run RUN_SCRIPT=$(TOP_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco_extract
	$(TOP_ECO_ENV) ECO_STEP=repair ECO_ODB=$< ECO_SPEF=$(TOP_ECO_RESULTS)/5_route_input.spef ECO_OUT=$@ \
	  $(TOP_ECO_ORFS) run RUN_SCRIPT=$(TOP_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_5_eco
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_route.sdc

# The finish of the ECO variant, with the stub clean-up and merge check of
# top-final (top.mk)
$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/5_route.odb
	$(call top_finish,$(TOP_ECO_ORFS),do-finish,$(TOP_ECO_RESULTS),$(TOP_ECO_LOGS))
