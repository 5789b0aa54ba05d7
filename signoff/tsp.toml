include = "signoff/tsp.limits.toml"
design = "$design"
# Each tool's time-out is multiplied by this. Run 25's clock item (one single-threaded OpenSTA session a mode and
# corner, reporting every port) was stopped by its 60-minute time-out at SS with 1,197 of 3,691 ports done.
patience = 8

[vars]
design = "design.json"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[files]
synth = "build/flow/synth.v"
odb = "$odb"
gds = "$gds"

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

# while shifting, the tester drives every input 1 ns to 3 ns after scan_clk's mean arrival at the registers
# (not its edge at the pin) and strobes every output in the last 3 ns of the cycle; the 1 ns floor keeps input
# changes behind the clock tree
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 3.0]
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

[[allow]]
what = "unread_input"
names = ["apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]"]
reason = "no APB register field uses write data bits 9 to 30; bit 31 clears the first-error record"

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
