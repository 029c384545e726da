# Credit overrun status in SLOTS_FREE
#
# The patch builds CREDIT_OVERRUN_0 and CREDIT_OVERRUN_1 (SLOTS_FREE bits 16 and 17) and the bit 31 that
# reads 1, from spares of clusters 24, 25 and 3, on the base layers of release 1.1. The start's netlist
# lacks two registers of the new RTL besides the status bits: bits 16 and 17 of the write data on both
# sides of the fc_clk register handshake (u_ring_node.u_fc_link.req_wdata and acc_wdata). Synthesis of
# release 1.1 kept only bits 1:0 there, because PORT_ENABLE was the only writable register of the domain.
#
# Every spare flop is an SDFHx1, which has QN only. Each enabled register of the start is built as an AO32
# whose A inputs take the load select and the new value, with the value on two inputs, and whose B inputs
# take the hold select and the register's own value. The patch builds the new registers in the same form
# and taps the start's own select nets, so that they load in exactly the cycles that bits 1:0 load.
#
# SE and SI of every spare flop stay on their tie nets, so the six flops are left out of the scan chains.
#
# The last part mends three hold misses of the shift mode into synchronizer first stages with spare
# buffers. The shift constraints of this release time capture hold on those D pins again.

# ring_clk side: req_wdata[16] and req_wdata[17] in cluster 24
# They load from the ring node's request data (u_ring_node.request_data, positive at _20823_ and _20825_)
# when the fc_clk handshake starts (_17551_), and hold otherwise (_17560_), as req_wdata[0] does through
# _44276_. Their clock is clknet_leaf_3__14625_, the ring_clk leaf of req_wdata[0], which has no gate.
spare spare_24_31 SDFHx1_ASAP7_75t_R
spare spare_24_32 SDFHx1_ASAP7_75t_R
spare spare_24_0 INVx1_ASAP7_75t_R
spare spare_24_1 INVx1_ASAP7_75t_R
spare spare_24_16 AO32x1_ASAP7_75t_R
spare spare_24_17 AO32x1_ASAP7_75t_R

net eco_req_wdata16_next
net eco_req_wdata16_n
net eco_req_wdata16
net eco_req_wdata17_next
net eco_req_wdata17_n
net eco_req_wdata17

connect spare_24_31/CLK clknet_leaf_3__14625_
connect spare_24_31/D eco_req_wdata16_next
connect spare_24_31/QN eco_req_wdata16_n
connect spare_24_0/A eco_req_wdata16_n
connect spare_24_0/Y eco_req_wdata16
connect spare_24_16/A1 _17560_
connect spare_24_16/A2 eco_req_wdata16
connect spare_24_16/A3 eco_req_wdata16
connect spare_24_16/B1 _20823_
connect spare_24_16/B2 _17551_
connect spare_24_16/Y eco_req_wdata16_next

connect spare_24_32/CLK clknet_leaf_3__14625_
connect spare_24_32/D eco_req_wdata17_next
connect spare_24_32/QN eco_req_wdata17_n
connect spare_24_1/A eco_req_wdata17_n
connect spare_24_1/Y eco_req_wdata17
connect spare_24_17/A1 _17560_
connect spare_24_17/A2 eco_req_wdata17
connect spare_24_17/A3 eco_req_wdata17
connect spare_24_17/B1 _20825_
connect spare_24_17/B2 _17551_
connect spare_24_17/Y eco_req_wdata17_next

# scan pins stay tied low
connect spare_24_31/SE tie_spare_low_24_4
connect spare_24_31/SI tie_spare_low_24_4
connect spare_24_32/SE tie_spare_low_24_4
connect spare_24_32/SI tie_spare_low_24_4

# fc_clk side: acc_wdata[16] and acc_wdata[17] in cluster 25
# They load from req_wdata when the answering half sees the request (_16764_) and hold otherwise (_16765_),
# as acc_wdata[0] does through _43700_. Their clock is clknet_leaf_58__14626_, the fc_clk leaf of
# acc_wdata[0], which has no gate. The crossing from req_wdata is held data, like bits 1:0.
spare spare_25_31 SDFHx1_ASAP7_75t_R
spare spare_25_32 SDFHx1_ASAP7_75t_R
spare spare_25_2 INVx1_ASAP7_75t_R
spare spare_25_3 INVx1_ASAP7_75t_R
spare spare_25_16 AO32x1_ASAP7_75t_R
spare spare_25_17 AO32x1_ASAP7_75t_R

net eco_acc_wdata16_next
net eco_acc_wdata16_n
net eco_acc_wdata16
net eco_acc_wdata17_next
net eco_acc_wdata17_n
net eco_acc_wdata17

