=============
Release 2.0
=============

Release 2.0 of ``tse`` is the lower-power revision of the 889 ps block. It
has release 1.2's function at every port, the same outline with its notch,
the same signal pins, pin order, M9 supply pins and ring clock, and the same
constraints, so the chip places it where release 1.2 sits. It is a new
layout: release 1.2's RTL with the clock gates of the specification's
section Power of release 2.0 (``release-2.0/rtl/*.patch``) is synthesized
and taken through every stage of the block's flow with
``release-2.0/settings.tcl`` (``make release-2.0-eco``). The period and
port budgets, release 1.2's values, are read from
``release-2.0/constraints/budgets.sdc``, and the floorplan puts release
1.1's 96 spare cells where release 1.1 has them, from the grade's table
(``grade-1200/spares.tsv``). ``make signoff-2.0`` and ``make release-2.0``
build it in ``build/tse-2.0/`` and run the sign-off of
``signoff/tse-2.0.toml`` and the own checks.

Release 2.0 takes 14.99 mW outside the macros at TT on the bench's workload
run, 22% below release 1.2's 19.24 mW and within the goal of 16.3 mW. It
meets 889 ps with +36.4 ps of setup at SS and +6.2 ps of hold at FF in both
modes. ``make signoff-record-2.0`` and, from a clean clone of commit
aabb7c9, ``make release-2.0`` with the release bars ended SIGNOFF PASS,
with all 13 faults caught and every own check passing (runs/017).

Measures
========

.. list-table::
   :header-rows: 1

   * - Measure
     - Where
     - Registers
   * - A gate for each of the four slots of every row lane's accumulators,
       opened by the lane's valid product for that slot
     - ``u_row.lane[*].u_lane.slot_sum[*].u_gate``
     - 1,056
   * - A gate for every row lane's results, opened by its finished sum
     - ``u_row.lane[*].u_lane.u_result_gate``
     - 192
   * - A gate for every row lane's product and its slot, clear and shift,
       opened by the lane group's valid
     - ``u_row.lane[*].u_lane.u_product_gate``
     - 264
   * - A gate for each row group's operands, opened by the item's valid
     - ``u_row.group[*].u_operand_gate``
     - 183
   * - A gate for the cost unit's beat stages, quantizer step, lanes and
       beat sums, open while a beat is on its way to the sums
     - ``u_cost.u_beat_gate``
     - 1,003
   * - A gate for the cost unit's position sums, opened by a beat at the
       last stage or by reset
     - ``u_cost.u_sum_gate``
     - 102
   * - A gate for the cost unit's three score stages, open while any of
       them holds a candidate
     - ``u_cost.u_score_gate``
     - 192
   * - A gate for the intake's quadrant energies, opened by a squared beat
     - ``u_intake.u_energy_gate``
     - 116
   * - The grade's clock trunk: BUFx12f, at most 60 um of wire between tree
       cells
     - ``release-2.0/settings.tcl``
     -

The gates are ``tse_clock_gate`` instances with their test enable on
``scan_en``. A register that held its value with a feedback multiplexer now
holds it with its gate, in every cycle. A pipeline register that loaded in
every cycle holds while its stage has no item, and no reader sees it, since
every stage is read only behind its own valid flag. The bench of release 1.2
passes unchanged on release 2.0's RTL and on its netlist in the sign-off.

Release 2.0 also takes the port budgets' reference pin on the extracted
wires at the routed ECO (``port_reference_after_parasitics``), as the
sign-off does, and keeps the block's ECO hold margin of 7 ps. The sign-off
read hold 0.9 ps below the flow's extraction on the final layout and 1.7 ps
below it on the first, so the margin leaves the final layout 0.2 ps above the
6.0 ps kept for a top, and a margin of 8 ps would cover both layouts.

Power by part
=============

Both columns are the sign-off's power check at TT on the workload run with
``clk`` at 889 ps, summed by ``make power-units-1.2`` and ``make
power-units-2.0`` (runs/016 and runs/017).

.. list-table:: Outside the macros at TT on the workload
   :header-rows: 1

   * - Part
     - Release 1.2
     - Release 2.0
   * - Clock tree of ``clk``: trunk and branches
     - 1.88 mW
     - 1.42 mW
   * - Clock tree of ``clk``: leaf buffers of ungated registers
     - 2.10 mW
     - 0.59 mW
   * - Clock tree of ``clk``: gates and the tree below them
     - 0.83 mW
     - 1.42 mW
   * - Macro clock buffers and the ``ring_clk`` tree
     - 0.20 mW
     - 0.22 mW
   * - Registers of the row unit (transposer apart)
     - 3.38 mW
     - 1.81 mW
   * - Registers of the cost unit
     - 1.96 mW
     - 0.88 mW
   * - Registers of the intake
     - 0.28 mW
     - 0.13 mW
   * - Registers of the column unit, transposer, secondary transform,
       decision and ring
     - 2.77 mW
     - 2.75 mW
   * - Logic between registers
     - 5.83 mW
     - 5.76 mW
   * - Hold buffers, scan enable tree, port buffers and spares
     - 0.02 mW
     - 0.02 mW
   * - Outside the macros (``core_power_mw``)
     - 19.24 mW
     - 14.99 mW
   * - All, with the macros
     - 72.50 mW
     - 68.25 mW

Of the 4.25 mW saved, 2.81 mW are in the registers, 1.46 mW in the clock
tree buffers and 0.08 mW in the logic, and the 79 new gates take 0.09 mW.
Registers on the free clock fell from 4,231 to 1,123. The leaves left the
free clock for the gated trees, and the grade's trunk took the trunk and
branches from 273 to 105 cells. The logic of the row unit rose by 0.04 mW,
since the accumulators' D pins now follow the adders in every cycle (design
review, row 27).

The macros take 53.26 mW in both, their view's 3.16 mW each (clock-pin
energy, charged on every edge) and the specification's 3.5 mW each. Release
2.0 gates no macro clock, so it makes no saving in the view's figure.

Costs
=====

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - Cells after synthesis
     - 54,328
     - 52,511, since the gates replace 1,056 accumulator and 192 result
       multiplexers and more
   * - Clock gates
     - 176
     - 255
   * - Cells after routing, taps and fill aside
     - 59,693
     - 57,730
   * - Hold buffers (``make release-2.0-hold-report``)
     - 649
     - 903: 381 on macro data pins, 161 on port registers, 273 between
       registers, 78 on scan hops, 10 on macro controls and mixed ends
   * - SLVT share after routing (own check)
     - 11.75%
     - 9.90%
   * - Utilization of the L after routing (own check)
     - 55.83%
     - 55.36%
   * - Levels of the ``clk`` tree to the register leaves
     - 8
     - 9 and 10
   * - Mean clock arrival at the ``clk`` port registers at SS
       (``check-port-registers``)
     - 262.7 ps
     - 276.1 ps

The gates cost no area: the cell area after routing is 10,689 um2. The
macros' clocks arrive about 19 ps after the registers that launch into
them, where release 1.2's tree clocked them with their registers, so 381
hold buffers sit on macro data pins, against 149. The hold buffers draw
0.01 mW in all. The gates' enables are each one or two levels of logic from
a register, and the worst, the cost unit's beat enable, has over 300 ps to
spare at SS (design review, row 28).

Sign-off figures
================

The sign-off's figures of release 2.0 (runs/017) beside those of release
1.2 (runs/012):

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.2
     - Release 2.0
   * - ``clk`` at SS
     - 889 ps
     - +37.5 ps setup
     - +36.4 ps setup
   * - Hold at FF, ``func`` and ``shift``
     - at least +6.0 ps
     - +6.4 ps
     - +6.2 ps
   * - Power outside the macros at TT on the workload
     - 16.3 mW at most
     - 19.24 mW
     - 14.99 mW
   * - Clock-pin slew
     - 60 ps at most
     - 39.2 ps at TT (sign-off)
     - 37.1 ps at TT (sign-off); 59.6 ps at SS at every pin of the tree,
       at the clock pin of ``u_plane_c1``, and 47.7 ps at a register
       (own check)
   * - Port registers from the mean clock arrival
     - 30 ps at most
     - 19.1 ps at SS (sign-off, release 1.0)
     - 16.3 ps at SS (sign-off), 17.1 ps from the port registers' own
       mean (own check)
   * - Static drop
     - 3% a rail
     - 0.65% on VDD
     - 0.58% on VDD (4.04 mV), 0.51% on VSS
   * - Die area
     - 35,925.5 um2 at most
     - 35,925.4 um2
     - 35,925.4 um2, the same outline and pins (own check of the abstract)
   * - SLVT share of cells
     - 25% at most
     - 11.75%
     - 9.90%
   * - Throughput and latency goals
     - as the specification
     - met
     - met, the same cycle counts
   * - Mutants caught, all modules and control
     - 85% and 70% at least
     - 28 of 30 and 17 of 20
     - 28 of 30 and 17 of 20

The sign-off's slack check passed all 36 of its items, setup, hold, pulse
width and minimum period in both modes at SS, TT and FF, so ``ring_clk``
meets its 5 ns as ``clk`` meets 889 ps (runs/017).

The own checks of the block and the grade's three pass on release 2.0's
final database: the final netlist is proved equal to release 2.0's RTL, the
scan chains shift through all nine chains, the four-state bench passes on
the RTL and the netlist, every lane register lies on its slot, the views are
complete, the clock slew and the port registers are within their limits at
SS, TT and FF, and the abstract equals release 1.2's in size, signal pins
and supply pins.

The worst clock pin of the tree sits 0.4 ps inside the limit, at the clock
pin of a plane macro behind its BUFx12f buffer, as release 1.2's tree left a
leaf buffer input at 59.1 ps. The first layout of release 2.0 broke the
limit at 17 gate clock pins (runs/016).

The DRC deck ran on the default draw and on 20 further seeds, each in full,
and every draw passed. Together they checked 255 of the die's 361 windows
of 10 um, which is 83.6% of the 305 windows that touch the block. The other
56 lie wholly in the notch and are never drawn (runs/017).

Hold at FF is +6.2 ps, above the 6.0 ps that a top needs to time the block
from its timing views. The flow's extraction read +7.1 ps, so the ECO's
margin of 7 ps stands 0.9 ps above the sign-off, where the grade's reference
taken before the parasitics stood 3.2 ps above it.
