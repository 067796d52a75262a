==========
Own checks
==========

The sign-off command leaves a few things unjudged for this block: scan shift
through the chains, unknown values after reset, the lane slots after routing,
the SLVT share, the hand-off views and a full proof of the final netlist
against the RTL. ``make own-checks`` runs the checks
below, which ``scripts/signoff.mk`` defines, and prints the result and run
time of each. Every check is also a target of its own. Each one prints
``FAIL`` and exits nonzero when a file that it reads is missing, a report
lacks the line that it reads, or a simulation stops early.

Checks
======

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Passes when
     - Seen to fail on
   * - ``check-scan-shift``
     - the netlist, ``build/flow/scan_chains.tsv``, the kit's cell models and
       ``tb/fakeram_256x64.sv``
     - every hop of the chain list is found in the netlist, through buffers
       and inverters only, every scan flop but a spare is on a listed chain,
       and a
       simulation with ``scan_en`` high and both clocks at 10 ns shifts a
       pattern and its complement through each of the nine chains and sees
       each bit at ``scan_out`` after as many edges as the chain has flops,
       with the polarity of its inversions
     - a netlist copy with one flop's SI left open (the simulation saw X on
       chain 3), and a copy in which two flops of chain 3 took each other's
       SI (800 of 4040 bits wrong, the chain 800 flops short). The trace
       fails on both before the simulation runs. The fault
       ``scan_out_of_order`` repeats the second on the final netlist.
   * - ``check-xprop``
     - the netlist and the RTL, the kit's cell models, the two models in
       ``tb/`` and ``tests/cases/short``
     - from an unknown state, with ``rst_n`` low for 4 ``clk`` edges and
       ``ring_rst_n`` for 4 ``ring_clk`` edges, no ``res_ready``,
       ``dec_valid``, ``ring_so`` or macro ``ce_in`` and ``we_in`` is unknown
       at any edge after its reset, through the first CU of the short case,
       whose decision must equal the expected one. All eight macros must be
       watched.
     - a netlist copy in which the reset input of the gate ahead of
       ``u_row.u_transposer.set_full[0]`` was tied off, which left the plane
       macros' ``ce_in`` unknown from the first edge after reset, and the
       fault ``busy_without_reset``, an RTL whose intake buffer flags lack
       their reset
   * - ``check-slots``
     - the databases after detailed placement, routing and the ECO, and
       ``build/flow/slots.tsv``, through ``flow/slot_report.tcl``
     - every lane register lies within 1 um of its slot in each database
     - a database copy with one accumulator register moved by 2 um, which
       the fault ``lane_register_moved`` repeats on the final database
   * - ``check-slvt-util``
     - the final database
     - SLVT cells are at most 25% of the standard cells, taps, fillers and
       decaps left out. The utilization of those cells and the macros over
       the L (the die less the notch blockage) is printed against the 54%
       target.
     - a database copy with 10,000 LVT cells swapped to SLVT (27.6%), which
       the fault ``slvt_over_share`` repeats on the final database (28.5%)
   * - ``check-handoff``
     - every view in ``build/handoff`` and its ``MANIFEST.tsv``
     - each view exists, is not empty and parses as its kind (below), every
       manifest entry matches its file in size and SHA-256, and every view
       and every other file of the folder has an entry. It then runs
       ``check-notch``, and fails if either part fails.
     - a bad copy of each kind of view, listed below
   * - ``check-notch``
     - the abstract and the OVERLAP technology addition, after the kit's
       technology, cell and macro LEFs, with the notch from the floorplan
       settings
     - the OVERLAP rectangles of the abstract are exactly the two of the L,
       no pin or obstruction on any layer reaches into the notch, and in a top
       with the block at its origin a macro of the notch's size passes the
       placement check in the notch, fails it one site west and one row south
       of it, and passes at both places once the block is removed
     - the abstract as written before the OVERLAP rectangles, one whose
       OVERLAP covers the square, one with an M4 obstruction in the notch,
       and the fault ``shape_in_notch``, a 1 um square of M4 obstruction put
       in the middle of the notch
   * - ``check-equiv-final``
     - the netlist, the RTL file list and the synthesis stages
     - the equivalence checker proves the netlist equal to the RTL, exits 0,
       and its report has every compare point proved
     - a netlist copy in which the NAND2 ahead of
       ``u_row.u_transposer.pw_data_a[11]`` was made a NOR2
   * - ``check-clock-slew``
     - the database, the SPEF of each corner and the SDC of both modes in
       the hand-off folder
     - at SS, TT and FF, in ``func`` and ``shift``, the slew at every input
       pin that a clock reaches is at most 60 ps. These are the register,
       macro and clock gate clock pins and the inputs of the buffers and
       gates of the tree. At least one pin is checked, and every net of the
       tree has parasitics.
     - a database copy whose clock buffer with the most loads was cut to a
       BUFx2 (fault ``weak_clock_buffer``), which left its 64 register clock
       pins at 248.7 ps at SS
   * - ``check-port-registers``
     - the same files
     - at every corner and in both modes, the clock arrival at each register
       on a port path is within 30 ps of the mean arrival of the port
       registers of its clock, and every clock has port registers
     - a database copy with a hold buffer between the tree and the clock pin
       of the port register ``u_row.pos_x[3]`` (fault
       ``port_register_late``), 75.6 ps late at SS, 53.2 ps at TT and
       40.1 ps at FF
   * - ``check-abstract-pins``
     - the abstract and release 1.2's abstract
       (``build/eco-1.2/handoff/tse.lef``)
     - the SIZE, the signal pins in their order, with direction, use and
       every shape's layer and rectangle, and the supply pins with their use
       and shapes equal those of release 1.2. Obstructions and other lines
       are listed but not judged. A line of a pin that the script cannot
       parse fails the check.
     - copies of release 1.1's abstract with the first two pins swapped,
       with a rectangle of ``dec_data[10]`` moved 0.144 um east, and with
       one VDD shape removed (fault ``abstract_pins``, all three at once)

