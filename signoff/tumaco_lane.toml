include = "signoff/tumaco_lane.limits.toml"
design = "designs/tumaco_lane.json"

[files]
synth = "build/lane/synth/tumaco_lane.v"
def = "build/lane/final/final.def"
gds = "build/lane/final/final.gds"

# memories of the top's bench, which tests the lane where it stands
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[mutants.keep]]
module = "clock_divider"
reason = "the divided edge must fall in the same time step as its ck_adc edge, as the balanced tree makes it in silicon; the register is written for that, and a mutant inside would test the simulator's event order rather than the design"

[[mode]]
name = "func"
sdc = ["constraints/tumaco_lane_func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/tumaco_lane_shift.sdc"]

[[timing.port]]
name = "lane_index*"
modes = ["func"]
input_ns = [0.0, 0.094118]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 2.258824]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 2.258824]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "dly_*"
modes = ["func"]
input_ns = [0.0, 1.129412]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "est_*"
modes = ["func"]
output_ns = [0.0, 1.129412]
load_ff = 2.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.564706]
output_ns = [0.0, 0.564706]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops after the floor plan and stitches the chains after global placement"

# spare cells, placed for a later metal-only change
[[inserted]]
hold = { "spare_*_register_0/SE" = 0 }
ports = []
stage = "layout"
reason = "the layout flow places spare cell groups after the scan stitch; every spare input is on its group's tie cell, so the spare registers' scan enables are already low, and every spare output is open, so the spares add no function"

[[timing.offset]]
name = ["u_ck_d2.level*"]
reason = "the ck_d2 divider register takes div_phase from its port but is clocked early on purpose: its clock-to-output starts the divided clock, and the early edge keeps the ck_d2 registers within 100 ps of the ck_adc registers they exchange data with"
