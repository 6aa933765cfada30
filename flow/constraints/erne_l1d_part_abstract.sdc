# clk_core
# The timing views of the partition are written from this clock alone. With no
# driving cell on the clock port, no input transition is folded into the arcs, and
# the top applies its own drivers, loads and derates to them.
create_clock -name clk_core -period 1000 [get_ports clk_core]