Each kind of view is parsed as far as its kind shows:

.. list-table::
   :header-rows: 1

   * - Kind
     - Passes when
   * - ODB
     - the file is not empty
   * - DEF
     - ``DESIGN tse``, a nonzero ``COMPONENTS`` count and ``END DESIGN``
   * - GDS
     - a GDSII header, records whole up to ``ENDLIB``, and ``tse`` as the
       only cell that no other cell references
   * - LEF
     - ``MACRO tse`` of CLASS BLOCK with its SIZE, pins and OVERLAP
       rectangles, no POLYGON, and ``END LIBRARY``
   * - OVERLAP addition
     - ``LAYER OVERLAP`` of ``TYPE OVERLAP`` and ``END LIBRARY``
   * - Liberty
     - a library named as its file (``tse_ss`` in ``tse_ss.lib``), with the
       cell ``tse`` and balanced braces
   * - Verilog
     - ``module tse`` up to its ``endmodule``
   * - SDC
     - at least one ``create_clock``
   * - SPEF
     - the ``*SPEF`` header, ``*DESIGN "tse"``, at least one ``*D_NET`` and
       ``*END`` at the end of the file
   * - Slot report
     - the header and at least one register

The checks were run on the views of the routed block, where all passed, and
on bad copies in ``build/checks/``, each a copy of ``build/handoff`` with one
file broken. Each bad copy made ``scripts/handoff.py`` exit 1 with the line
below. Where the file's bytes changed, the manifest failed as well, on the
size (``tse.def has 50000000 bytes, listed with 110738441``) or on the
SHA-256.

