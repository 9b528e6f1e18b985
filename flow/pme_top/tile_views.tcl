# ============================================================================
# tile_views.tcl : pme_tile abstract and timing model, one corner
# ============================================================================

# Each corner runs in its own session with only its Liberty loaded. With
# both corners in one session every model gets the slow clock-to-output,
# which hides hold at the top.
set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)
file mkdir $views

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(TILE_ODB)
puts "Tile database: $::env(TILE_ODB)"

# ============================================================================
# Parasitics
# ============================================================================

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# A routed tile is extracted in this session, and its SPEF is kept beside
# the views for flat timing. ASAP7 has one set of extraction rules, so the
# corners differ only in their Liberty.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

if {[info exists ::env(TILE_SPEF)] && $::env(TILE_SPEF) ne ""} {
  read_spef $::env(TILE_SPEF)
  set parasitics $::env(TILE_SPEF)
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $views/pme_tile_$corner.spef
  read_spef $views/pme_tile_$corner.spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "Tile parasitics: $parasitics"

# A database from the clock tree stage on has buffers named clkbuf_*
set tree_built 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "clkbuf_*" [$inst getName]]} {
    set tree_built 1
    break
  }
}

# ============================================================================
# Constraints
# ============================================================================

# The port budgets count from the registers' mean clock arrival, which the
# SDC measures only once the tree is marked as built
if {$tree_built} {
  set ::clock_tree_built 1
}
source $::env(PME_ROOT)/scripts/view_sdc.tcl
set sdc_file $views/pme_tile_$corner.sdc
write_view_sdc $::env(PME_ROOT)/constraints/pme_tile/func.sdc $sdc_file
read_sdc $sdc_file

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan paths stay in the model, so that the top's shift mode sees them.
unset_case_analysis [get_ports scan_en]

# The model must not carry a source latency of its own
set_clock_latency -source 0 [all_clocks]

# ============================================================================
# Views
# ============================================================================

write_timing_model -library_name pme_tile_$corner -cell_name pme_tile $views/pme_tile_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/pme_tile.lef
}

report_checks -path_delay max -group_path_count 1 -format end
report_worst_slack -max
report_worst_slack -min
