include = "signoff/tse.limits.toml"
name = "tse"
design = "build/eco-1.2/src/design.json"

# release 1.2: the patched RTL of releases 1.1 and 1.2, its synthesis, and
# the metal-only change on the routed block of release 1.1
[files]
synth = "build/eco-1.2/synth/tse.v"
def = "build/eco-1.2/flow/9_eco.def"
gds = "build/eco-1.2/flow/tse.gds"

# the change rewires two spare cells of release 1.1 and adds no cell, so
# every cell, fill cell and tap keeps its master and place
[frozen]
start = "build/eco/flow/9_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

# the change's own bounds, from the patch and the start database (release
# 1.2 record): two spare cells rewired and no cell added, removed, moved or
# resized; eight nets rerouted, the two new ones, the three QP bits, the two
# ends of the cut and the group's tie net
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 8

[[macro]]
name = "fakeram_256x64"
model = ["build/eco-1.2/src/tb/fakeram_256x64.sv"]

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
name = "qp_79_counted"
build = "make eco-1.2-source && python3 tests/faults/eco12_qp.py counts_79"
fails = "bench:run/test=status"

[[fault]]
name = "qp_error_late"
build = "make eco-1.2-source && python3 tests/faults/eco12_qp.py late"
fails = "bench:run/test=status"

[[fault]]
name = "cell_added_for_spare"
build = "python3 tests/faults/eco12_added_cell.py"
fails = "frozen:base_layers"
needs = ["build/eco-1.2/flow/9_eco.def", "build/eco/flow/9_eco.def"]
