erne_l1d_part_sources = \
  $(PROJECT_ROOT)/rtl/erne_l1d_pkg.sv \
  $(PROJECT_ROOT)/rtl/clock_gate.sv \
  $(PROJECT_ROOT)/rtl/sync_2ff.sv \
  $(PROJECT_ROOT)/rtl/sram_256x64.sv \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/part_*.sv)) \
  $(PROJECT_ROOT)/rtl/erne_l1d_part.sv
