====================================================
016 Power of release 1.2 and release 2.0's layouts
====================================================

Release 1.2's routed block was measured first. ``signoff run
signoff/tse-1.2.toml --only power`` on the build of commit 303d414 read
72.50 mW at TT on the bench's workload run, 53.26 mW of it in the macros,
and ``scripts/power_units.py`` (``make power-units-1.2``) summed the
report by part and unit. That tally is the basis of the specification's
section Power of release 2.0. The grade's power report of runs/015, which
has the same RTL, had pointed to the same groups before.

.. list-table:: Outside the macros, release 1.2 (``make power-units-1.2``)
   :header-rows: 1

   * - Part
     - Cells
     - Power
   * - Clock tree buffers of ``clk`` and ``ring_clk``
     - 1,831
     - 4.91 mW
   * - Clock gates
     - 176
     - 0.10 mW
   * - Registers, 4,231 of them on the free clock (6.19 mW)
     - 15,763
     - 8.38 mW
   * - Logic between registers
     - 40,514
     - 5.83 mW
   * - Hold buffers, scan enable tree, port buffers, spares
     - 1,585
     - 0.02 mW
   * - Total
     -
     - 19.24 mW

The largest groups on the free clock were the row lanes' accumulators
(1,056 registers, 1.48 mW, loading in 3.5% of the cycles), the cost unit's
lanes (781 registers, 1.11 mW) and its other pipeline registers (591,
0.81 mW), and the row lanes' results (192, 0.26 mW). The ungated leaf
buffers drew 2.10 mW, 42% of the tree.

First layout
============

Commit e4b07e9 added release 2.0's RTL patches, settings and
configuration, and ``make release-2.0-eco`` laid it out in 4 minutes on 4
threads. Synthesis gave 52,511 cells, 1,817 fewer than release 1.2, with 79
more clock gates. ``signoff run signoff/tse-2.0.toml --only power`` read
68.30 mW, 15.04 mW outside the macros, 4.19 mW below release 1.2.

``make signoff-2.0`` on commit 1bf362f then ended SIGNOFF FAIL with 27
checks passing and three failing:

* ``rtl``: the sign-off's RTL reader made the row lanes' accumulators a
  memory, since four writes under four gated clocks reach the one unpacked
  array, and could not map it (``$mem_v2``).
* ``faults``: the own check of clock slew failed on the clean database, so
  the fault ``weak_clock_buffer`` could not be judged. 17 clock pins of row
  lane gates read up to 65.1 ps at SS, on one leaf net of a BUFx12f with 17
  loads over 20 by 35 um, 13 of them gates of lanes 7 and 8.
* ``record``: ``runs/signoff.csv`` had no row of ``tse-2.0`` yet.

Every other check passed, slack among them (36 of 36), with +34.0 ps of
setup at SS and +5.4 ps of hold at FF, and the goal of 15.04 mW met. That
hold lay 1.7 ps below the flow's extraction and under the 6.0 ps that a top
needs.

Second layout
=============

Commit cdd639e keeps the accumulators in a packed array, which gives the
same registers under new names (``accumulator[0]`` to ``accumulator[87]``
in place of ``accumulator[0][0]`` to ``accumulator[3][21]``, in the same
order, so the lane slots take them as before). Commits da13398 and 5a429a2
read the period and budgets from one file per configuration, which changes
no constraint. Synthesis gave 52,511 cells. The tree builder then built a
tree of 1,175 buffers and 255 gates, where the first layout had 1,839, and
no gate's clock pin exceeds 60 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - First layout
     - Second layout
   * - Setup at SS, sign-off (flow's extraction)
     - +37.5 ps (+30.5 ps)
     - +34.0 ps (+27.5 ps)
     - +36.4 ps (+27.8 ps)
   * - Hold at FF, sign-off (flow's extraction)
     - +6.4 ps (+9.1 ps)
     - +5.4 ps (+7.1 ps)
     - +6.2 ps (+7.1 ps)
   * - Cells after routing, taps and fill aside
     - 59,693
     - 57,945
     - 57,730
   * - SLVT share
     - 11.75%
     - 11.2%
     - 9.9%
   * - Hold buffers
     - 649
     - 714
     - 903
   * - Clock slew at SS, worst pin of the tree (own check)
     - 59.1 ps
     - 65.1 ps, fails
     - 59.6 ps, at the clock pin of ``u_plane_c1``
   * - Power outside the macros at TT (sign-off)
     - 19.24 mW
     - 15.04 mW
     - 14.99 mW

The second layout's hold buffers are 381 on macro data pins, 161 on port
registers, 273 between registers, 78 on scan hops and 10 on macro controls
and mixed ends. The macros' clocks arrive about 19 ps after the registers
that launch into them in this tree, where the first layout's arrived with
them, so the macro data class took more buffers.

Not run
=======

The first layout's own checks other than the clock slew were not run. The
estimate of the first layout's saving by measure is the review's (design
review, rows 26 to 31), from the power reports of both layouts.
