include = "signoff/tse-1200.limits.toml"
name = "tse-1200"
design = "build/tse-1200/src/design.json"

# the 1,200 MHz grade: release 1.2's RTL, synthesized and laid out anew at
# 833 ps in the outline and pins of the 889 ps block
[files]
synth = "build/tse-1200/synth/tse.v"
def = "build/tse-1200/flow/9_eco.def"
gds = "build/tse-1200/flow/tse.gds"

[[macro]]
name = "fakeram_256x64"
model = ["build/tse-1200/src/tb/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["build/tse-1200/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/tse-1200/src/constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched after global placement, so the synthesized netlist has scan ports that drive nothing and outputs tied low"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.upd_req*", "u_ring.cap_req*"]
reason = "the ring's update and capture requests are levels on ring_clk that the core samples only through its two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_core.upd_ack*", "u_ring_core.cap_ack*"]
reason = "the core's acknowledges are levels on clk that the ring samples only through its two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow*"]
reason = "the shadow is still while its update request is high, and the core loads its active configuration from it only through the clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_ring_core.hold*"]
reason = "the hold register is still while its capture acknowledge is high, and the ring loads the chain's status part from it only when the synchronized acknowledge rises"
