# repair on the routed database
# Sign-off's extraction timed a few inputs of the partition 15 to 22 ps short of
# hold where the flow's estimates had met its 10 ps margin. The repair is routed
# again in full afterwards, which moves hold by up to 35 ps and slews by up to a
# fifth. A 30 ps margin put four hold cells (360 ps) on a command input that then
# missed setup by 87 ps, so the repair keeps 20 ps, and takes slews from 256 ps,
# 80% of the limit.
erne_l1d_part_eco = ECO_HOLD_MARGIN=20 ECO_SLEW_LIMIT=256 ECO_ROUTE_ITERATIONS=30 ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R
