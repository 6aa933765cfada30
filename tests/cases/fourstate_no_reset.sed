/ret_lane_valid <= '0;/d
