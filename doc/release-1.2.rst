===========
Release 1.2
===========

Release 1.2 of ``tse`` counts a header whose QP is clipped as a protocol
error. It is a metal-only change on the routed block of release 1.1: two
spare cells of release 1.1 carry the new logic, no cell is added, removed,
moved or resized, fill and taps stay in place, and every base layer of
release 1.1 is reused. Only the masks of M2 to M7 and V1 to V6 change.
``make release-1.2`` builds releases 1.0 and 1.1, applies the change and
runs the sign-off of ``signoff/tse-1.2.toml`` with its release bars, then the
own checks on the changed database. From clean clones of commits 8fdd677
and 9dc0c36 it ended SIGNOFF PASS, with 31 checks passing, frozen among
them, the three faults of release 1.2 caught, the goals of the change met
and every own check passing (runs/012). The frozen table of the
configuration holds release 1.1's ports, pins, pin order, outline, clock
tree, placement and base layers.

Function
========

.. list-table::
   :header-rows: 1

   * - Case
     - Releases 1.0 and 1.1
     - Release 1.2
   * - Header with size code 0 to 2 and QP 80 to 127, where a header is
       expected
     - taken with QP 79, not counted
     - taken with QP 79, counted as one protocol error
   * - Header with size code 3 and QP 80 to 127
     - one error
     - one error
   * - Header beat inside a CU, whatever its QP
     - one error
     - one error

The error is counted at the same ``clk`` edge as the other protocol errors,
so the saturation and the capture of release 1.1 treat it alike. The CU's
decision is unchanged. The interface manual lists the cases (section Cases
that meet on one resource), and the specification gives the counting
(section Status counters). The RTL, model and bench changes are the patches
in ``eco/1.2/``, applied after release 1.1's by ``make eco-1.2-source``.

Spare cells
===========

``eco/1.2/patch.py`` keeps the start database's cone of
``u_intake.err_event`` and finds the one input pin at which a circuit of
spare kinds makes it equal to the patched synthesis's cone (runs/011).

.. list-table:: Spare cells used
   :header-rows: 1

   * - Cell
     - Group
     - Inputs
     - Output
   * - ``spare_intake_aoi22x1_0`` (AOI22x1)
     - intake
     - A1 ``net4879`` (``res_data[6]``), A2 and B2 ``net64``
       (``res_data[8]``), B1 ``net63`` (``res_data[7]``)
     - ``eco12_spare_intake_aoi22x1_0_Y``, low for QP 80 to 127
   * - ``spare_intake_nand2x1_0`` (NAND2x1)
     - intake
     - A ``_035534_`` (a header with size code 0 to 2), B
       ``eco12_spare_intake_aoi22x1_0_Y``
     - ``eco12_spare_intake_nand2x1_0_Y``

.. list-table:: Nets cut and made
   :header-rows: 1

   * - Net
     - Change
   * - ``_035535_``
     - cut from pin B2 of ``_086017_`` (AO33x2), its only load; the inverter
       ``_076246_`` that drives it stays in place without a load
   * - ``eco12_spare_intake_nand2x1_0_Y``
     - new, from the NAND2 to pin B2 of ``_086017_``
   * - ``eco12_spare_intake_aoi22x1_0_Y``
     - new, from the AOI22 to the NAND2
   * - ``net4879``, ``net63``, ``net64``, ``_035534_``
     - one load more each, the spares' inputs
   * - ``spare_intake_low``
     - six pins fewer; the group's other spares stay tied to it

Every other group keeps all eleven spares. The intake group keeps two
SDFHx1, one NAND2x1, two NOR2x1, two INVx1 and two BUFx2 (floorplan manual,
section Spare cells).

Masks
=====

``scripts/gds_layers.py`` compares the GDS streams of releases 1.1 and 1.2
by the XOR of their flat shapes on each layer. The GDS of release 1.2 is
streamed again from the edited database.

.. list-table::
   :header-rows: 1

   * - Layers
     - Shapes differing
   * - Well, fin, gate, GCut, active, Nselect, Pselect, LIG, LISD, V0, SDT,
       SLVT, LVT and the cell boundary (every base layer)
     - none
   * - M1, V7, M8, V8, M9, and the pin and label layers
     - none
   * - M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
     - 14 to 30 polygons each, 12.9 um2 in all, M7 the most (7.9 um2)

The same script on the streams of releases 1.0 and 1.1 reports base layers
that differ, since release 1.1 added cells.

Views
=====

``make eco-1.2-handoff`` writes the views of release 1.2 to
``build/eco-1.2/handoff/`` with the names of release 1.1.
``scripts/view_changes.py`` compares the two folders:

.. list-table::
   :header-rows: 1

   * - View
     - Against release 1.1
   * - ``tse.odb``, ``tse.def``, ``tse.gds``
     - changed in the wiring of the eight nets; the DEF's components and
       special nets are equal
   * - ``tse.v``
     - changed: the three cells above connect differently, no cell is added
       or removed
   * - ``tse_ss.lib``, ``tse_tt.lib``, ``tse_ff.lib``
     - changed: input capacitance of ``res_data[0]`` and ``res_data[2]`` to
       ``res_data[5]``, whose port wires run beside the rerouted nets (up
       to 0.003 fF more, 0.43% at most), and the arcs of ``clk`` and the
       ``res_data`` inputs
   * - ``tse_ss.spef``, ``tse_tt.spef``, ``tse_ff.spef``
     - changed
   * - ``tse.lef``
     - equal up to the OBS section; 102 obstruction lines replaced by 93
   * - ``tse_func.sdc``, ``tse_shift.sdc``, ``constraints/``,
       ``tse_overlap.lef``, ``tse_slots.tsv``
     - equal, byte for byte

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (runs/010)
     - Release 1.2 (runs/012)
   * - Setup at SS, ``func``
     - +37.5 ps
     - +37.5 ps
   * - Hold at FF, both modes
     - +6.6 ps
     - +6.4 ps
   * - Hold at SS and TT, ``func``
     - +16.4 and +12.4 ps
     - +16.6 and +12.5 ps
   * - Cells, taps and fill aside
     - 59,693
     - 59,693
   * - Cells after synthesis of the patched RTL
     - 54,164
     - 54,328 (not placed; the layout keeps release 1.1's cells)
   * - Cell area
     - 10,828.5 um2
     - 10,828.5 um2
   * - Utilization of the L, SLVT share
     - 55.83%, 11.75%
     - 55.83%, 11.75%
   * - Power at TT on the workload
     - 72.50 mW
     - 72.50 mW
   * - Static drop on VDD
     - 0.65%
     - 0.65%
   * - Nets rerouted against the start
     - 453 (against release 1.0)
     - 8 (against release 1.1)
   * - Router violations
     - 0
     - 0
   * - Mutants caught, all modules and control
     - 28 of 30 and 17 of 20
     - 28 of 30 and 17 of 20

Estimated, sampled and not run
==============================

- The macro's views are typical-only, so paths through the macros, power
  and the static drop are estimates, as in releases 1.0 and 1.1.
- The sign-off's DRC deck runs on a draw of the die's windows. runs/012
  lists the windows that hold a changed wire and the draws that checked
  them.
- The equivalence checks compare with ``scan_en`` at 0. The spare flops are
  on no chain.
- No gate-level simulation with delays was run.
