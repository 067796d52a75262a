===========
Release 1.1
===========

Release 1.1 of ``tse`` changes the ring's error count, as an engineering
change on the routed block of release 1.0. Every other function, the ports,
pins, outline, clock tree and the place of every cell of release 1.0 are
kept. ``make release-1.1`` builds release 1.0's final database, applies the
change and runs the sign-off of ``signoff/tse-1.1.toml`` with its release
bars, then the own checks on the changed database. From a clean clone of
commit 2692683 it ended SIGNOFF PASS, with 31 checks passing, frozen among
them, the three faults of release 1.1 caught, the goals of the change met and
every own check passing (runs/010). The frozen table of the configuration
holds release 1.0's ports, pins, pin order, outline, clock tree and
placement.

Function
========

.. list-table::
   :header-rows: 1

   * - Ring bits
     - Release 1.0
     - Release 1.1
   * - [31:16], error count
     - protocol errors since the last core reset, modulo 2**16
     - protocol errors since the last capture, saturating at 65,535; a
       capture restarts it from the errors counted at the capture edge
   * - [15:0], decision count
     - decisions since the last core reset, modulo 2**16
     - unchanged

The specification gives the cases around a capture in section Status
counters, and the interface manual the register map. The RTL, model and bench
of release 1.1 are the patches ``eco/rtl.patch``, ``eco/model.patch`` and
``eco/bench.patch``, which ``make eco-source`` applies to a copy in
``build/eco/src``. The bench's new run ``status`` drives 65,803 errors in a
row, crosses captures in an error stream and sweeps single errors across a
capture.

Cells and nets
==============

``eco/functional.tcl`` replaces the fan-in cones of the 16 registers
``u_ring_core.error_count[*]`` with those of the patched synthesis and keeps
the registers themselves. The figures are those of the sign-off's frozen
check against release 1.0's final DEF.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - Gates of the old cones removed, having no load left
     - 34 (listed in ``signoff/tse-1.1.toml``)
   * - Gates of the new cones, named ``eco_*``
     - 81
   * - Spare cells in eight groups, named ``spare_*`` (floorplan manual,
       section Spare cells)
     - 96
   * - Hold buffers of the repair on extracted wires
     - 140
   * - Start cells moved or resized
     - 0
   * - Nets rerouted or new
     - 453

Layers
======

The base layers change under the 317 added cells and the fill around them.
The wiring changes on the nets below, counted by ``scripts/eco_windows.py``
from the two DEFs. M1 counts the pin access of the touched cells. M8 and M9,
the supply grid, are unchanged.

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets whose wiring changed
   * - M1
     - 409
   * - M2
     - 418
   * - M3
     - 406
   * - M4
     - 109
   * - M5
     - 14
   * - M6
     - 3
   * - M7
     - 1

Views
=====

``make eco-handoff`` writes the views of release 1.1 to
``build/eco/handoff/``, with the same names as release 1.0's. Compared file
by file with release 1.0's views:

.. list-table::
   :header-rows: 1

   * - View
     - Against release 1.0
   * - ``tse.odb``, ``tse.def``, ``tse.gds``
     - changed
   * - ``tse.v``
     - changed
   * - ``tse_ss.lib``, ``tse_tt.lib``, ``tse_ff.lib``
     - changed
   * - ``tse_ss.spef``, ``tse_tt.spef``, ``tse_ff.spef``
     - changed
   * - ``tse_func.sdc``, ``tse_shift.sdc``, ``constraints/``
     - equal, byte for byte
   * - ``tse_overlap.lef``, ``tse_slots.tsv``
     - equal, byte for byte
   * - ``tse.lef``
     - size, pins and OVERLAP rectangles equal, byte for byte up to the OBS
       section; 418 lines of routing obstruction differ where the change
       rerouted wires

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (runs/008)
     - Release 1.1 (runs/010)
   * - Setup at SS, ``func``
     - +37.5 ps
     - +37.5 ps
   * - Hold at FF, both modes
     - +5.6 ps
     - +6.6 ps
   * - Cells, taps and fill aside
     - 59,410
     - 59,693
   * - Hold buffers
     - 509
     - 649
   * - Cell area
     - 10,802.8 um2
     - 10,828.5 um2
   * - Utilization of the L
     - 55.75%
     - 55.83%
   * - SLVT share
     - 11.8%
     - 11.75%
   * - Power at TT on the workload
     - 72.49 mW
     - 72.50 mW
   * - Static drop on VDD
     - 0.65%
     - 0.65%
   * - Router violations
     - 0
     - 0
   * - Mutants caught, all modules and control
     - 28 of 30 and 17 of 20
     - 28 of 30 and 17 of 20

Estimated, sampled and not run
==============================

- The macro's views are typical-only, so paths through the macros, power
  and the static drop are estimates, as in release 1.0.
- The sign-off's DRC deck runs on a draw of the die's windows. runs/010
  lists the 116 windows that hold a changed cell or wire and which of them
  the draws of release 1.1 checked. Twenty-four draws, each passing, checked
  113 of them, and three were checked by none.
- The equivalence checks compare with ``scan_en`` at 0. The spare flops are
  on no chain.
- No gate-level simulation with delays was run.
