=================
Integration notes
=================

These notes are for the integrator who places the hardened ``tse`` block in
the chip. The views come from the routed block after its ECO stage, and
``make handoff`` writes them to ``build/handoff/``. The figures below are
those of the netlist of 54,145 cells at 12 lanes, which the layout of
commit 6c3beeb takes to 59,410 cells, tap and fill cells aside, with the
clock trees, the scan enable tree and 509 hold buffers. Of these, 7,011
(11.8%) are SLVT and the rest LVT. The layout figures come from ``make
integration-report`` and from a recorded run of the sign-off checks on that
routed block, whose layout the whole sign-off run of commit 7385b9e rebuilds
unchanged.

A top can take any of the releases below. Each writes its views to a folder
of its own under the names of release 1.0's, and the section of each later
release gives what a top changes to take it.

.. list-table:: Releases that a top can take
   :header-rows: 1

   * - Release
     - Views
     - Outline and area
     - Pins
     - Constraints
     - Drop-in for
   * - 1.0
     - ``build/handoff/`` (``make handoff``)
     - the L in a 189.54 um square, with the notch of 75.816 x 85.320 um from
       (113.724, 104.22), 35,925.4 um2
     - 161 signal pins, ``res_*`` on M4 at the west edge and the others on
       M5 at the south edge, and the M9 straps as supply pins (sections Pins
       and Supply)
     - ``clk`` at 889 ps, ``res_*`` budgets of 355 ps and ``dec_*`` of
       445 ps (section Budgets)
     - none (a top times its hold flat, section Hold margin)
   * - 1.1
     - ``build/eco/handoff/`` (``make eco-handoff``)
     - release 1.0's
     - release 1.0's
     - release 1.0's
     - 1.0
   * - 1.2
     - ``build/eco-1.2/handoff/`` (``make eco-1.2-handoff``)
     - release 1.0's
     - release 1.0's
     - release 1.0's
     - 1.1 and 1.0
   * - 1,200 MHz grade
     - ``build/tse-1200/handoff/`` (``make grade-handoff``)
     - release 1.0's
     - release 1.2's, checked by ``check-abstract-pins``
     - ``clk`` at 833 ps, ``res_*`` budgets of 334 ps and ``dec_*`` of
       417 ps
     - 1.2, in its place and orientation, with the top's SDC at 833 ps
   * - 2.0
     - ``build/tse-2.0/handoff/`` (``make release-2.0-handoff``)
     - release 1.0's
     - release 1.2's, checked by ``check-abstract-pins``
     - release 1.2's
     - 1.2
   * - 3.0
     - ``build/tse-3.0/handoff/`` (``make release-3.0-handoff``)
     - the L in a 175.23 um square, with the notch of 75.816 x 85.320 um
       from (99.414, 89.910), 30,705.6 um2
     - release 1.2's names, order, layers and edges at new positions, and
       the M9 straps at the same pitch (section Release 3.0)
     - release 2.0's, which are release 1.2's
     - none, since the outline and pin positions are new
   * - 3.1
     - ``build/tse-3.1/handoff/`` (``make release-3.1-handoff``)
     - release 3.0's
     - release 3.0's, checked equal by ``check-abstract-pins``
     - release 3.0's
     - 3.0, with every view taken again

Releases 1.1 and 1.2 keep every view of release 1.0 but the netlist, layout,
timing views, parasitics and the abstract's obstructions. The grade and
releases 2.0, 3.0 and 3.1 are new layouts, so a top takes every view of
them. Releases 1.0 to 3.0 can break the decision latency limit after a
32x32 CU in streams that alternate it with smaller CUs, and after a CU
whose beats come slowly or pause (specification, section Admission rule);
release 3.1 keeps it.

Release 1.1
===========

Release 1.1 changes the ring's error count by an engineering change on the
routed block of release 1.0 (``doc/release-1.1.rst``). ``make eco-handoff``
writes its views to ``build/eco/handoff/`` under the same names. Its ports,
pins, outline, constraints, clock tree and slot report are those of release
1.0, and every cell of release 1.0 but 34 dead gates keeps its place, so the
sections below hold for both releases except where this section gives the
figure of release 1.1.

.. list-table:: Status part of the ring, release 1.1
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Access
   * - [15:0]
     - decision count: decisions transferred since the last core reset,
       modulo 2**16
     - 0
     - status, loaded by capture
   * - [31:16]
     - error count: protocol errors since the last capture, saturating at
       65,535; a capture restarts it from the errors of the capture cycle
     - 0
     - status, loaded by capture

In release 1.0 the error count counts since the last core reset, modulo
2**16, and a capture does not change it. Firmware that reads the count at
long intervals therefore reads each error once with release 1.1, unless a
ring reset clears the captured value before it is shifted out, which
includes a reset within k + 2 ring edges of the capture command
(specification, section Command spacing), and a reading of 65,535 means at
least that many.

.. list-table:: Figures of release 1.1 (runs/009)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup at SS, ``func``
     - +37.5 ps
     - +37.5 ps
   * - Hold at FF, ``func`` and ``shift``
     - +5.6 ps
     - +6.6 ps
   * - Cells, taps and fill aside
     - 59,410
     - 59,693, with 96 spare cells
   * - Power at TT on the workload
     - 72.49 mW
     - 72.50 mW
   * - Static drop on VDD and VSS
     - 0.65% and 0.54%
     - 0.65% and 0.54%

