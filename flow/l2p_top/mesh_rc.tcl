# ============================================================================
# mesh_rc.tcl : resistance of the M8 and M9 mesh layers
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the drop
# analysis of the final report. They get values somewhat below M7's, for
# thicker metal, and M7's capacitance, since they carry no signal.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
