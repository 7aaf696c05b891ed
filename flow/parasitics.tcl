# ============================================================================
# parasitics.tcl : via resistance of the kit
# ============================================================================

# The platform's wire values set 2 ohms a cut, a tenth of the technology
# LEF's value, and the extraction reads the cut resistance from the database
# too. Sign-off takes the LEF's. The tree is built on the platform's values,
# with which its estimates were fitted to the routed clock arrivals, and the
# repairs after it and the final extraction take these.
set_layer_rc -via Via1    -resistance 20.0e-3
set_layer_rc -via Via2    -resistance 20.0e-3
set_layer_rc -via Via3    -resistance 20.0e-3
set_layer_rc -via Via4    -resistance 20.0e-3
set_layer_rc -via TopVia1 -resistance 4.0e-3
set_layer_rc -via TopVia2 -resistance 2.2e-3
