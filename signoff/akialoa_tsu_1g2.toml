# the 1.2 GHz grade on the same database
include = "signoff/akialoa_tsu.common.toml"
name = "akialoa_tsu-1g2"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "833.3" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "833.3" }

[[goal]]
figure = "period_ns"
max = 0.8334

# The bench takes the first period it is given, so the workload runs clk_core at 833.3 ps ahead of the design's 1.0 ns.
[power]
workload = "test=workload +period_ns=0.8333"
