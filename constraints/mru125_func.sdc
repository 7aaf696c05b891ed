# ============================================================================
# mru125_func.sdc : functional mode constraints, 125 MHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_px  -period 8.0 [get_ports clk_px]
create_clock -name clk_cfg -period 25.0 [get_ports clk_cfg]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers are in the reset path.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set px  [at_mean_arrival clk_px]
set cfg [at_mean_arrival clk_cfg]

# ----------------------------------------------------------------------------
# clk_px: ROI stream
# ----------------------------------------------------------------------------

set roi_in [get_ports {roi_valid roi_data[*]}]
set_input_delay  {*}$px -max 4.5 $roi_in
set_input_delay  {*}$px -min 0.0 $roi_in
set_output_delay {*}$px -max 4.5 [get_ports roi_ready]
set_output_delay {*}$px -min 0.0 [get_ports roi_ready]

# ----------------------------------------------------------------------------
# clk_px: result stream
# ----------------------------------------------------------------------------

set res_out [get_ports {res_valid res_data[*]}]
set_input_delay  {*}$px -max 4.0 [get_ports res_ready]
set_input_delay  {*}$px -min 0.0 [get_ports res_ready]
set_output_delay {*}$px -max 4.0 $res_out
set_output_delay {*}$px -min 0.0 $res_out

# ----------------------------------------------------------------------------
# clk_px: pass-through
# ----------------------------------------------------------------------------

set pt_in  [get_ports {pt_in_data[*] pt_in_tag[*] pt_in_valid}]
set pt_out [get_ports {pt_out_data[*] pt_out_tag[*] pt_out_valid}]
set_input_delay  {*}$px -max 5.5 $pt_in
set_input_delay  {*}$px -min 0.0 $pt_in
set_output_delay {*}$px -max 5.0 $pt_out
set_output_delay {*}$px -min 0.0 $pt_out

# ----------------------------------------------------------------------------
# clk_px: test ports
# ----------------------------------------------------------------------------

set test_in  [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$px -max 4.0 $test_in
set_input_delay  {*}$px -min 0.0 $test_in
set_output_delay {*}$px -max 4.0 $test_out
set_output_delay {*}$px -min 0.0 $test_out

# ----------------------------------------------------------------------------
# clk_cfg: register port and interrupt
# ----------------------------------------------------------------------------

set cfg_in  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_out [get_ports {cfg_ack cfg_rdata[*] irq_done}]
set_input_delay  {*}$cfg -max 12.0 $cfg_in
set_input_delay  {*}$cfg -min 0.0  $cfg_in
set_output_delay {*}$cfg -max 12.0 $cfg_out
set_output_delay {*}$cfg -min 0.0  $cfg_out

# ----------------------------------------------------------------------------
# clk_cfg: scan chain 7
# ----------------------------------------------------------------------------

set_input_delay  {*}$cfg -max 4.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$cfg -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg -max 4.0 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg -min 0.0 [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Reset inputs are asynchronous to both clocks and are released through
# two-flop synchronizers, so only a bound on their delay is kept.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_px_n rst_cfg_n}]

# No hold relation exists between an asynchronous reset and either clock.
set_false_path -hold -from [get_ports {rst_px_n rst_cfg_n}]

# ----------------------------------------------------------------------------
# Crossings between clk_px and clk_cfg
# ----------------------------------------------------------------------------

# The start request and the ROI size cross into clk_px through a synchronizer
# and a held word qualified by it, so the path is only bounded.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_px]

# Alive, busy and done cross into clk_cfg through synchronizers, and CYCLES
# and MAX_WAIT are held while done is read, so the path is only bounded.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_px] -to [get_clocks clk_cfg]

# The clocks are asynchronous, so no hold relation exists into clk_px.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_px]

# The clocks are asynchronous, so no hold relation exists into clk_cfg.
set_false_path -hold -from [get_clocks clk_px] -to [get_clocks clk_cfg]
