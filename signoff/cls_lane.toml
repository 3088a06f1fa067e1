include = ["signoff/cls_lane.limits.toml", "signoff/cls_lane.crossings.toml", "signoff/cls_lane.coverage.toml"]
design = "designs/cls_lane.json"

[files]
synth = "build/cls_lane/synth.v"
def = "build/cls_lane/11_final.def"
gds = "build/cls_lane/11_final.gds"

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

# Port budgets, derived from the top's budgets, wires and clock tree in the
# lane's constraints
[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [-0.015, 0.37]
output_ns = [0.0, 0.34]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [-0.01, 0.48]
output_ns = [0.0, 0.49]

[[timing.port]]
name = ["rst_n", "crd_*", "rsp_*", "cfg_in_*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["req_*", "cfg_out_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains by location after global placement"
