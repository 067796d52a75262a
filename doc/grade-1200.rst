=====================
The 1,200 MHz grade
=====================

The 1,200 MHz grade of ``tse`` runs ``clk`` at 833 ps at SS (0.63 V, 100 C)
with the function of release 1.2, in the outline, signal pins, pin order and
M9 supply pins of the 889 ps block, so that the chip can place it where the
889 ps block sits. It is a new layout, not a change of release 1.2's: the
RTL of release 1.2 is synthesized against the grade's constraints and taken
through every stage of the block's flow with the grade's settings (``make
grade-eco``). ``make signoff-1200`` and ``make release-1200`` build it in
``build/tse-1200/`` and run the sign-off of ``signoff/tse-1200.toml`` and
the own checks.

The grade meets 833 ps: the sign-off of its routed block reads +20.5 ps of
setup at SS and +9.9 ps of hold at FF in both modes. From a clean clone,
``make release-1200`` ended SIGNOFF PASS with the release bars, all 13
faults caught and every own check passing on the final database (runs/015).

What differs from the 889 ps block
==================================

.. list-table::
   :header-rows: 1

   * - Item
     - 889 ps block (release 1.2)
     - 1,200 MHz grade
   * - ``clk`` period, ``res_*`` budget, ``dec_*``, reset and scan
       budgets in ``func``
     - 889, 355, 445 ps
     - 833, 334, 417 ps
   * - Crossing bounds (one ``clk`` cycle)
     - 889 ps
     - 833 ps
   * - Synthesis
     - 54,328 cells, 7.8% SLVT
     - 54,706 cells, 11.2% SLVT
   * - Outline
     - sized from the netlist's area at 54%
     - the same 189.54 um square with the same notch, fixed
       (``fixed_die_width``), since the grade's area would give 189.81 um
   * - Spare cells
     - 96 placed by release 1.1's change on the routed block
     - the same kinds, count and places, placed at the floorplan from
       ``grade-1200/spares.tsv``, which ``scripts/spare_table.py`` draws
       from release 1.1's final DEF
   * - Placement repair
     - ports free
     - port nets held, since the repair at 833 ps removed the scan input
       buffers of two chains
   * - Clock tree
     - tree cells from BUFx4 to BUFx12f, wire between cells unbounded
     - trunk of BUFx12f, at most 60 um of wire between tree cells
   * - Hold margin of the routed ECO
     - 7 ps on the flow's extraction
     - 11 ps, since the sign-off read the grade's port paths up to 3.2 ps
       below the flow

The constraints are the block's own parts. Only the ``clk`` period and the
port budgets of the grade's limits differ, and they are read from
``grade-1200/constraints/budgets.sdc``, which takes the place of
``constraints/budgets.sdc`` in the grade's copy. The floorplan, macro
placement, pin placement, power grid, lane slots, scan and routing scripts
are the block's own, run with ``grade-1200/settings.tcl`` over
``flow/settings.tcl``. The RTL, model and bench are release 1.2's: no RTL
change was needed.

Closure by class of path
========================

The specification's timing section derives the grade's budgets from the
routed block of release 1.2, on which 93 ends miss 833 ps (section Budgets
of the 1,200 MHz grade). The grade met every class in its own layout by
placement, sizing, buffering and the SLVT swaps of the repair. The table
gives the worst slack of each class at SS at 833 ps on the flow's
extraction, which reads the worst path 6.9 ps below the sign-off. Before is
release 1.2's routed block with the grade's constraints (runs/013), after
is the grade's routed block (runs/015).

.. list-table::
   :header-rows: 1

   * - Class
     - Before
     - After
   * - Dequantize and reconstruction (``u_cost.lane[*].u_lane.reconstruction``)
     - -25.5 ps, 12 ends failing
     - +18.2 ps
   * - Multiplies into product registers, row lanes
     - -21.7 ps, 62 ends failing in the three kinds
     - +15.6 ps
   * - Multiplies, column lanes and secondary transform
     - (in the row above)
     - +22.0 and +23.0 ps
   * - Rate cost sum (``u_cost.rate_cost``)
     - -19.2 ps
     - +24.8 ps
   * - Enables of the best-slot clock gates
     - -13.1 ps
     - +14.1 ps
   * - Intake energy sum (``u_intake.energy``)
     - -5.1 ps
     - +16.4 ps
   * - Intake squares (``u_intake.squares``)
     - +0.0 ps
     - +21.2 ps
   * - Accumulator add and clear
     - +13.4 ps
     - +16.9 ps
   * - Residual ports
     - +11.8 ps
     - +31.3 ps
   * - Decision ports
     - +72.7 ps
     - +40.2 ps
   * - Macro read into its capture register
     - +502.2 ps
     - +528.0 ps

