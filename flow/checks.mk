# ============================================================================
# checks.mk : flat timing and layout target checks
# ============================================================================

CHECKS_MK  := $(abspath $(lastword $(MAKEFILE_LIST)))
PME_ROOT   ?= $(abspath $(dir $(CHECKS_MK))/..)
FLOW_HOME  ?= /opt/orfs/flow
CHECKS_OUT ?= $(PME_ROOT)/build/checks

.PHONY: flat-timing target-checks checks-test

# ============================================================================
# Inputs: the sign-off run of each level
# ============================================================================

# Sign-off leaves each level's final netlist, database and extracted
# parasitics in its output folder. The SPEF paths keep the word CORNER,
# which the flat timing script replaces with SS and FF.
TILE_SIGNOFF ?= $(PME_ROOT)/build/signoff/pme_tile
TOP_SIGNOFF  ?= $(PME_ROOT)/build/signoff/pme_top

TILE_FINAL_NETLIST ?= $(TILE_SIGNOFF)/layout/final.v
TOP_FINAL_NETLIST  ?= $(TOP_SIGNOFF)/layout/final.v
TILE_FINAL_SPEF    ?= $(TILE_SIGNOFF)/parasitics/CORNER.spef
TOP_FINAL_SPEF     ?= $(TOP_SIGNOFF)/parasitics/CORNER.spef
TILE_FINAL_ODB     ?= $(TILE_SIGNOFF)/layout/final.odb
TOP_FINAL_ODB      ?= $(TOP_SIGNOFF)/layout/final.odb

# ============================================================================
# Flat timing
# ============================================================================

# Each session holds all eight tiles flat (about 8 GB), so two sessions run
# at a time: with the hand-off beside them that stays under 24 GB, and the
# four sessions took 2,073 s one at a time on run r9.
FLAT_JOBS ?= 2

flat-timing:
	FLOW_HOME=$(FLOW_HOME) FLAT_JOBS=$(FLAT_JOBS) $(PME_ROOT)/scripts/flat_timing.sh \
	  $(TILE_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(TILE_FINAL_SPEF) $(TOP_FINAL_SPEF) \
	  $(CHECKS_OUT)/flat_timing

# ============================================================================
# Utilization, channels, pin sides and SLVT share
# ============================================================================

target-checks:
	mkdir -p $(CHECKS_OUT)
	PME_TILE_ODB=$(TILE_FINAL_ODB) PME_TOP_ODB=$(TOP_FINAL_ODB) \
	  openroad -no_init -exit -threads 1 -log $(CHECKS_OUT)/check_targets.log \
	  $(PME_ROOT)/scripts/check_targets.tcl

# ============================================================================
# Test of the checks
# ============================================================================

# The four-state test needs no layout, so it runs first and on its own
checks-test:
	$(PME_ROOT)/tests/checks/fourstate.sh
	$(PME_ROOT)/tests/checks/run.sh
