# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# Rails on M1 and M2 follow the rows. M5 and M6 straps feed the spine's cells, M7
# straps cross the partitions and meet their M6 supply pins, and M8 and M9 carry
# supply only. M9 pairs are 50 um apart, the bump pitch, so that every feed point
# lands on a strap. M8 carries the current from the M9 straps across to the tag
# columns, up to 25 um away, and takes no signal, so its pairs are as wide and as
# close as its rules allow.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.325 -pitch 6.25 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 12.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stock vias between M6 and M7 stand 34 nm apart and those between M8 and M9 break
# the stream-out's wire check, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# Their supply pins are M6 straps across the whole outline, met by M7 straps of
# their own at twice the spine's density. The top routes almost no signal over
# the partitions on M7.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells erne_l1d_part -orient {R0 MY}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid partitions -layers {M7 M8}

# tag macros
# Their supply pins are M4 bars across their full width. Each macro draws about
# 5 mA, and sign-off feeds it at the middle of its bars. A VDD and VSS pair on M5
# and one on M7 stand side by side over the middle of the macro, clear of the
# signal pins at its edge, and two M6 pads per supply join them in stacks of
# square cut arrays; M7 meets the M8 straps every 6.25 um. The M5 straps stay
# under the DRC deck's widest M5 of 0.48 um. The spine's M5, M6 and M7 straps
# stop at the macros.
define_pdn_grid -name tags -voltage_domains CORE -macro -cells fakeram_32x46 -orient {R0 MY} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid tags -layer M5 -width 0.408 -spacing 0.072 -pitch 6.08 -offset 2.596
add_pdn_stripe -grid tags -layer M6 -width 0.544 -spacing 0.072 -pitch 5.6 -offset 2.2
add_pdn_stripe -grid tags -layer M7 -width 0.544 -spacing 0.072 -pitch 6.08 -offset 2.46
add_pdn_connect -grid tags -layers {M4 M5}
add_pdn_connect -grid tags -layers {M5 M6} -cut_pitch 0.08
add_pdn_connect -grid tags -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid tags -layers {M7 M8}
