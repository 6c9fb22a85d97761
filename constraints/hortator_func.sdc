# CLOCKS
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 250 [get_clocks pclk]
set_clock_uncertainty -hold 250 [get_clocks pclk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so the macros take twice the margin.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# MODE
# Functional operation keeps scan shift off.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Fill stream
set fill_inputs [get_ports {fill_tvalid fill_tdata* fill_tlast}]
set fill_outputs [get_ports fill_tready]
set_input_delay {*}$core_outside -min 0 $fill_inputs
set_input_delay {*}$core_outside -max 480 $fill_inputs
set_output_delay {*}$core_outside -min 0 $fill_outputs
set_output_delay {*}$core_outside -max 480 $fill_outputs

# Activation stream
set act_inputs [get_ports {act_tvalid act_tdata* act_tlast}]
set act_outputs [get_ports act_tready]
set_input_delay {*}$core_outside -min 0 $act_inputs
set_input_delay {*}$core_outside -max 355 $act_inputs
set_output_delay {*}$core_outside -min 0 $act_outputs
set_output_delay {*}$core_outside -max 355 $act_outputs

# Result stream
set res_inputs [get_ports res_tready]
set res_outputs [get_ports {res_tvalid res_tdata* res_tlast}]
set_input_delay {*}$core_outside -min 0 $res_inputs
set_input_delay {*}$core_outside -max 355 $res_inputs
set_output_delay {*}$core_outside -min 0 $res_outputs
set_output_delay {*}$core_outside -max 355 $res_outputs

# Command port
set cmd_inputs [get_ports {cmd_valid cmd_data*}]
set cmd_outputs [get_ports cmd_ready]
set_input_delay {*}$core_outside -min 0 $cmd_inputs
set_input_delay {*}$core_outside -max 400 $cmd_inputs
set_output_delay {*}$core_outside -min 0 $cmd_outputs
set_output_delay {*}$core_outside -max 400 $cmd_outputs

# Response port
set rsp_inputs [get_ports rsp_ready]
set rsp_outputs [get_ports {rsp_valid rsp_data*}]
set_input_delay {*}$core_outside -min 0 $rsp_inputs
set_input_delay {*}$core_outside -max 400 $rsp_inputs
set_output_delay {*}$core_outside -min 0 $rsp_outputs
set_output_delay {*}$core_outside -max 400 $rsp_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs

# Scan chains, with the command port's budget on clk and the APB budget on pclk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_input_delay {*}$core_outside -max 400 $core_scan_inputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_output_delay {*}$core_outside -max 400 $core_scan_outputs
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -max 4500 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -max 4500 [get_ports {scan_out[15]}]

# RESETS
# Both resets assert asynchronously, so they are unclocked inputs, bounded to
# one period of the clock they reach and not checked for hold. The bound
# covers the reset synchronisers and, through their clear arcs, the ready and
# valid outputs that a reset forces low, which keep their output budget
# inside it. rst_n also clears the pclk-side synchroniser that marks a core
# reset for the APB slave, and those paths end on pclk registers, so they get
# the pclk period.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay -ignore_clock_latency 889 -from [get_ports rst_n] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n] -to [get_clocks pclk]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# CLOCK DOMAIN CROSSINGS
# Only the APB handshake crosses between the asynchronous clk and pclk. Each
# path is bounded to one core period, so held fields settle before the
# synchronised request or acknowledge selects them, and hold is not checked
# between the unrelated clocks.
set_max_delay -ignore_clock_latency 889 -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 889 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
