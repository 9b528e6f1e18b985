# ============================================================================
# flow.mk : ORFS stages and checks of each level
# ============================================================================

PME_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK ?= $(PME_ROOT)/build/flow
FLOW_HOME ?= /opt/orfs/flow

# Runs use eight threads, so that they repeat exactly, and detailed routing
# 14 (FLOW_ROUTE_CORES): from tile run t6's global route, the router on 14
# threads wrote the same database byte for byte as on 8, in 16.5 minutes
# against 34.7 (run r11). DONT_USE_CELLS goes on make's command line
# because the platform sets its own after the design's configuration.
# DFFHQx4 joins the list since it has no scan twin.
FLOW_CORES       ?= 8
FLOW_ROUTE_CORES ?= 14
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TILE_WORK = $(FLOW_WORK)/pme_tile
TILE_ORFS_ARGS = --no-print-directory -C $(FLOW_HOME) \
                 DESIGN_CONFIG=$(PME_ROOT)/flow/pme_tile/config.mk \
                 WORK_HOME=$(TILE_WORK) \
                 DONT_USE_CELLS="$(FLOW_DONT_USE)"
TILE_ORFS       = $(MAKE) $(TILE_ORFS_ARGS) NUM_CORES=$(FLOW_CORES)
TILE_ORFS_ROUTE = $(MAKE) $(TILE_ORFS_ARGS) NUM_CORES=$(FLOW_ROUTE_CORES)
TILE_RESULTS = $(TILE_WORK)/results/asap7/pme_tile/base
TILE_LOGS    = $(TILE_WORK)/logs/asap7/pme_tile/base

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final
.PHONY: tile-check tile-clean

# ============================================================================
# Tile stages
# ============================================================================

tile-synth:
	$(TILE_ORFS) synth

tile-floorplan:
	$(TILE_ORFS) floorplan

tile-place:
	$(TILE_ORFS) place

tile-cts:
	$(TILE_ORFS) cts

tile-route:
	$(TILE_ORFS) grt
	$(TILE_ORFS_ROUTE) route

tile-final: tile-route
	$(TILE_ORFS) finish

tile-clean:
	rm -rf $(TILE_WORK)

# ============================================================================
# CI check of the placed tile
# ============================================================================

SLOW_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*)
CHECK_ENV = PME_ROOT=$(PME_ROOT) PME_LIBS="$(SLOW_LIBS)"

tile-check: tile-place
	mkdir -p $(TILE_LOGS)
	for mode in func shift; do \
	  $(CHECK_ENV) PME_DESIGN=pme_tile PME_MODE=$$mode PME_ODB=$(TILE_RESULTS)/3_place.odb \
	    openroad -no_init -exit -threads 1 -log $(TILE_LOGS)/check_flow_$$mode.log \
	    $(PME_ROOT)/scripts/check_flow.tcl || exit 1; \
	done
	$(CHECK_ENV) PME_DESIGN=pme_tile PME_ODB=$(TILE_RESULTS)/3_place.odb \
	  openroad -no_init -exit -threads 1 -log $(TILE_LOGS)/check_floorplan.log \
	  $(PME_ROOT)/scripts/check_floorplan.tcl
