# ============================================================================
# signoff.mk : both levels to GDS, sign-off and own checks
# ============================================================================

# make signoff rebuilds both levels from a clean checkout and judges them.
# Every step runs even when one before it failed, so that one make call
# reports all misses, and the target fails at the end if any step did.
SIGNOFF_OUT    = $(BUILD)/signoff
SIGNOFF_STATUS = $(SIGNOFF_OUT)/status
TILE_FINAL     = $(TILE_WORK)/results/asap7/pme_tile/eco
# ORFS runs in its own folder, so the views' path must be absolute
FINAL_VIEWS    = $(abspath $(BUILD))/flow_top/tile_views
SIGNOFF_RUN_JOBS ?= 8

.PHONY: signoff signoff-tile signoff-views signoff-top signoff-checks handoff bump-map
.PHONY: signoff-tile-build signoff-tile-run signoff-top-build signoff-top-flow signoff-top-run
.PHONY: signoff-late same-inputs signoff-beside handoff-manifest final-levels stage-record

# The tile's sign-off run needs only the tile, so it goes alongside the tile
# views and the top's flow. The own checks and the hand-off views read the
# flows' final netlists, databases and parasitics, which are the files that
# sign-off judges (the same-inputs step compares them after the run), so
# they go alongside the top's sign-off run; the hand-off's manifest, which
# gives the verdicts, comes after it. Each branch calls ORFS under make -j1,
# whose synthesis rule must not start twice.
signoff:
	rm -rf $(SIGNOFF_STATUS) && mkdir -p $(SIGNOFF_STATUS)
	-$(MAKE) -j1 signoff-tile-build
	-$(MAKE) -j2 signoff-tile-run signoff-top-build SIGNOFF_RUN_JOBS=$(SIGNOFF_SIDE_JOBS)
	-$(MAKE) -j2 signoff-top-run signoff-beside
	-$(MAKE) -j1 signoff-late
	@if ls $(SIGNOFF_STATUS)/*.failed >/dev/null 2>&1; then \
	  echo "make signoff: failed steps:"; ls $(SIGNOFF_STATUS) | grep failed; exit 1; \
	else echo "make signoff: every step passed"; fi

# Sign-off jobs while the top's flow holds eight threads
SIGNOFF_SIDE_JOBS ?= 6

# Beside the top's sign-off run, one after the other, so that at most two
# flat timing sessions (about 8 GB each) run beside it
signoff-beside:
	-$(MAKE) -j1 signoff-checks
	-$(MAKE) -j1 handoff

# The stage record runs whatever the steps before it gave, so that a
# failed build can still be compared stage by stage with another
signoff-late:
	-$(MAKE) -j1 same-inputs handoff-manifest
	$(MAKE) -j1 stage-record

# make signoff RELEASE=1 applies the release bars in both levels' sign-off
# runs, so that the release needs no second run of the same databases. A
# release compares its figures with runs/signoff.csv and may not write it
# (signoff refuses --record with --release), so only the other runs record.
SIGNOFF_FLAGS = $(if $(RELEASE),--release,--record)

signoff-top-build:
	-$(MAKE) -j1 signoff-views
	$(MAKE) -j1 signoff-top-flow

# A step that fails leaves NAME.failed, whatever make does with the rest
step = mkdir -p $(SIGNOFF_STATUS) && ( $(2) ) || { touch $(SIGNOFF_STATUS)/$(1).failed; exit 1; }

# ============================================================================
# Tile: route and GDS, then its whole sign-off run
# ============================================================================

# The post-route ECO swaps cell flavors on the routed tile, and sign-off
# judges its database.
signoff-tile: signoff-tile-build
	$(MAKE) -j1 signoff-tile-run

signoff-tile-build:
	$(call step,tile-flow,$(MAKE) -j1 tile-final)
	$(call step,tile-eco,$(MAKE) -j1 -f flow/eco.mk tile-eco)

# Both levels' runs write their figures to runs/signoff.csv (--record), which
# the next run's record check compares with, so that file is committed from
# the run that the README's figures name.
signoff-tile-run:
	$(call step,tile-signoff,signoff run signoff/pme_tile.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_OUT)/pme_tile)

# The top's views of the signed-off tile, extracted again in each corner's
# session with the kit's one set of RC rules
signoff-views:
	$(call step,tile-views,$(MAKE) -j1 -f flow/top.mk top-views TILE_ODB=$(TILE_FINAL)/6_final.odb \
	  TILE_VIEWS=$(FINAL_VIEWS))

# ============================================================================
# Top: every stage to GDS with the tile's final views and layout
# ============================================================================

signoff-top: signoff-top-flow
	$(MAKE) -j1 signoff-top-run

# The flavor ECO on the routed top fixes its last misses without routing,
# and sign-off judges its database (TOP_FINAL). The ECO variant has its own
# finish stage, so the base variant's (top-final) is not run.
TOP_FINAL = $(TOP_WORK)/results/asap7/pme_top/eco

signoff-top-flow:
	$(call step,top-flow,$(MAKE) -j1 -f flow/top.mk top-route TILE_VIEWS=$(FINAL_VIEWS) \
	  TILE_GDS=$(TILE_FINAL)/6_final.gds)
	$(call step,top-eco,$(MAKE) -j1 -f flow/top_eco.mk top-eco TILE_VIEWS=$(FINAL_VIEWS) \
	  TILE_GDS=$(TILE_FINAL)/6_final.gds)

# The top's run has the machine to itself, so it takes more cores than a
# run beside a flow
TOP_SIGNOFF_RUN_JOBS ?= 14

signoff-top-run:
	$(call step,top-signoff,signoff run signoff/pme_top.toml -j $(TOP_SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_OUT)/pme_top)

# ============================================================================
# Own checks of what sign-off does not measure
# ============================================================================

# Each check runs even when one before it failed, and the status folder
# keeps the verdict. The checks read each flow's final netlist, database
# and SPEF. Sign-off exports the same netlist and database and extracts
# the same SPEF with the same rules: on run r10 its layout/final.v and
# final.odb equalled the flows' files byte for byte at both levels, and its
# SS and FF SPEF differed only in the line that dates them. The one SPEF
# serves both corners, as it does in sign-off.
FINAL_SPEF = $(BUILD)/checks/spef
OWN_INPUTS = TILE_FINAL_NETLIST=$(abspath $(TILE_FINAL))/6_final.v \
             TOP_FINAL_NETLIST=$(abspath $(TOP_FINAL))/6_final.v \
             TILE_FINAL_ODB=$(abspath $(TILE_FINAL))/6_final.odb \
             TOP_FINAL_ODB=$(abspath $(TOP_FINAL))/6_final.odb \
             TILE_FINAL_SPEF=$(abspath $(FINAL_SPEF))/pme_tile_CORNER.spef \
             TOP_FINAL_SPEF=$(abspath $(FINAL_SPEF))/pme_top_CORNER.spef

signoff-checks:
	mkdir -p $(FINAL_SPEF)
	for corner in SS FF; do \
	  ln -sfn $(abspath $(TILE_FINAL))/6_final.spef $(FINAL_SPEF)/pme_tile_$$corner.spef; \
	  ln -sfn $(abspath $(TOP_FINAL))/6_final.spef $(FINAL_SPEF)/pme_top_$$corner.spef; \
	done
	-$(call step,flat-timing,$(MAKE) -f flow/checks.mk flat-timing $(OWN_INPUTS))
	-$(call step,target-checks,$(MAKE) -f flow/checks.mk target-checks $(OWN_INPUTS))
	-$(call step,scan-shift-tile,scripts/scan_shift.sh $(TILE_FINAL)/6_final.v pme_tile 4 \
	  $(BUILD)/checks/scan_tile)
	-$(call step,scan-shift-top,scripts/scan_shift.sh $(TOP_FINAL)/6_final.v pme_top 40 \
	  $(BUILD)/checks/scan_top $(TILE_FINAL)/6_final.v)
	-$(call step,fourstate,scripts/fourstate.sh $(BUILD)/checks/fourstate \
	  $(TILE_FINAL)/6_final.v $(TOP_FINAL)/6_final.v)
	-$(call step,bump-map,$(MAKE) bump-map BUMP_TOML=$(BUILD)/checks/pme_top.bumps.toml && \
	  diff signoff/pme_top.bumps.toml $(BUILD)/checks/pme_top.bumps.toml)
	@failed=; for name in $(OWN_CHECKS); do \
	  if [ -e $(SIGNOFF_STATUS)/$$name.failed ]; then echo "signoff-checks: $$name failed"; failed=1; fi; \
	done; test -z "$$failed"

OWN_CHECKS = flat-timing target-checks scan-shift-tile scan-shift-top fourstate bump-map

# After both sign-off runs: the files that the own checks read are the
# ones that sign-off judged (netlist and database equal, SPEF equal but
# for its *DATE line), so that their verdicts stand for the signed-off
# layout. A missing file fails.
same-inputs:
	$(call step,same-inputs,scripts/same_inputs.sh \
	  $(TILE_FINAL) $(SIGNOFF_OUT)/pme_tile $(TOP_FINAL) $(SIGNOFF_OUT)/pme_top)

# Hash and figures of every stage database and hand-off view, for
# comparing a rebuild on another host
stage-record:
	$(call step,stage-record,$(PYTHON) scripts/stage_record.py $(BUILD) > $(SIGNOFF_OUT)/stages.rst)

# The committed feed points come from the top's routed database
BUMP_TOML ?= signoff/pme_top.bumps.toml
bump-map:
	mkdir -p $(BUILD)/checks
	BUMP_ODB=$(TOP_FINAL)/6_final.odb BUMP_TOML=$(BUMP_TOML) \
	  openroad -no_init -exit -threads 1 -log $(BUILD)/checks/bump_map.log scripts/bump_map.tcl

# ============================================================================
# Hand-off views of both levels
# ============================================================================

# The views come from each flow's final database, netlist and SPEF, which
# are those that sign-off judges (same-inputs), laid out as a sign-off
# run's output in FINAL_LEVELS, and from each flow's final GDS. The view
# checks run even when the hand-off failed, so that a missing view shows as
# a failed check. The manifest, with each level's verdict, is written after
# the sign-off runs.
HANDOFF       = $(BUILD)/handoff
HANDOFF_CHECK = $(BUILD)/checks/views
FINAL_LEVELS  = $(BUILD)/checks/final

.PHONY: handoff-check

final-levels:
	for level in pme_tile:$(abspath $(TILE_FINAL)) pme_top:$(abspath $(TOP_FINAL)); do \
	  name=$${level%%:*}; results=$${level#*:}; \
	  mkdir -p $(FINAL_LEVELS)/$$name/layout $(FINAL_LEVELS)/$$name/parasitics && \
	  ln -sfn $$results/6_final.v $(FINAL_LEVELS)/$$name/layout/final.v && \
	  ln -sfn $$results/6_final.odb $(FINAL_LEVELS)/$$name/layout/final.odb && \
	  ln -sfn $$results/6_final.spef $(FINAL_LEVELS)/$$name/parasitics/SS.spef && \
	  ln -sfn $$results/6_final.spef $(FINAL_LEVELS)/$$name/parasitics/FF.spef || exit 1; \
	done

handoff: final-levels
	-$(call step,handoff,scripts/handoff.sh $(HANDOFF) $(FINAL_LEVELS) \
	  $(TILE_FINAL)/6_final.gds $(TOP_FINAL)/6_final.gds)
	$(MAKE) handoff-check

handoff-manifest:
	$(call step,handoff-manifest,scripts/handoff.sh --manifest $(HANDOFF) $(SIGNOFF_OUT) \
	  $(TILE_FINAL)/6_final.gds $(TOP_FINAL)/6_final.gds)

handoff-check:
	$(call step,view-checks,scripts/check_views.sh $(HANDOFF) $(HANDOFF_CHECK))
