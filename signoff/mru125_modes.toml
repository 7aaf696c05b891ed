# ----------------------------------------------------------------------------
# mru125_modes.toml  Modes of the 125 MHz grade
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mru125_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mru125_shift.sdc"]

