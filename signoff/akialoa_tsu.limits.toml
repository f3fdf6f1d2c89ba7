kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 for power

[timing]
max_delay_ns = 1.0             # reset pins to their synchronizers

# functional clocks, timed together
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "clk_qtr"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

# scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.200]

# ingress and egress against clk_qtr at the pin
[[timing.port]]
name = "ingress_*"
modes = ["func"]
input_ns = [0.0, 1.6]
against = "pin"

[[timing.port]]
name = "egress_*"
modes = ["func"]
output_ns = [0.0, 2.0]
against = "pin"

[[timing.port]]
name = "div_sync"
modes = ["func"]
input_ns = [0.0, 0.5]
against = "pin"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_pass_cycles"
max = 512

[[goal]]
figure = "bench_max_latency_qtr_cycles"
max = 6

[[goal]]
figure = "latency_spread_qtr_cycles"
value = "bench_max_latency_qtr_cycles - bench_min_latency_qtr_cycles"
max = 0

# outline at RTL freeze: 228.26 x 114.13 um, the 2:1 die at 52% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 26052