.. list-table::
   :header-rows: 1

   * - Kind
     - Bad input
     - Printed after ``FAIL: KIND PATH:``
   * - ODB
     - emptied, and removed
     - ``empty``, ``missing``
   * - DEF
     - cut at 50 MB; ``DESIGN tse`` renamed ``top``
     - ``no END DESIGN, the file is cut short``; ``no DESIGN tse``
   * - GDS
     - cut at 60 MB; the LEF in its place
     - ``no ENDLIB record, the file is cut short``; ``no GDSII header``
   * - LEF
     - the OVERLAP lines removed; cut at 800 kB
     - ``no OVERLAP rectangles for the L``; ``no MACRO tse``
   * - OVERLAP addition
     - ``TYPE ROUTING`` in place of ``TYPE OVERLAP``
     - ``no LAYER OVERLAP of TYPE OVERLAP``
   * - Liberty
     - the TT view as ``tse_ss.lib``; the FF view cut at 200 kB
     - ``library tse_tt, not tse_ss``; ``985 opening braces against 979
       closing, the file is cut short``
   * - Verilog
     - cut at 4 MB
     - ``no module tse with its endmodule``
   * - SDC
     - the ``create_clock`` lines removed from ``tse_func.sdc``
     - ``no create_clock``
   * - SPEF
     - ``tse_tt.spef`` cut at 40 MB; ``tse_ff.spef`` removed; the DEF as
       ``tse_ss.spef``
     - ``no *END after the last net, the file is cut short``; ``missing``;
       ``no *SPEF header``
   * - Slot report
     - emptied
     - ``empty``
   * - Manifest
     - one digit of the SHA-256 of ``tse.v`` changed; the generated line
       removed; a stray ``tse_old.lib`` beside it; removed
     - ``tse.v differs from its listed SHA-256``; ``no line saying that make
       generated it``; ``1 file without an entry, the first tse_old.lib``;
       ``missing``

``check-notch`` was run on the same copies with three bad abstracts. With an
obstruction on M4 from (150, 150) to (151, 151) it printed::

   FAIL: notch (113.724, 104.220) to (189.540, 189.540) holds 1 shape of build/checks/handoff_faults/notch/tse.lef: an obstruction on M4 at 150.000 150.000 151.000 151.000
   FAIL: notch: 1 of 7 checks failed

and the placement trials passed, since the placement check honours the
OVERLAP layer alone. The abstract as written before the OVERLAP rectangles
failed on ``OVERLAP of ... is not the L ...: 0 rectangles`` and on the macro
in the notch, which failed the placement check because the placer then takes
the whole square. An abstract whose one OVERLAP rectangle covered
the square failed on the L, on the notch (``an obstruction on OVERLAP at
0.000 0.000 189.540 189.540``) and on the macro in the notch. A missing
addition fails before the views are read, and a file that is not LEF stops
the layout tool, which the target reports as a failure.

Equivalence with the RTL
------------------------

The sign-off proves the final netlist equal to the synthesized one. Against
the RTL it proves all but the column lane products, which rest on 64 random
runs of 20,000 cycles. They are the points that the run leaves undecided, 930
of its 47,956 in release 3.0's record run (runs/021) and a few more or
fewer in other runs. ``check-equiv-final``
proves the final netlist against the RTL with the equivalence checker, in the
same job that CI runs on the placed netlist (``make equiv``), on eight
threads. The synthesis stages guide the search, and they must come from a
synthesis of the same RTL. The proof is a single verdict over all compare
points, so a point counts as proved only when the checker exits 0.

The check fails on a difference, on no answer within the checker's search
budget of 900 s or the checks' time-out of 1200 s, on a missing input, and on
a report that is missing or cannot be read. It prints the verdict, the number
of compare points, proved, differing and undecided, the assumptions of the
proof, the run time and memory, and then every point that is not proved. The
same lines go to ``build/checks/equiv_final/points.txt``, and the output of
the run to ``proof.log`` beside it. A point that differs or stays undecided
is printed by name where the report names it, and otherwise counted
(``undecided: 1173, not named in the report``).

The checker counts its own compare points, 1,195 in all:

.. list-table::
   :header-rows: 1

   * - Points
     - Count
   * - outputs, without ``scan_out``
     - 67
   * - macro input pins
     - 600
   * - clock gate inputs (``CLK``, ``ENA`` and ``SE`` of 176 gates)
     - 528

Registers are not compared one to one. The checker pairs them as the proof
needs, so a product register is covered through the outputs and macro pins
that it reaches. The proof holds with ``scan_en`` at 0, and clock glitches
and crossings are not checked, as in CI.

