# ============================================================================
# place_groups.tcl : fences for the egress and the stall copies
# ============================================================================

# The placer honours a region only through a dbGroup, and detailed placement
# keeps every cell outside a group out of its region. Buffers that the
# resizer later drops inside a fence join its group after the setup repair.
set block [ord::get_db_block]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Snap to the placement grid, in microns
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# ============================================================================
# Reference points
# ============================================================================

set core    [$block getCoreArea]
set core_x1 [microns [$core xMax]]
set row     0.27
set site    0.054

set spine_y0 0.0
set spine_y1 0.0
set stall_x  [dict create]
set banks    {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {$name eq "u_tile4"} {
    set spine_y0 [microns [[$inst getBBox] yMax]]
  } elseif {$name eq "u_tile0"} {
    set spine_y1 [microns [[$inst getBBox] yMin]]
  }
  if {$master eq "pme_tile" && [regexp {^u_tile(\d)$} $name -> tile]} {
    set box [[$inst findITerm stall] getBBox]
    dict set stall_x $tile [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  } elseif {$master eq "fakeregfile_128x64"} {
    lappend banks [$inst getBBox]
  }
}
if {$spine_y1 <= $spine_y0 || [dict size $stall_x] != 8 || [llength $banks] != 8} {
  utl::error FLW 960 "Tiles and banks are not placed, so the fences have no reference."
}
set spine_middle [expr {($spine_y0 + $spine_y1) / 2.0}]

# Free band between the upper and lower banks
set band_y0 $spine_y0
set band_y1 $spine_y1
foreach box $banks {
  if {[microns [$box yMin]] > $spine_middle} {
    set band_y1 [expr {min($band_y1, [microns [$box yMin]])}]
  } else {
    set band_y0 [expr {max($band_y0, [microns [$box yMax]])}]
  }
}

# ============================================================================
# Members
# ============================================================================

# Synthesis flattens the top, so only registers and clock gates keep their
# unit in the name. The combinational cells that feed nothing but members
# are added, so that a unit's input logic stays inside its fence.
proc members_of {block pattern} {
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      dict set members [$inst getName] $inst
    }
  }
  return $members
}

proc add_input_cones {block members} {
  for {set pass 0} {$pass < 32} {incr pass} {
    set added 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[dict exists $members [$inst getName]] || [$master isBlock] || [$master isSequential]} {
        continue
      }
      set loads 0
      set outside 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
          incr outside
        }
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            incr loads
            if {![dict exists $members [[$load getInst] getName]]} {
              incr outside
            }
          }
        }
      }
      if {$loads && !$outside} {
        dict set members [$inst getName] $inst
        incr added
      }
    }
    if {!$added} {
      break
    }
  }
  return $members
}

proc fence {block name members x0 y0 x1 y1} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  dict for {inst_name inst} $members {
    $group addInst $inst
    set area [expr {$area + [cell_area $inst]}]
  }
  if {[dict size $members] == 0} {
    utl::error FLW 961 "Fence $name has no members."
  }
  set box_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  utl::info FLW 962 [format "Fence %-13s %4d cells, %6.1f um2 in %.3f x %.3f um at (%.3f, %.3f), %.0f%% full" \
    $name [dict size $members] $area [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0 \
    [expr {100.0 * $area / $box_area}]]
}

# ============================================================================
# Egress
# ============================================================================

# m_axis_res_tready keeps about 440 ps inside the block for its wire and six
# levels of FIFO control, so the egress sits against the east edge, as near
# that pin as the band between the banks allows. The fence is 64.8 um high
# and wide enough for half density.
set egress [add_input_cones $block [members_of $block u_egress.*]]
set egress_area 0.0
dict for {inst_name inst} $egress {
  set egress_area [expr {$egress_area + [cell_area $inst]}]
}
set ready_box [[$block findBTerm m_axis_res_tready] getBBox]
set ready_y   [microns [expr {([$ready_box yMin] + [$ready_box yMax]) / 2}]]

set egress_height 64.8
set egress_width  [expr {ceil($egress_area / 0.5 / $egress_height / $site) * $site}]
set egress_y0 [expr {min(max($ready_y - $egress_height / 2.0, $band_y0 + 2.16), $band_y1 - 2.16 - $egress_height)}]
set egress_y0 [snap $egress_y0 $row]
fence $block egress_fence $egress [expr {$core_x1 - $egress_width}] $egress_y0 \
  $core_x1 [expr {$egress_y0 + $egress_height}]

# ============================================================================
# Stall copies
# ============================================================================

# Each tile column has its own stall register, which must reach the stall
# pins of both its tiles within 45% of the period (409 ps). The copy
# sits on the spine's centre line between the stall pins of its upper and
# lower tile, which share one x. The logic reset needs no fence, because each
# of its copies serves one unit group and is pulled among its own loads.
set stall_copies [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_stall_ctrl\.stall_column\\?\[(\d)\\?\]} [$inst getName] -> column]} {
    dict set stall_copies $column [$inst getName] $inst
  }
}
if {[dict size $stall_copies] != 4} {
  utl::error FLW 963 "Found [dict size $stall_copies] of the four stall copies."
}

set stall_y0 [snap [expr {$spine_middle + 2.16}] $row]
dict for {column members} $stall_copies {
  set stall_x0 [snap [expr {[dict get $stall_x $column] - 2.16}] $site]
  fence $block stall_fence_$column $members $stall_x0 $stall_y0 \
    [expr {$stall_x0 + 4.32}] [expr {$stall_y0 + 2.16}]
}
