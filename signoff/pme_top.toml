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

# The routed top as sign-off judges it, after the post-route flavor ECO
# (flow/top_eco.mk)
[files]
synth = "$top_work/results/asap7/pme_top/base/1_2_yosys.v"
odb   = "$top_work/results/asap7/pme_top/eco/6_final.odb"
gds   = "$top_work/results/asap7/pme_top/eco/6_final.gds"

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

# The tile as its sign-off judged it, after the post-route flavor ECO
[[macro]]
name = "pme_tile"
lef  = "$tile_views/pme_tile.lef"
gds  = "$tile_work/pme_tile/results/asap7/pme_tile/eco/6_final.gds"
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

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_sync_core_reset.sync_q1"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_sync_apb_reset.sync_q1"]
modes  = ["func"]
reason = "APB reset, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.req", "u_apb_regs.ack", "u_apb_regs.idle_q", "u_reduction.clear_done"]
reason = "grid-write request and acknowledge of the four-phase handshake, and the core's idle and ready status, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.req_data", "u_apb_regs.req_word", "u_apb_regs.req_tile", "u_apb_regs.req_write"]
reason = "grid-write request fields, held from the request's rise until the acknowledge and loaded by the core when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.resp_data", "u_apb_regs.resp_err"]
reason = "response of a grid access, held by the core until the request falls and loaded on the APB side when the synchronized acknowledge rises"

# ----------------------------------------------------------------------------
# Unused port bits
# ----------------------------------------------------------------------------

# The interface specification, section 3, fixes result bits 127:74 at zero
# and leaves position bits 255:231 unread.
[[allow]]
what   = "constant_output"
reason = "result beat bits 127:74 are zero by the interface specification"
names  = [
  "m_axis_res_tdata[74]", "m_axis_res_tdata[75]", "m_axis_res_tdata[76]", "m_axis_res_tdata[77]",
  "m_axis_res_tdata[78]", "m_axis_res_tdata[79]", "m_axis_res_tdata[80]", "m_axis_res_tdata[81]",
  "m_axis_res_tdata[82]", "m_axis_res_tdata[83]", "m_axis_res_tdata[84]", "m_axis_res_tdata[85]",
  "m_axis_res_tdata[86]", "m_axis_res_tdata[87]", "m_axis_res_tdata[88]", "m_axis_res_tdata[89]",
  "m_axis_res_tdata[90]", "m_axis_res_tdata[91]", "m_axis_res_tdata[92]", "m_axis_res_tdata[93]",
  "m_axis_res_tdata[94]", "m_axis_res_tdata[95]", "m_axis_res_tdata[96]", "m_axis_res_tdata[97]",
  "m_axis_res_tdata[98]", "m_axis_res_tdata[99]", "m_axis_res_tdata[100]", "m_axis_res_tdata[101]",
  "m_axis_res_tdata[102]", "m_axis_res_tdata[103]", "m_axis_res_tdata[104]",
  "m_axis_res_tdata[105]", "m_axis_res_tdata[106]", "m_axis_res_tdata[107]",
  "m_axis_res_tdata[108]", "m_axis_res_tdata[109]", "m_axis_res_tdata[110]",
  "m_axis_res_tdata[111]", "m_axis_res_tdata[112]", "m_axis_res_tdata[113]",
  "m_axis_res_tdata[114]", "m_axis_res_tdata[115]", "m_axis_res_tdata[116]",
  "m_axis_res_tdata[117]", "m_axis_res_tdata[118]", "m_axis_res_tdata[119]",
  "m_axis_res_tdata[120]", "m_axis_res_tdata[121]", "m_axis_res_tdata[122]",
  "m_axis_res_tdata[123]", "m_axis_res_tdata[124]", "m_axis_res_tdata[125]",
  "m_axis_res_tdata[126]", "m_axis_res_tdata[127]"
]

[[allow]]
what   = "unread_input"
reason = "position beat bits 255:231 are ignored by the interface specification"
names  = [
  "s_axis_pos_tdata[231]", "s_axis_pos_tdata[232]", "s_axis_pos_tdata[233]",
  "s_axis_pos_tdata[234]", "s_axis_pos_tdata[235]", "s_axis_pos_tdata[236]",
  "s_axis_pos_tdata[237]", "s_axis_pos_tdata[238]", "s_axis_pos_tdata[239]",
  "s_axis_pos_tdata[240]", "s_axis_pos_tdata[241]", "s_axis_pos_tdata[242]",
  "s_axis_pos_tdata[243]", "s_axis_pos_tdata[244]", "s_axis_pos_tdata[245]",
  "s_axis_pos_tdata[246]", "s_axis_pos_tdata[247]", "s_axis_pos_tdata[248]",
  "s_axis_pos_tdata[249]", "s_axis_pos_tdata[250]", "s_axis_pos_tdata[251]",
  "s_axis_pos_tdata[252]", "s_axis_pos_tdata[253]", "s_axis_pos_tdata[254]", "s_axis_pos_tdata[255]"
]
