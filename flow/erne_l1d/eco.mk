# repair on the routed database
# The hold margin is the partition's, so that flat timing, which reads a few
# picoseconds worse than the levels apart, keeps some.
erne_l1d_eco = ECO_VT_MARGIN=5 ECO_HOLD_MARGIN=8 ECO_SETUP_MARGIN=60 ECO_PORT_CHAIN=6 ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R \
  ECO_SLEW_BUFFER=BUFx4_ASAP7_75t_R ECO_ROUTE_ITERATIONS=30 ECO_LAYER_ADJUSTMENT=0
