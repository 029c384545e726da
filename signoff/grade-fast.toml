# The fast speed grade: fc_clk at 855.615 ps, eleven times the FC reference
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { FCX_GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { FCX_GRADE = "fast" }

# The bench takes its fc_clk period from the first period_ns plusarg, so the workload runs at the fast
# grade's clock. Its stimulus counts in cycles, so each cycle's activity is the base grade run's.
[power]
workload = "test=workload +period_ns=0.855615"
