# repair on the routed database
# Sign-off's extraction timed a few inputs of the partition 15 to 22 ps short of
# hold where the flow's estimates had met its 10 ps margin, so the repair keeps
# 20 ps.
erne_l1d_part_eco = ECO_HOLD_MARGIN=20 ECO_ROUTE_ITERATIONS=30 ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R
