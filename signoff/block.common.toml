# Settings that fcx and its derivative fcxw share in every sign-off configuration
patience = 3

# fc_clk2 rises on every other fc_clk edge from one PLL, and the two are timed against each other.
related_clocks = [["fc_clk", "fc_clk2"]]

# port drivers and loads, as the constraints set them in both modes
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# Every register runs on scan_clk while shifting, so every port has the scan budget then.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# In functional mode the scan ports carry nothing; a fifth of the fc_clk period keeps the chain ends timed.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.188]
output_ns = [0.0, 0.188]

# Scan flops, scan chains and their ports are made in layout; the RTL has the ports with scan_out tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Each change of clock domain within a chain has a lockup latch, which is open while its clock is low.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between the clock domains of a scan chain"

# The event word has two fields that the interface fixes at 0.
[[allow]]
what = "constant_output"
names = ["evt_data[24]", "evt_data[25]", "evt_data[26]", "evt_data[27]", "evt_data[28]", "evt_data[29]", "evt_data[30]", "evt_data[31]", "evt_data[48]", "evt_data[49]", "evt_data[50]", "evt_data[51]", "evt_data[52]", "evt_data[53]", "evt_data[54]"]
reason = "bits 31:24 and 54:48 of every event are 0 by the interface"

# ring handshakes
# Each access to the register banks is a four-phase handshake of levels, and each side sees the other's
# level and the other domain's reset status through a two-flop fcx_sync.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_fc_link.req_level", "u_ring_node.u_fc_link.ack_level", "u_ring_node.u_fc2_link.req_level", "u_ring_node.u_fc2_link.ack_level", "fc_rst_q", "fc2_rst_q", "ring_rst_q"]
reason = "request and acknowledge levels and the synchronized resets pass two-flop synchronizers"

# The address, write data and write flag stay still from the request until the acknowledge, and the far
# side loads them when its synchronized request level changes. The read data and the unmapped flag come
# back the same way behind the acknowledge.
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_fc_link.req_addr", "u_ring_node.u_fc_link.req_wdata", "u_ring_node.u_fc_link.req_write", "u_ring_node.u_fc2_link.req_addr", "u_ring_node.u_fc2_link.req_wdata", "u_ring_node.u_fc2_link.req_write", "u_ring_node.u_fc_link.ack_rdata", "u_ring_node.u_fc_link.ack_unmapped", "u_ring_node.u_fc2_link.ack_rdata", "u_ring_node.u_fc2_link.ack_unmapped"]
reason = "handshake data held while the synchronized request or acknowledge is pending"

# resets
[[crossing]]
scheme = "reset"
from = ["fc_rst_n", "fc2_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted at once and released through fcx_reset_sync in its own domain"
