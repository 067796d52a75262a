include = "signoff/tse-3.0.limits.toml"
name = "tse-3.1"
design = "build/tse-3.1/src/design.json"

# release 3.1: release 2.0's RTL with the admission counters held while the
# row engine waits, laid out anew at 889 ps in release 3.0's L and pins
[files]
synth = "build/tse-3.1/synth/tse.v"
def = "build/tse-3.1/flow/9_eco.def"
gds = "build/tse-3.1/flow/tse.gds"

# the latency limit over the latency run's admission streams, as the locked
# goals hold it over its back-to-back streams
[[goal]]
figure = "admission_cu16_latency_lane_cycles"
value = "(bench_admission_cu16_latency - 40) * bench_lanes"
max = 25600

[[goal]]
figure = "admission_cu32_latency_lane_cycles"
value = "(bench_admission_cu32_latency - 40) * bench_lanes"
max = 204800

[[macro]]
name = "fakeram_256x64"
model = ["build/tse-3.1/src/tb/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["build/tse-3.1/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/tse-3.1/src/constraints/shift.sdc"]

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

# the faults of release 3.0, planted in release 3.1's build and source
[[fault]]
name = "scan_out_of_order"
build = "python3 tests/faults/swap_scan_inputs.py build/tse-3.1/flow"
command = "make release-3.1-check-scan-shift"
says = "the netlist and the chain list differ"
needs = ["build/tse-3.1/flow/9_eco.v"]

[[fault]]
name = "busy_without_reset"
build = "make release-3.1-source && patch -p1 -s -d build/tse-3.1/src < tests/faults/busy_without_reset.patch"
command = "make release-3.1-check-xprop"
says = "XPROP FAIL"
needs = ["build/tse-3.1/flow/9_eco.v"]

[[fault]]
name = "lane_register_moved"
build = "FAULT_FLOW_DIR=build/tse-3.1/flow make -f tests/faults/faults.mk fault-move_lane_register"
command = "make release-3.1-check-slots"
says = "from their slots"
needs = ["build/tse-3.1/flow/6_detail_place.odb", "build/tse-3.1/flow/8_route.odb", "build/tse-3.1/flow/9_eco.odb"]

[[fault]]
name = "slvt_over_share"
build = "FAULT_FLOW_DIR=build/tse-3.1/flow FAULT_SLVT_COUNT=12000 make -f tests/faults/faults.mk fault-swap_to_slvt"
command = "make release-3.1-check-slvt-util"
says = "over 25%"
needs = ["build/tse-3.1/flow/9_eco.odb"]

[[fault]]
name = "shape_in_notch"
build = "python3 tests/faults/notch_shape.py build/tse-3.1/handoff/tse.lef"
command = "make release-3.1-check-notch"
says = "holds 1 shape of"
needs = ["build/tse-3.1/handoff/tse.lef"]

# review findings
[[fault]]
name = "macro_ors_writes"
build = "make release-3.1-source && patch -p1 -s -d build/tse-3.1/src < tests/faults/macro_ors_writes.patch"
fails = "bench:run/test=reuse"

[[fault]]
name = "admission_without_backlog"
build = "make release-3.1-source && patch -p1 -s -d build/tse-3.1/src < tests/faults/admission_without_backlog.patch"
fails = "bench:run/test=latency"

[[fault]]
name = "ack_held_in_reset"
build = "make release-3.1-source && patch -p1 -s -d build/tse-3.1/src < tests/faults/ack_held_in_reset.patch"
fails = "bench:run/test=resets"

[[fault]]
name = "discarded_energy_dropped"
build = "make release-3.1-source && patch -p1 -s -d build/tse-3.1/src < tests/faults/discarded_energy_dropped.patch"
fails = "bench:run/test=edges"

[[fault]]
name = "sync_one_stage"
build = "make release-3.1-source && patch -p1 -s -d build/tse-3.1/src < tests/faults/sync_one_stage.patch && make release-3.1-synth && FAULT_NETLIST=build/tse-3.1/synth/tse.v FAULT_DEF=build/tse-3.1/flow/9_eco.def make -f tests/faults/faults.mk fault-link_synthesized"
fails = "crossings:synchroniser/u_ring.upd_req*"

# the own checks of the grade, run on the release; the abstract is judged
# equal to release 3.0's
[[fault]]
name = "weak_clock_buffer"
build = "FAULT_DB=build/tse-3.1/handoff/tse.odb make -f tests/faults/faults.mk fault-weak_clock_buffer"
command = "make release-3.1-check-clock-slew"
says = "pins over 55 ps"
needs = ["build/tse-3.1/handoff/tse.odb", "build/tse-3.1/handoff/tse_ss.spef", "build/tse-3.1/handoff/tse_tt.spef", "build/tse-3.1/handoff/tse_ff.spef"]

[[fault]]
name = "port_register_late"
build = "FAULT_DB=build/tse-3.1/handoff/tse.odb make -f tests/faults/faults.mk fault-port_register_late"
command = "make release-3.1-check-port-registers"
says = "over 30 ps from their mean"
needs = ["build/tse-3.1/handoff/tse.odb", "build/tse-3.1/handoff/tse_ss.spef", "build/tse-3.1/handoff/tse_tt.spef", "build/tse-3.1/handoff/tse_ff.spef"]

[[fault]]
name = "abstract_pins"
build = "python3 tests/faults/abstract_pins.py build/tse-3.1/handoff/tse.lef"
command = "make release-3.1-check-abstract-pins"
says = "out of order"
needs = ["build/tse-3.1/handoff/tse.lef", "build/tse-3.1/handoff/tse.def", "build/tse-3.0/handoff/tse.lef"]

# the release's own change
[[fault]]
name = "admission_ignores_row_wait"
build = "make release-3.1-source && patch -p1 -s -d build/tse-3.1/src < tests/faults/admission_ignores_row_wait.patch"
fails = "bench:run/test=latency"
