# ----------------------------------------------------------------------------
# mru_eco.toml       Sign-off configuration of revision B
# ----------------------------------------------------------------------------

include  = ["signoff/mru.limits.toml", "signoff/mru_modes.toml", "signoff/mru_common.toml", "signoff/mru_power.toml"]
name     = "mru_eco"
design   = "$eco/design.json"
patience = 2

# Revision B's build folder, which make gives as -D eco=FOLDER. Its design
# file is written there from design_eco.json (eco.mk).
[vars]
eco = "build/eco"

[files]
synth = "$eco/synth/mru.v"
def   = "$eco/flow/6_final.def"
gds   = "$eco/flow/6_final.gds"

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
# Frozen base layout
# ----------------------------------------------------------------------------

# The start is the DEF of the base database copy that the ECO stage read.
# Only the power grid lies above Metal5, so those layers are frozen whole.
# Revision B connects spare cells of the base by metal alone, so the base
# layers stay as they were.
[frozen]
start  = "$eco/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["TopMetal1", "TopMetal2", "TopVia1", "TopVia2"]
except = ["spare_*_sdfrbp_1_*"]
reason = "the loss counts are spare flops of the base, whose clocks wait on tie cells until revision B joins them to existing clock-tree leaves"

# ----------------------------------------------------------------------------
# Revision B goals
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_contention_max_wait"
max    = 12

[[goal]]
figure = "cells_added_moved"
value  = "cells_added + cells_moved"
max    = 200
