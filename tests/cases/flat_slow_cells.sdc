# a level's functional constraints with every cell three times as slow
source flow/constraints/$::env(FLAT_TOP)_func.sdc
set_timing_derate -late -cell_delay 3.0
