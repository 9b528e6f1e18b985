# ============================================================================
# top.mk : ORFS runs of pme_top with the tile as a macro
# ============================================================================

TOP_MK    := $(abspath $(lastword $(MAKEFILE_LIST)))
PME_ROOT  ?= $(abspath $(dir $(TOP_MK))/..)
FLOW_HOME ?= /opt/orfs/flow
TOP_WORK  ?= $(PME_ROOT)/build/flow_top

# Runs use a fixed thread count, so that they repeat exactly. Detailed
# routing alone takes more.
TOP_CORES       ?= 8
TOP_ROUTE_CORES ?= 14
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ============================================================================
# Tile views
# ============================================================================

# The newest tile database serves; give TILE_ODB to make the views of
# another stage. A routed tile is extracted in each corner's session unless
# TILE_SPEF names a SPEF to read instead.
TILE_RESULTS ?= $(PME_ROOT)/build/flow/pme_tile/results/asap7/pme_tile/base
TILE_ODB     ?= $(lastword $(wildcard $(addprefix $(TILE_RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))
TILE_SPEF    ?=
TILE_VIEWS   ?= $(TOP_WORK)/tile_views

# Standard cells of one corner, the same releases as the platform's lists
ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
corner_libs = $(foreach vt,L R SL, \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
VIEW_LIBS_slow = $(call corner_libs,SS)
VIEW_LIBS_fast = $(call corner_libs,FF)
VIEW_LIBS_typical = $(call corner_libs,TT)

.PHONY: top-views top-synth top-floorplan top-place top-cts top-route top-route-resume top-final
.PHONY: top-check top-early top-picture top-timing top-report top-clean top-do-%

# The views are remade only on request, so that a tile run in progress
# never changes them under a top run.
TILE_VIEW_FILES = $(TILE_VIEWS)/pme_tile.lef \
                  $(foreach corner,slow fast typical,$(TILE_VIEWS)/pme_tile_$(corner).lib)

# One openroad session a corner, with only that corner's Liberty loaded
view_session = PME_ROOT=$(PME_ROOT) FLOW_HOME=$(FLOW_HOME) \
  TILE_ODB=$(TILE_ODB) TILE_SPEF=$(TILE_SPEF) VIEW_CORNER=$(1) VIEW_DIR=$(TILE_VIEWS) \
  VIEW_LIBS="$(VIEW_LIBS_$(1))" openroad -no_init -exit -threads 1 -log $(TILE_VIEWS)/$(1).log \
  $(PME_ROOT)/flow/pme_top/tile_views.tcl

top-views:
	test -f "$(TILE_ODB)"
	mkdir -p $(TILE_VIEWS)
	$(call view_session,slow)
	$(call view_session,fast)
	$(call view_session,typical)

$(TILE_VIEW_FILES):
	$(MAKE) -f $(TOP_MK) top-views

# ============================================================================
# Top stages
# ============================================================================

# The tile's layout is merged into the top's GDS
TILE_GDS ?= $(TILE_RESULTS)/6_final.gds

TOP_ORFS_ARGS = --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(PME_ROOT)/flow/pme_top/config.mk \
                WORK_HOME=$(TOP_WORK) \
                TILE_VIEWS=$(TILE_VIEWS) \
                TILE_GDS=$(TILE_GDS) \
                DONT_USE_CELLS="$(TOP_DONT_USE)"
TOP_ORFS       = $(MAKE) $(TOP_ORFS_ARGS) NUM_CORES=$(TOP_CORES)
TOP_ORFS_ROUTE = $(MAKE) $(TOP_ORFS_ARGS) NUM_CORES=$(TOP_ROUTE_CORES)
TOP_RESULTS = $(TOP_WORK)/results/asap7/pme_top/base
TOP_LOGS    = $(TOP_WORK)/logs/asap7/pme_top/base

top-synth: | $(TILE_VIEW_FILES)
	$(TOP_ORFS) synth

top-floorplan: | $(TILE_VIEW_FILES)
	$(TOP_ORFS) floorplan

top-place: | $(TILE_VIEW_FILES)
	$(TOP_ORFS) place

top-cts: | $(TILE_VIEW_FILES)
	$(TOP_ORFS) cts

# Global routing and its repair run on TOP_CORES threads, detailed
# routing on TOP_ROUTE_CORES.
top-route: | $(TILE_VIEW_FILES)
	$(TOP_ORFS) grt
	$(TOP_ORFS_ROUTE) route

# The routing stage again from its repair on, after a session that stopped
# once the detailed route had written 5_2_route_unrepaired.odb
# (drt_resume.tcl); the flow's fill and copy steps follow
top-route-resume: | $(TILE_VIEW_FILES)
	test -f $(TOP_RESULTS)/5_2_route_unrepaired.odb
	rm -f $(TOP_RESULTS)/5_2_route.odb
	$(TOP_ORFS_ROUTE) run RUN_SCRIPT=$(PME_ROOT)/flow/pme_top/drt_resume.tcl \
	  RUN_LOG_NAME_STEM=5_2_route_resume
	test -f $(TOP_RESULTS)/5_2_route.odb
	$(TOP_ORFS_ROUTE) do-5_3_fillcell do-5_route do-5_route.sdc

# KLayout's DEF reader joins a router's zero-extension stub of a few
# nanometres into the path before it and loses that path's end extension
# (7 M2 ends of run r3, sign-off's gds/wires item). The stubs are dropped
# from the final DEF where the drawn shape stays the same, the GDS is
# merged again, and the merge must warn of no joined path.
# $(call top_finish,ORFS call,finish target,results,logs): also the ECO
# variant's finish (top_eco.mk)
define top_finish
	test -f "$(TILE_GDS)"
	$(1) $(2)
	python3 $(PME_ROOT)/scripts/def_stubs.py $(3)/6_final.def $(3)/6_final.def \
	  > $(4)/6_def_stubs.log || { cat $(4)/6_def_stubs.log; exit 1; }
	tail -1 $(4)/6_def_stubs.log
	$(1) do-gds
	@if grep -q "Joining path" $(4)/6_1_merge.log; then \
	  echo "$@: the GDS merge still joins short paths:"; grep "Joining path" $(4)/6_1_merge.log; exit 1; fi
endef

top-final: | $(TILE_VIEW_FILES)
	$(call top_finish,$(TOP_ORFS),finish,$(TOP_RESULTS),$(TOP_LOGS))

# One ORFS step again without its dependencies, on the database that the
# stage before left (top-do-cts, top-do-5_1_grt and so on)
top-do-%: | $(TILE_VIEW_FILES)
	$(TOP_ORFS) do-$*

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports

# ============================================================================
# CI checks of the placed top
# ============================================================================

TOP_PLACED  ?= $(TOP_RESULTS)/3_place.odb
TOP_LIBS     = $(VIEW_LIBS_slow) \
               $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
               $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
               $(TILE_VIEWS)/pme_tile_slow.lib
TOP_CHECK_ENV = PME_ROOT=$(PME_ROOT) PME_LIBS="$(TOP_LIBS)"

top-check:
	mkdir -p $(TOP_LOGS)
	for mode in func shift; do \
	  $(TOP_CHECK_ENV) PME_DESIGN=pme_top PME_MODE=$$mode PME_ODB=$(TOP_PLACED) \
	    openroad -no_init -exit -threads 1 -log $(TOP_LOGS)/check_flow_$$mode.log \
	    $(PME_ROOT)/scripts/check_flow.tcl || exit 1; \
	done
	$(TOP_CHECK_ENV) PME_ODB=$(TOP_PLACED) \
	  openroad -no_init -exit -threads 1 -log $(TOP_LOGS)/check_top_floorplan.log \
	  $(PME_ROOT)/scripts/check_top_floorplan.tcl

top-early:
	cd $(PME_ROOT) && signoff run signoff/pme_top.toml --early $(TOP_PLACED) --out $(PME_ROOT)/build/signoff/top-early

# PICTURE_CLOCK=1 draws the routed clock nets over the cells
PICTURE_ODB   ?= $(TOP_PLACED)
PICTURE_PNG   ?= $(TOP_WORK)/pme_top_placed.png
PICTURE_CLOCK ?= 0

top-picture:
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_PNG=$(PICTURE_PNG) PICTURE_CLOCK=$(PICTURE_CLOCK) \
	  QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -log $(TOP_LOGS)/picture.log $(PME_ROOT)/flow/pme_top/picture.tcl

# Setup, hold, the clock tree and the clock pin slew of a top database, one
# session a corner (TOP_REPORT_CORNERS: slow, fast, typical).
# TOP_REPORT_PARASITICS is placement, global or extracted.
TOP_REPORT_ODB        ?= $(TOP_RESULTS)/6_final.odb
TOP_REPORT_PARASITICS ?= extracted
TOP_REPORT_CORNERS    ?= slow fast
MEMORY_VIEWS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
               $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

top-report:
	mkdir -p $(TOP_LOGS)
	$(foreach corner,$(TOP_REPORT_CORNERS), \
	  PME_ROOT=$(PME_ROOT) FLOW_HOME=$(FLOW_HOME) PME_ODB=$(TOP_REPORT_ODB) PME_CORNER=$(corner) \
	    PME_PARASITICS=$(TOP_REPORT_PARASITICS) \
	    PME_LIBS="$(VIEW_LIBS_$(corner)) $(MEMORY_VIEWS) $(TILE_VIEWS)/pme_tile_$(corner).lib" \
	    openroad -no_init -exit -threads $(TOP_CORES) \
	    -log $(TOP_LOGS)/report_$(basename $(notdir $(TOP_REPORT_ODB)))_$(TOP_REPORT_PARASITICS)_$(corner).log \
	    $(PME_ROOT)/flow/pme_top/top_timing.tcl &&) true

top-timing:
	$(TOP_CHECK_ENV) PME_ODB=$(TOP_PLACED) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit -threads 4 -log $(TOP_LOGS)/unit_timing.log \
	  $(PME_ROOT)/flow/pme_top/unit_timing.tcl

# ============================================================================
# Wire values for the hold repair after global routing
# ============================================================================

# flow/pme_top/grt_layer_rc.tcl is fitted to a routed top: the global
# route's database (LAYER_RC_ODB, 5_1_grt.odb) and an extraction of its
# detailed route before any ECO (LAYER_RC_SPEF). The committed file was
# fitted on run r10 (make top-layer-rc LAYER_RC_SOURCE=...).
LAYER_RC_ODB    ?= $(TOP_RESULTS)/5_1_grt.odb
LAYER_RC_SPEF   ?= $(TOP_RESULTS)/5_2_route_extracted.spef
LAYER_RC_SOURCE ?= $(LAYER_RC_ODB) against $(LAYER_RC_SPEF)
LAYER_RC_DATA    = $(TOP_LOGS)/layer_rc.csv

.PHONY: top-layer-rc
top-layer-rc:
	mkdir -p $(TOP_LOGS)
	FLOW_HOME=$(FLOW_HOME) RC_ODB=$(LAYER_RC_ODB) RC_SPEF=$(LAYER_RC_SPEF) RC_OUT=$(LAYER_RC_DATA) \
	  RC_LIBS="$(VIEW_LIBS_fast) $(MEMORY_VIEWS) $(TILE_VIEWS)/pme_tile_fast.lib" \
	  openroad -no_init -exit -threads 2 -log $(TOP_LOGS)/layer_rc.log $(PME_ROOT)/scripts/layer_rc_data.tcl
	python3 $(PME_ROOT)/scripts/fit_layer_rc.py $(LAYER_RC_DATA) $(PME_ROOT)/flow/pme_top/grt_layer_rc.tcl \
	  "$(LAYER_RC_SOURCE)"
