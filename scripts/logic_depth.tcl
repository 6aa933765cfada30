# Worst path of the coalescer's first stages in a synthesized top, at SS with no wires and
# ideal clocks, as the logic depth figures of the coalescer's unit document give them.
# env: PROBE_VIEWS (the level's views.txt), PROBE_ODB (1_synth.odb), PROBE_SDC (functional constraints)
set views [open $::env(PROBE_VIEWS)]
while {[gets $views line] >= 0} {
  if {[regexp "^SLOW_LIB_FILES: (.*)\$" $line -> libraries]} { foreach library $libraries { read_liberty $library } }
}
close $views
read_db $::env(PROBE_ODB)
read_sdc $::env(PROBE_SDC)
proc depth {label from to} {
  set path [lindex [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1] 0]
  if {$path eq ""} { puts "depth: $label no path"; return }
  set cells 0
  foreach point [get_property $path points] { set pin [get_property $point pin]; if {[get_property $pin direction] eq "output"} { incr cells } }
  puts [format "depth: %s, %d cells, arrival %.1f ps, slack %.1f ps, to %s" $label $cells [get_property [lindex [get_property $path points] end] arrival] [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
set accept [get_cells -quiet {u_coalescer.accept_*}]
depth "request pins to the accept register" [all_inputs -no_clocks] [get_pins -of_objects $accept -filter "direction == input"]
depth "accept register to entry_group" $accept [get_pins -of_objects [get_cells u_coalescer.entry_group*] -filter "direction == input"]
depth "accept register to entry_conflict" $accept [get_pins -of_objects [get_cells u_coalescer.entry_conflict*] -filter "direction == input"]
depth "accept register to entry_win" $accept [get_pins -of_objects [get_cells u_coalescer.entry_win*] -filter "direction == input"]
