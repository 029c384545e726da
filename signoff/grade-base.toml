# The base speed grade: fc_clk at 941.176 ps, ten times the FC reference
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { FCX_GRADE = "base" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { FCX_GRADE = "base" }
