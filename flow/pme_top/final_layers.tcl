# ============================================================================
# final_layers.tcl : M8 and M9 resistance for the final report
# ============================================================================

# The platform gives M8 and M9 no resistance, and the final report's drop
# analysis stops on the mesh (PSM-0021). The values are the kit's
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
