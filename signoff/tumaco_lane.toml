include = "signoff/tumaco_lane.limits.toml"
design = "designs/tumaco_lane.json"

[files]
synth = "build/lane/synth/tumaco_lane.v"
def = "build/lane/final/final.def"
gds = "build/lane/final/final.gds"
