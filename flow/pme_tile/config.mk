# ============================================================================
# config.mk : ORFS settings of the pricing tile
# ============================================================================

PME_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
PME_HOOKS = $(PME_ROOT)/flow/scripts

export PLATFORM         = asap7
export DESIGN_NAME      = pme_tile
export DESIGN_NICKNAME  = pme_tile

# ============================================================================
# Synthesis
# ============================================================================

# A frozen copy of the RTL or another package can be named on the command
# line, which the SEGMENTS trial and runs against a snapshot use.
PME_RTL ?= $(PME_ROOT)/rtl
PME_PKG ?= $(PME_RTL)/pme_pkg.sv

export VERILOG_FILES = $(PME_PKG) \
                       $(PME_RTL)/pme_clock_gate.sv \
                       $(PME_RTL)/pme_fp_mul.sv \
                       $(PME_RTL)/pme_fp_add.sv \
                       $(PME_RTL)/pme_int_to_fp.sv \
                       $(sort $(wildcard $(PME_RTL)/pme_poly*.sv)) \
                       $(sort $(wildcard $(PME_RTL)/pme_*_table*.sv)) \
                       $(PME_RTL)/pme_log.sv \
                       $(PME_RTL)/pme_sqrt.sv \
                       $(PME_RTL)/pme_recip.sv \
                       $(PME_RTL)/pme_exp.sv \
                       $(PME_RTL)/pme_ncdf.sv \
                       $(sort $(wildcard $(PME_RTL)/pme_tile_*.sv)) \
                       $(PME_RTL)/pme_tile.sv
export VERILOG_INCLUDE_DIRS = $(PME_RTL)
export SYNTH_HDL_FRONTEND   = slang

# The 128-segment tables infer ROMs of 6,144 bits, which map to gates.
export SYNTH_MEMORY_MAX_BITS = 8192

export SDC_FILE             = $(PME_ROOT)/constraints/pme_tile/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909

# Map for the slow corner with the carry chains left to ABC. The stock
# full-adder map put pme_fp_mul at 1,384 ps against 541 ps this way. SLVT
# came to 14% of the tile's cells, under the limit of 35%.
export CORNER               = WC
export ADDER_MAP_FILE       =
export SYNTH_ARGS           = -noabc
export ASAP7_USE_VT        ?= LVT RVT SLVT

# Each slow and fast corner gets its own Liberty, so that repair sees both.
export CORNERS              = slow fast
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES)

# ============================================================================
# Floorplan
# ============================================================================

# Sized from the growth that tile runs t4 to t7 measured, 1.14 from the
# synthesized cells to the routed tile, so that the routed tile reads 57.5
# to 58%: 3,247 sites by 323 rows (specification section 9.1)
export DIE_AREA             = 0 0 177.498 89.37
export CORE_AREA            = 1.08 1.08 176.418 88.29
export PRE_FLOORPLAN_TCL    = $(PME_HOOKS)/free_scan_enable.tcl
export POST_FLOORPLAN_TCL   = $(PME_HOOKS)/scan_replace.tcl
export PDN_TCL              = $(PME_HOOKS)/pdn.tcl

# ============================================================================
# Placement
# ============================================================================

# The pins are drawn at the floorplan where run t8's pin placement put them
# (pins.tcl, written by scripts/freeze_tile_pins.tcl and drawn by
# fixed_pins.tcl), so that a tile rebuilt from changed RTL keeps its
# abstract and the routed top its connections to it. With every pin placed,
# ORFS skips the placement without pins, and the pin placer finds nothing to
# place (tile_pins.tcl then sets no region). The south-edge regions of
# tile_pins.tcl, which placed t8's pins, serve a tile flow run with
# PME_TILE_PINS empty.
PME_TILE_PINS              ?= $(PME_ROOT)/flow/pme_tile/pins.tcl
ifneq ($(PME_TILE_PINS),)
export PME_TILE_PINS
export FOOTPRINT_TCL        = $(PME_HOOKS)/fixed_pins.tcl
endif
export IO_PLACER_H          = M4
export IO_PLACER_V          = M3 M5
export PRE_IO_PLACEMENT_TCL = $(PME_HOOKS)/tile_pins.tcl
export PLACE_PINS_ARGS      = -exclude left:* -exclude right:* -exclude top:*
export POST_GLOBAL_PLACE_TCL = $(PME_HOOKS)/scan_stitch.tcl
export PLACE_DENSITY        = 0.66

# ============================================================================
# Clock tree and repair
# ============================================================================

# The tree builder gets only the clock port's net. The clock gate copies
# that cts_wire.tcl places beside their flops drive them with no tree below.
export HOLD_SLACK_MARGIN    = 10
export PRE_CTS_TCL          = $(PME_HOOKS)/cts_wire.tcl
export CTS_ARGS             = -sink_clustering_enable -repair_clock_nets \
                              -buf_list BUFx12f_ASAP7_75t_L -clk_nets clk
export SKIP_CTS_REPAIR_TIMING = 1
export PME_SDC              = $(SDC_FILE)
export POST_CTS_TCL         = $(PME_HOOKS)/cts_repair.tcl

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M6