On the final netlist of release 1.0 (``build/flow/9_eco.v``) the check passed:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
     - Points proved
     - Run time
     - Memory
   * - final netlist of release 1.0
     - equivalent
     - 1,195 of 1,195
     - 23 s
     - 2.1 GB
   * - copy with the NOR2 above
     - not equivalent
     - 0 of 1,195
     - 131 s
     - 2.4 GB
   * - final netlist of release 1.0, against the RTL and stages of release
       1.1
     - no answer within the budget
     - 0 of 1,195
     - 13 min
     - 2.4 GB
   * - synthesized netlist of release 1.1, against the same
     - equivalent
     - 1,195 of 1,195
     - 25 s
     - 2.2 GB

On the bad copy the checker found a difference at
``u_plane_a0.u_macro.wd_in[11]`` in frame 162 and named
``u_row.u_transposer.pw_data_a[11]`` as the suspect. The check printed::

   points: 1195 in all, 0 proved, 22 differ, 1173 undecided
   differs in frame 162: u_plane_a0.u_macro.wd_in[11]
   FAIL: 0 of 1195 compare points proved

followed by 15 more differing points by name, a count of 6 that the report
does not name, and the suspect cells. Release 1.1 changes the RTL, so the
netlist of release 1.0 must fail against it. It did, but as undecided after
the full search budget rather than as a difference, and a changed RTL can
therefore take 13 minutes to fail.

Faults
------

Every check above but ``check-equiv-final`` has a fault in the sign-off
configuration, which the sign-off's ``faults`` check plants in a copy of the
project and its build. The check must then fail and print the text given with
the fault. A fault is a
patch or a short script in ``tests/faults``, which damages a built file of the
copy in place, so no fault needs a new layout. The same list holds a fault for
each serious finding of the design review table that a testbench run covers
(the macro model's ORed write, the admission rule without the secondary
backlog, the ring acknowledges held off in the core reset and the discarded
quadrant energy), each caught by its run, and a synchronizer cut to one stage,
which the crossings check finds on the resynthesized netlist. The faults check
takes about 11 minutes on four threads.

Release 1.1
-----------

``make own-checks-1.1`` runs the same checks on the functional change of
release 1.1: its netlist and database in ``build/eco/flow``, its views in
``build/eco/handoff``, the patched RTL in ``build/eco/src`` and the stages of
its synthesis. The slot check reads the changed database alone, since the
placed and routed databases are those of release 1.0. The chain list is
release 1.0's, as the change leaves the chains alone.

The scan check passes a spare flop, one whose clock, data, scan input and
scan enable are all driven by a tie cell and whose output nobody reads, and
prints their count (16 in release 1.1). A copy of the change's netlist in
which one spare flop took ``scan_en`` at its scan input failed the check,
with that flop on no listed chain.

The configuration of release 1.1 adds three faults: the patch with the
wrapping count kept and the restart of the count one cycle after the capture
edge, both caught by the bench's ``status`` run, and a start cell moved by a
site in the change's DEF, caught by the sign-off's frozen check.

Release 1.2
-----------

``make own-checks-1.2`` runs the same checks on the metal-only change of
release 1.2, from ``build/eco-1.2``, and then ``check-base-layers-1.2``.
That check compares the GDS streams of releases 1.1 and 1.2 with
``scripts/gds_layers.py`` by the XOR of their flat shapes, layer by layer in
tiles of 20 um, and passes when every layer under M1 (wells, fins, gates,
diffusion, implants, local interconnect, V0 and the threshold and boundary
layers) is equal. It prints the layers that differ. Run on the streams of
releases 1.0 and 1.1 it failed, with eight base layers differing under the
cells that release 1.1 added.

The equivalence check of release 1.2 reads ``build/eco-1.2/src`` and the
stages of its synthesis. Given release 1.1's final netlist against the RTL of
release 1.2 it failed, with 0 of 1,195 points proved and
``u_intake.err_event`` named as the suspect.

