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

# Bank memories of the top, for the bench that tests the lane in place
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]
