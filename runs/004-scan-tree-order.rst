================================================
004: scan chains in tree order, macros clocked early
================================================

The routed block of run 003 had 70,531 cells, of which 11,640 were hold
buffers (counted on ``9_eco.odb`` by their instance names), against the
1,500 that the outline's derivation allows. This run found where they sat,
removed the two causes, and took the block to GDS again.

Diagnosis
=========

A query of the routed database followed each hold buffer to the pins it
feeds: 9,799 ends were scan inputs (SI) of SDFHx1, 1,121 were the macros'
``wd_in`` pins, 635 were functional D pins, the rest a few hundred others.

Scan inputs. Timing the tree stage's database before its repair, at FF in
``shift``, 1,536 scan inputs missed hold and 4,269 lay inside the 4 ps
margin (worst -15.8 ps). The worst path ran from
``u_col.hold[2].coef[13]`` to ``u_col.group[1].u_group.shift9``, two flops
placed side by side in one 5.4 um band but on two gated branches: the
launch clock left the tree at level 1 and reached its flop at 148.6 ps, the
capture clock at 180.2 ps, and the 5% derates on the buffers below the
branch point took a further 6 ps after pessimism removal. The clock-to-QN
of 31 ps cannot cover that. The band order ignores the tree, so such hops
were common.

Macro inputs. The macros hung on the parent of their nearest register's
leaf buffer through a BUFx12f and reached their clock pin about 25 ps after
the register mean at FF. Their inputs need 50 ps of hold in the macro's
view, so a path from a flop through one inverter missed by up to 30 ps
(``u_plane_b0``). At SS the same inputs had 130 to 510 ps of setup slack and
the macro outputs 530 ps or more, so the macros may be clocked earlier.

Fix
===

- ``flow/scan_order.tcl``: after the tree, each clock's flops are ordered by
  a depth-first walk of its tree, taking the nearest branch next, and cut
  into the same chains (eight of 1,955 or 1,956 on ``clk``, one of 122 on
  ``ring_clk``) with the same rule against ending on a synchronizer's first
  stage. 14,581 of the 15,754 hops now share a leaf buffer.
- ``flow/cts.tcl``: each plane macro hangs on the first net up its branch
  that the clock reaches 55 ps (``macro_clock_lead``) before its nearest
  register's leaf at SS. The residual buffers, which take their data from
  ports, stay with their registers, since they count as port registers. The
  macro's buffer stands halfway along its wire. A first try with a lead of
  70 ps hung two macros on a level-3 net, which slowed a branch holding
  port registers by 4 ps (port spread 27.7 ps against 23.5); a try with the
  buffer beside the upper driver left 70 ps of slew at ``u_plane_c0``. The
  stage now prints each macro's lead.

Result
======

.. list-table:: Flow figures, before (commit a7fe48f, clean clone) and after
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - hold endpoints repaired after the tree
     - 4,747
     - 186
   * - hold buffers after the tree
     - 9,225
     - 629
   * - hold buffers in the routed block
     - 11,640
     - 1,747
   * - cells after the tree
     - 68,066
     - 59,496
   * - cells after routing and ECO
     - 70,531
     - 60,650
   * - SS setup, worst, after the tree
     - +11.9 ps
     - +23.4 ps
   * - SS setup and FF hold after ECO
     - +30.6 ps, +7.4 ps
     - +34.7 ps, +7.7 ps
   * - port registers from the mean, SS, after the tree
     - 23.5 ps
     - 23.4 ps
   * - SLVT share after routing
     - 7.3%
     - 12.0%
   * - router violations
     - 0
     - 0

The ECO stage found nothing to repair this time. The SLVT share rose, since
the repairs now spend their effort on setup rather than on hold buffers; it
stays far within 25%. The hold buffers, at 1,747, still exceed the
allowance of 1,500 in the outline's derivation by 247 BUFx2 (18 um2); most
of them (1,166 ends) now sit on functional D pins. The scan shift check
passed on the new chains and netlist (``make own-checks``), as did every
other own check.
