include = "signoff/fcx.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/fcx/synth/fcx.v"
def = "build/fcx/final/fcx.def"
gds = "build/fcx/final/fcx.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the kit's SRAM, by name
[[macro]]
name = "fakeram_256x128"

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
