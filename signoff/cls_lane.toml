include = "signoff/cls_lane.limits.toml"
design = "designs/cls_lane.json"

[files]
synth = "build/cls_lane/synth.v"
def = "build/cls_lane/placed.def"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/cls_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cls_lane.sdc"]
