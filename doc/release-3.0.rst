=============
Release 3.0
=============

Release 3.0 of ``tse`` is the area-recovery revision of release 2.0. It has
release 2.0's RTL, netlist, constraints and power measures at 889 ps, in an
L of 30,705.6 um2 where releases 1.0 to 2.0 take 35,925.4 um2. The notch
keeps the reference cache's size, and the signal pins keep their order,
layers and edges, so a top takes the new outline, pin positions and views
but no new constraints. ``make release-3.0-eco`` takes release 2.0's
netlist through every stage of the block's flow with
``release-3.0/settings.tcl``, and ``make signoff-3.0`` and ``make
release-3.0`` build it in ``build/tse-3.0/`` and run the sign-off of
``signoff/tse-3.0.toml`` and the own checks.

Release 3.0 meets 889 ps with +27.7 ps of setup at SS and +6.48 ps of hold
at FF in both modes, takes 15.83 mW outside the macros at TT on the bench's
workload run, within the goal of 16.3 mW, and its die is 30,706 um2 against
the goal of 31,000 um2. From a clean clone of commit a9fb3ef, ``make
release-3.0`` with the release bars ended SIGNOFF PASS, with 30 checks
passing, all 13 faults caught and every own check passing (runs/019).
``make signoff-record-3.0`` from a clean clone of e04fe4d ended SIGNOFF
PASS and wrote the same figures to ``runs/signoff.csv`` (runs/021).

Outline
=======

The specification's section Outline of release 3.0 derives the die. The
floorplan sizes the L for 65% utilization from release 2.0's synthesis
(15,702.1 um2 of cells with scan flops and hold allowance, and macros)
around the fixed notch of 75.816 x 85.320 um, so ``W = sqrt(15,702.1 / 0.65
+ 6,468.6) = 175.002 um``, rounded up to 649 rows of 0.27 um.

.. list-table:: Area
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 3.0
   * - Die, bounding box
     - 189.540 um square, 35,925.4 um2
     - 175.230 um square, 30,705.6 um2
   * - Sixteen blocks
     - 574,806 um2
     - 491,289 um2
   * - L core, notch excluded
     - 29,456.8 um2
     - 24,236.9 um2
   * - Utilization of the L at the floorplan, by the formula
     - 53.31%
     - 64.79%
   * - Utilization of the L after routing (``check-l-utilization``)
     - 55.80%
     - 67.86%

The die is 14.5% smaller than release 2.0's, and the sixteen blocks save
83,518 um2 of the chip. The die is 294.4 um2 inside the limit, and the
formula's area may grow by 237 um2 before 65% no longer fits within
31,000 um2.

Layout
======

The settings over the block's, each from a run that needed it (runs/018):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setting
     - Reason
   * - Floorplan
     - ``core_utilization 0.65``, ``fixed_notch {75.816 85.320}``
     - the outline
   * - Floorplan
     - ``spare_table release-3.0/spares.tsv``
     - eight groups at the units' register medians in the release's own
       placement without spares (``make release-3.0-spare-table``)
   * - Placement
     - ``place_routability_driven 1``, ``hold_port_nets 1``
     - the placement's routing estimate overflowed along the south edge,
       and the repair took a port's own buffer
   * - Clock tree
     - release 2.0's trunk (BUFx12f, 60 um), leaves built to 45 ps
     - every pin of the tree at 55 ps or less at SS
   * - Clock tree
     - ``macro_lead_reference launch``, ``macro_feed_distance 30``
     - each plane macro's clock tapped nearest 55 ps ahead of its
       launching registers at SS, fed through repeaters from beside the
       tap's driver to a buffer beside the pin
   * - Routing
     - M4 keeps back 5% of its tracks in global routing, not 10%
     - one edge overflowed by a track on the M5 straps' via columns, with
       free tracks left
   * - Routing
     - ``clock_pin_slew_target 45``
     - a tree buffer that drives a pin over 45 ps on the global routes is
       sized up (15 buffers)
   * - ECO
     - ``eco_hold_margin 8``
     - 6 ps for a top plus the largest gap between the flow's extraction
       and the sign-off over three layouts, 1.6 ps

