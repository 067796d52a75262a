include = "signoff/tse.limits.toml"
name = "tse"
design = "build/eco/src/design.json"

# release 1.1: the patched RTL, its synthesis, and the functional change on
# the routed block of release 1.0
[files]
synth = "build/eco/synth/tse.v"
def = "build/eco/flow/9_eco.def"
gds = "build/eco/flow/tse.gds"

[frozen]
start = "build/flow/9_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# the spare flops are sinks that the clock tree never reaches, their clock
# pins tied low; the gates are those of the old error count's cones that the
# change leaves without a load, as eco/functional.tcl lists them in
# reports/10_removed.txt
except = [
  "spare_*_sdfhx1_*",
  "_063637_", "_064775_", "_064776_", "_076881_", "_076882_", "_076883_", "_076884_", "_076885_",
  "_076886_", "_076887_", "_076888_", "_076889_", "_076890_", "_076891_", "_076990_", "_086286_",
  "_086287_", "_086288_", "_086289_", "_086290_", "_086291_", "_086292_", "_086293_", "_086294_",
  "_086295_", "_086296_", "_086297_", "_086299_", "_086300_", "_086301_", "_086302_", "_086303_",
  "_086304_", "remap4691"
]
reason = "the error count's cones are replaced, so the old cones' dead gates are removed, and the spare flops are added with their clock pins tied low, outside the clock tree"

# the change's own bounds, from the patched netlist's cones and the start
# database (release 1.1 record): 81 cone cells, 96 spare cells and one
# repair buffer for each of the 134 hold ends under the 9 ps margin and the
# 16 changed registers; at most the 62 gates of the old cones removed
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 327

[[goal]]
figure = "cells_removed"
max = 62

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# the change's own faults
[[fault]]
name = "error_count_wraps"
build = "make eco-source && python3 tests/faults/eco_status.py wraps"
fails = "bench:run/test=status"

[[fault]]
name = "capture_clear_late"
build = "make eco-source && python3 tests/faults/eco_status.py late_clear"
fails = "bench:run/test=status"

[[fault]]
name = "start_cell_moved"
build = "python3 tests/faults/eco_move_start_cell.py"
fails = "frozen:placement"
needs = ["build/eco/flow/9_eco.def", "build/flow/9_eco.def"]
