# ----------------------------------------------------------------------------
# mru.toml           Sign-off configuration of the reconstruction unit
# ----------------------------------------------------------------------------

include  = ["signoff/mru.limits.toml", "signoff/mru_modes.toml", "signoff/mru_common.toml"]
design   = "design.json"
patience = 2

# A copy of a flow's output folder can be judged with -D flow=FOLDER.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/mru.v"
def   = "$flow/orfs/results/ihp-sg13g2/mru/base/6_final.def"
gds   = "$flow/orfs/results/ihp-sg13g2/mru/base/6_final.gds"
