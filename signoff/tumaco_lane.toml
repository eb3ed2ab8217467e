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
