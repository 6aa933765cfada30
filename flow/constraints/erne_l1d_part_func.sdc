# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# functional mode
# Scan shift is off and every clock gate follows its own enable.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The data macros have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
# The top gives a partition input 600 ps of the cycle and takes 600 ps of an
# output (Erne-L1D specification, section Sizes and margins), which leaves 370 ps
# inside the partition on either side after the setup uncertainty. Every command,
# fill and reset input comes from a register of the top, whose clock-to-output at
# FF is at least 40 ps, so the top gives at least that much to hold.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# command port
set command_inputs [get_ports {cmd_valid cmd_op* cmd_row cmd_addr* cmd_entry* cmd_lane_valid* cmd_lane_word* cmd_store_data* cmd_store_mask*}]
set_input_delay {*}$core_outside -max 600 $command_inputs
set_input_delay {*}$core_outside -min 40 $command_inputs

# fill port
set fill_inputs [get_ports {fill_valid fill_entry* fill_data*}]
set_input_delay {*}$core_outside -max 600 $fill_inputs
set_input_delay {*}$core_outside -min 40 $fill_inputs

# return port
set return_outputs [get_ports {ret_lane_valid* ret_data*}]
set_output_delay {*}$core_outside -max 600 $return_outputs
set_output_delay {*}$core_outside -min 0 $return_outputs

# reset
set_input_delay {*}$core_outside -max 600 [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 40 [get_ports rst_core_n]

# test
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core_outside -max 600 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 600 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
