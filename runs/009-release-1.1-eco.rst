==========================================
009 Release 1.1, the error count as an ECO
==========================================

Release 1.1 changes the error count of the ring's status part: it saturates
at 65,535, and a capture restarts it from the errors of the capture cycle.
The change is made on the final database of release 1.0
(``build/flow/9_eco.odb``) by ``eco/functional.tcl``, from the RTL patch in
``eco/``, and not by a rebuild. ``make signoff`` still rebuilds and signs off
release 1.0.

Targets set before the run
==========================

The patched RTL synthesizes to 54,164 cells, 19 more than release 1.0's
54,145. ``eco/cone.py`` traces the D inputs of the 16 registers
``u_ring_core.error_count[*]`` back to registers and ports in that netlist:
83 gates, of which the two buffers of the core reset's tree are left to
repair, so 81 cells are copied in, on 20 boundary nets (the 16 counter
registers, ``core_rst``, ``u_intake.err_event``, ``u_ring_core.cap_ack``
and the second stage of the capture synchronizer). The same trace in the
start database finds 62 gates in the old cones. On the start database, 134
ends of ``ff`` and 134 of ``shift_ff`` lie under the repair's margin of
9 ps (``timing:`` lines of the stage's log). The goals of
``signoff/tse-1.1.toml`` follow from these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_moved``, ``cells_resized``
     - 0
     - no start cell may move or change its master
   * - ``cells_added``
     - 327
     - 81 cone cells, 96 spare cells (8 groups of 12), one buffer for each
       of the 134 hold ends and the 16 changed registers' D ends
   * - ``cells_removed``
     - 62
     - the old cones, at most

The hold margin of 9 ps on the flow's extraction comes from the target of
6.0 ps at sign-off, the 1.2 ps by which sign-off read release 1.0's hold
worse than the flow (runs/008), and up to 1 ps of change on rerouted nets.

Runs of the stage
=================

.. list-table::
   :header-rows: 1

   * - Try
     - Result
     - Cause and fix
   * - 1
     - ERROR: no register ``u_ring_core.error_count[0]`` in the start database
     - the database keeps escaped brackets in instance names; the script
       now compares names with the escapes removed
   * - 2
     - ERROR at the legalization (a call on a NULL instance)
     - the start cells that the change removed were still locked by name;
       only the kept start cells are locked now
   * - 3
     - ran to the end, but wrote its database, DEF, SPEF and stage reports
       into release 1.0's folder ``build/flow``
     - the slot report reads the flow's settings again, which set the output
       folder back to the flow's own. The script sets its folder again after
       the slot report and stops if the two differ before it writes.
       Release 1.0's final stage was rebuilt by make, and its DEF came out
       byte for byte as before (SHA-256 3e79056a...)
   * - 4
     - passes, on 8 threads
     - 
   * - 5
     - passes, on 4 threads, the count that make uses, with the same figures
     - 

The passing run, from the stage's log::

   timing: 134 ends of ff under 9.0 ps of hold at the start
   eco: old cones hold 62 cells, 34 removed as dead
   eco: 81 cells added for the cones of 16 registers
   routing: 0 violations after routing the cones
   eco: 140 cells added by the repair, 279 nets to route again
   routing: 0 violations after the repair
   eco: 34 start cells removed, 81 cone cells, 96 spare cells and 140 repair cells added, 0 resized, 0 moved
   slots: 2256 registers, worst 0.000 um from its slot
   timing: ff setup 238.7 ps, hold 9.1 ps
   timing: ss setup 30.5 ps, hold 15.1 ps

The whole stage takes about three minutes. The cones are routed first and
extracted, then the repair adds hold buffers with every start cell marked
do-not-touch, so that it can only insert buffers, and its nets are routed
again.

Sign-off checks on the way
==========================

Three runs of ``signoff run signoff/tse-1.1.toml --only`` were made on this
database before the whole runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Result
   * - logic
     - frozen, structure, crossings, equiv
     - frozen failed: ``clock_tree`` listed the 16 spare flops as added and
       ``placement`` the 34 removed gates; the other three passed. Both
       lists went into ``frozen.except`` with their reason
   * - layout and timing
     - frozen, goals, the timing and layout groups, lvs, equiv, rtl
     - 18 passed. Goals failed for lack of the bench's figures, which the
       locked goals need and this run left out
   * - function
     - lock, design, bench, gatesim, coverage, size, structure, crossings
     - 8 passed; gatesim 20 of 20 on the synthesized and final netlists

The frozen figures were 317 cells added, 34 removed, 0 resized, 0 moved and
453 nets rerouted, within the goals.

.. list-table:: Release 1.0 against release 1.1, sign-off figures
   :header-rows: 1

   * - Figure
     - 1.0 (runs/008)
     - 1.1
   * - Setup at SS, ``func``
     - +37.5 ps
     - +37.5 ps
   * - Hold at FF, ``func`` and ``shift``
     - +5.6 ps
     - +6.6 ps
   * - Hold at SS and TT
     - +12.8 and +9.3 ps
     - +16.4 and +12.4 ps
   * - Cells, taps and fill aside
     - 59,410
     - 59,693
   * - Cell area
     - 10,802.8 um2
     - 10,828.5 um2
   * - Power at TT
     - 72.49 mW
     - 72.50 mW
   * - Static drop on VDD
     - 0.65%
     - 0.65%

Hold at FF is bound by the residual ports into the residual macros
(``res_data[32]`` to ``u_res_buf1``, +6.6 ps, and ``res_data[15]`` to
``u_res_buf0``, +7.3 ps), then by the intake's set metadata into the cost
unit's slot metadata between two gated branches
(``u_intake.buffer_meta[1].meta[76]`` to ``u_cost.slot_meta[1].value[76]``,
+7.5 ps) and by the transposer's write data into plane macro b0 (+7.9 ps).
``make eco-hold-report`` puts the 649 hold buffers (509 of release 1.0 and
140 of the change) in classes:

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Ends
   * - macro data
     - 149
     - 55
   * - port registers and residual macros
     - 121
     - 55
   * - mixed port
     - 33
     - 16
   * - scan hops
     - 128
     - 121
   * - register to register
     - 218
     - 218

Own checks
==========

The first run of ``make own-checks-1.1`` failed twice. The scan check found
the 16 spare flops on no chain. It now passes a scan flop whose clock, data,
scan input and scan enable are all driven by a tie cell and whose output
nobody reads, and prints their count; a copy with one spare flop's scan
input on ``scan_en`` fails it. The four-state check's RTL run got a file
list with line breaks in its command line; the list is now passed as one
line. The slot, SLVT share, hand-off and equivalence checks passed:
2,256 registers at 0.000 um from their slots, SLVT 11.75% and utilization
55.83%, 16 hand-off views, and the final netlist proved equal to the patched
RTL.