connect spare_25_31/CLK clknet_leaf_58__14626_
connect spare_25_31/D eco_acc_wdata16_next
connect spare_25_31/QN eco_acc_wdata16_n
connect spare_25_2/A eco_acc_wdata16_n
connect spare_25_2/Y eco_acc_wdata16
connect spare_25_16/A1 _16764_
connect spare_25_16/A2 eco_req_wdata16
connect spare_25_16/A3 eco_req_wdata16
connect spare_25_16/B1 eco_acc_wdata16
connect spare_25_16/B2 _16765_
connect spare_25_16/Y eco_acc_wdata16_next

connect spare_25_32/CLK clknet_leaf_58__14626_
connect spare_25_32/D eco_acc_wdata17_next
connect spare_25_32/QN eco_acc_wdata17_n
connect spare_25_3/A eco_acc_wdata17_n
connect spare_25_3/Y eco_acc_wdata17
connect spare_25_17/A1 _16764_
connect spare_25_17/A2 eco_req_wdata17
connect spare_25_17/A3 eco_req_wdata17
connect spare_25_17/B1 eco_acc_wdata17
connect spare_25_17/B2 _16765_
connect spare_25_17/Y eco_acc_wdata17_next

# scan pins stay tied low
connect spare_25_31/SE tie_spare_low_25_4
connect spare_25_31/SI tie_spare_low_25_4
connect spare_25_32/SE tie_spare_low_25_4
connect spare_25_32/SI tie_spare_low_25_4

# access decode for 0x0030 in cluster 3
# _17565_ is high unless the handshake is in its access cycle, _17593_ is high unless acc_addr is 0x30 (the
# select of the SLOTS_FREE fields in the read multiplexer), and _12857_ is QN of acc_write.
spare spare_3_14 OR2x2_ASAP7_75t_R
spare spare_3_15 OR2x2_ASAP7_75t_R

net eco_access30_n
net eco_write30_n

connect spare_3_14/A _17565_
connect spare_3_14/B _17593_
connect spare_3_14/Y eco_access30_n
connect spare_3_15/A eco_access30_n
connect spare_3_15/B _12857_
connect spare_3_15/Y eco_write30_n

# clear terms
# A clear is a WRITE of 0x30 with the port's data bit at 1: NOR of the inverted decode and QN of acc_wdata.
spare spare_3_9 NOR2x1_ASAP7_75t_R
spare spare_3_10 NOR2x1_ASAP7_75t_R

net eco_clear0
net eco_clear1

connect spare_3_9/A eco_write30_n
connect spare_3_9/B eco_acc_wdata16_n
connect spare_3_9/Y eco_clear0
connect spare_3_10/A eco_write30_n
connect spare_3_10/B eco_acc_wdata17_n
connect spare_3_10/Y eco_clear1

# status registers
# next = (valid start & no free slot & not in reset) | (bit & ~clear & not in reset), so a set in the cycle
# of a clear wins. The set term taps the start's own credit overrun term of count_not_kept, whose AO32
# (_61555_ for port 0, _61550_ for port 1) has it on its A inputs: net2471 and net2472 are the ports' valid
# start words, _37519_ and _37513_ no free slot, and net4701 the inverted fc_clk reset. Both ports take the
# reset from net4701, because a new load on net4722, the buffer beside it, made the router move a neighbour
# net of that buffer's loads (_17944_). The kept value is a NOR of QN and the clear, on a NOR2 for port 0 and on an OAI22 with both inputs doubled for
# port 1, because the cluster has three NOR2. The clock is clknet_leaf_56__14626_, the fc_clk leaf of
# PORT_ENABLE and ack_rdata[16], which has no gate, like the RTL's register.
spare spare_3_31 SDFHx1_ASAP7_75t_R
spare spare_3_32 SDFHx1_ASAP7_75t_R
spare spare_3_11 NOR2x1_ASAP7_75t_R
spare spare_3_24 OAI22x1_ASAP7_75t_R
spare spare_3_16 AO32x1_ASAP7_75t_R
spare spare_3_17 AO32x1_ASAP7_75t_R

net eco_overrun0_next
net eco_overrun0_n
net eco_overrun0_kept
net eco_overrun1_next
net eco_overrun1_n
net eco_overrun1_kept

connect spare_3_11/A eco_overrun0_n
connect spare_3_11/B eco_clear0
connect spare_3_11/Y eco_overrun0_kept
connect spare_3_16/A1 net2471
connect spare_3_16/A2 _37519_
connect spare_3_16/A3 net4701
connect spare_3_16/B1 eco_overrun0_kept
connect spare_3_16/B2 net4701
connect spare_3_16/Y eco_overrun0_next
connect spare_3_31/CLK clknet_leaf_56__14626_
connect spare_3_31/D eco_overrun0_next
connect spare_3_31/QN eco_overrun0_n

connect spare_3_24/A1 eco_overrun1_n
connect spare_3_24/B1 eco_overrun1_n
connect spare_3_24/A2 eco_clear1
connect spare_3_24/B2 eco_clear1
connect spare_3_24/Y eco_overrun1_kept
connect spare_3_17/A1 net2472
connect spare_3_17/A2 _37513_
connect spare_3_17/A3 net4701
connect spare_3_17/B1 eco_overrun1_kept
connect spare_3_17/B2 net4701
connect spare_3_17/Y eco_overrun1_next
connect spare_3_32/CLK clknet_leaf_56__14626_
connect spare_3_32/D eco_overrun1_next
connect spare_3_32/QN eco_overrun1_n

