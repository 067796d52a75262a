=========
Floorplan
=========

The block is an L inside a square die of side W, with the notch at the
northeast corner. The flow in ``flow/`` builds it one stage at a time, each
saving a database in ``build/flow/``, and ``flow/settings.tcl`` holds every
number below that is not derived from the netlist. This document covers the
six stages up to detailed placement, and ``doc/integration.rst`` the routed
block and its views. The figures are those of the netlist of 54,145 cells
synthesized at 12 lanes.

Outline
=======

The floorplan script sums the areas of the netlist's cells and sizes the L for
54% utilization:

``W = sqrt((cells + scan + hold + macros) / (0.54 * 0.82))``

The scan term is the area that the scan flops add once they replace the plain
flops, and the hold term allows 1,500 buffers of BUFx2 size on the 592 macro
inputs. W is then rounded up to the 0.27 um row grid, which is also a
multiple of the 0.054 um site. Each notch edge is rounded on its own to the
nearest point of its grid, the width to the site and the height to the row,
so that the notch stays within one grid step of 0.4 W by 0.45 W.

.. list-table:: Outline of the synthesized netlist
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells
     - 8,990.7 um2
   * - Scan increase, 15,763 flops at 0.0729 um2 each
     - 1,149.1 um2
   * - Hold allowance, 1,500 cells at 0.0729 um2 each
     - 109.4 um2
   * - Macros, 8 at 16.72 x 42.0 um
     - 5,617.9 um2
   * - W before rounding
     - 189.297 um
   * - Die
     - 189.54 x 189.54 um
   * - Notch
     - 75.816 x 85.32 um (40.00% x 45.01%), from (113.724, 104.22) to the
       die's corner
   * - L core
     - 29,456.8 um2
   * - Utilization at the floorplan
     - 53.87%
   * - Utilization after detailed placement
     - 55.1%

The rounding costs 0.13 points of utilization against the 54% target. The
core is the die. No row, cell, wire, grid shape or pin lies in the notch: its rows
are cut away, a hard placement blockage and routing obstructions on every
layer cover it, and the row just below it goes as well, because that row's
rail would reach 9 nm into it.

Macros
======

The macros stand on the M4 pitch in y, so that their pins meet the tracks,
with a halo of 1 um in which the rows are cut. Both residual buffers sit in
the northwest corner with their pins facing east. The six plane macros form
one row of 125.3 um whose top is at the notch's south edge, in three pairs
whose pins face a shared channel of 7 um; the pairs stand 2 um apart.

.. list-table:: Macro placement
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower left (um)
     - Pins face
   * - ``u_res_buf0``
     - MY
     - 0.000, 147.504
     - east
   * - ``u_res_buf1``
     - MY
     - 22.734, 147.504
     - east
   * - ``u_plane_a0``
     - MY
     - 7.560, 62.208
     - east, channel with b0
   * - ``u_plane_b0``
     - R0
     - 31.266, 62.208
     - west, channel with a0
   * - ``u_plane_c0``
     - MY
     - 50.004, 62.208
     - east, channel with a1
   * - ``u_plane_a1``
     - R0
     - 73.710, 62.208
     - west, channel with c0
   * - ``u_plane_b1``
     - MY
     - 92.448, 62.208
     - east, channel with c1
   * - ``u_plane_c1``
     - R0
     - 116.154, 62.208
     - west, channel with b1

Pins
====

Each group of ports is spread evenly over its span, on the tracks of its
layer. On the south edge the tracks under the M5 straps are skipped, so that
no pin touches the grid. Every port but the two clocks drives or is driven by
a buffer of its own, placed next to its pin before global placement; the
scan ports get theirs when the chains are stitched.

.. list-table:: Pin groups
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Span (um)
   * - ``res_*``
     - west
     - M4
     - 106.14 to 140.26
   * - ``ring_si``, ``ring_shift``, ``ring_update``, ``ring_capture``, ``ring_so``
     - south, west half
     - M5
     - 18.95 to 68.23
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_*``
     - south, middle
     - M5
     - 75.82 to 102.35
   * - ``dec_*``
     - south, east half
     - M5
     - 109.93 to 181.96

Taps and power grid
===================

