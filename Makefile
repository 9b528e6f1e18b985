# ============================================================================
# Makefile : model, tests, flow and sign-off of ponteland-pme
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
BUILD   := build

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

TILE_RTL := rtl/pme_pkg.sv \
            rtl/pme_clock_gate.sv \
            rtl/pme_fp_mul.sv \
            rtl/pme_fp_add.sv \
            rtl/pme_int_to_fp.sv \
            rtl/pme_poly.sv \
            rtl/pme_poly_delay.sv \
            rtl/pme_log_table.sv \
            rtl/pme_log.sv \
            rtl/pme_sqrt_table.sv \
            rtl/pme_sqrt.sv \
            rtl/pme_recip_table.sv \
            rtl/pme_recip.sv \
            rtl/pme_exp_table.sv \
            rtl/pme_exp.sv \
            rtl/pme_ncdf_table.sv \
            rtl/pme_ncdf.sv \
            rtl/pme_tile_chain.sv \
            rtl/pme_tile.sv

TOP_RTL  := rtl/pme_sync.sv \
            rtl/pme_sram_256x128.sv \
            rtl/pme_regfile_128x64.sv \
            rtl/pme_fp_to_fixed.sv \
            rtl/pme_axis_ingress.sv \
            rtl/pme_pos_buffer.sv \
            rtl/pme_feeder.sv \
            rtl/pme_scatter_add.sv \
            rtl/pme_stall_ctrl.sv \
            rtl/pme_reduction.sv \
            rtl/pme_axis_egress.sv \
            rtl/pme_apb_regs.sv \
            rtl/pme_top.sv

.PHONY: all test model units bench function flow-ci early clean

all: test

# The test command of the README: everything that CI runs
test: model units bench function flow-ci early

# ============================================================================
# Reference model and cases
# ============================================================================

model:
	$(PYTHON) tests/model/test_model.py
	$(PYTHON) -m model.cases --check
	$(PYTHON) -m model.tables --check rtl

# ============================================================================
# Unit tests and the top-level bench
# ============================================================================

units:
	tests/units/fp/run.sh
	tests/units/fn/run.sh
	tests/units/tile/run.sh
	tests/units/top_front/run.sh
	tests/units/top_accum/run.sh

bench:
	tb/run.sh

# ============================================================================
# Sign-off: function checks
# ============================================================================

SIGNOFF_JOBS ?= 12

function:
	signoff run signoff/pme_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage \
	  --out $(BUILD)/signoff/top-function
	signoff run signoff/pme_tile.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage \
	  --out $(BUILD)/signoff/tile-function

# ============================================================================
# Flow through placement and early sign-off of both levels
# ============================================================================

include flow/flow.mk
include flow/top.mk
include flow/checks.mk
include flow/signoff.mk

flow-ci: tile-check

# The tile is judged on its placed database, the top on its synthesized
# netlist with the placed tile's views.
early:
	signoff run signoff/pme_tile.toml --early $(TILE_RESULTS)/3_place.odb --out $(BUILD)/signoff/tile-early
	$(MAKE) -f flow/top.mk top-views top-synth TILE_ODB=$(TILE_RESULTS)/3_place.odb
	signoff run signoff/pme_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(BUILD)/signoff/top-early

clean:
	rm -rf $(BUILD)/*