The configuration of release 1.2 adds three faults: the patch counting QP
79 as well and the QP error counted one edge late, both caught by the bench's
``status`` run, and the patch's NAND2 as a new cell beside its spare in the
change's DEF, caught by the sign-off's frozen check of the base layers.

Checks of the 1,200 MHz grade
-----------------------------

The grade adds ``check-clock-slew``, ``check-port-registers`` and
``check-abstract-pins``, which ``scripts/grade_checks.mk`` defines.
``make own-checks-1200`` runs all nine on the grade's folder, and each is
also a target of its own with the prefix ``grade-``. The grade's
configuration plants the ten faults of the block in the grade's copy and
build, with 12,000 cells swapped to SLVT in place of 10,000 since the grade
has fewer SLVT cells, and adds ``weak_clock_buffer``,
``port_register_late`` and ``abstract_pins`` for its own checks. All 13
were caught (runs/015). The
constraints set no transition limit on the clock path, so the slew check
holds the tree to 60 ps itself. The port register check repeats the spread
that the clock tree stage judges, on the final database with the extracted
parasitics, at all three corners.

The first two checks run ``scripts/clock_slew.tcl`` and
``scripts/port_registers.tcl`` in one layout session a corner, since with
several corners loaded the fast one takes the slow one's delays. Each
session reads the corner's libraries, the database, both SDC files, each as
a mode, and the corner's SPEF, and times one scene a mode. The written SDC
binds every driving cell to the SS library, which the other corners do not
load, so each mode reads a copy without ``-library`` from the check's folder.
A name of the SDC that matches nothing fails the check.

The slew is the greater of the late rising and falling slews at each pin.
The tree is found by walking forward from each clock port, through the
clock gates, up to the register and macro clock pins. The arrival at a
register is taken midway between its early and late arrival, as at the clock
tree stage, and the port registers are found as in that stage: the
registers that an input port reaches, or that reach an output port, through
logic alone, with ``scan_en`` and the clock ports left out. Macros and clock
gates on port paths are printed and left out. A clock net without parasitics
fails both checks, because it would be timed as a bare load.

``scripts/lef_pins.py`` reads both abstracts as text. It judges the SIZE,
the signal pins and the supply pins (``USE POWER`` and ``USE GROUND``), and
compares coordinates as decimals. The shapes of a pin are compared as a set
within each port, so their order within the port is free.

The checks were run on the hand-off views of release 1.2, where all three
passed, and on release 1.1's, whose figures differ by 0.1 ps at most. A
session took about 10 s on four threads.

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst clock pin
     - Worst register clock pin
     - Port registers of ``clk``, worst from the mean
     - Port registers of ``ring_clk``, worst from the mean
   * - SS
     - 59.1 ps
     - 53.8 ps
     - 245, mean 262.7 ps, +17.6 ps
     - 78, mean 132.2 ps, +5.1 ps
   * - TT
     - 48.6 ps
     - 40.1 ps
     - 245, mean 195.2 ps, +12.9 ps
     - 78, mean 98.7 ps, +3.4 ps
   * - FF
     - 44.6 ps
     - 33.7 ps
     - 245, mean 157.4 ps, +9.7 ps
     - 78, mean 79.5 ps, +2.9 ps

Both modes gave the same figures. Each corner and mode checked 17,602 pins:
15,763 register, 8 macro, 176 clock gate and 1,655 buffer pins. The worst
pin is the input of ``clkbuf_leaf_7__016384_`` at every corner, 0.9 ps
under the limit at SS. The worst register clock pin is
``u_row.lane[2].u_lane.accumulator[3][10]``, and the worst port register
``u_row.pos_x[3]`` for ``clk`` and ``u_ring.shadow[0]`` for ``ring_clk``,
the same registers that the sign-off names. The sign-off reads 39.2 ps at
that register clock pin at TT, against 40.1 ps here. The hand-off folder
holds one extraction under all three SPEF names, so the corners differ in
their cell delays alone. Seven cells on port paths were left out: the two
result buffer macros, four clock gates and the inverter ``_076246_``, whose
output drives nothing.