What the density cost
=====================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (runs/017)
     - Release 3.0 (runs/018, runs/019)
   * - Setup at SS, ``func``
     - +36.4 ps
     - +27.7 ps
   * - Hold at FF, ``func`` and ``shift``
     - +6.2 ps
     - +6.48 ps
   * - Cells after routing, taps and fill aside
     - 57,730
     - 58,391
   * - Cell area after routing
     - 10,689 um2
     - 10,712 um2
   * - Wire length
     - 499,842 um
     - 512,870 um
   * - Clock tree cells of ``clk``
     - 1,398
     - 2,037
   * - Hold buffers (``make release-3.0-hold-report``)
     - 903: 381 on macro data pins, 161 on port registers, 273 between
       registers, 78 on scan hops, 10 on macro controls and mixed ends
     - 1,045: 128 on macro data pins (the residual macros only), 8 on
       macro controls, 58 on mixed ends, 89 on port registers, 671 between
       registers, 91 on scan hops
   * - SLVT share after routing
     - 9.90%
     - 11.27%
   * - Static drop
     - 0.58% on VDD, 0.51% on VSS
     - 0.70% on VDD (4.87 mV), 0.87% on VSS (6.11 mV)

The L is 17.7% smaller and the wire 2.6% longer. Setup lost 8.7 ps, and
the residual ports lost more: their worst path into ``u_res_buf0`` has
+45.8 ps at SS on the flow's extraction of the first full layout, where
release 2.0's had +74.6 ps (design review, row 37). The plane macros need
no hold buffer, since their clocks lead their launching registers by 55.1
to 70.0 ps at SS and 32.6 to 41.0 ps at FF. Release 2.0 put 224 hold
buffers on the data pins of ``u_plane_c1``, whose data registers it clocked
about 19 ps before that macro at FF. The hold buffers between registers
rose from 273 to 671, which the next section traces to the clock tree in
the L.

Hold buffers between registers
==============================

The hold buffers between registers rose from 273 to 671. At FF on the
sign-off's extraction, 701 register ends would miss 8 ps without their hold
buffers, against 317 in release 2.0. For the same ends the data paths are as
long as in release 2.0 (39.8 ps against 39.5 ps, median), and the clock
makes the difference. In the L the tree hangs the clock gates of the intake
and the cost on both of its second-level buffers, so the launch and capture
clocks of these ends part after two cells of the tree, where release 2.0's
parted after four. The derates then act on a longer uncommon path, worth
3.9 ps less CRPR credit, and the clock arrives 7 to 9 ps later (runs/020).

.. list-table:: Hold buffers between registers, release 3.0's layout run again
   :header-rows: 1

   * - Layout
     - Buffers (ends)
   * - Release 3.0's settings
     - 671 (622)
   * - ECO hold margin of 7 ps
     - 634 (585)
   * - One tree setting of release 2.0 at a time
     - 583 to 684
   * - Release 2.0's outline
     - 409 (349)
   * - Release 2.0's outline, tree and margin
     - 277 (265)

The ECO's margin of 8 ps against 7 accounts for 37 of the buffers. In each
layout with a tree setting of release 2.0 put back, the flow's report read a
clock pin over the 55 ps limit at SS, so none of them is a way back within
the L. Hold at FF is met with the buffers in place, and the layout stays
as released.

The next step is a change of the tree, not tried: hanging the intake's and
the cost's clock gates below one second-level branch, so that their launch
and capture clocks share more of the tree. With release 2.0's 9.8 ps of
CRPR credit on the ends whose clocks now share two cells or fewer, the
trace's table leaves 545 of its 700 short ends short of 8 ps, so that
change alone would take back about a fifth of the excess. The later clock
and the higher hold time of the L account for the rest.

Power by part
=============

Both columns are the sign-off's power check at TT on the workload run with
``clk`` at 889 ps, summed by ``make power-units-2.0`` and ``make
power-units-3.0`` (runs/017 and runs/019).

