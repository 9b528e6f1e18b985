# ============================================================================
# layer_rc_data.tcl : wire length by layer on the global route, and the
# extracted resistance and capacitance, of every signal and clock net
# ============================================================================
#
# Input of scripts/fit_layer_rc.py, which fits the layer values that the
# repair after global routing uses for hold (flow/pme_top/grt_layer_rc.tcl).
# The database is the one that the global route stage wrote, the SPEF an
# extraction of the same netlist after detailed routing.
#
#   RC_ODB   globally routed database (5_1_grt.odb)
#   RC_SPEF  extracted SPEF of its detailed route
#   RC_LIBS  Liberty files that link the netlist, one corner
#   RC_OUT   CSV to write
#   FLOW_HOME  the flow, for the platform's wire values
#
# One row a net: name, type, pins, extracted resistance (ohm) and wire
# capacitance (F), then the global route's length (um) on each routing
# layer, M1 first.

foreach lib $::env(RC_LIBS) {
  read_liberty $lib
}
read_db $::env(RC_ODB)
# The global router loads the database's routes for the estimate; its
# lengths are not read before that (routeLayerLengths crashes).
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -global_routing

set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] != 0} {
    lappend layers $layer
  }
}

# The global route's lengths, read before the extracted parasitics
set rows {}
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  set type [$db_net getSigType]
  if {$type ne "CLOCK" && $type ne "SIGNAL"} {
    continue
  }
  set lengths [grt::route_layer_lengths $db_net]
  set by_layer {}
  foreach layer $layers {
    lappend by_layer [ord::dbu_to_microns [lindex $lengths [$layer getNumber]]]
  }
  lappend rows [list [get_full_name $net] $type [llength [$db_net getITerms]] $by_layer]
}
if {[llength $rows] == 0} {
  error "layer_rc_data: no signal or clock net with a global route"
}

read_spef $::env(RC_SPEF)
set out [open $::env(RC_OUT) w]
puts $out "net,type,pins,res_ohm,cap_f,[join [lmap layer $layers {$layer getName}] ,]"
foreach row $rows {
  lassign $row name type pins by_layer
  set net [get_nets $name]
  set res [rsz::sum_parasitic_network_resist $net]
  set cap [$net wire_capacitance [sta::cmd_scene] max]
  puts $out "$name,$type,$pins,$res,$cap,[join $by_layer ,]"
}
close $out
puts "layer_rc_data: [llength $rows] nets written to $::env(RC_OUT)"
