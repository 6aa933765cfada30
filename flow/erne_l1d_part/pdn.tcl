# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# Rails on M1 and M2 follow the rows. M5 straps run north to south over the
# macros too, and M6 straps run east to west and are the partition's supply pins,
# which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# data macros
# The macros' supply pins are M4 bars across their full width, taken up by the M5
# straps that cross them.
define_pdn_grid -name data_macros -voltage_domains CORE -macro -cells fakeram_256x64 -orient {R0 MY} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid data_macros -layers {M4 M5}
