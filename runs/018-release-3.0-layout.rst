====================================
018 Release 3.0's layout in the L
====================================

Release 3.0 takes release 2.0's netlist (``build/tse-2.0/synth/tse.v``)
and constraints into the compact L of the specification's section Outline
of release 3.0. The floorplan stage sized the die from the netlist at 65%:

::

    floorplan: needed 15702.1 um2, W 175.002 um unrounded
    floorplan: die 175.230 x 175.230 um, notch 75.816 x 85.320 um at (99.414, 89.910), 43.27% x 48.69%
    floorplan: L core 24236.9 um2, utilization 64.79%
    slots: row 12 lanes, 88 bits, 3 registers a bit, boxes 4.58 x 0.81 um
    slots: column 12 lanes, 27 bits, 3 registers a bit, boxes 4.49 x 2.58 um

The bounding box is 30,705.6 um2. Every run below is the whole layout,
``make release-3.0-eco`` at four threads, about four minutes from the
floorplan to the routed ECO. Each fixed what the one before it showed.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Run
     - Change
     - Result
     - Cause read
   * - a
     - release 2.0's settings with the fixed notch and 65%
     - stopped at the tree: a ``CKINVDCx16`` that the placement's repair
       put on ``scan_en`` was taken for a load
     - the scan enable tree's trace knew ``BUF``, ``INV`` and ``HB`` only;
       it now follows ``CKINV`` too
   * - a2
     - the trace fixed
     - tree built (setup +15.5 ps SS, hold +6.2 ps FF); global routing
       overflowed by one track at (91.2, 1.1) um, and the placement's
       estimate had 33 overflowing edges
     - the south edge at the clock and scan pins; placement spread cells
       evenly, with no regard to congestion
   * - b1
     - routability-driven placement
     - 24 edges in the placement's estimate; detailed placement stopped:
       ``scan_in[5]`` lost the buffer of its own to the repair
     - the grade's ``hold_port_nets`` holds the port nets through that
       repair
   * - b
     - port nets held
     - routed clean, setup +29.9 ps and hold +7.1 ps in the flow; the
       release 2.0 rule for the macro clocks left c0 38.6 ps and a1
       41.8 ps ahead of their launching registers at SS, 75 hold buffers
       on plane macro pins (61 on c0); a leaf of 23 loads on ``BUFx4``
       read 56.8 ps at SS
     - the tap was chosen by a walk from the nearest register's branch,
       whose steps did not follow the macro's own launching registers
   * - d
     - each plane macro's tap raised until it leads its launching
       registers by 55 ps on the placement
     - leads 67.5 to 85.5 ps at SS, 37.5 to 44.6 ps at FF; no hold
       buffer on a plane macro pin (748 in all); the leaf at 56.8 ps stays
     - the steps up a branch are 20 to 50 ps, so the lead overshot
   * - e
     - leaves built to 45 ps on the placement's estimate
     - 1,173 tree buffers in place of 1,646; two macros tapped 101 ps
       ahead, and a macro's pin at 58.2 ps
     - the walk took a whole step above the target
   * - f
     - the tap nearest the target, not the first past it
     - leads 62 to 75 ps at SS; plane b1's pin 56.0 ps, its buffer
       legalized 57 um from the pin; sign-off slack read hold 6.06 ps
       against the flow's 7.2
     - one buffer halfway left a long wire to the macro's pin
   * - g
     - a repeater halfway and the buffer beside the pin
     - global routing overflowed by one track at (87.2, 26.2) um
     - the overflowing edges lay on the M5 straps' via columns in the
       column lanes and at the south pins, each with free tracks left
   * - h
     - M4 keeps back 5% of its tracks in global routing, not 10%
     - routed clean, setup +10.7 ps and hold +7.1 ps in the flow; sign-off
       slack read hold 5.47 ps
     - the reserve that overflowed, not the tracks
   * - i
     - the spare table at the units' register medians
       (``make release-3.0-spare-table``)
     - routed clean, setup +30.4 ps, hold +7.1 ps; sign-off slack read
       hold 5.79 ps; the clock slew check failed at 55 ps: 15 pins, the
       worst 63.6 ps on a leaf net that fed three macros' repeaters
     - each repeater added 17 to 31 um of wire to a leaf net of 14 loads
   * - j
     - repeaters at most 30 um apart from beside the tap's driver to the
       buffer beside the pin; ECO hold margin 8 ps
     - leads 54 to 69 ps at SS on the placement; setup +13.8 ps, hold
       +8.1 ps in the flow; the clock slew check failed on two pins, the
       worst 56.2 ps on a leaf net of 14 loads over 33 um
     - the tree builder's leaf met 45 ps on the placement's estimate only
   * - k
     - tree buffers that drive a pin over 45 ps at SS on the global routes
       sized up (15 of them)
     - routed clean, setup +19.3 ps, hold +8.1 ps in the flow, every clock
       pin at 52.5 ps or less at SS (own check), 58,391 cells, SLVT 11.3%
     - the final layout, commit 1b65faa

