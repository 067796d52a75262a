=================
Integration notes
=================

These notes are for the integrator who places the hardened ``tse`` block in
the chip. The views come from the routed block after its ECO stage, and
``make handoff`` writes them to ``build/handoff/``. The figures below are
those of the netlist of 54,145 cells at 12 lanes, which the layout of
commit 8deb70f takes to 60,650 cells, tap and fill cells aside, with the
clock trees, the scan enable tree and 1,747 hold buffers. Of these, 7,265
(12.0%) are SLVT and the rest LVT.

Views
=====

.. list-table::
   :header-rows: 1

   * - File
     - Holds
   * - ``tse.lef``
     - abstract of the block, CLASS BLOCK, with its pins, supply pins and
       obstructions
   * - ``tse_ss.lib``, ``tse_ff.lib``, ``tse_tt.lib``
     - timing views at SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT
       (0.70 V, 25 C), each written in a session with only that corner loaded
   * - ``tse.v``
     - the routed netlist, without tap and fill cells
   * - ``tse_func.sdc``, ``tse_shift.sdc``
     - the functional and shift constraints as the layout used them, with the
       port delays referred to the register nearest the mean clock arrival
   * - ``tse_slots.tsv``
     - each lane register with its slot and its place after routing, all
       within 0.000 um
   * - ``tse.gds``
     - the layout with the cells as instances, streamed with the platform's
       layer map

The timing views come from a copy of the functional SDC without its
``set_driving_cell`` line. With the board's driving cell left in, the model
would count that cell into every arc of the clock port, and the top would
read hold from the block as better than it is.

Outline and notch
=================

The block is an L inside a square of 189.54 x 189.54 um, with its origin at
the lower left corner. The notch, from (113.724, 104.22) to the northeast
corner, belongs to the chip. The kit's technology LEF has no OVERLAP layer,
so the abstract keeps the square as its SIZE and leaves the notch as an
obstruction-free cut-out: no pin, obstruction or supply shape of the block
lies in it on any layer, which the abstract stage checks. The integrator
places and routes the reference cache in the notch. No cell, wire or grid
shape of the block lies in it, and the row just below it is left empty.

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
55 ps before the leaf of their nearest register at SS: their inputs need
50 ps of hold at every corner and had over 130 ps of setup slack, and their
outputs over 500 ps. After routing they are clocked 49 to 56 ps ahead of the
register mean at SS and 25 to 32 ps ahead at FF (flow report).

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Latency at SS (ps)
     - Latency at FF (ps)
   * - ``clk``
     - 889 ps
     - 262.4 mean, 280.9 latest; plane macros 206.5 to 213.1
     - 156.6 mean, 167.7 latest; plane macros 125.1 to 131.5
   * - ``ring_clk``
     - 5.0 ns
     - 133.5 mean, 130.5 to 137.2
     - 80.3 mean, 78.4 to 82.5

By the flow's own extraction after the ECO stage, the registers on port
paths lie within 18.4 ps of their clock's mean latency at SS and within
10.9 ps at FF. The worst clock-pin slew is 53.2 ps at SS. A top that balances its own tree to the block's should aim its clock
at the block's pin about 262 ps ahead of its own registers at SS.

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

The routed block of commit 8deb70f passed every check of a whole sign-off
run but the record, whose only miss was an out-of-date row on the open list
(runs/005). The same layout ended SIGNOFF PASS on commit 43dce33
(runs/006). Its worst slacks, with extracted wires and each corner in a
session of its own:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
   * - ``func``, SS
     - 44.4
     - 25.2
   * - ``func``, TT
     - 168.8
     - 12.9
   * - ``func``, FF
     - 237.6
     - 7.6
   * - ``shift``, SS
     - 715.5
     - 25.2
   * - ``shift``, TT
     - 771.4
     - 12.9
   * - ``shift``, FF
     - 801.2
     - 7.6

The worst setup path runs from ``res_data[46]`` into ``u_res_buf0``; the
worst hold path is a scan hop inside the transposer. The block has 60,650
cells in 10,902 um2, 475 mm of signal wire and no router violation. The worst
clock-pin slew at TT is 38.9 ps, and the port registers lie within 19.3 ps of
the mean arrival of ``clk`` at SS. The static drop is 0.65% on VDD (4.6 mV)
at 72.5 mW at TT, with 3.5 mW a macro.
