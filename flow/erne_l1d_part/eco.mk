# repair on the routed database
# Timed with sign-off's own parasitics, the route reads within 1.3 ps of
# sign-off's hold, against 19 ps with the flow's extraction. New cells' nets
# are estimated from placement until they are routed, and the router also moves
# some wires that the repair did not touch (one register path read 12 ps of hold
# in the repair and 1.5 ps routed), so the repair keeps 8 ps. Hold buffers leave
# at least 60 ps of setup, because new wires at the pin edge came out up to four
# times their estimate. The repair's nets get every free track, so that they
# are not routed around the pin edge. Paths under 5 ps of setup after the route
# get cells of a lower threshold voltage. Slews are repaired from 300 ps, 20 ps
# under the limit, because the router moved two scan enable pins of e74bdf1
# to 0.2 ps over it after the repair.
erne_l1d_part_eco = ECO_VT_MARGIN=5 ECO_HOLD_MARGIN=8 ECO_SETUP_MARGIN=60 ECO_PORT_CHAIN=6 ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R \
  ECO_SLEW_BUFFER=BUFx4_ASAP7_75t_R ECO_SLEW_DRIVER=BUFx12f_ASAP7_75t_R ECO_SLEW_LIMIT=300 ECO_ROUTE_ITERATIONS=30 ECO_LAYER_ADJUSTMENT=0
