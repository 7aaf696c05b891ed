# ============================================================================
# parasitics.tcl : via resistance of the kit
# ============================================================================

# The platform's wire values set 2 ohms a cut, a tenth of the technology
# LEF's value, and the extraction reads the cut resistance from the database.
# Sign-off takes the LEF's. Only the final extraction and the ECO stage take
# these, so that the base's tree and repairs stay as they were signed off.
set_layer_rc -via Via1    -resistance 20.0e-3
set_layer_rc -via Via2    -resistance 20.0e-3
set_layer_rc -via Via3    -resistance 20.0e-3
set_layer_rc -via Via4    -resistance 20.0e-3
set_layer_rc -via TopVia1 -resistance 4.0e-3
set_layer_rc -via TopVia2 -resistance 2.2e-3
