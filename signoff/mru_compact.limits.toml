# ----------------------------------------------------------------------------
# mru_compact.limits.toml    Sign-off limits of the compact derivative
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 30000                         # planned size, the requirements' about 30,000

[limits]
ir_drop_pct = 3.0                     # per rail

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 10.0                   # crossings and asynchronous inputs

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_px"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = ["clk_cfg"]
modes          = ["func"]
period_ns      = 25.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.30]

# ----------------------------------------------------------------------------
# Port budgets, functional mode
# ----------------------------------------------------------------------------

[[timing.port]]                       # ROI stream
name      = ["roi_*"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]                       # result stream
name      = ["res_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]                       # pass-through
name      = ["pt_*"]
modes     = ["func"]
input_ns  = [0.0, 5.5]
output_ns = [0.0, 5.0]

[[timing.port]]                       # register port and interrupt
name      = ["cfg_*", "irq_done"]
modes     = ["func"]
input_ns  = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]                       # test ports
name      = ["scan_*", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Port budgets, scan shift
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# ----------------------------------------------------------------------------
# Drivers and loads, every port and mode
# ----------------------------------------------------------------------------

[[timing.port]]
name   = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

[[goal]]                              # reference workload, 64 x 64, 4 threads
figure = "bench_cycles"
max    = 42000

# ----------------------------------------------------------------------------
# Outline, three quarters of the 100 MHz base's die
# ----------------------------------------------------------------------------

[[goal]]                              # base die 3,175,425 um2, about 67% start
figure = "die_area_um2"
max    = 2381000

# ----------------------------------------------------------------------------
# Power, as the 100 MHz base
# ----------------------------------------------------------------------------

[[goal]]                              # reference workload, typical corner
figure = "power_mw"
max    = 26.0

# ----------------------------------------------------------------------------
# Starvation guard in the RTL, as in revision B
# ----------------------------------------------------------------------------

[[goal]]                              # contention ROI, every bank wait
figure = "bench_contention_max_wait"
max    = 12
