# ============================================================================
# rows.tcl : placement rows around the macros
# ============================================================================

# The kit needs no well taps. Rows stop 10 um short of every macro, which
# keeps cells off the macro edges and leaves the pin side room for access.
cut_rows -halo_width_x 10.0 -halo_width_y 10.0
