# Drive for the worst setup path of the base
# The base's worst path at the slow corner starts at group buffer register
# g_group[3].lane[3][18] and ends at merge register pair_lane[1][6]. Its
# weakest driver is max_cap15655, a drive-1 buffer that repair left 147 um
# east of the register, driving 213 fF of wire to _29799_ with a 1.34 ns
# slew. The drive-4 spare of cluster x03_y14, between the register and that
# buffer, takes over the load. The weak buffer stays on the register's
# output net, with its own output net left without loads.
net eco_group_lane_3_18

# Drive the new net from the spare
connect spare_x03_y14_buf4_0/A u_core/u_group_buffer/g_group[3].lane[3][18]
connect spare_x03_y14_buf4_0/X eco_group_lane_3_18

# Move the load
connect _29799_/A2 eco_group_lane_3_18
