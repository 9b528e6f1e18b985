# ============================================================================
# pme_tile.toml : sign-off configuration of the pricing tile
# ============================================================================

include = "signoff/pme_tile.limits.toml"
design  = "designs/pme_tile.json"
patience = 2

# make signoff builds in build/flow; -D tile_work=... judges another run
[vars]
tile_work = "build/flow"

# The routed database after the post-route ECO (flow variant eco), which
# swaps cell flavors only and keeps every wire of the base run
[files]
synth = "$tile_work/pme_tile/results/asap7/pme_tile/base/1_2_yosys.v"
odb   = "$tile_work/pme_tile/results/asap7/pme_tile/eco/6_final.odb"
gds   = "$tile_work/pme_tile/results/asap7/pme_tile/eco/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/pme_tile/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pme_tile/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the partition
# ----------------------------------------------------------------------------

# Every tile port meets a top register beside the tile's south edge, so 30%
# of the period outside is the least that any port gets (the SDC gives the
# grid writes 30%, like the other near ports, and stall 45%).
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.2727]
output_ns = [0.0, 0.2727]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Macros of the top's bench
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Stall bench
# ----------------------------------------------------------------------------

# The top stalls the tiles only at a batch end, in the tile's phase 0. This
# bench drives the tile alone with stalls of every length in every phase, as
# the tile's interface allows, and compares the losses with a pass without
# stalls.
[[extra_bench]]
top      = "pme_tile_stall_tb"
files    = ["tb/pme_tile_stall_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement"