Tap cells stand in a checkerboard laid out for a distance of 25 um, with one
at each end of every row piece, so that no site lies more than 24.95 um from a
tap in its own row, within the kit's 30 um.

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails along the row edges, VDD and VSS in turn
     - 0.018
     - 0.27
   * - M5
     - straps, also across the macros' M4 supply pins at a 2.16 um pitch
     - 0.12
     - 4.32
   * - M6
     - straps
     - 0.288
     - 4.32
   * - M8
     - straps in the gaps between M6 straps, joined to M5 through stacked vias
       with a cut pitch of 0.078 um and at most six rows of cuts, so that
       their M6 pads stay within the 640 nm that the rule deck allows
     - 1.2
     - 8.64
   * - M9
     - straps, the block's supply pins, joined to M8 with a cut pitch of 0.114 um
     - 1.2
     - 10.8

Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only the
supplies. The M8 straps lie between the M6 straps because a stacked via from
M5 to M8 is dropped wherever its M6 pad would meet an M6 strap of the other
net. With M8 at the pitch of M9, only 263 of the stacks of each net were built
and the static drop averaged 8.8 mV; in the gaps there are 955, and the
average fell to 2.1 mV (a flat input activity of 0.1 at the slow corner, 143 mW
in all, measured on the earlier outline of 194.4 um). The worst drop in that estimate is 48 mV, or 7.7%, at a few cells
whose estimated power is far above their neighbours'; sign-off judges the drop
with the workload's activity instead.

Lane slots
==========

The product, accumulator and result registers of each lane stand at fixed
slots before global placement, bit b of every register of a lane at the same
position along the lane. The row lanes are 12 columns running north to south
in the arm, from x = 42.5 to 111.7 um and y = 112.2 to 183.5 um. The column
lanes are 12 strips running west to east under the planes, from x = 9.6 to
130.9 um and y = 10.0 to 55.2 um. The slots of 2,256 registers are in
``build/flow/slots.tsv``, and after detailed placement each register was
0.000 um from its slot.

Units
=====

.. image:: units.png

The picture shows the cells of the routed block coloured by unit, drawn by
``make units-picture`` (``flow/units_picture.tcl``) from
``build/flow/9_eco.def``. The same script prints the figures below.

Registers and clock gates keep the name of their unit in the flat netlist,
and the prefix gives the unit: ``u_intake`` the intake, ``u_row.u_transposer``
the transposer, the rest of ``u_row`` the row lanes and kernel generator,
``u_col`` the column lanes and kernel generator, ``u_sec`` the secondary
transform, ``u_cost`` quantize and cost, ``u_dec`` the decision, and
``u_ring`` and ``u_ring_core`` the ring. The synthesized gates have no
hierarchy in their names, so each gate is put in the unit of the nearest
registers that it feeds, or else in that of its driver. Of the 58,280 logic
cells, 15,938 are placed in a unit by name, 41,392 by the registers they
feed, 912 by their driver and 38 in none. The clock and scan-enable trees
belong to no unit.

The box below holds the middle 90% of the unit's cells in x and in y, since a
few cells of most units stand far from the rest. The local density is that
of the 10 um bins in which the unit's cells stand (cell area, taps included,
over row area), weighted by the unit's area in each bin.

The table gives the figures of the routed block of 8deb70f. The picture is
drawn from that of 6c3beeb, which has 1,238 fewer hold buffers. There, no
unit's centroid moved by more than 0.3 um nor an edge of its box by more
than 2 um, and the intake has 560 fewer cells.

.. list-table:: Units of the routed block against the plan
   :header-rows: 1

   * - Unit
     - Planned region
     - Cells
     - Area (um2)
     - Box (um)
     - Centroid (um)
     - Density
     - Remarks
   * - Intake
     - west arm, at the west edge
     - 4,422
     - 687
     - 2 to 28, 46 to 136
     - 13, 94
     - 0.55
     - as planned, along the ``res_*`` pins and down the west edge
   * - Row lanes and kernel
     - west arm, lanes north to south, kernel at the north edge
     - 11,884
     - 1,890
     - 41 to 108, 122 to 183
     - 72, 153
     - 0.60
     - as planned, the lanes on their slots
   * - Transposer
     - south side of the arm
     - 7,945
     - 2,034
     - 29 to 113, 96 to 154
     - 72, 126
     - 0.62
     - as planned, between the lanes and the plane row, and up among the lanes
   * - Column lanes and kernel
     - bar, west and middle, under the planes
     - 13,829
     - 2,192
     - 35 to 141, 13 to 61
     - 96, 40
     - 0.59
     - under the planes, weighted to the middle and east of the bar
   * - Secondary transform
     - bar, east, under the notch
     - 6,329
     - 1,435
     - 147 to 184, 13 to 64
     - 166, 37
     - 0.56
     - as planned, filling the southeast corner up to y = 69
   * - Quantize and cost
     - bar, east, under the notch
     - 12,662
     - 2,072
     - 22 to 112, 3 to 60
     - 56, 29
     - 0.61
     - not as planned: in the west and middle of the bar, among and below
       the column lanes that feed it
   * - Decision
     - bar, east, by the ``dec_*`` pins
     - 584
     - 85
     - 113 to 170, 1 to 37
     - 139, 7
     - 0.27
     - as planned, along the ``dec_*`` pins; the low density is that of the
       pin row at the south edge
   * - Ring
     - bar, south-west, by the ``ring_*`` pins
     - 587
     - 118
     - 10 to 114, 1 to 49
     - 59, 23
     - 0.52
     - centred over the ``ring_*`` pins, with the configuration registers
       spread towards the units that read them

Space east of the plane row
---------------------------

East of ``u_plane_c1`` and under the notch, the window from x = 134.0 to
189.5 um and y = 69.0 to 104.2 um holds 1,941 um2 of rows and its taps but
almost no logic: 28.1 um2 of cells, 1.4% of the rows, in the routed block,
and 28.7 um2 after global placement. It is left empty by the global placer,
not by a later stage. No blockage reaches into it, the halo of
``u_plane_c1`` is 1 um, and the notch's blockage begins at its top edge.

The placer fills each bin only up to the target density of 0.60, while the
movable cells need 0.436 of the free area (``GPL-1004``), so about a quarter
of the free rows stay empty, and they stay empty where no net pulls. After
global placement the 10 um bins that hold more than 20% of cells have a
median density of 59%, and the full bins of the southeast corner below the
window are at 50% to 62%, so that corner is at the target and no denser than
the rest of the block. Nothing pulls into the window: no pin lies on the east edge,
``u_plane_c1`` has its pins on its west side in the channel with
``u_plane_b1``, and the notch above holds nothing of this block. The
secondary transform takes its input from the column engine to the west and
passes it west to quantize and cost, and the decision drives the ``dec_*``
pins on the south edge, so these units pack against the south edge.

Padding on the 2,749 named cells of the secondary transform during global
placement was tried, so that the corner would spread north into the window.
Each trial ran global and detailed placement with 4 threads in a folder of
its own, from the same netlist; clock tree and routing were not run on them.

.. list-table:: Padding of the secondary transform's named cells
   :header-rows: 1

   * - Padding (sites a side)
     - Overflow
     - HPWL (um)
     - Routing estimate, top 5% horizontal
     - Estimated overflow (tracks)
     - Slack after global placement (ps)
     - Slack after detailed placement (ps)
     - Cells in the window (% of rows)
   * - 0 (the flow)
     - 0.0991
     - 338,176
     - 0.832
     - 2
     - -17.9, TNS -62.2
     - +36.4
     - 1.5
   * - 2
     - 0.0999
     - 337,777
     - 0.796
     - 4
     - -77.2, TNS -1,109.7
     - +36.0
     - 30.5
   * - 4
     - 0.0990
     - 338,811
     - 0.850
     - 12
     - -15.7, TNS -36.6
     - +41.8
     - 9.9
   * - 6
     - 0.0997
     - 337,503
     - 0.846
     - 4
     - -19.3, TNS -69.8
     - failed
     - 13.0
   * - 8
     - 0.1000
     - 342,522
     - 0.823
     - 5
     - -120.9, TNS -4,296.4
     - failed
     - 30.9

The figures move with no trend in the padding. At 2 and 8 sites the
secondary transform moved to the south-west of the bar and other units took
the window, and at 6 and 8 sites detailed placement stopped because its
repair left ``scan_in[4]`` without a buffer of its own. The best case, 4
sites, moved 567 cells into the window and gained 5.4 ps of slack after
detailed placement, which is within the scatter of the other trials, while
its estimated overflow rose from 2 to 12 tracks. The flow keeps no padding,
because the corner is not over its target and the empty window costs
neither routing nor timing at placement.

