erne_l1d_sources = \
  $(PROJECT_ROOT)/rtl/erne_l1d_pkg.sv \
  $(PROJECT_ROOT)/rtl/clock_gate.sv \
  $(PROJECT_ROOT)/rtl/sync_2ff.sv \
  $(PROJECT_ROOT)/rtl/reset_sync.sv \
  $(PROJECT_ROOT)/rtl/sram_32x46.sv \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/l1d_*.sv)) \
  $(PROJECT_ROOT)/rtl/erne_l1d.sv
