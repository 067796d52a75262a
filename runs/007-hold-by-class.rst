=================================================
007: hold buffers by class, repair of misses only
=================================================

The routed block of run 004 (commit 8deb70f) had 1,747 hold buffers, 247
over the allowance of 1,500 in the outline's derivation. ``make
hold-report`` (``flow/hold_report.tcl``) now follows each chain of hold
buffers on the final database to the timing ends in its fan-out, takes the
worst hold path to them over both modes and both corners, and sorts the
chain by the end's class. For a register launch it gives the clock branch
(clock gate and leaf buffer) of launch and capture, the clock arrival
difference and the slack that the end would have without the chain.

Diagnosis
=========

Every class bound at FF in ``func``. On 8deb70f:

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Ends
     - Clock difference, median
     - Slack without the chain, median
   * - macro data pins
     - 311
     - 149
     - -24.1 ps
     - +10.3 ps
   * - macro control pins
     - 2
     - 1
     - (port launch)
     - -17.3 ps
   * - port registers
     - 190
     - 74
     - (port launch)
     - -7.1 ps
   * - port registers and residual macros together
     - 91
     - 49
     - 0.0 ps
     - -7.1 ps
   * - scan hops
     - 169
     - 155
     - +0.4 ps
     - +5.8 ps
   * - register to register
     - 984
     - 918
     - +0.4 ps
     - +11.2 ps

902 of the 918 register ends, 110 of the 155 scan hops and 92 of the 149
macro ends would have met the 4 ps margin without their buffer, and the
extracted slack lay within 0.3 ps of the placement and global-route
estimates on these ends, so the estimates were not the cause. The route
stage found 31 ends that missed hold and still inserted 1,118 buffers, and
ended at +7.5 ps: the repair keeps slack in hand at ends that already meet
the margin, unless told to pad only the misses. The clock differences of
the register class (median +0.4 ps, from -9.2 to +10.6 ps) show no skew
that the tree made.

Fix
===

- Hold repair pads only the ends that miss the margin, at the tree, at
  global route and in the ECO (the option is in ``tools/tools.mk``).
- The margin goes from 4 to 6 ps, since flat timing at the top was seen to
  read a block's hold 4 to 6 ps worse than the block alone.
- The ECO repairs on the extracted wires to 7 ps, the margin plus the
  picosecond that sign-off was seen to read below this extraction. It
  inserted 37 buffers and rerouted 74 nets with no router violation.

Result
======

.. list-table::
   :header-rows: 1

   * - Figure
     - 8deb70f
     - This run
   * - Hold buffers (tree, global route, ECO)
     - 1,747 (629, 1,118, 0)
     - 509 (367, 105, 37)
   * - Cells, taps and fill aside
     - 60,650
     - 59,410
   * - Design area, macros included
     - 16,650 um2
     - 16,551 um2
   * - Setup at SS, flow extraction
     - +34.8 ps
     - +30.5 ps
   * - Hold at FF, flow extraction
     - +7.7 ps
     - +6.8 ps

By class after the fix:

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Ends
     - Clock difference, median
     - Cause
   * - macro data pins
     - 147
     - 53
     - -24.1 ps
     - 50 ps of hold in the macro's view at every corner, against macros
       already clocked 24 ps ahead of their registers at FF
   * - port registers
     - 121
     - 55
     - (port launch)
     - minimum input delay 0 at the mean arrival, against port registers
       clocked up to 13.6 ps after the mean at FF
   * - port registers and residual macros together
     - 33
     - 16
     - (port launch)
     - as above
   * - scan hops
     - 97
     - 90
     - +1.0 ps
     - hops between gated branches, where the derate below the branch point,
       8 ps of uncertainty and the 6 ps margin exceed the clock-to-QN
   * - register to register
     - 111
     - 111
     - +2.9 ps
     - one buffer an end, 105 of them between two clock gates; the same
       budgets, with 38 on the copy from the intake's set metadata to the
       cost unit's slot metadata

Every class now stands at a budget of the specification or of the macro's
view, so none is fixed further. The 509 buffers lie within the allowance of
1,500.

Sign-off
========

A recorded run of the sign-off's placement, routing, power, drop, timing and
constraint checks on this layout (``signoff run ... --only ... --record``)
passed each of them and renewed the layout figures of ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - 8deb70f
     - This run
   * - Setup at SS
     - +44.4 ps
     - +37.5 ps
   * - Hold at FF, both modes
     - +7.6 ps
     - +5.6 ps
   * - Cell area
     - 10,902.4 um2
     - 10,802.8 um2
   * - Wire length
     - 475,455 um
     - 473,907 um
   * - Power at TT
     - 72.51 mW
     - 72.49 mW
   * - Static drop
     - 0.65%
     - 0.65% (4.56 mV)

Hold at FF reads 1.2 ps below the flow's extraction, so the block keeps
+5.6 ps, not the 6 ps margin. Flat timing at a top was seen to take 4 to
6 ps, so the top must time the block flat. The goals check failed in that
run only because the bench, whose figures three of its goals use, was left
out.