With the buffer of 64 loads cut to a BUFx2 the slew check printed, at SS::

   clock-slew: SS func 17602 pins (15763 register, 8 macro, 176 clock gate, 1655 buffer), worst 248.7 ps at u_row.lane[7].u_lane.accumulator[0][0]$_DFFE_PP_/CLK
   FAIL: 64 pins over 60 ps in SS func, the worst u_row.lane[7].u_lane.accumulator[0][0]$_DFFE_PP_/CLK

and failed at TT (169.6 ps) and FF (129.6 ps) in both modes as well. With the
hold buffer ahead of ``u_row.pos_x[3]`` the port register check printed::

   port-registers: SS func clk over 30 ps: u_row.pos_x[3]$_DFFE_PP_/CLK at 338.5 ps, +75.6 ps
   FAIL: 1 port registers of clk over 30 ps from their mean in SS func, the worst u_row.pos_x[3]$_DFFE_PP_
   FAIL: 2 clock nets without parasitics, driven by clkbuf_leaf_121_clk/Y, port_register_late_buffer/Y

at every corner and in both modes. The SPEF no longer fits the leaf net that
the buffer split, so the check also fails on the two nets without
parasitics. A missing SPEF failed the slew check before the session timed
anything (``CHECK_SPEF: ... is missing or empty``).

Release 1.1's abstract passed the pin check against release 1.2's, with 93
obstruction lines only in the reference and 102 only in release 1.1 listed.
The bad copies failed with::

   differs: signal pins out of order from position 1: dec_data[0] where the reference has clk
   differs: pin dec_data[10]: lacks M5 RECT 121.344 0 121.368 0.084
   differs: pin dec_data[10]: has M5 RECT 121.488 0 121.512 0.084, not in the reference
   differs: pin VDD: lacks M9 RECT 4.2 -0.009 5.4 189.549
   FAIL: 4 differences in the pins of ... against build/eco-1.2/handoff/tse.lef

and each of the three faults alone failed on its own line. A pin with a
``TAPERRULE`` line failed as an unparsed line, and an abstract cut at 800 kB
as not closed. The faults were run on copies outside the build, and none of
them is yet in a sign-off configuration.

Checks of release 2.0
---------------------

Release 2.0 runs the same nine checks on its own folder (``make
own-checks-2.0``, each also a target with the prefix ``release-2.0-``), the
abstract compared with release 1.2's. Its configuration plants the grade's
13 faults in release 2.0's copy and build, with 12,000 cells swapped to
SLVT. All 13 were caught (runs/017). On the first layout of release 2.0 the
clock slew check failed on the clean database, with 17 clock gate pins over
60 ps at SS, so the sign-off could not judge the fault of the weak clock
buffer (runs/016).

Checks of release 3.0
---------------------

Release 3.0 runs release 2.0's nine checks on its own folder (``make
own-checks-3.0``, each also a target with the prefix ``release-3.0-``),
with three changes, and adds a tenth. ``release-3.0/checks.mk`` sets them.

* ``check-clock-slew`` holds every pin of the tree to 55 ps, 5 ps inside the
  sign-off's limit (``CLOCK_SLEW_LIMIT_PS``, 60 ps for the other releases).
* ``check-abstract-pins`` judges the abstract in its own outline
  (``scripts/lef_pins.py --outline W H --notch W H``). The SIZE must be the
  outline of the handoff DEF's die. Each signal pin must keep release
  1.2's name, direction, use, edge and layer, the pins on each edge must
  keep release 1.2's order along it, and none may touch the notch. The
  supply pins must be on M9. The order of the pins in the file is still
  compared, which the fault of the swapped pins needs.
* ``check-l-utilization`` (``scripts/l_utilization.tcl``) reads the
  floorplan and the final database in a session each. At the floorplan
  the formula's utilization (the netlist's cells, the scan flops' increase,
  the hold buffers' allowance and the macros over the L) must lie within
  one point below the settings' target and equal the floorplan log's
  figure. After routing the cells and macros over the L, taps and tie cells
  counted and fillers left out, must be at most the ceiling of 70%. The
  notch of the settings must be the database's notch blockage.

