# ============================================================================
# place_repair.tcl : setup repair after placement buffering
# ============================================================================

# The stock place stage only repairs slew and capacitance. Setup is
# repaired here as well, ahead of detailed placement, so that the placed
# top is judged with its long spine wires already buffered and sized.
estimate_parasitics -placement

# The dont-use list keeps scan flops out of synthesis, and the resizer obeys
# it too. They are released here, so that a register with a wide fan-out
# (a lane's add select drives 64 multiplexers) can be sized up.
unset_dont_use [get_lib_cells {*/SDFHx2_ASAP7_75t_* */SDFHx3_ASAP7_75t_*}]

# Repeaters on the scan nets to and from the tiles and the scan ports
# (scan_repeaters.tcl)
source [file join [file dirname [info script]] scan_repeaters.tcl]
scan_repeaters
estimate_parasitics -placement

# Repair aims 40 ps above zero. Global routing puts the long spine nets on
# M2, whose resistance is 1.4 times the placer's estimate, and the same paths
# lost 35 to 45 ps between the two.
repair_timing -setup -setup_margin 40 -repair_tns 100
report_worst_slack -max
report_tns

# Buffers from repair_design and repair_timing have no supply nets yet
global_connect

# ============================================================================
# Fences
# ============================================================================

# A fence that lands on a macro has no legal site (column 0's stall fence
# falls on the second SRAM pair, DPL-0017), so it is moved along the spine
# to the nearer side of that macro, clear by one site.
set block [ord::get_db_block]
set clearance [ord::microns_to_dbu 0.054]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set width [expr {$x1 - $x0}]
    set moved ""
    foreach inst [$block getInsts] {
      set macro [$inst getBBox]
      if {![[$inst getMaster] isBlock] || $x1 <= [$macro xMin] || $x0 >= [$macro xMax] ||
          $y1 <= [$macro yMin] || $y0 >= [$macro yMax]} {
        continue
      }
      if {$x0 + $width / 2 < ([$macro xMin] + [$macro xMax]) / 2} {
        set x0 [expr {[$macro xMin] - $clearance - $width}]
      } else {
        set x0 [expr {[$macro xMax] + $clearance}]
      }
      set x1 [expr {$x0 + $width}]
      set moved [$inst getName]
    }
    if {$moved ne ""} {
      odb::dbBox_destroy $box
      odb::dbBox_create $region $x0 $y0 $x1 $y1
      utl::info FLW 964 [format "%s moved clear of %s to x %.3f um." [$region getName] $moved \
        [ord::dbu_to_microns $x0]]
    }
  }
}

# A resizer buffer that lands inside a fence joins its group, because
# detailed placement finds no legal site for an outside cell there.
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  set boxes [$region getBoundaries]
  set adopted 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    foreach box $boxes {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  utl::info FLW 963 "[$region getName]: $adopted resizer cells joined the group."
}
