include = ["signoff/cls_top.limits.toml", "signoff/cls_top.crossings.toml", "signoff/cls_top.coverage.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/cls_top/synth.v"
def = "build/cls_top/11_final.def"
gds = "build/cls_top/11_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "cls_lane"
lef = "build/cls_lane/cls_lane.lef"
gds = "build/cls_lane/11_final.gds"
lib = { slow = "build/cls_lane/cls_lane_slow.lib", typical = "build/cls_lane/cls_lane_typical.lib", fast = "build/cls_lane/cls_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cls_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cls_top.sdc"]

# Scan ports in functional mode take the header link's budget on the clock
# of their chain
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

# Scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains by location after global placement"

# Project faults: each must turn its bench run from pass to fail
[[fault]]
patch = "tests/cases/bridge_stale_reply.patch"
fails = "bench:run/test=ring_reset"

[[fault]]
patch = "tests/cases/stop_ok_on_core_reset.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/cases/stop_partial_decode.patch"
fails = "bench:run/test=core_reset"