The worst path of the grade is a new one, the cost lane's level
(``u_cost.offset[3][3]`` to ``u_cost.lane[1].u_lane.level[18]``, +13.6 ps on
the flow's extraction), followed by the column group's kernel word
(+15.1 ps). Both had more than 56 ps in release 1.2. The repair put 23 of the
24 cells of the worst reconstruction path into SLVT, and the products and
accumulators share the next 2 ps. No useful skew was applied, so the scan
hops into the reconstruction and product registers keep their hold.

Cells, power and drop
=====================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - 1,200 MHz grade
   * - Cells after routing, taps and fill aside
     - 59,693
     - 59,462
   * - SLVT share of those cells (own check)
     - 11.75%
     - 8.15%
   * - Hold buffers (``make grade-hold-report``)
     - 649
     - 800
   * - Utilization of the L after routing (own check)
     - 55.83%
     - 55.91%
   * - Power at TT on the workload (sign-off)
     - 72.50 mW
     - 74.5 mW
   * - Static drop on VDD and VSS at that power (sign-off)
     - 0.65% and 0.54%
     - 0.67% (4.67 mV) and 0.57% (3.98 mV)

Of the 800 hold buffers, 118 sit on macro data pins, 7 on macro controls,
84 on port registers,
81 on mixed port ends, 152 on scan hops and 358 between registers. The
flow's hold margin of 11 ps at the routed ECO added 362 of them.

The sign-off computes the power on the bench's workload run with ``clk`` at
833 ps. ``make grade-power-parts`` sums its report by part. Only registers,
clock gates, macros and the trees keep names that tell their part in the
flat netlist, so the logic between registers is one row.

.. list-table:: Power at TT on the workload run at 1,200 MHz
   :header-rows: 1

   * - Part
     - Block (mW)
     - Sixteen blocks (mW)
   * - Macros, from their view
     - 26.89
     - 430.2
   * - Macros, the specification's 3.5 mW each
     - 28.00
     - 448.0
   * - Clock trees
     - 4.31
     - 68.9
   * - Registers and clock gates of the row transform
     - 3.60
     - 57.6
   * - Registers and clock gates of the column transform
     - 2.31
     - 36.9
   * - Registers and clock gates of the cost unit
     - 2.11
     - 33.8
   * - Registers and clock gates of the intake, transposer, secondary
       transform, decision and ring
     - 1.03
     - 16.4
   * - Logic between registers, port and repair buffers
     - 6.25
     - 100.0
   * - Hold buffers and the scan enable tree
     - 0.02
     - 0.3
   * - Total
     - 74.5
     - 1,192

Outside the macros the grade draws 19.6 mW, the total less the two macro
rows, against release 1.2's 19.24 mW (runs/016). The static drop is
computed at that total, so each macro counts with its view's figure and the
specification's 3.5 mW together. The grade's power is 2.8% above release
1.2's at 889 ps, less than the 6.7% of the clock, since the macros' view and
the specification's allowance, over half of the total, do not follow the
clock.

Sign-off figures
================

The sign-off's figures of the grade (runs/015) beside those of release 1.2
(runs/012):

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.2
     - 1,200 MHz grade
   * - ``clk`` at SS
     - 889 ps, 833 ps for the grade
     - +37.5 ps setup
     - +20.5 ps setup
   * - Hold at FF, ``func`` and ``shift``
     - non-negative, 6 ps kept for the top
     - +6.4 ps
     - +9.9 ps
   * - Clock-pin slew
     - 60 ps at most
     - 39.2 ps at TT (sign-off)
     - 38.7 ps at TT (sign-off); 51.3 ps at SS at every pin of the
       tree, buffer inputs included (own check)
   * - Port registers from the mean clock arrival
     - 30 ps at most
     - 17.6 ps at SS (own check)
     - 15.2 ps at SS (sign-off), 20.6 ps (own check)
   * - Static drop
     - 3% a rail
     - 0.65% on VDD
     - 0.67% on VDD
   * - Die area
     - 35,925.5 um2 at most
     - 35,925.4 um2
     - 35,925.4 um2
   * - Throughput and latency goals
     - as the specification
     - met
     - met, the same cycle counts
   * - Mutants caught, all modules and control
     - 85% and 70% at least
     - 28 of 30 and 17 of 20 (release 1.1, runs/010)
     - 28 of 30 and 17 of 20

The own check of the port registers takes the mean of the port registers
themselves, and the sign-off's the mean of all registers, so the two read
the spread differently. The sign-off's slack check passed all 36 of its
items, setup, hold, pulse width and minimum period in both modes at SS, TT
and FF, so ``ring_clk`` meets its 5 ns as ``clk`` meets 833 ps (runs/015).