Spare cells stand in eight groups, one in each unit (floorplan manual,
section Spare cells), for a later fix in metal alone. Their inputs are tied
low and their outputs are open.

Release 1.2
===========

Release 1.2 counts a header whose QP is above 79 as a protocol error in the
error count (``doc/release-1.2.rst``). It is a metal-only change on the
routed block of release 1.1 and uses two spare cells of the intake group.
``make eco-1.2-handoff`` writes its views to ``build/eco-1.2/handoff/`` under
the same names. Every cell, fill cell and tap of release 1.1 keeps its master
and place, and the base layers, ports, pins, outline, clock tree,
constraints and slot report are those of release 1.1.

.. list-table:: Figures of release 1.2 (runs/012)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup at SS, ``func``
     - +37.5 ps
     - +37.5 ps
   * - Hold at FF, ``func`` and ``shift``
     - +6.6 ps
     - +6.4 ps
   * - Cells, taps and fill aside
     - 59,693
     - 59,693
   * - Power at TT on the workload
     - 72.50 mW
     - 72.50 mW
   * - Static drop on VDD
     - 0.65%
     - 0.65%

A top that holds release 1.1 must read again the netlist, the three timing
views, the parasitics, the DEF or database and the GDS of release 1.2, and
the abstract for its obstructions. The timing views differ in the arcs of
``clk`` and the ``res_data`` inputs and in the capacitance of ``res_data[0]``
and ``res_data[2]`` to ``res_data[5]`` (0.003 fF at most). The abstract's
size, pins and OVERLAP rectangles, the constraints, the overlap LEF and the
slot report are unchanged, and the placement of the top need not change.
The top's own masks change only on M2 to M7 and V1 to V6 over the block.

The 1,200 MHz grade
===================

The 1,200 MHz grade (``doc/grade-1200.rst``) is a layout of its own of
release 1.2's function at 833 ps. ``make grade-handoff`` writes its views to
``build/tse-1200/handoff/`` under the same names as the block's. The die,
the notch, the signal pins with their layers, places and order, and the M9
supply pins are those of the 889 ps block: the own check
``check-abstract-pins`` compares the grade's abstract with release 1.2's and
finds them equal in size, signal pins and supply pins. The grade can take
the 889 ps block's place and orientation at the top without a change of
floorplan or power grid.

Everything inside the outline is new, so a top that holds the 889 ps block
must take every view of the grade: netlist, DEF or database, GDS, the three
timing views and parasitics, the abstract for its obstructions, the slot
report and the constraints. The constraints copy in the hand-off folder
gives ``clk`` at 833 ps and the port budgets at the grade's values, and the
top's own SDC must clock ``clk`` at 833 ps with those budgets at the ports.
The timing views were written one corner a session from an SDC without the
driving cell, as the block's are.

