include = "signoff/tumaco_lin.limits.toml"
design = "designs/tumaco_lin.json"

[files]
synth = "build/top/synth/tumaco_lin.v"
def = "build/top/final/final.def"
gds = "build/top/final/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "tumaco_lane"
lef = "build/lane/abstract/tumaco_lane.lef"
gds = "build/lane/final/final.gds"
lib = { slow = "build/lane/abstract/tumaco_lane_slow.lib", typical = "build/lane/abstract/tumaco_lane_typical.lib", fast = "build/lane/abstract/tumaco_lane_fast.lib" }

[[mutants.keep]]
module = "clock_divider"
reason = "the divided edge must fall in the same time step as its ck_adc edge, as the balanced tree makes it in silicon; the register is written for that, and a mutant inside would test the simulator's event order rather than the design"

[[mode]]
name = "func"
sdc = ["constraints/tumaco_lin_func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/tumaco_lin_shift.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.094118]
output_ns = [0.0, 0.094118]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops after the floor plan and stitches the chains after global placement"
