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

# Bumps land on the M9 straps in an array of 43.2 x 36 um for each rail, the two rails 21.6 um apart. Each
# bump is a 16 um pad, so it feeds its strap at five points along the 16 um that it covers; a single point a
# bump would put the pad's whole current into one spot of the thin M9.
[power]
sources.VDD = [
    ["M9", 9.36, 12.0], ["M9", 9.36, 16.0], ["M9", 9.36, 20.0], ["M9", 9.36, 24.0], ["M9", 9.36, 28.0],
    ["M9", 9.36, 48.0], ["M9", 9.36, 52.0], ["M9", 9.36, 56.0], ["M9", 9.36, 60.0], ["M9", 9.36, 64.0],
    ["M9", 9.36, 84.0], ["M9", 9.36, 88.0], ["M9", 9.36, 92.0], ["M9", 9.36, 96.0], ["M9", 9.36, 100.0],
    ["M9", 9.36, 120.0], ["M9", 9.36, 124.0], ["M9", 9.36, 128.0], ["M9", 9.36, 132.0], ["M9", 9.36, 136.0],
    ["M9", 52.56, 12.0], ["M9", 52.56, 16.0], ["M9", 52.56, 20.0], ["M9", 52.56, 24.0], ["M9", 52.56, 28.0],
    ["M9", 52.56, 48.0], ["M9", 52.56, 52.0], ["M9", 52.56, 56.0], ["M9", 52.56, 60.0], ["M9", 52.56, 64.0],
    ["M9", 52.56, 84.0], ["M9", 52.56, 88.0], ["M9", 52.56, 92.0], ["M9", 52.56, 96.0], ["M9", 52.56, 100.0],
    ["M9", 52.56, 120.0], ["M9", 52.56, 124.0], ["M9", 52.56, 128.0], ["M9", 52.56, 132.0], ["M9", 52.56, 136.0],
    ["M9", 95.76, 12.0], ["M9", 95.76, 16.0], ["M9", 95.76, 20.0], ["M9", 95.76, 24.0], ["M9", 95.76, 28.0],
    ["M9", 95.76, 48.0], ["M9", 95.76, 52.0], ["M9", 95.76, 56.0], ["M9", 95.76, 60.0], ["M9", 95.76, 64.0],
    ["M9", 95.76, 84.0], ["M9", 95.76, 88.0], ["M9", 95.76, 92.0], ["M9", 95.76, 96.0], ["M9", 95.76, 100.0],
    ["M9", 95.76, 120.0], ["M9", 95.76, 124.0], ["M9", 95.76, 128.0], ["M9", 95.76, 132.0], ["M9", 95.76, 136.0],
    ["M9", 138.96, 12.0], ["M9", 138.96, 16.0], ["M9", 138.96, 20.0], ["M9", 138.96, 24.0], ["M9", 138.96, 28.0],
    ["M9", 138.96, 48.0], ["M9", 138.96, 52.0], ["M9", 138.96, 56.0], ["M9", 138.96, 60.0], ["M9", 138.96, 64.0],
    ["M9", 138.96, 84.0], ["M9", 138.96, 88.0], ["M9", 138.96, 92.0], ["M9", 138.96, 96.0], ["M9", 138.96, 100.0],
    ["M9", 138.96, 120.0], ["M9", 138.96, 124.0], ["M9", 138.96, 128.0], ["M9", 138.96, 132.0], ["M9", 138.96, 136.0],
    ["M9", 182.16, 12.0], ["M9", 182.16, 16.0], ["M9", 182.16, 20.0], ["M9", 182.16, 24.0], ["M9", 182.16, 28.0],
    ["M9", 182.16, 48.0], ["M9", 182.16, 52.0], ["M9", 182.16, 56.0], ["M9", 182.16, 60.0], ["M9", 182.16, 64.0],
    ["M9", 182.16, 84.0], ["M9", 182.16, 88.0], ["M9", 182.16, 92.0], ["M9", 182.16, 96.0], ["M9", 182.16, 100.0],
    ["M9", 182.16, 120.0], ["M9", 182.16, 124.0], ["M9", 182.16, 128.0], ["M9", 182.16, 132.0], ["M9", 182.16, 136.0],
    ["M9", 225.36, 12.0], ["M9", 225.36, 16.0], ["M9", 225.36, 20.0], ["M9", 225.36, 24.0], ["M9", 225.36, 28.0],
    ["M9", 225.36, 48.0], ["M9", 225.36, 52.0], ["M9", 225.36, 56.0], ["M9", 225.36, 60.0], ["M9", 225.36, 64.0],
    ["M9", 225.36, 84.0], ["M9", 225.36, 88.0], ["M9", 225.36, 92.0], ["M9", 225.36, 96.0], ["M9", 225.36, 100.0],
    ["M9", 225.36, 120.0], ["M9", 225.36, 124.0], ["M9", 225.36, 128.0], ["M9", 225.36, 132.0], ["M9", 225.36, 136.0],
    ["M9", 268.56, 12.0], ["M9", 268.56, 16.0], ["M9", 268.56, 20.0], ["M9", 268.56, 24.0], ["M9", 268.56, 28.0],
    ["M9", 268.56, 48.0], ["M9", 268.56, 52.0], ["M9", 268.56, 56.0], ["M9", 268.56, 60.0], ["M9", 268.56, 64.0],
    ["M9", 268.56, 84.0], ["M9", 268.56, 88.0], ["M9", 268.56, 92.0], ["M9", 268.56, 96.0], ["M9", 268.56, 100.0],
    ["M9", 268.56, 120.0], ["M9", 268.56, 124.0], ["M9", 268.56, 128.0], ["M9", 268.56, 132.0], ["M9", 268.56, 136.0],
]
sources.VSS = [
    ["M9", 27.76, 12.0], ["M9", 27.76, 16.0], ["M9", 27.76, 20.0], ["M9", 27.76, 24.0], ["M9", 27.76, 28.0],
    ["M9", 27.76, 48.0], ["M9", 27.76, 52.0], ["M9", 27.76, 56.0], ["M9", 27.76, 60.0], ["M9", 27.76, 64.0],
    ["M9", 27.76, 84.0], ["M9", 27.76, 88.0], ["M9", 27.76, 92.0], ["M9", 27.76, 96.0], ["M9", 27.76, 100.0],
    ["M9", 27.76, 120.0], ["M9", 27.76, 124.0], ["M9", 27.76, 128.0], ["M9", 27.76, 132.0], ["M9", 27.76, 136.0],
    ["M9", 70.96, 12.0], ["M9", 70.96, 16.0], ["M9", 70.96, 20.0], ["M9", 70.96, 24.0], ["M9", 70.96, 28.0],
    ["M9", 70.96, 48.0], ["M9", 70.96, 52.0], ["M9", 70.96, 56.0], ["M9", 70.96, 60.0], ["M9", 70.96, 64.0],
    ["M9", 70.96, 84.0], ["M9", 70.96, 88.0], ["M9", 70.96, 92.0], ["M9", 70.96, 96.0], ["M9", 70.96, 100.0],
    ["M9", 70.96, 120.0], ["M9", 70.96, 124.0], ["M9", 70.96, 128.0], ["M9", 70.96, 132.0], ["M9", 70.96, 136.0],
    ["M9", 114.16, 12.0], ["M9", 114.16, 16.0], ["M9", 114.16, 20.0], ["M9", 114.16, 24.0], ["M9", 114.16, 28.0],
    ["M9", 114.16, 48.0], ["M9", 114.16, 52.0], ["M9", 114.16, 56.0], ["M9", 114.16, 60.0], ["M9", 114.16, 64.0],
    ["M9", 114.16, 84.0], ["M9", 114.16, 88.0], ["M9", 114.16, 92.0], ["M9", 114.16, 96.0], ["M9", 114.16, 100.0],
    ["M9", 114.16, 120.0], ["M9", 114.16, 124.0], ["M9", 114.16, 128.0], ["M9", 114.16, 132.0], ["M9", 114.16, 136.0],
    ["M9", 157.36, 12.0], ["M9", 157.36, 16.0], ["M9", 157.36, 20.0], ["M9", 157.36, 24.0], ["M9", 157.36, 28.0],
    ["M9", 157.36, 48.0], ["M9", 157.36, 52.0], ["M9", 157.36, 56.0], ["M9", 157.36, 60.0], ["M9", 157.36, 64.0],
    ["M9", 157.36, 84.0], ["M9", 157.36, 88.0], ["M9", 157.36, 92.0], ["M9", 157.36, 96.0], ["M9", 157.36, 100.0],
    ["M9", 157.36, 120.0], ["M9", 157.36, 124.0], ["M9", 157.36, 128.0], ["M9", 157.36, 132.0], ["M9", 157.36, 136.0],
    ["M9", 200.56, 12.0], ["M9", 200.56, 16.0], ["M9", 200.56, 20.0], ["M9", 200.56, 24.0], ["M9", 200.56, 28.0],
    ["M9", 200.56, 48.0], ["M9", 200.56, 52.0], ["M9", 200.56, 56.0], ["M9", 200.56, 60.0], ["M9", 200.56, 64.0],
    ["M9", 200.56, 84.0], ["M9", 200.56, 88.0], ["M9", 200.56, 92.0], ["M9", 200.56, 96.0], ["M9", 200.56, 100.0],
    ["M9", 200.56, 120.0], ["M9", 200.56, 124.0], ["M9", 200.56, 128.0], ["M9", 200.56, 132.0], ["M9", 200.56, 136.0],
    ["M9", 243.76, 12.0], ["M9", 243.76, 16.0], ["M9", 243.76, 20.0], ["M9", 243.76, 24.0], ["M9", 243.76, 28.0],
    ["M9", 243.76, 48.0], ["M9", 243.76, 52.0], ["M9", 243.76, 56.0], ["M9", 243.76, 60.0], ["M9", 243.76, 64.0],
    ["M9", 243.76, 84.0], ["M9", 243.76, 88.0], ["M9", 243.76, 92.0], ["M9", 243.76, 96.0], ["M9", 243.76, 100.0],
    ["M9", 243.76, 120.0], ["M9", 243.76, 124.0], ["M9", 243.76, 128.0], ["M9", 243.76, 132.0], ["M9", 243.76, 136.0],
]
