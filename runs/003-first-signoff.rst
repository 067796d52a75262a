===============================================
003: first routed block and whole sign-off run
===============================================

The frozen RTL was taken from a clean clone of commit 6c1c592 through
synthesis, floorplan, grid, scan, slots, placement, clock trees, routing,
the ECO stage, GDS and the hand-off views with ``make signoff``, which then
ran the whole sign-off in both modes at the SS, TT and FF corners with
extracted parasitics. A second clean clone, of commit 7820d2b, repeated the
layout and ran the netlist checks again after the fix below.

Layout
======

.. list-table:: Flow figures (stage reports of the flow)
   :header-rows: 1

   * - Stage
     - SS setup (ps)
     - FF hold (ps)
     - Overflow
     - Router violations
     - Cells
   * - clock trees, repaired
     - +6.5
     - +5.4
     - -
     - -
     - 68,042
   * - routing
     - +17.1
     - +6.6
     - 0
     - 0
     - -
   * - ECO
     - +24.5
     - +6.3
     - 0
     - 0
     - 69,291

The ``clk`` tree has 271 ps of mean latency at SS with 17 ps of skew by the
tree builder; the 247 port registers lie within 18.3 ps of the mean, and
the worst clock-pin slew at SS is 54.2 ps. The eight macro clock pins hang
on the register tree through a BUFx12f each. Every scripted lane register
is at its slot after routing (0.000 um).

Sign-off
========

Passed on the routed block: lock, design, bench, coverage (99.1% of lines,
99.0% of branches), size, placement, macros, grid, routing, lvs, corners,
slack (36 of 36: setup and hold in ``func`` and ``shift`` at every corner),
clocks, sdc, constrained and exceptions. The second clone passed structure,
crossings, equiv, rtl and power as well.

The first run failed everything that reads the final netlist (structure,
crossings, equiv, rtl, gatesim, power, ir) and the parasitics check::

  ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal with the same
  name was already created

  fail SS: 528 of 74218 loaded nets have no or partial parasitics
  (unrouted or open?): scan_en_tree_0_0, scan_en_tree_0_1, ...

The clock-tree stage named each scan-enable buffer and its output net
alike, which OpenROAD accepts and a Verilog reader refuses. The nets are
now named apart (commit 7820d2b), and the second clone's structure,
crossings, equiv, rtl, gatesim (18 of 18), power and ir checks pass: the
workload draws 72.6 mW, 53.3 mW of it the macros' stated 3.5 mW each and
their Liberty, and the static drop is 0.61% (4.3 mV), an estimate because
the macro has only a typical view. Setup slack at SS is +24.9 ps and hold
slack at FF +7.1 ps there.

Electrical fails in both runs, at every corner and mode::

  fail slew/func/SS: 17 pins over; worst scan_en_tree_1_12/A 0.6638 ns
  (at most 0.32)

All 17 pins are inputs of the scan-enable tree's upper buffers. Commit
6c1c592 put the tree under dont_touch so that repair would stop folding it
into a deep chain, which also keeps repair from mending the net that drives
the upper level. An earlier layout without the dont_touch passed electrical
(13 of 13). The fix, not yet made, is a further level or a stronger driver
at the tree's root in ``flow/cts.tcl``.

What was not run or not finished is listed in ``signoff/pending``: the
record (``runs/signoff.csv`` has no row yet, since no whole run has been
recorded) and the parasitics check, not yet repeated after the name fix.
DRC fails on rule M6.W.2 (420 markers on the M6 supply straps, wider than
640 nm), which stock blocks do not break.

After the run
=============

The scan-enable trunk was rebuilt from BUFx12f cells, four to a net, and the
flow now counts slew on the constant scan-enable nets as the sign-off does
(commit d1082a2); the via stacks were held to six rows of cuts (f058255).
On that layout the sign-off's electrical check passes every slew,
capacitance and fanout item, slack passes 36 of 36 (+36.1 ps setup at SS,
+6.6 ps hold at FF), and the deck finds no marker beyond the rules that stock
blocks break (run on 73 of 361 windows). Both rows left the open list. The
static drop was not measured again after the via change.
