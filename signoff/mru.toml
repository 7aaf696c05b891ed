# ----------------------------------------------------------------------------
# mru.toml           Sign-off configuration of the reconstruction unit
# ----------------------------------------------------------------------------

include  = ["signoff/mru.limits.toml", "signoff/mru_modes.toml", "signoff/mru_common.toml", "signoff/mru_power.toml"]
design   = "design.json"
patience = 2

# A copy of a flow's output folder can be judged with -D flow=FOLDER.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/mru.v"
def   = "$flow/orfs/results/ihp-sg13g2/mru/base/6_final.def"
gds   = "$flow/orfs/results/ihp-sg13g2/mru/base/6_final.gds"

# ----------------------------------------------------------------------------
# Phase bench
# ----------------------------------------------------------------------------

# Runs that abort a job inside union-find and compare the next job with a
# clean one, for the engine's gated registers (run mutants-3)
[[extra_bench]]
top       = "mru_tb_phases"
files     = ["tb/mru_tb_phases.sv"]
inc       = ["tb"]
plusargs  = ["+test=engine_reset", "+test=last_write"]
timescale = "1ns/1ps"
