# ----------------------------------------------------------------------------
# mru_modes.toml     Modes of the 100 MHz grade
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mru_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mru_shift.sdc"]

