# ============================================================================
# config.mk : ORFS settings of the engine top
# ============================================================================

PME_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
PME_HOOKS = $(PME_ROOT)/flow/scripts
TOP_HOOKS = $(PME_ROOT)/flow/pme_top

export PLATFORM                     = asap7
export DESIGN_NAME                  = pme_top
export DESIGN_NICKNAME              = pme_top

# ============================================================================
# Macros
# ============================================================================

# The tile's views are made from its placed or routed database by
# make top-views, into TILE_VIEWS.
TILE_VIEWS   ?= $(PME_ROOT)/build/flow_top/tile_views
PLATFORM_LEF  = $(FLOW_HOME)/platforms/asap7/lef
PLATFORM_LIB  = $(FLOW_HOME)/platforms/asap7/lib/NLDM

export ADDITIONAL_LEFS              = $(PLATFORM_LEF)/fakeram_256x128.lef \
                                      $(PLATFORM_LEF)/fakeregfile_128x64.lef \
                                      $(TILE_VIEWS)/pme_tile.lef

# The memories have a typical view only, which serves both corners.
MEMORY_LIBS = $(PLATFORM_LIB)/fakeram_256x128.lib \
              $(PLATFORM_LIB)/fakeregfile_128x64.lib

export ADDITIONAL_LIBS              = $(MEMORY_LIBS) $(TILE_VIEWS)/pme_tile_slow.lib

# ============================================================================
# Synthesis
# ============================================================================

# pme_tile is a black box here: its Liberty view stands in for the RTL.
PME_RTL ?= $(PME_ROOT)/rtl
PME_PKG ?= $(PME_RTL)/pme_pkg.sv

export VERILOG_FILES                = $(PME_PKG) \
                                      $(PME_RTL)/pme_clock_gate.sv \
                                      $(PME_RTL)/pme_sync.sv \
                                      $(PME_RTL)/pme_sram_256x128.sv \
                                      $(PME_RTL)/pme_regfile_128x64.sv \
                                      $(PME_RTL)/pme_fp_to_fixed.sv \
                                      $(PME_RTL)/pme_axis_ingress.sv \
                                      $(PME_RTL)/pme_pos_buffer.sv \
                                      $(PME_RTL)/pme_feeder.sv \
                                      $(PME_RTL)/pme_scatter_add.sv \
                                      $(PME_RTL)/pme_stall_ctrl.sv \
                                      $(PME_RTL)/pme_reduction.sv \
                                      $(PME_RTL)/pme_axis_egress.sv \
                                      $(PME_RTL)/pme_apb_regs.sv \
                                      $(PME_RTL)/pme_top.sv
export VERILOG_INCLUDE_DIRS         = $(PME_RTL)
export SYNTH_HDL_FRONTEND           = slang
export SYNTH_CANONICALIZE_TCL        = $(TOP_HOOKS)/keep_columns.tcl

export SDC_FILE                     = $(PME_ROOT)/constraints/pme_top/func.sdc
export ABC_CLOCK_PERIOD_IN_PS       = 909

# The tile's mapping: slow corner, carry chains left to ABC
export CORNER                       = WC
export ADDER_MAP_FILE               =
export SYNTH_ARGS                   = -noabc
export ASAP7_USE_VT                 ?= LVT RVT SLVT

export CORNERS                      = slow fast
export SLOW_LIB_FILES               = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(TILE_VIEWS)/pme_tile_slow.lib
export FAST_LIB_FILES               = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(TILE_VIEWS)/pme_tile_fast.lib

# ============================================================================
# Floorplan
# ============================================================================

# The outline is derived at run time from the tile's size, the channel
# and the utilization, so that it follows the tile's views. The growth of
# the top cells after the scan swap is release run r12's, hold buffers in
# (8,392.6 um2 routed from 5,933.0 um2), and the utilization is the middle
# of the 51.5 to 52% that the routed top must read.
export TOP_GROWTH                   = 1.415
export TOP_UTILIZATION              = 0.5175

