include = ["signoff/fcx.limits.toml", "signoff/fcx.common.toml", "signoff/grade-base.toml"]
name = "fcx-overrun"

# the build folder of the start layout, which make passes with -D
[vars]
layout = "build/fcx"

# The patch changes the function, so the patched netlist is compared with this checkout's synthesis of the
# changed RTL, and the RTL check reads the changed RTL through design.json.
[files]
synth = "build/fcx/synth/fcx.v"
def = "$layout/metal_eco/fcx.def"
gds = "$layout/metal_eco/fcx.gds"

# Logic and netlist are left out of keep, because the function changes. The clock tree is kept, except for
# the six spare flops that the patch hangs on three leaf nets. Only the supply layers M8 and M9 and the cuts
# below them are held, because a patch may route on any signal layer up to M7.
[frozen]
start = "$layout/final/fcx.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_24_31", "spare_24_32", "spare_25_31", "spare_25_32", "spare_3_31", "spare_3_32"]
reason = "functional metal-only fix on spare cells of the release's base layers; the spare flops that hold the new registers join the clock tree at existing leaf nets"

# Bits 16 and 17 of the ring's write data for the fc_clk registers are built from spare flops, which keep
# their spare names.
[[crossing]]
scheme = "qualified"
from = ["spare_24_31", "spare_24_32"]
reason = "write data bits 16 and 17 of the fc_clk handshake, held from the request until the acknowledge like the other bits"

# metal only: no cell of the start is added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The patch changes 66 nets: its 30 new nets, the 20 start nets that it taps or cuts, three clock leaf
# nets, and the 13 tie nets that the spares leave. No other net may be rerouted.
[[goal]]
figure = "nets_rerouted"
max = 66
