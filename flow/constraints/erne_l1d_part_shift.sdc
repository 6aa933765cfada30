# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# shift mode
# Every register shifts and test_mode holds every clock gate open.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# clock gates
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift
# the output of every clock gate carries a copy of clk_core.
set gate_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "direction == output"]
create_generated_clock -name clk_core_gated -source [get_ports clk_core] -combinational $gate_outputs
set_clock_uncertainty -setup 30 [get_clocks clk_core_gated]
set_clock_uncertainty -hold 8 [get_clocks clk_core_gated]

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
# The shift clock keeps the functional split of the cycle, 60% outside on either
# side. Every command, fill and reset input comes from a register of the top,
# whose clock-to-output at FF is at least 40 ps.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# command port
set command_inputs [get_ports {cmd_valid cmd_op* cmd_row cmd_addr* cmd_entry* cmd_lane_valid* cmd_lane_word* cmd_store_data* cmd_store_mask*}]
set_input_delay {*}$core_outside -max 6000 $command_inputs
set_input_delay {*}$core_outside -min 40 $command_inputs

# fill port
set fill_inputs [get_ports {fill_valid fill_entry* fill_data*}]
set_input_delay {*}$core_outside -max 6000 $fill_inputs
set_input_delay {*}$core_outside -min 40 $fill_inputs

# return port
set return_outputs [get_ports {ret_lane_valid* ret_data*}]
set_output_delay {*}$core_outside -max 6000 $return_outputs
set_output_delay {*}$core_outside -min 0 $return_outputs

# reset
set_input_delay {*}$core_outside -max 6000 [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 40 [get_ports rst_core_n]

# test
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core_outside -max 6000 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 6000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
