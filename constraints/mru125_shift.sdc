# ============================================================================
# mru125_shift.sdc : scan shift constraints, 125 MHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_px  -period 50.0 [get_ports clk_px]
create_clock -name clk_cfg -period 50.0 [get_ports clk_cfg]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset synchronizers are bypassed, so the reset ports reach the flops.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set px  [at_mean_arrival clk_px]
set cfg [at_mean_arrival clk_cfg]

# ----------------------------------------------------------------------------
# clk_px: data, pass-through and chains 0 to 6
# ----------------------------------------------------------------------------

set px_in [get_ports {roi_valid roi_data[*] res_ready pt_in_data[*] pt_in_tag[*] pt_in_valid
                      scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set px_out [get_ports {roi_ready res_valid res_data[*] pt_out_data[*] pt_out_tag[*] pt_out_valid
                       scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$px -max 20.0 $px_in
set_input_delay  {*}$px -min 0.0  $px_in
set_output_delay {*}$px -max 20.0 $px_out
set_output_delay {*}$px -min 0.0  $px_out

# ----------------------------------------------------------------------------
# clk_cfg: register port, interrupt and chain 7
# ----------------------------------------------------------------------------

set cfg_in  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[7]}]
set cfg_out [get_ports {cfg_ack cfg_rdata[*] irq_done scan_out[7]}]
set_input_delay  {*}$cfg -max 20.0 $cfg_in
set_input_delay  {*}$cfg -min 0.0  $cfg_in
set_output_delay {*}$cfg -max 20.0 $cfg_out
set_output_delay {*}$cfg -min 0.0  $cfg_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The resets are held still during shift and are asynchronous to both
# clocks, so only a bound on their delay is kept.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_px_n rst_cfg_n}]

# No hold relation exists between an asynchronous reset and either clock.
set_false_path -hold -from [get_ports {rst_px_n rst_cfg_n}]

# ----------------------------------------------------------------------------
# Crossings between clk_px and clk_cfg
# ----------------------------------------------------------------------------

# Chains never mix domains, so any path from clk_cfg into clk_px is a
# functional crossing and keeps its functional bound.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_px]

# Chains never mix domains, so any path from clk_px into clk_cfg is a
# functional crossing and keeps its functional bound.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_px] -to [get_clocks clk_cfg]

# The clocks stay asynchronous in shift, so no hold relation exists into clk_px.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_px]

# The clocks stay asynchronous in shift, so no hold relation exists into clk_cfg.
set_false_path -hold -from [get_clocks clk_px] -to [get_clocks clk_cfg]
