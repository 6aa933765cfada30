source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# generic synthesis, flat
# The quick form (SYNTH_QUICK=1), for the checks of constraints in CI, leaves out
# the write-priority analysis of memories and maps with ABC's default script. Its
# netlist has the same ports, registers and clock gates, and is larger and slower.
# Its passes are those of the coarse step of synth, called through yosys because
# proc is also a Tcl command.
set quick [expr {[env_var_exists_and_non_empty SYNTH_QUICK] && $::env(SYNTH_QUICK)}]
set operators "$::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v"
if {$quick} {
  synth -flatten -top $::env(DESIGN_NAME) -noabc -extra-map $operators -run :coarse
  yosys proc
  yosys check
  yosys flatten
  yosys opt_expr
  yosys opt_clean
  yosys check
  yosys opt -nodffe -nosdff
  yosys fsm
  yosys opt
  yosys wreduce
  yosys peepopt
  yosys opt_clean
  yosys alumacc
  yosys share
  yosys opt
  yosys opt_mem
  yosys opt_mem_feedback
  yosys memory_bmux2rom
  yosys memory_dff
  yosys opt_clean
  yosys memory_share
  yosys opt_mem_widen
  yosys opt_clean
  yosys memory_collect
  yosys opt_clean
} else {
  synth -flatten -top $::env(DESIGN_NAME) -noabc -extra-map $operators -run :fine
}
synth -top $::env(DESIGN_NAME) -noabc -extra-map $operators -run fine:
chformal -remove
delete t:\$print
opt -purge

# register names
# Every register bit drives a wire of its own and takes that wire's name, so that
# equivalence and scan see the names of the RTL.
splitnets
yosys rename -wire t:*DFF*
techmap -map $::env(LATCH_MAP_FILE)

# clock gates
# Registers that share a clock and an enable get one ICG. The inferred gates come
# with SE tied low and then take test_mode, so that shift clocks every register.
# Registers named in SYNTH_LATE_ENABLES keep a mux in front of the flop instead:
# their enables settle late in the cycle, and a gate's enable must settle before
# the gate's own clock edge, which the tree delivers ahead of the flops'.
if {[env_var_exists_and_non_empty SYNTH_LATE_ENABLES]} {
  foreach pattern $::env(SYNTH_LATE_ENABLES) {
    dffunmap -ce-only c:$pattern
  }
}
set rtl_gates [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R]
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE
set all_gates [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R]
yosys cd $::env(DESIGN_NAME)
foreach gate $all_gates {
  if {$gate ni $rtl_gates} {
    connect -port [lindex [split $gate /] 1] SE test_mode
  }
}
yosys cd ..

# registers, then logic for delay
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$lib_dont_use_args
opt
setundef -zero
if {$quick} {
  log_cmd abc {*}[lrange $abc_args 2 end]
} else {
  log_cmd abc {*}$abc_args
}
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# black boxes
# Instances of a black box keep the parameters of its RTL, which the netlist
# readers of the later steps refuse. The block is built with its defaults, so the
# parameters are dropped.
if {[env_var_exists_and_non_empty SYNTH_BLACKBOXES]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    foreach cell [tee -q -s result.string select -list t:$module] {
      set dump [tee -q -s result.string dump $cell]
      foreach {match name} [regexp -all -inline -line {^\s*parameter (?:signed |real )?\\(\S+)} $dump] {
        setparam -unset $name $cell
      }
    }
  }
}

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