Hold margin
===========

The sign-off's slack check (``signoff run ... --only slack``) was run on
three of the layouts, each from a copy of the configuration that named the
layout's DEF. It read hold at FF below the flow's extraction by 1.14 ps
(run f), 1.63 ps (run h) and 1.32 ps (run i). The ECO's margin is 6 ps plus
the largest gap, rounded up to 8 ps, where release 2.0 kept 7.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow setup (ps)
     - Sign-off setup (ps)
     - Flow hold (ps)
     - Sign-off hold (ps)
     - Gap (ps)
   * - f
     - +9.3
     - +20.4
     - +7.2
     - +6.06
     - 1.14
   * - h
     - +10.7
     - +22.7
     - +7.1
     - +5.47
     - 1.63
   * - i
     - +30.4
     - +40.7
     - +7.1
     - +5.79
     - 1.32

Macro clocks
============

On the final layout the ECO's report on the extracted wires gives each plane
macro's clock against the registers that launch into it (85 registers for
each macro):

.. list-table::
   :header-rows: 1

   * - Macro
     - Arrival at SS (ps)
     - Lead at SS (ps)
     - Arrival at FF (ps)
     - Lead at FF (ps)
   * - a0
     - 237.1
     - 56.8
     - 141.4
     - 34.2
   * - b0
     - 235.9
     - 57.8
     - 140.5
     - 35.0
   * - c0
     - 233.8
     - 60.7
     - 139.8
     - 36.0
   * - a1
     - 232.9
     - 61.1
     - 139.3
     - 36.3
   * - b1
     - 238.6
     - 55.1
     - 142.9
     - 32.6
   * - c1
     - 224.5
     - 70.0
     - 134.8
     - 41.0

The residual macros stay with their registers, 2 ps behind them at SS.
``make release-3.0-hold-report`` sorts the final layout's 1,045 hold
buffers by the end they serve, against release 2.0's 903:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 2.0
     - Release 3.0
   * - Macro data pins
     - 381 (114 ends)
     - 128 (42 ends, all on the residual macros)
   * - Macro control pins
     - 5
     - 8
   * - Mixed ends
     - 5
     - 58
   * - Port registers
     - 161
     - 89
   * - Between registers
     - 273
     - 671
   * - Scan hops
     - 78
     - 91

The plane macros need no hold buffer. The residual macros' data pins are
written from the ports with a minimum input delay of 0, so their buffers
stay. The class between registers has 622 ends against 261, with a margin
of 8 ps against 7 in the ECO. The cause of the rest was not traced here
(runs/020 traces it).

Not run
=======

Runs a2, b1 and g stopped before detailed routing, and no sign-off ran on
runs b to e. The tree builder's own result moved between runs with the
settings of the macro clocks, so each figure above belongs to its run only.