.. list-table:: Outside the macros at TT on the workload
   :header-rows: 1

   * - Part
     - Release 2.0
     - Release 3.0
   * - Clock tree of ``clk``: trunk and branches
     - 1.42 mW (105 cells)
     - 2.06 mW (177 cells)
   * - Clock tree of ``clk``: leaf buffers of ungated registers
     - 0.59 mW
     - 0.58 mW
   * - Clock tree of ``clk``: gates and the tree below them
     - 1.42 mW
     - 1.49 mW
   * - Macro clock buffers and the ``ring_clk`` tree
     - 0.22 mW
     - 0.19 mW
   * - Registers
     - 5.57 mW
     - 5.59 mW
   * - Logic between registers
     - 5.76 mW
     - 5.92 mW
   * - Hold buffers, scan enable tree, port buffers and spares
     - 0.02 mW
     - 0.02 mW
   * - Outside the macros (``core_power_mw``)
     - 14.99 mW
     - 15.83 mW
   * - All, with the macros
     - 68.25 mW
     - 69.09 mW

Of the 0.85 mW more, 0.64 mW is in the trunk and branches of the clock
tree, which have 72 more cells. The tree's leaves are built to 45 ps, not
55 ps, the route stage sized up 15 of its buffers, and each plane macro's
feed adds one to three repeaters. The gated trees take 0.07 mW more, and
the logic 0.16 mW more on longer wires. The registers and gates are
release 2.0's, and draw what they drew. Release 3.0 stays 0.47 mW inside
the goal of 16.3 mW, where release 2.0 kept 1.31 mW. Sixteen blocks take
1,105 mW, 253 mW of it outside the macros.

Sign-off figures
================

The sign-off's figures of release 3.0 (runs/019) beside those of release
2.0 (runs/017):

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 2.0
     - Release 3.0
   * - ``clk`` at SS
     - 889 ps
     - +36.4 ps setup
     - +27.7 ps setup
   * - Hold at FF, ``func`` and ``shift``
     - at least +6.0 ps
     - +6.2 ps
     - +6.48 ps
   * - Die area, the bounding box
     - 31,000 um2 at most for release 3.0
     - 35,925.4 um2
     - 30,705.6 um2
   * - Power outside the macros at TT on the workload
     - 16.3 mW at most
     - 14.99 mW
     - 15.83 mW
   * - Clock-pin slew
     - 60 ps at most; 55 ps at every pin of the tree at SS for release 3.0
       (own check)
     - 37.1 ps at TT (sign-off); 59.6 ps at SS (own check)
     - 31.6 ps at TT (sign-off); 52.5 ps at SS at a buffer input, 42.2 ps
       at a register (own check)
   * - Port registers from the mean clock arrival
     - 30 ps at most
     - 16.3 ps at SS (sign-off)
     - 13.4 ps at SS (sign-off), 14.4 ps from the port registers' own mean
       (own check)
   * - Static drop
     - 3% a rail
     - 0.58% on VDD, 0.51% on VSS
     - 0.70% on VDD, 0.87% on VSS
   * - SLVT share of cells
     - 25% at most
     - 9.90%
     - 11.27%
   * - Utilization of the L
     - 65% at the floorplan for release 3.0, 70% at most after routing
       (own check)
     - 53.31% and 55.80%
     - 64.79% and 67.86%
   * - Throughput and latency goals
     - as the specification
     - met
     - met, the same cycle counts

All ten own checks pass on release 3.0's final database: the final netlist
is proved equal to release 2.0's RTL, the scan chains shift through all
nine chains, the four-state bench passes, every lane register lies on its
slot, the views are complete, the clock slew is within 55 ps and the port
registers within 30 ps at SS, TT and FF, the abstract keeps release 1.2's
signal pins, order and edges in its own outline, and the utilization of
the L is within its bounds.

DRC
===

The DRC deck ran on the default draw and on 16 further seeds, each in full,
and every draw passed. Together they checked 232 of the die's 324 windows,
86.6% of the 268 windows that touch the block. The other 56 lie wholly in
the notch. The windows in no draw lie over the plane macros, under the
residual macros in the northwest corner and in four slivers along the
notch's edges (runs/019).
