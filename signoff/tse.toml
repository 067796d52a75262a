include = "signoff/tse.limits.toml"
design = "design.json"

[files]
synth = "build/synth/tse.v"
def = "build/flow/9_eco.def"
gds = "build/flow/tse.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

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

# own checks
[[fault]]
name = "scan_out_of_order"
build = "python3 tests/faults/swap_scan_inputs.py"
command = "make check-scan-shift"
says = "the netlist and the chain list differ"
needs = ["build/flow/9_eco.v"]

[[fault]]
patch = "tests/faults/busy_without_reset.patch"
command = "make check-xprop"
says = "XPROP FAIL"
needs = ["build/flow/9_eco.v"]

[[fault]]
name = "lane_register_moved"
build = "make -f tests/faults/faults.mk fault-move_lane_register"
command = "make check-slots"
says = "from their slots"
needs = ["build/flow/6_detail_place.odb", "build/flow/8_route.odb", "build/flow/9_eco.odb"]

[[fault]]
name = "slvt_over_share"
build = "make -f tests/faults/faults.mk fault-swap_to_slvt"
command = "make check-slvt-util"
says = "over 25%"
needs = ["build/flow/9_eco.odb"]

[[fault]]
name = "shape_in_notch"
build = "python3 tests/faults/notch_shape.py"
command = "make check-notch"
says = "holds 1 shape of"
needs = ["build/handoff/tse.lef"]

# review findings
[[fault]]
patch = "tests/faults/macro_ors_writes.patch"
fails = "bench:run/test=reuse"

[[fault]]
patch = "tests/faults/admission_without_backlog.patch"
fails = "bench:run/test=latency"

[[fault]]
patch = "tests/faults/ack_held_in_reset.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/discarded_energy_dropped.patch"
fails = "bench:run/test=edges"

[[fault]]
patch = "tests/faults/sync_one_stage.patch"
build = "make synth && make -f tests/faults/faults.mk fault-link_synthesized"
fails = "crossings:synchroniser/u_ring.upd_req*"
