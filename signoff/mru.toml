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

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# The register port's tests under a clk_cfg reset, each against the fault it
# was written for
[[fault]]
name    = "access_in_reset"
patch   = "tests/faults/access_in_reset.patch"
command = "make port-tests"
says    = "port_reset_write: BENCH FAIL"

[[fault]]
name    = "any_done_rise"
patch   = "tests/faults/any_done_rise.patch"
command = "make port-tests"
says    = "old_done: BENCH FAIL"