# scan pins stay tied low
connect spare_3_31/SE tie_spare_low_3_4
connect spare_3_31/SI tie_spare_low_3_4
connect spare_3_32/SE tie_spare_low_3_4
connect spare_3_32/SI tie_spare_low_3_4

# read data bits 16 and 17
# ack_rdata[16] takes OAI21 _41859_ = ~((QN | access) & B), where B (_17680_) is low when a read in the
# access cycle returns a 1. The new B is also low when the access is to 0x30 and the status bit is set:
# B' = (access30_n | overrun_n) & B, on an OA332 whose unused OR inputs stay tied low.
spare spare_3_19 OA332x1_ASAP7_75t_R
spare spare_3_20 OA332x1_ASAP7_75t_R

net eco_rdata16_n
net eco_rdata17_n

connect spare_3_19/A1 eco_access30_n
connect spare_3_19/A2 eco_overrun0_n
connect spare_3_19/B1 _17680_
connect spare_3_19/C1 _17680_
connect spare_3_19/Y eco_rdata16_n
cut _41859_/B
connect _41859_/B eco_rdata16_n

connect spare_3_20/A1 eco_access30_n
connect spare_3_20/A2 eco_overrun1_n
connect spare_3_20/B1 _17685_
connect spare_3_20/C1 _17685_
connect spare_3_20/Y eco_rdata17_n
cut _41864_/B
connect _41864_/B eco_rdata17_n

# unused OR inputs stay tied low
connect spare_3_19/A3 tie_spare_low_3_2
connect spare_3_19/B2 tie_spare_low_3_2
connect spare_3_19/B3 tie_spare_low_3_2
connect spare_3_19/C2 tie_spare_low_3_2
connect spare_3_20/A3 tie_spare_low_3_2
connect spare_3_20/B2 tie_spare_low_3_2
connect spare_3_20/B3 tie_spare_low_3_2
connect spare_3_20/C2 tie_spare_low_3_2

# read data bit 31
# ack_rdata[31] takes AO32 _41934_, whose A1 (_17755_) is the read value in the access cycle. The new A1 is
# that value or the select of 0x30, on an inverter and an AO21 that has its AND inputs doubled.
spare spare_3_0 INVx1_ASAP7_75t_R
spare spare_3_22 AO21x1_ASAP7_75t_R

net eco_select30
net eco_rdata31

connect spare_3_0/A _17593_
connect spare_3_0/Y eco_select30
connect spare_3_22/A1 eco_select30
connect spare_3_22/A2 eco_select30
connect spare_3_22/B _17755_
connect spare_3_22/Y eco_rdata31
cut _41934_/A1
connect _41934_/A1 eco_rdata31

# capture hold into synchronizer first stages
# Each buffer delays only the first stage's D pin. The acknowledge of the fc_clk2 link missed by 2.4 ps at
# FF and its reset status by 14.7 ps at SS, 10.3 at TT and 8.1 at FF, and the acknowledge of the fc_clk link
# by 1.7 ps at SS, on release 1.1's layout with the sign-off parasitics. The reset status gets two buffers.
spare spare_24_28 BUFx2_ASAP7_75t_R
spare spare_25_28 BUFx2_ASAP7_75t_R
spare spare_25_29 BUFx2_ASAP7_75t_R
spare spare_25_30 BUFx2_ASAP7_75t_R

net eco_hold_fc2_ack
net eco_hold_fc2_ack_rst_first
net eco_hold_fc2_ack_rst
net eco_hold_fc_ack

connect spare_24_28/A _38497_
connect spare_24_28/Y eco_hold_fc2_ack
cut u_ring_node.u_fc2_link.u_sync_ack.sync_meta$_DFF_P_/D
connect u_ring_node.u_fc2_link.u_sync_ack.sync_meta$_DFF_P_/D eco_hold_fc2_ack

connect spare_25_28/A net1947
connect spare_25_28/Y eco_hold_fc2_ack_rst_first
connect spare_25_29/A eco_hold_fc2_ack_rst_first
connect spare_25_29/Y eco_hold_fc2_ack_rst
cut u_ring_node.u_fc2_link.u_sync_ack_rst.sync_meta$_DFF_P_/D
connect u_ring_node.u_fc2_link.u_sync_ack_rst.sync_meta$_DFF_P_/D eco_hold_fc2_ack_rst

connect spare_25_30/A _38496_
connect spare_25_30/Y eco_hold_fc_ack
cut u_ring_node.u_fc_link.u_sync_ack.sync_meta$_DFF_P_/D
connect u_ring_node.u_fc_link.u_sync_ack.sync_meta$_DFF_P_/D eco_hold_fc_ack
