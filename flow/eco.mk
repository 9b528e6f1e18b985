# ============================================================================
# eco.mk : timing ECO on the routed tile, then its finish stage
# ============================================================================

ECO_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
ifndef TILE_ORFS
include $(dir $(ECO_MK))flow.mk
endif

# The ECO runs as a flow variant of its own, so that the routed database of
# the base run stays as make built it.
ECO_VARIANT ?= eco
ECO_INPUT   ?= $(TILE_RESULTS)
ECO_RESULTS  = $(TILE_WORK)/results/asap7/pme_tile/$(ECO_VARIANT)
ECO_SCRIPT   = $(PME_ROOT)/flow/scripts/route_eco.tcl
ECO_ORFS     = $(TILE_ORFS) FLOW_VARIANT=$(ECO_VARIANT)

# Moves and margins in ps. Flavor swaps keep every wire, so the ECO needs no
# routing. On the routed tile of run t4 they closed setup to +7.0 ps and
# hold to +3.0 ps with 35 swaps, where repair with new cells stopped twice
# in detailed routing on DRT-1231. ECO_MOVES = repair brings that back.
ECO_MOVES        ?= flavor
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN  ?= 8
ECO_SLEW_MARGIN  ?= 5

# Outputs whose worst paths then take the fastest flavor (route_eco.tcl,
# output_repair). At the top, the chains of the east tiles cross the die to
# the west edge with no faster flavor left on the top's repeaters. With
# ECO_FAST_OUTPUTS = scan_out* the tile's run t11 gave its four scan outputs
# 20.7 to 29.8 ps at SS, and its sign-off passed; it stays empty until a
# top built on such a tile has passed its sign-off (runs/scan_out_t11.rst).
ECO_FAST_OUTPUTS ?=
export ECO_MOVES ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_FAST_OUTPUTS

.PHONY: tile-eco tile-eco-route

tile-eco: $(ECO_RESULTS)/6_final.gds

tile-eco-route: $(ECO_RESULTS)/5_route.odb

# ============================================================================
# Extraction, repair and routing
# ============================================================================

# A clean checkout gets the base run's routed database first
$(TILE_RESULTS)/5_route.odb $(TILE_RESULTS)/5_route.sdc &:
	$(TILE_ORFS) route

$(ECO_RESULTS)/5_route.odb: $(ECO_INPUT)/5_route.odb $(ECO_INPUT)/5_route.sdc $(ECO_SCRIPT)
	mkdir -p $(ECO_RESULTS)
	ECO_STEP=extract ECO_ODB=$< ECO_SPEF=$(ECO_RESULTS)/5_route_input.spef \
	  $(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco_extract
	ECO_STEP=repair ECO_ODB=$< ECO_SPEF=$(ECO_RESULTS)/5_route_input.spef ECO_OUT=$@ \
	  $(ECO_ORFS) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_5_eco
	cp $(ECO_INPUT)/5_route.sdc $(ECO_RESULTS)/5_route.sdc

# ============================================================================
# Finish
# ============================================================================

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds
