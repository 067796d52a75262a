===========================
002: first placement
===========================

The 12-lane netlist (54,145 cells, 15,763 flops) was taken through the
floorplan, grid, scan swap, lane slots, global placement with scan
stitching, and detailed placement with repair at the SS corner in mode
``func``, with scan flops, clock gates, 5% derates and 25 ps of setup
uncertainty in, and ideal clocks. The flow is at commit 01a9a81 and later;
the figures are from ``build/flow/logs`` of the run at commit c2ea0ef.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Overflow (tracks)
     - Cells
     - SLVT
     - Run time
   * - global placement
     - -23.1
     - -90.3
     - 19
     - 57,021
     - -
     - 19 s
   * - detailed placement, after repair
     - +36.4
     - 0
     - -
     - 61,474
     - 9.3%
     - 13 s

The placed design meets the 5% mark of the trial netlist (WNS no worse than
-45 ps) with margin, so no RTL change was made for timing at this stage.
Every one of the 2,256 scripted lane registers is at its slot (worst
distance 0.000 um).

The first outline rounded W up to a multiple of 5.4 um so that the notch
stayed at exactly 40% x 45%. That gave a 194.4 um die and 51.2%
utilization. Rounding the die to the row grid and each notch edge to its own
grid instead gives a die of 189.54 um and a notch of 75.816 x 85.320 um
(40.00% x 45.01%), and 53.87% utilization at the floorplan, against the
specification's 54%. This outline is the one used from commit 01a9a81 on.

The floorplan check (``make layout-check``) was seen to fail on a DEF with
a plane macro turned to R180 and on one with a flop moved into the notch.
