# ============================================================================
# pme_top.toml : sign-off configuration of the engine top
# ============================================================================

include = ["signoff/pme_top.limits.toml", "signoff/pme_top.bumps.toml"]
design  = "designs/pme_top.json"
patience = 4

# make signoff builds the tile in build/flow and the top in build/flow_top;
# -D names the folders of another run
[vars]
tile_work  = "build/flow"
top_work   = "build/flow_top"
tile_views = "build/flow_top/tile_views"

[files]
synth = "$top_work/results/asap7/pme_top/base/1_2_yosys.v"
odb   = "$top_work/results/asap7/pme_top/base/6_final.odb"
gds   = "$top_work/results/asap7/pme_top/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/pme_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pme_top/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "pme_tile"
lef  = "$tile_views/pme_tile.lef"
gds  = "$tile_work/pme_tile/results/asap7/pme_tile/base/6_final.gds"
lib  = { slow = "$tile_views/pme_tile_slow.lib", typical = "$tile_views/pme_tile_typical.lib", fast = "$tile_views/pme_tile_fast.lib" }

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# The tiles' scan chains run straight to top ports, so their ports keep the
# tiles' own scan arcs in functional mode too: 20% of the period each way.
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement"
