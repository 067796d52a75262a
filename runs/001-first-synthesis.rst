==========================================
001: first synthesis and the lane count
==========================================

The whole RTL was synthesized for the first time at the planned 16 lanes
(commit ac20c5e), at the SS corner with LVT as the base and SLVT allowed,
register names kept and every flop a DFFHQN that has a scan twin. The same
RTL was then synthesized at 12 lanes (``tse_pkg::LANES``) with nothing else
changed.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Flops
     - SLVT share
     - Cell area (um2)
     - Slack estimated by synthesis
   * - 16
     - 59,571
     - 16,740
     - 8.0%
     - 9,753
     - +5 ps
   * - 12
     - 54,065
     - 15,763
     - 8.1%
     - 8,987
     - +6 ps

Both counts leave out the eight macros (5,504 um2). Twelve lanes is the
nearer to the planned 52,000 cells, and twenty would be farther still, so
``LANES`` is 12 from commit 79b5f54.

The schedule at 12 lanes was measured with the testbench before the change
was taken: every run passes, and the throughput and latency figures meet
the scaled bounds.

.. list-table::
   :header-rows: 1

   * - Figure
     - 16 lanes (ac20c5e)
     - 12 lanes (79b5f54)
     - Bound at 12 lanes
   * - cu16_cycles
     - 785
     - 1,049
     - 1,066
   * - cu32_cycles
     - 6,161
     - 8,217
     - 8,533
   * - cu8_cycles
     - 609
     - 609
     - none
   * - cu16_latency
     - 1,516
     - 2,034
     - 2,173
   * - cu32_latency
     - 8,994
     - 12,089
     - 17,106

The column engine at 12 lanes took up to 8 cycles more than the admission
rule's column figure with ``C_COL`` at 16, since its three groups do not
line up with a column's tasks. ``C_COL`` was raised to 24 so that the rule
never admits work faster than the engine finishes it. That set the 16x16
interval to 1,049 cycles, still within the bound.

The flop count is well above the plan's estimate of 9,000. The transposer
(4,330 flops), the secondary transform's queue (2,705), the column engine's
capture, operand and hold registers (3,097) and the cost stage's pipelines
(2,417) account for most of it. No change was made for that yet.
