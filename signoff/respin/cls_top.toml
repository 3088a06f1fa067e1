include = ["signoff/cls_top.limits.toml", "signoff/cls_top.crossings.toml", "signoff/cls_top.coverage.toml"]
name = "cls_top-respin"
# Made from the base's description by make respin-design, with the patched
# RTL and every bench run at revision 1
design = "build/respin/design.json"
patience = 3

[files]
synth = "build/respin/cls_top/synth.v"
def = "build/respin/cls_top/12_respin.def"
gds = "build/respin/cls_top/12_respin.gds"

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
lef = "build/respin/cls_lane/cls_lane.lef"
gds = "build/respin/cls_lane/12_respin.gds"
lib = { slow = "build/respin/cls_lane/cls_lane_slow.lib", typical = "build/respin/cls_lane/cls_lane_typical.lib", fast = "build/respin/cls_lane/cls_lane_fast.lib" }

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

# Project faults: each must turn its bench run from pass to fail. A patch
# lands in the base RTL, so the patched copy is made again after it.
[[fault]]
patch = "tests/cases/bridge_stale_reply.patch"
build = "make respin-rtl"
fails = "bench:run/test=ring_reset,revision=1"

[[fault]]
patch = "tests/cases/stop_ok_on_core_reset.patch"
build = "make respin-rtl"
fails = "bench:run/test=core_reset,revision=1"

[[fault]]
patch = "tests/cases/stop_partial_decode.patch"
build = "make respin-rtl"
fails = "bench:run/test=core_reset,revision=1"

# Revision 1 is a metal-only change of the routed base. The netlist and
# its logic are left out, because the change rewires spare cells and moves
# the loads of the nets that it taps onto the spares' outputs, and the
# equivalence check judges that part.
[frozen]
start = "build/cls_top/11_final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
