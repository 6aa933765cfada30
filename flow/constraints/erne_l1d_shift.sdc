# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_mmu
create_clock -name clk_mmu -period 10000 [get_ports clk_mmu]
set_clock_uncertainty -setup 30 [get_clocks clk_mmu]
set_clock_uncertainty -hold 8 [get_clocks clk_mmu]

# clock gates
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift
# the output of every clock gate carries a copy of its clock. Synthesis also
# gates enabled registers of clk_mmu, so each gate takes the copy of the clock
# that reaches its clock pin, read before test_mode is held.
set core_gate_outputs {}
set mmu_gate_outputs {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set clock_pin [get_pins -of_objects $gate -filter "direction == input && name == CLK"]
  set clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
  set output [get_pins -of_objects $gate -filter "direction == output"]
  if {"clk_mmu" in $clocks} {
    lappend mmu_gate_outputs $output
  } else {
    lappend core_gate_outputs $output
  }
}

# shift mode
# Both clock ports carry the scan clock, every register shifts and test_mode holds
# every clock gate open.
set_case_analysis 1 [get_ports {scan_en test_mode}]
# The resets are held released, so that the registers with an asynchronous set or
# reset shift. In test_mode each port also stands in for its synchronized reset.
set_case_analysis 1 [get_ports {rst_core_n rst_mmu_n}]

# copies of the clocks behind the gates
create_generated_clock -name clk_core_gated -source [get_ports clk_core] -combinational $core_gate_outputs
set_clock_uncertainty -setup 30 [get_clocks clk_core_gated]
set_clock_uncertainty -hold 8 [get_clocks clk_core_gated]
create_generated_clock -name clk_mmu_gated -source [get_ports clk_mmu] -combinational $mmu_gate_outputs
set_clock_uncertainty -setup 30 [get_clocks clk_mmu_gated]
set_clock_uncertainty -hold 8 [get_clocks clk_mmu_gated]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The tag macros have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_32x46]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
# Shift keeps the functional share of each cycle at every port.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set mmu_outside [at_mean_arrival clk_mmu]

# request and return ports, south
set request_inputs [get_ports {req_valid req_id* req_op* req_lane_valid* req_addr* req_data* req_mask*}]
set_input_delay {*}$core_outside -max 4500 $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set return_outputs [get_ports {req_ready ret_*}]
set_output_delay {*}$core_outside -max 5000 $return_outputs
set_output_delay {*}$core_outside -min 0 $return_outputs

# L2 request and fill ports, north
set l2_inputs [get_ports {l2req_credit fill_valid fill_entry* fill_sector* fill_data*}]
set_input_delay {*}$core_outside -max 4000 $l2_inputs
set_input_delay {*}$core_outside -min 0 $l2_inputs
set l2_outputs [get_ports {l2req_valid l2req_op l2req_addr* l2req_mask* l2req_data* l2req_entry* fill_credit*}]
set_output_delay {*}$core_outside -max 4000 $l2_outputs
set_output_delay {*}$core_outside -min 0 $l2_outputs

# L2 TLB port, east
set tlb_inputs [get_ports {tlb_req_ready tlb_resp_valid tlb_resp_ppn* tlb_resp_size* tlb_resp_fault}]
set_input_delay {*}$core_outside -max 4000 $tlb_inputs
set_input_delay {*}$core_outside -min 0 $tlb_inputs
set tlb_outputs [get_ports {tlb_req_valid tlb_req_vpn* tlb_resp_ready}]
set_output_delay {*}$core_outside -max 4000 $tlb_outputs
set_output_delay {*}$core_outside -min 0 $tlb_outputs

# shootdown port, east, on clk_mmu
set mmu_inputs [get_ports {mmu_valid mmu_ppn* mmu_size*}]
set_input_delay {*}$mmu_outside -max 4400 $mmu_inputs
set_input_delay {*}$mmu_outside -min 0 $mmu_inputs
set mmu_outputs [get_ports {mmu_ready mmu_ack}]
set_output_delay {*}$mmu_outside -max 4400 $mmu_outputs
set_output_delay {*}$mmu_outside -min 0 $mmu_outputs

# scan, north
# Chain 11 holds the clk_mmu registers, every other chain clk_core registers.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay {*}$core_outside -max 4000 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max 4000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_input_delay {*}$mmu_outside -max 4000 [get_ports {scan_in[11]}]
set_input_delay {*}$mmu_outside -min 0 [get_ports {scan_in[11]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_output_delay {*}$core_outside -max 4000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_output_delay {*}$mmu_outside -max 4000 [get_ports {scan_out[11]}]
set_output_delay {*}$mmu_outside -min 0 [get_ports {scan_out[11]}]

# clock crossing
# clk_mmu and clk_core are asynchronous. The handshake crosses through sync_2ff and
# the page and size cross as data held stable behind the synchronized request, so
# every path between the domains is bounded to one core cycle and has no hold check.
# Each side includes the copy of its clock behind the clock gates.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {clk_mmu clk_mmu_gated}] -to [get_clocks {clk_core clk_core_gated}]
# No hold check from clk_mmu to clk_core: the domains are asynchronous.
set_false_path -hold -from [get_clocks {clk_mmu clk_mmu_gated}] -to [get_clocks {clk_core clk_core_gated}]
# Bounded like the opposite direction: the acknowledge and busy levels cross through sync_2ff.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {clk_core clk_core_gated}] -to [get_clocks {clk_mmu clk_mmu_gated}]
# No hold check from clk_core to clk_mmu: the domains are asynchronous.
set_false_path -hold -from [get_clocks {clk_core clk_core_gated}] -to [get_clocks {clk_mmu clk_mmu_gated}]
