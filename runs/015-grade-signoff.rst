=============================================
015 Sign-off of the 1,200 MHz grade
=============================================

The grade's layout with the settings of commit 76765a2 was signed off three
ways. The working tree of commit b1246e7 ran ``make signoff-record-1200``,
the whole sign-off with ``--record``, which wrote the grade's 25 figures to
``runs/signoff.csv``, and then ``make own-checks-1200``. After the fault of
the SLVT share was mended, ``signoff run signoff/tse-1200.toml --only
faults`` ran on the same build. A clean clone of commit a7f4a99 then ran
``make release-1200`` from an empty folder, with the release bars. Every
run built the same final DEF (SHA-256 85a199e7...). The layout ran on 4
threads and each sign-off with ``-j 4``. The clean clone took 62 minutes,
most of it in the sign-off.

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Checks
     - Faults
     - Own checks
   * - ``make signoff-record-1200`` (b1246e7)
     - SIGNOFF FAIL on the faults alone
     - 28 passed; frozen, antenna, rebuilt, levels and record (written,
       not compared) not applicable
     - 12 of 13: ``slvt_over_share`` swapped 10,000 cells and reached
       24.97%, under the 25% that its check fails at
     - all nine pass
   * - ``--only faults`` (f2dcf4a, 12,000 cells swapped)
     - SIGNOFF PARTIAL
     - faults alone
     - 13 of 13
     - not run
   * - ``make release-1200`` from a clean clone (a7f4a99)
     - SIGNOFF PASS, release bars
     - 30 passed, ``lock`` and ``record`` (27 of 27 figures within 2%)
       among them; frozen, antenna, rebuilt and levels not applicable
     - 13 of 13
     - all nine pass

A first clean clone of commit 6556f12 lay outside the project's parent
folder, so its lock check had nothing to compare, and its ``make
release-1200`` failed the faults check: the clean copy of the fault ``abstract_pins`` had no abstract of
release 1.2, which ``make release-1200`` built only after the sign-off.
Commit a7f4a99 builds it first. Every other check of that run passed,
``record`` among them (27 of 27 figures within 2%).

Figures
=======

::

    figures: synth_cells=54706 die_area_um2=35925 cell_area_um2=10851
      power_mw=74.505 period_ns=0.833 setup_slack_ns=0.020522
      hold_slack_ns=0.009864 timed_endpoints=64658
    ir drop/VDD | 0.66671 % (at most 3), 4.67 mV
    clocks slew/func/TT | 38.691 ps (at most 60)
    clocks port_skew/func/SS/clk | 0.015179 ns (at most 0.04165)
    mutants all | 93.333 % (at least 85), 28 of 30 caught

The own checks on the final database::

    clock-slew: SS func 17089 pins (15762 register, 8 macro, 176 clock gate,
      1143 buffer), worst 51.3 ps at clkbuf_0_clk/A
    port-registers: SS func clk 245 port registers, mean 275.7 ps, worst
      +20.6 ps at u_row.item_x[0]
    pass: SIZE, 161 signal pins in order and 2 supply pins equal
    cells: 59462, LVT 54613, SLVT 4849 (8.15%)
    utilization: 55.91% over the L

The final netlist was proved equal to release 1.2's RTL with all compare
points decided, scan shift passed through all nine chains, and every lane
register lies on its slot after detailed placement, routing and the ECO
stage.

By class
========

``make grade-budgets`` with the grade's routed database in place of release
1.2's timed it by class at SS on the flow's extraction, which reads the
worst path at +13.6 ps where the sign-off reads +20.5 ps. Every class that
failed 833 ps on release 1.2 meets it in the grade (the grade's note,
section Closure by class of path). The worst ends are the cost lane's level
(+13.6 ps), the best-slot gate enables (+14.1 ps), the column group's kernel
word (+15.1 ps) and the row lanes' products (+15.6 ps).

Releases 1.0 and 1.2
====================

A second clean clone of commit 6556f12, which changes the block's flow
scripts for the grade (a fixed outline, spare cells from a table, held port
nets and the tree options, each off by default), ran ``make signoff`` and
then ``make signoff-1.2`` from an empty folder (107 minutes, beside the
grade's runs). Both ended SIGNOFF PASS, with 29 and 30 checks passing, and
every own check passed on both, the base-layer comparison of release 1.2
among them. Their final DEFs are byte-identical to runs/008 and runs/012
(SHA-256 3e79056a... for release 1.0, 24b6347e... for release 1.1 and
d7fb4c64... for release 1.2). That clone lay outside the project's parent
folder, so its lock check had nothing to compare. ``signoff lock`` in the
working tree of the same commit passed.

Not run
=======

The DRC deck ran on the 73 windows that the command draws by default, and
no other seed was drawn. No gate-level simulation with delays was run. The
macro's views are typical-only, so its paths, the power and the drop are
estimates.
