# Drive for a load that fill pushes over its limit
# max_cap15610, a drive-1 buffer that repair left 188 um east of group
# buffer register g_group[2].lane_valid[4], drives 450 um of wire back to
# _23728_. With the GDS fill taken as grounded it loads 0.311 pF against its
# 0.300 pF limit at the slow corner. The drive-4 spare of cluster x04_y14,
# 56 um away, takes over the load, and the weak buffer keeps only its input.
net eco_group_lane_valid_2_4

# Drive the new net from the spare
connect spare_x04_y14_buf4_0/A u_core/u_group_buffer/g_group[2].lane_valid[4]
connect spare_x04_y14_buf4_0/X eco_group_lane_valid_2_4

# Move the load
connect _23728_/B1 eco_group_lane_valid_2_4
