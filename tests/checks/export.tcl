# ============================================================================
# export.tcl : netlist and parasitics of a flow database
# ============================================================================

# Environment: EXPORT_ODB, EXPORT_DIR, EXPORT_LIBS, FLOW_HOME.

set out $::env(EXPORT_DIR)
file mkdir $out/layout $out/parasitics

foreach lib $::env(EXPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(EXPORT_ODB)
set block [ord::get_db_block]

# ============================================================================
# Netlist
# ============================================================================

# Sign-off flattens a hierarchical database, and under a kept module the
# tree builder escapes slashes in names. Both are undone here, so that the
# names match those of a sign-off run.
if {[[ord::get_db] hasHierarchy]} {
  write_def $out/layout/flat.def
  odb::dbChip_destroy [[ord::get_db] getChip]
  [ord::get_db] setHierarchy 0
  read_def $out/layout/flat.def
  set block [ord::get_db_block]
  file delete $out/layout/flat.def
}
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    dict set physical [$master getName] 1
  }
}
write_db $out/layout/final.odb
write_verilog -remove_cells [dict keys $physical] $out/layout/final.v

# ============================================================================
# Parasitics
# ============================================================================

# A routed database is extracted with the kit's rules. A database without
# detailed routing gets the placement estimate instead, which is only good
# enough to exercise the flat timing script.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $out/parasitics/raw.spef
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement -spef_file $out/parasitics/raw.spef
}
puts "export: routed $routed, [llength [$block getInsts]] instances"
