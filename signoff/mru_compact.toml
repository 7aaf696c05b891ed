# ----------------------------------------------------------------------------
# mru_compact.toml   Sign-off configuration of the compact derivative
# ----------------------------------------------------------------------------

include  = ["signoff/mru_compact.limits.toml", "signoff/mru_modes.toml", "signoff/mru_common.toml", "signoff/mru_compact_power.toml"]
name     = "mru_compact"
design   = "design_compact.json"
patience = 2

[vars]
flow = "build/compact/flow"

[files]
synth = "$flow/synth/mru.v"
def   = "$flow/orfs/results/ihp-sg13g2/mru/base/6_final.def"
gds   = "$flow/orfs/results/ihp-sg13g2/mru/base/6_final.gds"

# ----------------------------------------------------------------------------
# Phase bench
# ----------------------------------------------------------------------------

# Runs that abort a job inside union-find and compare the next job with a
# clean one, for the engine's gated registers (run mutants-3), and requests
# met by a clk_cfg reset
[[extra_bench]]
top       = "mru_tb_phases"
files     = ["tb/mru_tb_phases.sv"]
inc       = ["tb"]
plusargs  = ["+test=engine_reset", "+test=last_write", "+test=port_reset_write", "+test=cut_start_write"]
timescale = "1ns/1ps"

# The register file alone, with the clk_px levels driven so that busy and
# done reach clk_cfg one cycle apart
[[extra_bench]]
top       = "mru_regs_tb"
files     = ["tb/mru_regs_tb.sv"]
inc       = []
plusargs  = ["+test=irq_once", "+test=old_done"]
timescale = "1ns/1ps"
