include = "signoff/akialoa_tsu.limits.toml"
design = "design.json"

# the layout judged: the ECO stage's (make eco, part of make signoff), or the flow's own with -D final=base
[vars]
final = "eco"

[files]
synth = "build/flow/base/results/asap7/akialoa_tsu/base/1_2_yosys.v"
odb = "build/flow/$final/results/asap7/akialoa_tsu/$final/6_final.odb"
gds = "build/flow/$final/results/asap7/akialoa_tsu/$final/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[power]
mode = "func"
corner = "SS"
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_256x32 = 1.5

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_half_n", "rst_qtr_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain and, for the divider load, in clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_half_n", "rst_qtr_n"]
modes = ["shift"]
reason = "the same reset synchronizers, clocked by scan_clk through the clock muxes in shift; their first stages stay off the chains"

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after synthesis"

# the tester timing of the ports without function in a mode (specification, Timing budgets)
# functional data ports in shift, driven and sampled by the tester against the mean arrival of scan_clk
[[timing.port]]
name = "ingress_*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "div_sync"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "egress_*"
modes = ["shift"]
output_ns = [0.0, 3.0]

# scan data ports in func, against clk_core
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

[[coverage.exclude]]
module = "tsu_config"
text = ["else if (profile_data_valid)"]
reason = "the core samples every profile read on the clk_qtr strobe between readback stages b and c, so its answer is always valid when stage c takes it, and the zero default is defensive"

[[allow]]
what = "constant_output"
names = ["egress_tag[29]", "egress_tag[30]", "egress_tag[31]"]
reason = "tag bits 31:29 are zero by the interface's tag layout; SATURATED takes bit 28, BEAM bits 27:26 and RANGE needs 26 bits"
