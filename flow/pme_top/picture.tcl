# ============================================================================
# picture.tcl : small layout picture of a top database
# ============================================================================

read_db $::env(PICTURE_ODB)

# Cells and macros, and with PICTURE_CLOCK set the clock tree's buffers
# and routed clock nets alone, because the supply mesh and the signal wires
# hide the placement
proc draw {} {
  set clock [expr {[info exists ::env(PICTURE_CLOCK)] && $::env(PICTURE_CLOCK)}]
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible [expr {!$clock}]
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible $clock
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  if {$clock} {
    foreach pattern {clock_* clkbuf_* delaybuf_*} {
      select -type Inst -name $pattern -highlight 0
    }
  }
  gui::fit
  set resolution 1.0
  if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
  }
  save_image -resolution $resolution $::env(PICTURE_PNG)
}

# The display controls exist only in a GUI session, which draws offscreen here
gui::show draw false
