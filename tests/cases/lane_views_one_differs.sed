/  bpa_lane_ss_100C_1v60.lib$/s/^./0/