.. list-table:: Figures of the grade (runs/015) beside release 1.2 (runs/012)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - 1,200 MHz grade
   * - ``clk`` period
     - 889 ps
     - 833 ps
   * - Port budgets, ``res_*`` and ``dec_*``
     - 355 and 445 ps
     - 334 and 417 ps
   * - Setup at SS, ``func``
     - +37.5 ps
     - +20.5 ps
   * - Hold at FF, ``func`` and ``shift``
     - +6.4 ps
     - +9.9 ps
   * - Mean clock arrival at the ``clk`` port registers at SS
       (``check-port-registers``)
     - 262.7 ps
     - 275.7 ps
   * - Cells, taps and fill aside
     - 59,693
     - 59,462
   * - Power at TT on the workload, one block
     - 72.50 mW
     - 74.5 mW
   * - Power for sixteen blocks
     - 1,160 mW
     - 1,192 mW
   * - Leakage at TT and at SS, one block
     - 1.16 and 2.14 mW (release 1.0's block)
     - 1.15 and 2.07 mW
   * - Static drop on VDD
     - 0.65%
     - 0.67% (4.67 mV)

The clock arrives about 13 ps later at the grade's port registers than at
release 1.2's, because the grade's trunk has more stages, so a top that
balanced its tree to release 1.2 must balance it again to the grade's timing
views. Hold at FF inside the grade is +9.9 ps, which covers the 4 to 6 ps
by which flat timing at a top was seen to read a block's hold worse, so the
grade's timing views suffice for hold. The power figures count each macro
with its view's 3.16 mW and the specification's 3.5 mW, as for the block.

Release 2.0
===========

Release 2.0 (``doc/release-2.0.rst``) is a layout of its own of release
1.2's function at 889 ps, with clock gates that stop idle registers inside
the block. ``make release-2.0-handoff`` writes its views to
``build/tse-2.0/handoff/`` under the same names as the block's. The die, the
notch, the signal pins with their layers, places and order, and the M9
supply pins are release 1.2's: ``check-abstract-pins`` finds the two
abstracts equal in size, signal pins and supply pins. Its constraints are
release 1.2's, the period and port budgets included, so a top's SDC for the
block stays as it is.

Everything inside the outline is new, so a top that holds release 1.2 takes
every view of release 2.0: netlist, DEF or database, GDS, the three timing
views and parasitics, the abstract for its obstructions, the slot report
and the constraints copy. The timing views were written one corner a
session from an SDC without the driving cell.

.. list-table:: Figures of release 2.0 (runs/017) beside release 1.2 (runs/012)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - Setup at SS, ``func``
     - +37.5 ps
     - +36.4 ps
   * - Hold at FF, ``func`` and ``shift``
     - +6.4 ps
     - +6.2 ps
   * - Mean clock arrival at the ``clk`` port registers at SS
       (``check-port-registers``)
     - 262.7 ps
     - 276.1 ps
   * - Cells, taps and fill aside
     - 59,693
     - 57,730
   * - Power at TT on the workload, one block
     - 72.50 mW
     - 68.25 mW
   * - Power outside the macros, one block
     - 19.24 mW
     - 14.99 mW
   * - Power for sixteen blocks
     - 1,160 mW
     - 1,092 mW
   * - Power outside the macros, sixteen blocks
     - 308 mW
     - 240 mW
   * - Static drop on VDD
     - 0.65%
     - 0.58% (4.04 mV)

The clock arrives about 13 ps later at release 2.0's port registers than at
release 1.2's, since the tree has a level more to most leaves, so a top that
balanced its tree to release 1.2 balances it again to release 2.0's timing
views. Hold at FF inside the block is +6.2 ps, which covers the 4 to 6 ps by
which flat timing at a top was seen to read a block's hold worse. The power
figures count each macro with its view's 3.16 mW and the specification's
3.5 mW. The macro clocks are not gated, so the macros' figure is release
1.2's.


Release 3.0
===========

Release 3.0 (``doc/release-3.0.rst``) is release 2.0's netlist, constraints
and power at 889 ps in a smaller L. ``make release-3.0-handoff`` writes its
views to ``build/tse-3.0/handoff/`` under the same names as the block's. It
is not a drop-in for release 2.0: the top takes a new outline, new pin and
supply-pin positions and every view.

.. list-table:: What a top changes for release 3.0
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 3.0
   * - Die, the bounding box of the L
     - 189.54 um square
     - 175.23 um square
   * - Notch at the northeast corner
     - 75.816 x 85.320 um from (113.724, 104.220)
     - 75.816 x 85.320 um from (99.414, 89.910)
   * - ``res_`` pins on M4, west edge
     - 106.1 to 140.3 um
     - 98.1 to 129.7 um
   * - Ring pins on M5, south edge
     - 19.0 to 68.2 um
     - 17.5 to 63.1 um
   * - Clock, reset and scan pins on M5, south edge
     - 75.8 to 102.4 um
     - 70.1 to 94.6 um
   * - ``dec_`` pins on M5, south edge
     - 109.9 to 182.0 um
     - 101.6 to 168.2 um
   * - Supply pins
     - the M9 straps, 10.8 um apart
     - the same straps and pitch over the smaller die; those that reach the
       notch end 1 um below it

The pin names, their order along each edge, their layers and edges, the
constraints, the port budgets and the ring clock are release 2.0's, and
``check-abstract-pins`` holds the abstract to release 1.2's order and
edges in its own outline. The timing views were written one corner a
session from an SDC without the driving cell.

.. list-table:: Figures of release 3.0 (runs/019) beside release 2.0 (runs/017)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 3.0
   * - Die area, one block
     - 35,925.4 um2
     - 30,705.6 um2
   * - Die area, sixteen blocks
     - 574,806 um2
     - 491,289 um2
   * - Setup at SS, ``func``
     - +36.4 ps
     - +27.7 ps
   * - Hold at FF, ``func`` and ``shift``
     - +6.2 ps
     - +6.48 ps
   * - Mean clock arrival at the ``clk`` port registers at SS
       (``check-port-registers``)
     - 276.1 ps
     - 287.4 ps
   * - Cells, taps and fill aside
     - 57,730
     - 58,391
   * - Power at TT on the workload, one block
     - 68.25 mW
     - 69.09 mW
   * - Power outside the macros, one block
     - 14.99 mW
     - 15.83 mW
   * - Power for sixteen blocks
     - 1,092 mW
     - 1,105 mW
   * - Power outside the macros, sixteen blocks
     - 240 mW
     - 253 mW
   * - Static drop
     - 0.58% on VDD (4.04 mV)
     - 0.70% on VDD (4.87 mV), 0.87% on VSS (6.11 mV)

The clock reaches release 3.0's port registers about 11 ps later at SS than
release 2.0's, so a top that balanced its tree to release 2.0 balances it
again to release 3.0's timing views. Hold at FF inside the block is
+6.48 ps, which covers the 4 to 6 ps by which flat timing at a top was seen
to read a block's hold worse. The plane macros' clocks lead the registers
that launch into them by 55.1 to 70.0 ps at SS and 32.6 to 41.0 ps at FF,
and the residual macros' clocks stay with their registers. The static drop
is worst at the clock buffer of ``u_plane_b1`` in the top row under the
notch line, where the M9 straps that reach the notch end. The power figures count each macro with its
view's 3.16 mW and the specification's 3.5 mW.

Release 3.1
===========

Release 3.1 (``doc/release-3.1.rst``) is release 2.0's function with the
admission mend: the intake's counters stand still while the row engine
holds an admitted CU and issues nothing, so that every decision comes
within the latency limit in the streams where releases 1.0 to 3.0 can break
it (section Decision latency). Decision words, throughput bounds, ports,
constraints and power measures are release 2.0's. ``make
release-3.1-handoff`` writes its views to ``build/tse-3.1/handoff/`` under
the same names as the block's.

The die, notch, macro places, signal pins and supply pins are release
3.0's, and ``check-abstract-pins`` finds the two abstracts equal in size,
signal pins and supply pins. A top that holds release 3.0 keeps its
floorplan, pin access and SDC, and takes every view of release 3.1, since
everything inside the outline is laid out anew. The timing views were
written one corner a session from an SDC without the driving cell.

.. list-table:: Figures of release 3.1 (runs/023) beside release 3.0 (runs/019)
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 3.1
   * - Setup at SS, ``func``
     - +27.7 ps
     - +25.9 ps
   * - Hold at FF, ``func`` and ``shift``
     - +6.48 ps
     - +6.79 ps
   * - Mean clock arrival at the ``clk`` port registers at SS
       (``check-port-registers``)
     - 287.4 ps
     - 283.1 ps
   * - Cells, taps and fill aside
     - 58,391
     - 58,038
   * - Power at TT on the workload, one block
     - 69.09 mW
     - 68.58 mW
   * - Power outside the macros, one block
     - 15.83 mW
     - 15.32 mW
   * - Power for sixteen blocks
     - 1,105 mW
     - 1,097 mW
   * - Power outside the macros, sixteen blocks
     - 253 mW
     - 245 mW
   * - Static drop
     - 0.70% on VDD (4.87 mV), 0.87% on VSS (6.11 mV)
     - 0.70% on VDD (4.93 mV), 1.03% on VSS (7.23 mV)

The clock reaches release 3.1's port registers about 4 ps earlier at SS
than release 3.0's, so a top that balanced its tree to release 3.0
balances it again to release 3.1's timing views. Hold at FF inside the
block is +6.79 ps, which covers the 4 to 6 ps by which flat timing at a top
was seen to read a block's hold worse. The plane macros' clocks lead the
registers that launch into them by 39.5 to 73.1 ps at SS and 25.4 to
44.1 ps at FF on the flow's extraction. The static drop on VSS is worst at
the clock buffer of ``u_plane_b1``, as in release 3.0. The power figures
count each macro with its view's 3.16 mW and the specification's 3.5 mW.


Views
=====

``make handoff`` writes every view from the final stage, and then
``MANIFEST.tsv``, which lists each file of the folder.

.. list-table::
   :header-rows: 1

   * - File
     - Holds
     - Corner
   * - ``tse.odb``
     - the routed database, in the layout tool's own format
     - any
   * - ``tse.def``
     - the routed database as DEF, with cells, wires and supply grid, for
       other tools
     - any
   * - ``tse.gds``
     - the layout with the cells as instances, streamed with the platform's
       layer map
     - any
   * - ``tse.lef``
     - abstract of the block, CLASS BLOCK, with its pins, supply pins,
       obstructions and the L on the OVERLAP layer
     - any
   * - ``tse_overlap.lef``
     - the technology addition that declares the OVERLAP layer
     - any
   * - ``tse_ss.lib``, ``tse_tt.lib``, ``tse_ff.lib``
     - timing views, each written in a session with only its corner loaded
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - ``tse_ss.spef``, ``tse_tt.spef``, ``tse_ff.spef``
     - parasitics of the routed block, each extracted in a session of its own
     - SS with maximum RC, TT with nominal RC and FF with minimum RC
   * - ``tse.v``
     - the routed netlist, without tap and fill cells
     - any
   * - ``tse_func.sdc``, ``tse_shift.sdc``
     - the functional and shift constraints as the layout used them, with the
       port delays referred to the register nearest the mean clock arrival
     - any
   * - ``tse_slots.tsv``
     - each lane register with its slot and its place after routing, all
       within 0.000 um
     - any
   * - ``constraints/``
     - the source constraints from which the timing views were written
     - any

The timing views come from the copy in ``constraints/``, which lacks the
``set_driving_cell`` line of the source. With the board's driving cell left
in, the model would count that cell into every arc of the clock port, and the
top would read hold from the block as better than it is.

The kit has one set of extraction rules, with a single model, and the
sign-off extracts its slow, typical and fast corners alike from it. The three
SPEF files are therefore equal, with one SHA-256 in the manifest. A top reads
the one named after its corner.

Manifest
--------

``MANIFEST.tsv`` starts with a line saying that make generated it and a
header, followed by one line per file with its path within the folder, its
size in bytes and its SHA-256, separated by tabs. A copy of the views is
checked in its own folder with::

   tail -n +3 MANIFEST.tsv | awk -F'\t' '{print $3 "  " $1}' | sha256sum -c

``make check-handoff`` checks the manifest too, along with the kind of each
view, as the document Own checks describes.

Outline and notch
=================

The block is an L inside a square of 189.54 x 189.54 um, with its origin at
the lower left corner. The notch, from (113.724, 104.22) to the northeast
corner, belongs to the chip, and the integrator places and routes the
reference cache in it. No cell, wire, grid shape or pin of the block lies in
the notch, and the row just below it is left empty.

The abstract keeps the square as its SIZE and gives the L as two rectangles on
the OVERLAP layer, from (0, 0) to (189.54, 104.22) and from (0, 104.22) to
(113.724, 189.54). A placer at the top keeps other instances out of these
rectangles alone, so a macro may abut the block inside the notch. No pin,
obstruction or supply shape of the abstract lies in the notch on any layer.

The kit's technology LEF declares no OVERLAP layer, so ``tse_overlap.lef``
declares one. It is read as technology right after the kit's technology LEF,
and before the cell and block LEFs::

   read_lef asap7_tech_1x_201209.lef
   read_lef -tech tse_overlap.lef
   read_lef asap7sc7p5t_28_L_1x_220121a.lef
   read_lef asap7sc7p5t_28_SL_1x_220121a.lef
   read_lef fakeram_256x64.lef
   read_lef tse.lef

A tool that takes the technology from one file needs the layer added to a copy
of the kit's file, before its ``END LIBRARY``. Note that without the
addition, the block LEF is still read but its OVERLAP rectangles are dropped
with an error on the undefined layer, and the top's placer then takes the
whole square.

``make check-notch``, which ``make check-handoff`` runs, reads the views in
that order into a top with the block at its origin. A macro of the notch's
size placed exactly in the notch passes the placement check, and the same
macro one site west or one row south of it fails, but passes once the block
is removed.

Pins
====

Signal pins lie on the die's west and south edges, on the layer's tracks.
No signal pin lies on the notch edges or the north and east edges.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Span (um)
   * - ``res_*``
     - west
     - M4
     - 106.14 to 140.26
   * - ``ring_si``, ``ring_shift``, ``ring_update``, ``ring_capture``,
       ``ring_so``
     - south
     - M5
     - 18.95 to 68.23
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_en``,
       ``scan_in[8:0]``, ``scan_out[8:0]``
     - south
     - M5
     - 75.82 to 102.35
   * - ``dec_*``
     - south
     - M5
     - 109.93 to 181.96

Every port but the two clocks has a buffer of its own next to its pin.

Supply
======

The block is fed only through its M9 straps, which are its VDD and VSS pins.
They run north to south, 1.2 um wide, VSS centred at x = 2.0 + 10.8 k um and
VDD at x = 4.8 + 10.8 k um, 18 of each. West of the notch they run the full
height of the die. East of it they stop at y = 103.22 um, below the notch.
M8 carries the block's own straps and is not a pin layer. The top joins the
block through these M9 pins.

Clocks
======

Both clocks enter at the south edge and are propagated in the views. Each
SRAM clock pin hangs on the register tree through a BUFx12f of its own. The
two residual buffers take their data from the ``res_*`` ports, so they are
port registers and are clocked with the registers next to them. The six plane
macros hang higher up their branch, on the first net that the clock reaches
55 ps before the leaf of their nearest register at SS. Their inputs need
50 ps of hold at every corner, and before the move they had over 130 ps of
setup slack and their outputs over 500 ps (runs/004). After routing they
are clocked 50 to 56 ps ahead of the register mean at SS and 25 to 32 ps
ahead at FF (flow report).

The macros' clock arrival differs by release. Releases 1.0 to 1.2 and the
grade use the rule above. Release 2.0 uses it on the grade's trunk. Its
plane macros lead the mean of the registers that launch into them by 40.8
to 47.5 ps at SS and 19.9 to 27.3 ps at FF on the flow's extraction, but the
transposer's data registers for ``u_plane_c1`` are clocked about 19 ps
before that macro at FF, and 224 of the 381 hold buffers on macro data pins
serve them (runs/017 for the buffers, runs/019 for the leads). Release 3.0 taps each plane macro's clock where its
lead on the mean of its launching registers comes nearest 55 ps at SS, and
feeds it through repeaters to a buffer beside the pin. Its plane macros
lead by 55.1 to 70.0 ps at SS and 32.6 to 41.0 ps at FF, and none of their
pins takes a hold buffer (runs/018). In every release the residual macros
stay with their registers.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Latency at SS (ps)
     - Latency at FF (ps)
   * - ``clk``
     - 889 ps
     - 262.7 mean, 280.4 latest; plane macros 206.7 to 213.0
     - 156.8 mean, 167.2 latest; plane macros 125.2 to 131.4
   * - ``ring_clk``
     - 5.0 ns
     - 133.9 mean, 130.9 to 137.5
     - 80.5 mean, 78.4 to 82.7

By the flow's own extraction after the ECO stage, the registers on port
paths lie within 17.5 ps of their clock's mean latency at SS and within
10.3 ps at FF. The worst clock-pin slew is 53.8 ps at SS. A top that
balances its own tree to the block's should aim its clock at the block's pin
about 263 ps ahead of its own registers at SS.

Budgets
=======

Port delays count from the mean clock arrival at the block's registers, as
in the specification. The views carry the block's own share of each port
path.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input and output delay outside the block
   * - ``res_*``
     - 355 ps of ``clk``
   * - ``dec_*``
     - 445 ps of ``clk``
   * - ``ring_*``
     - 2.25 ns of ``ring_clk``
   * - ``rst_n``, ``scan_*`` in ``func``
     - 445 ps of ``clk``, and of ``ring_clk`` for ``scan_in[8]`` and
       ``scan_out[8]``
   * - ``ring_rst_n``
     - 2.25 ns of ``ring_clk``
   * - Every port in ``shift``
     - 3.0 ns, both clocks at 10 ns

``scan_en`` is 0 in ``func`` and 1 in ``shift``. The crossings between the
two clocks are bounded inside the block and need nothing at the top.

Sign-off
========

The figures of this section come from a recorded run of the sign-off
checks of size, placement, routing, power, static drop, constraints and
slack on the routed block of commit 6c3beeb. Every one of these checks
passed. The goals on the bench's cycle counts could not be compared, because
the bench was not part of that run. The other checks (among them DRC, LVS,
antenna, equivalence, clocks and electrical) are left to the whole sign-off
run of commit 7385b9e, which rebuilds the same layout. The last whole run
that passed them is runs/006, on the layout of commit 8deb70f with its 1,747
hold buffers.

The worst slacks, with extracted wires and each corner in a session of its
own:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
   * - ``func``, SS
     - 37.5
     - 12.8
   * - ``func``, TT
     - 175.9
     - 9.3
   * - ``func``, FF
     - 244.3
     - 5.6
   * - ``shift``, SS
     - 725.4
     - 12.8
   * - ``shift``, TT
     - 775.5
     - 9.3
   * - ``shift``, FF
     - 803.1
     - 5.6

At SS the worst setup path runs from ``u_cost.dequant_scale[4][3]`` to
``u_cost.lane[3].u_lane.reconstruction[20]``, and at TT and FF from
``res_data[46]`` into ``u_res_buf0``. The worst hold path at FF runs from the
intake's set metadata to the cost unit's slot metadata
(``u_intake.buffer_meta[1].meta[80]`` to ``u_cost.slot_meta[1].value[80]``).
The block has 59,410 cells in 10,802.8 um2, 474 mm of signal wire and no
router violation. The static drop is 0.65% on VDD (4.56 mV) and 0.54% on VSS
at 72.5 mW at TT, with 6.66 mW a macro (its view's 3.16 mW and the
specification's 3.5 mW). The whole sign-off and release runs of commit 7385b9e (runs/008) passed every check on this layout, with the same
slacks. Their clocks check gave a worst clock-pin slew of 39.2 ps at TT and
port registers at most 19.1 ps from the mean arrival of ``clk`` at SS.

Figures of the routed block
===========================

The tables from here on hold the figures of ``make integration-report`` on
the routed database of commit 6c3beeb. The target reads the final database
and writes ``build/flow/reports/integration.txt``, one line a figure, so that
the tables can be brought to the next layout from that file. For a later
release the same report is written to ``reports/integration.txt`` in the
release's own flow folder by ``make eco-integration-report``, ``make
eco-1.2-integration-report``, ``make grade-integration-report``, ``make
release-2.0-integration-report`` or ``make release-3.0-integration-report``.
Timing is read at one corner a session with the flow's own extraction, which
puts the worst setup slack at SS at +30.5 ps where the sign-off reads
+37.5 ps. Rows marked sign-off are taken from the recorded sign-off checks on
the same block.

Orientation
-----------

The block has 702 rows of 0.27 um running east to west, with a VSS rail on
both its bottom and its top edge, and the kit's site is symmetric in y. A
flip therefore keeps every row legal and the rails of one net at each edge,
and the block may be placed R0, MX, MY or R180 with its lower left corner on
a row boundary of the top that carries VSS. A rotation by 90 degrees turns
the rows upright and is not allowed. Spans run from the first to the last
pin centre, in um from the lower left corner of the placed block.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Notch
     - ``res_*`` (M4)
     - ``dec_*`` (M5)
     - ``ring_*`` (M5)
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_*`` (M5)
   * - R0
     - northeast, (113.724, 104.22) to (189.54, 189.54)
     - west, 106.38 to 139.98
     - south, 110.46 to 181.40
     - south, 23.87 to 63.28
     - south, 76.38 to 101.77
   * - MY
     - northwest, (0, 104.22) to (75.816, 189.54)
     - east, 106.38 to 139.98
     - south, 8.14 to 79.08
     - south, 126.26 to 165.67
     - south, 87.77 to 113.16
   * - MX
     - southeast, (113.724, 0) to (189.54, 85.32)
     - west, 49.56 to 83.16
     - north, 110.46 to 181.40
     - north, 23.87 to 63.28
     - north, 76.38 to 101.77
   * - R180
     - southwest, (0, 0) to (75.816, 85.32)
     - east, 49.56 to 83.16
     - north, 8.14 to 79.08
     - north, 126.26 to 165.67
     - north, 87.77 to 113.16

Within the middle group the clocks come first from the west in R0 (76.38
and 77.53), then the resets (78.68 and 79.84), then the scan ports (80.99 to
101.77). The pins lie on a 0.048 um pitch. Along the south or north edge
they are at x = 0.012 + 0.048 k in R0 and MX and at 0.024 + 0.048 k in MY and
R180, and the ``res_*`` pins are at y = 0.012 + 0.048 k in R0 and MY and at
0.024 + 0.048 k in MX and R180. Copies in different orientations therefore
need origins that differ by 0.012 um, modulo 0.048 um, to meet one set of
top tracks.

Supply
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - M9 pins, VDD and VSS
     - 18 each, 1.2 um wide, pitch 10.8 um; 8 VDD and 7 VSS pins east of
       the notch end at y = 103.22 um (one VDD pin at 103.456 um)
     - report
   * - M9 pin centres, R0 and MX
     - VSS at x = 2.0 + 10.8 k um, VDD at 4.8 + 10.8 k um
     - report
   * - M9 pin centres, MY and R180
     - VDD at x = 1.14 + 10.8 k um, VSS at 3.94 + 10.8 k um
     - report
   * - Power at TT on the workload run
     - 72.5 mW a block and 1.16 W for sixteen, by part in the table below
     - sign-off
   * - Leakage at TT
     - 1.16 mW a block, of which 1.03 mW in the macros; 18.6 mW for sixteen
     - report
   * - Leakage at SS
     - 2.14 mW a block, of which 1.03 mW in the macros; 34.2 mW for sixteen
     - report
   * - Static drop inside the block, from its M9 pins
     - 0.65% on VDD (4.56 mV) and 0.54% on VSS
     - sign-off

The sign-off's power check gives the block's power on the workload run by
part. For each macro it adds the 3.5 mW that the specification sets for the
drop to what the macro's typical view gives on the workload.

.. list-table:: Power at TT on the workload run, release 1.1 (release 1.0 within 0.01 mW)
   :header-rows: 1

   * - Part
     - Block (mW)
     - Sixteen blocks (mW)
   * - Macros, from their view (3.16 mW each, 0.13 mW of it leakage)
     - 25.26
     - 404.2
   * - Macros, the specification's 3.5 mW each
     - 28.00
     - 448.0
   * - Clock tree and clock pins
     - 5.01
     - 80.1
   * - Registers
     - 8.38
     - 134.1
   * - Logic
     - 5.85
     - 93.5
   * - Total
     - 72.50
     - 1,160
   * - Leakage, included above (standard cells 0.14, macros 1.03)
     - 1.17
     - 18.8

The static drop was computed at the total of 72.5 mW, so each macro counts
with 6.66 mW, its view's figure and the specification's together. The
standard cells take 19.2 mW of it.

The specification allows a static drop of 3% per rail. The block takes 0.65%
of it on VDD and 0.54% on VSS, so the top's grid and bumps down to the
block's M9 pins may drop at most 2.35% on VDD and 2.46% on VSS.

Scan and resets
---------------

Each chain runs from its ``scan_in`` port to its ``scan_out`` port of the
same index, in the order of ``build/flow/scan_chains.tsv``. The scan flops
have only an inverted output, so a chain may invert, which the project's
scan shift check (``make own-checks``) takes into account. Scan shifts with
``scan_en`` at 1 and both clocks at 10 ns.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Ports
   * - 0 to 6
     - ``clk``
     - 1,955 each
     - ``scan_in[0]`` to ``scan_out[0]``, and so on to ``scan_in[6]`` to
       ``scan_out[6]``
   * - 7
     - ``clk``
     - 1,956
     - ``scan_in[7]`` to ``scan_out[7]``
   * - 8
     - ``ring_clk``
     - 122
     - ``scan_in[8]`` to ``scan_out[8]``

The resets, their minimum lengths and their order are those of the
specification (Clocks, resets and modes, Minimum reset lengths):

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Held low at least
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 cycles, with ``clk`` running at least as fast
   * - ``rst_n``
     - ``clk``
     - 4 cycles

After power-up ``ring_rst_n`` must have seen one ``ring_clk`` edge, and
``clk`` three more edges, before ``rst_n`` is first released. Otherwise the
two resets may overlap in any order.

Hold margin
-----------

Flat timing at a top can read hold inside a block 4 to 6 ps worse than the
block's own timing. Hold repair pads only the ends that miss a margin of
6 ps on the flow's extraction (runs/007). The block keeps the following at
FF, after the 8 ps of hold uncertainty in its constraints.

.. list-table::
   :header-rows: 1

   * - Mode at FF
     - Worst hold (ps)
     - Left after 4 to 6 ps (ps)
     - Path
   * - ``func``
     - 6.4 (sign-off 5.6)
     - 0.4 to 2.4 (sign-off -0.4 to 1.6)
     - ``res_data[15]`` to ``u_res_buf0.u_macro/wd_in[2]`` (sign-off
       ``u_intake.buffer_meta[1].meta[80]`` to
       ``u_cost.slot_meta[1].value[80]``)
   * - ``shift``
     - 6.4 (sign-off 5.6)
     - 0.4 to 2.4 (sign-off -0.4 to 1.6)
     - the same paths

For release 1.0 this is a risk for the chip. At sign-off the block keeps
+5.6 ps of hold at FF, which is less than the 6 ps that flat timing at a top
can take away, so the block's own timing cannot show that hold is met once
the block sits in the top. With release 1.0 the top must time the block
flat, with ``tse.v`` and ``tse_ff.spef``, and not through the timing views
alone.

Release 1.1 repairs hold on its extracted wires to a margin of 9 ps, and the
sign-off reads +6.6 ps at FF in both modes (runs/009). That covers the 6 ps,
so with release 1.1 the timing views suffice for hold. The ends that bound
it are the residual ports into the residual macros (``res_data[32]`` to
``u_res_buf1``, +6.6 ps), the intake's set metadata into the cost unit's
slot metadata (+7.5 ps) and the transposer's write data into plane macro b0
(+7.9 ps).

Release 1.2 adds no buffer, and the sign-off reads +6.4 ps at FF in both
modes on the same end, ``res_data[32]`` to ``u_res_buf1`` (runs/012). That
still covers the 6 ps, so with release 1.2 the timing views suffice for
hold too.

Known risks
-----------

The specification's budgets name four places where the block could miss its
clock or its latency. The slacks are setup slacks at SS. Hold at FF is a
further risk, given under Hold margin.

.. list-table:: Accumulator add-and-clear loop
   :header-rows: 1

   * - Figure
     - Value
     - Path or extent
   * - Row lanes, accumulator to accumulator
     - +161.7 ps
     - ``u_row.lane[11].u_lane.accumulator[0][0]`` to ``accumulator[3][19]``
   * - Row lanes, every path into an accumulator
     - +74.1 ps
     - ``u_row.lane[7].u_lane.product_slot[0]`` to ``accumulator[2][17]``
   * - Column lanes, accumulator to accumulator
     - +168.0 ps
     - ``u_col.group[1].lane[0].u_lane.accumulator[0]`` to
       ``accumulator[26]``
   * - Column lanes, every path into an accumulator
     - +69.4 ps
     - ``u_col.group[0].u_group.product_first`` to
       ``u_col.group[0].lane[2].u_lane.accumulator[26]``
   * - Largest row lane slice, accumulators and their fan-in cone
     - 10.9 x 68.8 um
     - ``u_row.lane[11]``, (99.9, 113.4) to (110.8, 182.2)
   * - Largest column lane slice
     - 118.2 x 14.0 um
     - ``u_col.group[2].lane[3]``, (11.1, 10.8) to (129.3, 24.8)

.. list-table:: Broadcast residual, operand and kernel word
   :header-rows: 1

   * - Registers
     - Count
     - Loads a register, at most
     - Loads on its own net
     - Buffer levels
     - Worst slack and end
   * - ``u_row.group_residual``
     - 33
     - 51
     - 22
     - 3
     - +49.4 ps at ``u_row.lane[0].u_lane.product[15]``
   * - ``u_row.group_word``
     - 96
     - 37
     - 17
     - 2
     - +34.3 ps at ``u_row.lane[5].u_lane.product[15]``
   * - ``u_col.group[*].u_group.operand``
     - 48
     - 58
     - 17
     - 3
     - +61.7 ps at ``u_col.group[1].lane[0].u_lane.product[22]``
   * - ``u_col.group[*].u_group.kernel``
     - 96
     - 47
     - 27
     - 4
     - +42.8 ps at ``u_col.group[0].lane[0].u_lane.product[20]``

.. list-table:: Transpose reads, macro to capture register
   :header-rows: 1

   * - Macro
     - Access (ps)
     - Then to the capture register (ps)
     - Longest read net (um)
     - Worst slack (ps)
   * - ``u_plane_a0``
     - 239.8
     - 11.2
     - 77.7
     - +617.7
   * - ``u_plane_b0``
     - 239.8
     - 7.5
     - 61.2
     - +616.3
   * - ``u_plane_c0``
     - 239.8
     - 0.8
     - 16.8
     - +627.5
   * - ``u_plane_a1``
     - 239.8
     - 1.7
     - 30.9
     - +626.9
   * - ``u_plane_b1``
     - 239.8
     - 0.7
     - 21.6
     - +636.6
   * - ``u_plane_c1``, under the notch
     - 239.8
     - 2.5
     - 34.8
     - +633.8
   * - ``u_res_buf0``, ``u_res_buf1``
     - 239.8
     - 0.7, 0.8
     - 18.6, 22.8
     - +576.1, +558.2

The access is the macro's 218 ps with its 10% derate. The capture registers
of the planes feed the column engine's operand streams across the bar, with
102.9 um of wire on the worst such path, at +517.2 ps
(``u_col.capture_set[1].capture_plane[2].word[18]`` to
``u_col.stream[0].parity[0].word[18]``).

.. list-table:: Decision latency, from the last residual beat (cycles)
   :header-rows: 1

   * - CU
     - Back-to-back and mixed streams, every release
     - Admission streams, releases 1.0 to 3.0
     - Admission streams, release 3.1
     - Limit
   * - 8x8
     - 740
     - 740
     - 740
     - none
   * - 16x16
     - 2,034
     - over the limit from the 50th pair of 32x32 and 16x16 CUs (2,176),
       and 9,300 after a 32x32 CU whose beats come one cycle in 50
     - 2,034
     - 2,173
   * - 32x32
     - 12,089
     - 20,270 after a slow 32x32 CU and an 8x8 CU
     - 12,089
     - 17,106

The latencies are the ``latency`` run of the bench on the RTL at 12 lanes,
which the routed block keeps cycle for cycle since it meets its clock. Its
back-to-back and mixed cases are in every release's bench, and its
admission streams (32x32 CUs alternating with 16x16 and 8x8 CUs at full
rate, and CUs after a 32x32 CU whose beats come slowly or pause) in release
3.1's (``make release-3.1-bench``; runs/022 gives release 2.0's RTL in the
same streams). The limit is the specification's, twice the bound plus 40
cycles. A top that takes release 1.0 to 3.0 must allow for decisions later
than the limit in such streams. Release 3.1 kept the limit in every stream
tried, among them random streams of 400 CUs with slow and pausing sources
(runs/022).

Estimates
---------

The macro's Liberty view is characterized at 0.7 V and 25 C only, and every
corner reads it. These figures rest on it and are estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - What the view gives
   * - Macro reads and the slack of every path from a macro
     - the 218 ps access at every corner, with a 10% derate both ways
   * - Paths into a macro, among them the worst setup path at TT and FF
       (``res_data[46]`` to ``u_res_buf0``) and the hold at the macro inputs
     - the macro's setup of 50 ps and hold of 50 ps at every corner
   * - Leakage
     - 1.03 mW in the macros at every corner, most of the block's leakage
       at TT and FF
   * - Power and static drop
     - 3.16 mW a macro on the workload run, to which the sign-off adds the
       specification's 3.5 mW, and the drop that follows from the sum
