# Settings of the metal-only ECO shared by its sign-off at both speed grades, which ship from one mask set

# the build folder of the start layout, which make passes with -D
[vars]
layout = "build/fcx"

# The patch changes no function, so the patched netlist is compared with the start's own synthesis.
[files]
synth = "$layout/synth/fcx.v"
def = "$layout/metal_eco/fcx.def"
gds = "$layout/metal_eco/fcx.gds"

# The netlist is left out of keep, because the patch moves pins between nets. A patch may route on any
# signal layer up to M7, so only the supply layers M8 and M9 and the cuts below them are held as they are.
[frozen]
start = "$layout/final/fcx.def"
keep = ["ports", "logic", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "metal-only fix on spare cells that the base layers of the release hold"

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

# The neutral patch changes four nets: the old net, the two between and after the inverters, and the tie net
# that the spares leave. No other net may be rerouted.
[[goal]]
figure = "nets_rerouted"
max = 4