# The channel makes the tile step a multiple of 0.432 um (187.92 um), so
# that the tiles' pins land on the top's M3 and M5 tracks (macros.tcl)
export TILE_CHANNEL                 = 10.422
export PRE_FLOORPLAN_TCL            = $(TOP_HOOKS)/floorplan.tcl
export POST_FLOORPLAN_TCL           = $(TOP_HOOKS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL          = $(TOP_HOOKS)/macros.tcl
export PDN_TCL                      = $(TOP_HOOKS)/pdn.tcl

# ============================================================================
# Placement
# ============================================================================

export IO_PLACER_H                  = M4
export IO_PLACER_V                  = M5
export PRE_IO_PLACEMENT_TCL         = $(TOP_HOOKS)/pins.tcl
export PRE_GLOBAL_PLACE_TCL         = $(TOP_HOOKS)/place_groups.tcl
export POST_GLOBAL_PLACE_TCL        = $(TOP_HOOKS)/scan_stitch.tcl
export PLACE_DENSITY                = 0.60

# The placer's congestion estimate counts the tiles' M1 to M6 blockage and
# flags a fifth of the die, where global routing finds no overflow. Its
# routability passes only inflate and revert, and with fences they restart
# from the unspread snapshot every time, so they are turned off.
export GPL_ROUTABILITY_DRIVEN       = 0
export POST_RESIZE_TCL              = $(TOP_HOOKS)/place_repair.tcl

# ============================================================================
# Clock tree and repair
# ============================================================================

export HOLD_SLACK_MARGIN            = 10
# The hook before the tree builds the trunk, the tile H-tree and the spine
# taps, moves the clock gates to their flops, and hands the builder only
# the taps' and the gated nets (-clk_nets, appended there). The hook after
# it brings every tap's group to the tile flops' arrival, then repairs.
export PRE_CTS_TCL                  = $(TOP_HOOKS)/cts_prepare.tcl
export CTS_ARGS                     = -sink_clustering_enable -repair_clock_nets \
                                      -buf_list BUFx12f_ASAP7_75t_L -distance_between_buffers 80
export SKIP_CTS_REPAIR_TIMING       = 1
export PME_SDC                      = $(SDC_FILE)
export POST_CTS_TCL                 = $(TOP_HOOKS)/cts_finish.tcl

# Clock buffers further than the distance (um) from the nearest M5 strap
# of their row segment, and within the reach, are centred on it, and a
# builder's leaf whose sinks span more than CLOCK_LEAF_SPAN (um, width
# plus height) is split (clock_cells.tcl)
export CLOCK_STRAP_DISTANCE         = 1.5
export CLOCK_STRAP_REACH            = 10.0
export CLOCK_LEAF_SPAN              ?= 25.0

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER            = M2
export MAX_ROUTING_LAYER            = M7

# Every clock net above the leaves, the trunk and the H-tree among them,
# runs on M6 and M7, as the tree was estimated
export MIN_CLK_ROUTING_LAYER        = M6

# The repair after global routing is the hook's, with hold repaired last
# to its own margin (ps) on wire values fitted to the extraction, and the
# scan inputs to a further margin of their own (grt_repair.tcl)
export SKIP_INCREMENTAL_REPAIR      = 1
export POST_GLOBAL_ROUTE_TCL        = $(TOP_HOOKS)/grt_repair.tcl
export GRT_HOLD_MARGIN              = 12
export GRT_SCAN_IN_HOLD_MARGIN      = 8
export GRT_HOLD_SETUP_MARGIN        = 70

# Slew, setup and hold are checked again on the extracted route. A slew or
# capacitance violation, hold below the hold trigger or setup below the
# setup trigger (ps) is repaired to the margins by an ECO route, which
# routes the whole top again (47 minutes on run r10, 65 on r8). Setup from
# the trigger up is left to the flavor ECO (top_eco.mk), which moves no
# wire: it took r10's unrepaired route from +0.43 to +15.85 ps, and run
# r11's (trial B) from -34.68 to +17.31 ps with 10 cells one flavor faster.
export POST_DETAIL_ROUTE_TCL        = $(TOP_HOOKS)/drt_repair.tcl
export POST_ROUTE_HOLD_MARGIN       = 5
export POST_ROUTE_SETUP_MARGIN      = 15
export POST_ROUTE_HOLD_TRIGGER      = 0
export POST_ROUTE_SETUP_TRIGGER     = -40

# ============================================================================
# Finish
# ============================================================================

# The tile's layout comes from its own GDS (TILE_GDS, from top.mk). The
# memories have no layout in the kit.
TILE_GDS                           ?=
export ADDITIONAL_GDS               = $(TILE_GDS)
export GDS_ALLOW_EMPTY              = fake.*
export PRE_FINAL_REPORT_TCL         = $(TOP_HOOKS)/final_layers.tcl

# The finish stage's own drop analysis of both rails is left out: it feeds
# the whole grid from its top straps, where sign-off's ir check feeds it
# from the bump map, and it took most of the stage's 21.5 minutes on run r9.
export PWR_NETS_VOLTAGES            =
export GND_NETS_VOLTAGES            =
