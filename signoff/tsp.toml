include = "signoff/tsp.limits.toml"
design = "$design"

[vars]
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsp_shift.sdc"]

[[timing.port]]
name = "div_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the clock gates' test enable are joined after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
reason = "asynchronous reset of the block, released through a synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["rst_slice_n"]
reason = "reset of the slice domain, sampled by a two-flop synchronizer on slice_clk"

[[crossing]]
scheme = "synchroniser"
from = ["rst_cfg_n"]
reason = "reset of the APB registers, sampled by a two-flop synchronizer on cfg_clk"

[power]
mode = "func"
