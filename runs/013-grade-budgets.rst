===========================================================
013 Budgets of the 1,200 MHz grade from release 1.2's block
===========================================================

The routed database of release 1.2 and the flow's extraction of it were
timed at SS by ``make grade-budgets`` (``grade-1200/budgets.tcl``) on
commit 09a76eb, with the grade's constraint tree as ``make grade-source``
builds it. The target was run as
``make -f Makefile -f grade-1200/budgets.mk grade-budgets``, 13 s on 4
threads. Each constraint set has a session of its own, with the parasitics
read before the constraints as sign-off reads them: ``shift`` of release
1.2, ``shift`` of the grade, ``func`` of the grade, and last ``func`` of
release 1.2, which compares and writes ``build/tse-1200/budgets/budgets.rpt``.

Results
=======

::

    timing: func at clk 889 ps, worst setup slack 30.5 ps at SS
    timing: func at clk 833 ps, worst setup slack -25.5 ps at SS
    timing: shift at clk 10000 ps, worst setup slack 723.3 ps at SS
    budgets: cost reconstruction, 12, +30.5, 12, -25.5, 815.7, 790.2
    budgets: lane products, 62, +34.3, 62, -21.7, 781.9, 760.2
    budgets: other u_cost.rate_cost[*]/D, 8, +36.8, -19.2, 772.8, 753.6

96 ends have less than 56 ps at 889 ps. 93 of them miss at 833 ps, with
-878.6 ps in sum, all in the multiplies, the cost unit and the intake
energy sum. The three others are residual port ends, which keep +11.8 ps
at the 334 ps budget. The macro read paths keep +502.2 ps and the
accumulators +13.4 ps, so neither needs work. The specification's section
Budgets of the 1,200 MHz grade gives every class with its plan.

.. list-table::
   :header-rows: 1

   * - Class
     - Ends under 56 ps
     - 889 ps
     - 833 ps
     - SLVT on the worst path, 833 ps
   * - Dequantize and reconstruction
     - 12
     - +30.5 ps
     - -25.5 ps
     - -0.5 ps
   * - Multiplies into product registers
     - 62
     - +34.3 ps
     - -21.7 ps
     - +6.2 ps
   * - Rate cost sum
     - 8
     - +36.8 ps
     - -19.2 ps
     - +4.7 ps
   * - Residual ports
     - 3
     - +46.8 ps
     - +11.8 ps
     - +68.6 ps

A register path moved by exactly the 56 ps of the periods, a residual port
path by 35 ps and a decision port path by 28 ps, as the budgets give. The
``shift`` sessions differ only in the crossings' bound (723.3 and 667.3 ps).

Against sign-off
================

This extraction reads the worst path (``u_cost.dequant_scale[4][3]`` to
``u_cost.lane[3].u_lane.reconstruction[20]``) at +30.5 ps, the flow's own
figure, 7.0 ps below sign-off's +37.5 ps. The same script given the
sign-off's SS extraction of release 1.2 read +37.3 ps on the same path, so
the gap is the extraction and not the script. On the sign-off's
extraction the classes under 56 ps read 4.8 to 6.8 ps better (products
+40.2, residual ports +51.6 ps), the accumulators 10.4 ps better and the
macro reads 1.6 ps worse, so the budgets keep a few picoseconds in hand.

Checks
======

The target fails before any session when an input is missing (seen with
the parasitics named as a file that does not exist). The script fails on a
constraint name that matches nothing, a class without paths, an unparsed
table line, an end not timed in the grade's session and a comparison table
of the wrong mode or period. It was seen to fail with the grade's
constraints swapped for the ``shift`` ones, with the product class's rows
cut from the grade's table, with a stray line in that table and with two
ends deleted from it. The report's six sections are counted by the target,
which failed on a copy whose unclassified section had lost its rows.

Not checked
===========

Hold was timed at SS only. Hold at FF, which binds (+6.4 ps at sign-off),
does not change with the period and was not timed again. The SLVT figures
swap the cells of one path in the session, with the routed wires and the
loads of the neighbouring cells unchanged, and say nothing of the swaps'
area or leakage. No useful skew was tried. The grade's own placed or routed
databases were not read.
