# Neutral inverter pair on release 1.4
#
# Two spare inverters of cluster 25 (gap 2, between the second and third SRAM pairs) are put in series in
# front of input B1 of _39522_, an OA332 on the way to u_ring_node.u_fc2_link.ack_rdata[2], the read data that
# the ring's fc_clk2 link returns. The pair inverts twice, so the function is unchanged, and the patch takes a
# metal-only fix through the whole stage and its sign-off at both speed grades on the layout of release 1.4.
#
# The input was chosen with make metal-eco-spares ECO_CLUSTER=25 ECO_RADIUS=20 on the layout of release 1.4,
# timed at the fast grade. It is the first input within 20 um of the cluster whose smaller slack is largest:
# net net2656 is timed on fc_clk2, with 935.8 ps of setup slack at SS and 193.4 ps of hold slack at FF at this
# input, against the 20 to 30 ps that the pair adds. Its driver rebuffer2656 stands 17.1 um and the input
# 19.9 um from the cluster.

# spares taken
spare spare_25_0 INVx1_ASAP7_75t_R
spare spare_25_1 INVx1_ASAP7_75t_R

# nets between the inverters and on to the input
net eco_pair_inverted
net eco_pair_restored

# first inverter, on the old net
connect spare_25_0/A net2656
connect spare_25_0/Y eco_pair_inverted

# second inverter
connect spare_25_1/A eco_pair_inverted
connect spare_25_1/Y eco_pair_restored

# move the input behind the pair
cut _39522_/B1
connect _39522_/B1 eco_pair_restored
