# Neutral inverter pair on release 1.3
#
# Two spare inverters of cluster 25 (gap 2, between the second and third SRAM pairs) are put in series in
# front of input A1 of _41681_, an AO32 on the way to u_ring_node.u_fc2_link.acc_wdata[22], the write data
# that the ring's fc_clk2 link takes from the ring. The pair inverts twice, so the function is unchanged, and
# the patch takes a metal-only fix through the whole stage and its sign-off on the layout of release 1.3.
#
# The input was chosen with make metal-eco-spares ECO_CLUSTER=25 ECO_RADIUS=20 on the layout of release 1.3.
# It is the first input within 20 um of the cluster whose smaller slack is largest: net _19398_ is timed on
# fc_clk2, with 1,193.6 ps of setup slack at SS and 193.1 ps of hold slack at FF at this input, against the
# 20 to 30 ps that the pair adds. Its driver _41623_ stands 4 um and the input 7.5 um from the cluster.

# spares taken
spare spare_25_0 INVx1_ASAP7_75t_R
spare spare_25_1 INVx1_ASAP7_75t_R

# nets between the inverters and on to the input
net eco_pair_inverted
net eco_pair_restored

# first inverter, on the old net
connect spare_25_0/A _19398_
connect spare_25_0/Y eco_pair_inverted

# second inverter
connect spare_25_1/A eco_pair_inverted
connect spare_25_1/Y eco_pair_restored

# move the input behind the pair
cut _41681_/A1
connect _41681_/A1 eco_pair_restored
