# ============================================================================
# cts_wire.tcl : clock wire estimate for the tree builder
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, while the tree's long
# branches run on M5 (19 ohm/um). With the M5 values the builder places fewer
# buffers a branch, which shortens insertion.
set_wire_rc -clock -layer M5
