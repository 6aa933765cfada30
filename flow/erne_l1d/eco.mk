# repair on the routed database
# The request-input registers are clocked up to 93 ps (FF) after the mean
# arrival that the port budgets count from, so their ports need chains of up to
# ten BUFx2, at about 11 ps each at FF and 28 ps at SS. About 1,050
# endpoints inside miss hold as well, and their buffers may take setup down to
# 20 ps. The chain buffers needed up to 37 um to find free sites. The slews
# over the limit are on long nets behind x2 to x6 drivers, so the buffer at the
# driver is a BUFx12f. Setup is not repaired here by new cells: after the repair's
# route, the cells of the paths under 5 ps of setup are swapped to a lower
# threshold voltage of the same footprint (flow/eco_vt.tcl), 2,000 paths a round
# for up to eight rounds, since the top's tree stage leaves a few hundred
# endpoints short (363 on the trial of 0c604a3) where the partition had one path.
# RVT to LVT alone leaves the worst paths as they are, because they are LVT
# already, so the paths still short then go from LVT to SLVT. On the global
# route of ee33cb2 with placement parasitics, RVT to LVT took TNS from -23.0 to
# -5.5 ns and left WNS at -125.9 ps, and LVT to SLVT on 730 cells (0.6%) left
# one endpoint at -0.1 ps. Cells on a path with under 15 ps of hold keep their
# flavour, so that the step meets the hold check at its end.
# The repair is timed on the partition's final views, as sign-off is, also where
# the top was started on early ones.
# Nets over the slew limit with up to four loads get repeaters, a BUFx6f at
# most every 60 um towards each load further than that from the driver: the
# spine's nets into the partitions ran up to 220 um, mostly on M2 to M5, at about
# 65 ohm/um in sign-off's extraction, where a buffer at the driver leaves the
# wire's own delay (391 ps and a 1,169 ps slew at u_part3/cmd_store_data[160]
# on the routed top of ee33cb2).
# The whole top is routed again from its guides after the repair: the router's
# passes over the kept wires stopped on a new pin without access point in each
# of three starts (flow/eco.tcl, ECO_ROUTE_FROM_GUIDES).
erne_l1d_eco = PART_VIEWS=$(FLOW_BUILD)/erne_l1d_part/abstract ECO_VT_MARGIN=5 ECO_VT_PATHS=2000 ECO_VT_ROUNDS=8 ECO_VT_STEPS='R:L L:SL' ECO_VT_HOLD_MARGIN=15 \
  ECO_VT_LEF=$(FLOW_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef ECO_HOLD_MARGIN=8 ECO_SETUP_MARGIN=20 ECO_PORT_CHAIN=12 ECO_PORT_DELAY_SLOW=28 ECO_PORT_DELAY_FAST=11 \
  ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R ECO_SLEW_BUFFER=BUFx12f_ASAP7_75t_R ECO_ROUTE_ITERATIONS=30 ECO_LAYER_ADJUSTMENT=0 \
  ECO_PLACE_DISPLACEMENT='100 100' ECO_REPEATER_SPACING=60 ECO_REPEATER_LOADS=4 ECO_REPEATER_BUFFER=BUFx6f_ASAP7_75t_R \
  ECO_ROUTE_FROM_GUIDES=1

# SLVT, which only the threshold voltage step brings in, for that step, the
# final report and the stream
erne_l1d_eco_flavours = ASAP7_USE_VT='RVT LVT SLVT'
