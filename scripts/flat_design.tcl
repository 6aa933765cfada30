proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

proc cannot_run {check message} {
  puts "$check: FAIL cannot run: $message"
  exit 1
}

set flat_top [setting FLAT_TOP erne_l1d]
set flat_blocks [expr {[info exists ::env(FLAT_BLOCKS)] ? $::env(FLAT_BLOCKS) : "erne_l1d_part"}]
set flat_signoff [setting FLAT_SIGNOFF build/signoff]
set flat_config [setting FLAT_CONFIG signoff/$flat_top.toml]
set flat_platform [setting FLAT_PLATFORM [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set flat_time_limit [setting FLAT_TIME_LIMIT 3600]
set flat_threads [setting CHECK_THREADS 2]

# final netlists and parasitics that sign-off wrote for each level, and the modes of the top's configuration:
# {corners {mode {sdc...}}...}
proc flat_inputs {check} {
  global flat_top flat_blocks flat_signoff flat_config
  foreach level [concat $flat_top $flat_blocks] {
    if {![file exists $flat_signoff/$level/layout/final.v]} {
      cannot_run $check "no $flat_signoff/$level/layout/final.v: sign-off has not run on a routed $level yet"
    }
  }
  set corners [lmap spef [lsort [glob -nocomplain $flat_signoff/$flat_top/parasitics/*.spef]] {file rootname [file tail $spef]}]
  if {![llength $corners]} {
    cannot_run $check "no $flat_signoff/$flat_top/parasitics/*.spef"
  }
  foreach corner $corners {
    if {![dict exists {SS slow TT typical FF fast} $corner]} {
      cannot_run $check "corner $corner of $flat_signoff/$flat_top/parasitics is not one of the kit's SS, TT, FF"
    }
    foreach block $flat_blocks {
      if {![file exists $flat_signoff/$block/parasitics/$corner.spef]} {
        cannot_run $check "no $flat_signoff/$block/parasitics/$corner.spef for the corner of the top"
      }
    }
  }

  if {![file exists $flat_config]} {
    cannot_run $check "no configuration $flat_config"
  }
  set script {
import sys, tomllib
config = tomllib.load(open(sys.argv[1], "rb"))
for mode in config.get("mode", []):
    if mode.get("vars") or mode.get("corners"):
        sys.exit(f"mode {mode['name']} sets vars or corners")
    print("{" + mode["name"] + "} {" + " ".join(mode["sdc"]) + "}")
  }
  if {[catch {exec python3 -c $script $flat_config} modes]} {
    cannot_run $check "$flat_config: $modes"
  }
  set modes [join [split $modes \n]]
  if {![llength $modes]} {
    cannot_run $check "no mode in $flat_config"
  }
  dict for {mode sdc_files} $modes {
    if {![llength $sdc_files]} {
      cannot_run $check "mode $mode of $flat_config has no SDC"
    }
  }
  return [list $corners $modes]
}

# one session in a process of its own; prints the session's lines and returns {status lines}
proc flat_session {check script mode corner sdc_files log} {
  global flat_time_limit flat_threads
  set ::env(FLAT_MODE) $mode
  set ::env(FLAT_CORNER) $corner
  set ::env(FLAT_SDC) $sdc_files
  set status [catch {exec timeout $flat_time_limit sta -no_init -no_splash -threads $flat_threads -exit $script >$log 2>@1}]
  set channel [open $log]
  set lines [regexp -all -inline -line "^$check: .*\$" [read $channel]]
  close $channel
  if {"$check: session done" ni $lines} {
    lappend lines "$check: $mode $corner did not finish, see $log"
    set status 1
  }
  set lines [lsearch -all -inline -not -exact $lines "$check: session done"]
  puts [join $lines \n]
  return [list $status $lines]
}

# inside a session: the flat design at one corner in one mode, with propagated clocks
proc flat_load {} {
  global flat_top flat_blocks flat_signoff
  set corner $::env(FLAT_CORNER)
  flat_libraries $corner

  foreach level [concat $flat_blocks $flat_top] {
    read_verilog $flat_signoff/$level/layout/final.v
  }
  link_design $flat_top
  read_spef $flat_signoff/$flat_top/parasitics/$corner.spef
  foreach block $flat_blocks {
    set instances [get_cells -quiet -filter "ref_name == $block" *]
    if {![llength $instances]} {
      error "$flat_top holds no instance of $block"
    }
    foreach inst $instances {
      read_spef -path [get_full_name $inst] $flat_signoff/$block/parasitics/$corner.spef
    }
  }
  flat_constraints flat_timing $::env(FLAT_SDC)
}

# the Liberty files that sign-off reads at one corner, in every flavor, and the kit's macros
proc flat_libraries {corner} {
  global flat_platform
  foreach flavor {RVT LVT SLVT} {
    foreach {part date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty $flat_platform/lib/NLDM/asap7sc7p5t_${part}_${flavor}_${corner}_nldm_$date
    }
  }
  read_liberty $flat_platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $flat_platform/lib/NLDM/fakeram_32x46.lib
}

# the mode's constraints on the linked design, as sign-off reads them after the tree
proc flat_constraints {check sdc_files} {
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
  set ::env(SIGNOFF_CORNER) $::env(FLAT_CORNER)
  set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $::env(FLAT_CORNER)]
  foreach sdc $sdc_files {
    read_sdc $sdc
  }

  # clock gates held open by SE
  # OpenSTA passes no clock edge through a gate whose SE is held at 1, which left
  # the generated copies of the clocks behind the gates in shift without source
  # latency (hold -608 ps here against -88.5 ps in sign-off). Such gates get SE at
  # 0 instead, so that the clock passes, and their enables are not checked.
  # All are found before any is set, because each value read after a change
  # propagates the constants afresh (minutes in shift).
  set held_gates {}
  set held_pins {}
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set enable_pin [get_pins -of_objects $gate -filter "direction == input && name == SE"]
    if {[sta::pin_sim_logic_value $enable_pin] eq "1"} {
      lappend held_gates $gate
      lappend held_pins $enable_pin
    }
  }
  if {[llength $held_gates]} {
    set_case_analysis 0 $held_pins
    set_disable_timing -from CLK -to ENA $held_gates
    puts "$check: [llength $held_gates] clock gates held open by SE are timed as passing the clock"
  }
  set_propagated_clock [all_clocks]

  # The data macros of a partition have a typical view only, as in the partition's own constraints.
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
}