Each new form was seen to fail on bad input before it was used: two pins
swapped, a pin moved to another edge, a wrong SIZE, a pin on the notch, a
supply pin on M8, a wrong outline and a missing DEF for the pins; a limit
below the measured slew and a limit that is not a number for the slew; a
missing database, an unreadable floorplan log, targets of 64% and 66%, a
ceiling of 67% and release 2.0's settings for the utilization. On release
2.0's views the default forms print what they printed before. On release
3.0's first full layout the clock slew check failed at 55 ps, with 15 pins
over it (runs/018), and passed on the final layout.

The configuration plants release 2.0's 13 faults in release 3.0's build.
Those of the RTL patch the source and netlist that release 3.0 shares with
release 2.0, and the weak clock buffer is caught at 55 ps.

Checks of release 3.1
---------------------

Release 3.1 runs release 3.0's ten checks on its own folder, netlist, RTL
and synthesis stages (``make own-checks-3.1``, each also a target with the
prefix ``release-3.1-``), with one change: ``check-abstract-pins`` takes
release 3.0's abstract as the reference and no outline of its own, so the
SIZE, every signal pin's shape and the supply pins must equal release
3.0's. ``release-3.1/release.mk`` sets them.

The configuration plants release 3.0's 13 faults in release 3.1's build and
source, and adds the fault of its own change,
``admission_ignores_row_wait``, which the latency run catches. Its own
goals hold the worst 16x16 and 32x32 latencies of the latency run's
admission streams to the limits that the locked goals set on its
back-to-back streams.

Inputs
======

The checks read the final layout when it exists and the placed one until
then. The hand-off check reads ``build/handoff/`` alone, and a missing view
fails it. Each input is a make variable that can be set on the command line.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``CHECK_NETLIST``
     - ``build/flow/9_eco.v``, else ``build/flow/6_detail_place.v``
   * - ``CHECK_DB``
     - ``build/flow/9_eco.odb``, else ``build/flow/6_detail_place.odb``
   * - ``CHECK_CHAINS``
     - ``build/flow/scan_chains.tsv``
   * - ``CHECK_FILE_LIST``
     - ``rtl/files.f``
   * - ``CHECK_STAGES``
     - ``build/synth/stages``
   * - ``SLOT_DBS``
     - ``6_detail_place.odb``, ``8_route.odb`` and ``9_eco.odb`` in
       ``build/flow``
   * - ``HANDOFF_DIR``
     - ``build/handoff``, from which every ``HANDOFF_*`` variable below
       takes its default
   * - ``HANDOFF_ODB``, ``HANDOFF_DEF``, ``HANDOFF_GDS``, ``HANDOFF_LEF``,
       ``HANDOFF_OVERLAP``, ``HANDOFF_NETLIST``, ``HANDOFF_SLOTS``,
       ``HANDOFF_MANIFEST``
     - ``tse.odb``, ``tse.def``, ``tse.gds``, ``tse.lef``,
       ``tse_overlap.lef``, ``tse.v``, ``tse_slots.tsv`` and
       ``MANIFEST.tsv``
   * - ``HANDOFF_LIBERTY``, ``HANDOFF_SPEF``, ``HANDOFF_SDC``
     - ``tse_ss``, ``tse_ff`` and ``tse_tt`` with ``.lib`` and ``.spef``,
       and ``tse_func.sdc`` and ``tse_shift.sdc``
   * - ``REFERENCE_LEF``
     - ``build/eco-1.2/handoff/tse.lef``

For release 1.1 the equivalence check takes
``CHECK_FILE_LIST=build/eco/src/rtl/files.f`` and
``CHECK_STAGES=build/eco/synth/stages``. For release 1.2 it takes the same
files from ``build/eco-1.2``.

The kit models its cells in RVT alone, so the simulations read copies renamed
to the LVT and SLVT names in ``build/checks/cells``. Scratch files and logs go
to ``build/checks``.
