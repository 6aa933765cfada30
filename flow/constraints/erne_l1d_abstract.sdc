# clk_core
# The top's timing views are written from its clocks alone, as the partition's
# are, so that the integrator's drivers, loads and derates apply to the arcs.
create_clock -name clk_core -period 1000 [get_ports clk_core]

# clk_mmu
create_clock -name clk_mmu -period 2500 [get_ports clk_mmu]
