# repair on the routed database
# The hold margin is the partition's, so that flat timing, which reads a few
# picoseconds worse than the levels apart, keeps some.
erne_l1d_eco = ECO_HOLD_MARGIN=30 ECO_SLEW_LIMIT=256 ECO_ROUTE_ITERATIONS=30 ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R