Spare cells
===========

Release 1.1 places eight groups of spare cells, one in each unit, so that a
later fix can be made in metal alone. Each group has 12 cells: a tie-low
cell, two scan flops (``SDFHx1``), two ``NAND2x1``, two ``NOR2x1``, two
``INVx1``, two ``BUFx2`` and one ``AOI22x1``. Every input of a group, the
flops' clock, scan enable and scan input among them, is tied to the group's
own tie-low cell, and the outputs are left open. The spare flops are
therefore outside the clock tree and the scan chains, and a fix that uses one
connects its clock and scan pins as needed. The group is placed at the median
position of the unit's registers and legalized with every other cell locked
(``eco/functional.tcl``). Spares are named ``spare_UNIT_KIND_N``, are FIRM
and marked do-not-touch, and timing repair leaves them alone.

Release 1.2 uses two spares of the intake group, ``spare_intake_aoi22x1_0``
and ``spare_intake_nand2x1_0``, for its QP error. Their inputs left the tie
net for the patch's nets, and the remaining spares are unchanged.

.. list-table:: Spare groups of release 1.1 (routed block of the change)
   :header-rows: 1

   * - Group
     - Unit
     - Box (um)
     - Free after release 1.2
   * - ``spare_intake_*``
     - intake
     - 5.1 to 7.3, 78.3 to 83.4
     - two SDFHx1, one NAND2x1, two NOR2x1, two INVx1, two BUFx2;
       the AOI22x1 and a NAND2x1 carry release 1.2's patch
   * - ``spare_row_*``
     - row lanes and kernel
     - 69.1 to 72.3, 148.5 to 149.9
     - all eleven
   * - ``spare_transposer_*``
     - transposer
     - 70.5 to 73.5, 126.4 to 128.2
     - all eleven
   * - ``spare_column_*``
     - column lanes and kernel
     - 96.6 to 99.4, 43.2 to 44.8
     - all eleven
   * - ``spare_secondary_*``
     - secondary transform
     - 162.7 to 166.9, 32.1 to 40.2
     - all eleven
   * - ``spare_cost_*``
     - quantize and cost
     - 49.0 to 52.4, 34.3 to 36.2
     - all eleven
   * - ``spare_decision_*``
     - decision
     - 139.1 to 142.3, 3.5 to 5.4
     - all eleven
   * - ``spare_ring_*``
     - ring
     - 13.2 to 15.5, 32.1 to 34.8
     - all eleven

.. image:: units-1.1.png

The picture of release 1.1 (``make eco-pictures``) colours the units as above
and marks each spare group with a diamond. The 96 spare cells take 12.0 um2.

Scan
====

Every flop is swapped for the scan flop of the same drive after the floorplan,
and the chains are first stitched by location after global placement along a
serpentine of 5.4 um bands: eight chains of 1,955 or 1,956 flops on ``clk``
and one of 122 on ``ring_clk``. No chain ends on a synchronizer's first stage.

Once the clock trees are built, the chains are stitched again in the order of
a depth-first walk of each clock's tree (``flow/scan_order.tcl``), with the
same lengths and the same rule at their ends. At each branch point the walk
takes the nearest branch next, so a chain still runs between neighbours, and
consecutive flops share their leaf buffer wherever they can: 14,581 of the
15,754 hops do. A hop between two leaves sees only the skew and derate of the
buffers below their branch point. With the band order, 1,536 scan inputs
missed hold at FF before repair and 4,269 lay within the 4 ps margin, and the
block took 11,640 hold buffers; in tree order, 186 endpoints of all kinds
needed repair after the tree and the routed block had 1,747 hold buffers
(runs/004). Once the repair padded only the ends that missed its margin, the
block has 509 (runs/007). The order is in ``build/flow/scan_chains.tsv``, which the tree
stage writes anew.

Check
=====

``scripts/check_floorplan.tcl`` reads the placed DEF with the flow's settings
and checks the outline, utilization, the empty notch, the pins' sides and
layers, the macro orientations, the nine chains and the routing layers. On
``build/flow/6_detail_place.def`` all twelve checks pass, the notch held to
the site grid in width and the row grid in height (75.816 x 85.320 um), as
the flow rounds it. The script was seen to fail, with exit code 1, on
a copy in which ``u_plane_b0`` was turned to R180 and on one in which a flop
was moved into the notch.
