=================================================
011 Release 1.2, the QP error as a metal-only ECO
=================================================

Release 1.2 counts a header whose QP field is above 79 as a protocol error.
The change is made on the final database of release 1.1
(``build/eco/flow/9_eco.odb``) by ``eco/1.2/metal.tcl``, only with spare
cells that release 1.1 placed and with new wiring, so that every base layer
of release 1.1 is reused.

The patch
=========

The RTL patch adds one term to the next state of ``u_intake.err_event``,
the register that the error count counts from. The patched RTL (1.1 and 1.2
patches) synthesizes to 54,328 cells. In its netlist the register's cone has
13 gates over 11 boundary signals (``res_valid``, ``res_hdr``,
``res_data[0]``, ``res_data[1]``, ``res_data[6]`` to ``res_data[8]``, and the
registers ``core_rst``, ``u_intake.res_ready``, ``u_intake.pending`` and
``u_intake.receiving``). The start database has 19 cells in the same
register's cone, repair buffers and inverters among them.

``eco/1.2/patch.py`` takes the patched cone as the target function and
keeps the start cone. For each input pin of the start cone it computes what
that pin must carry for the register's next state to equal the target, with
the minterms at which the pin does not matter left free. Of the 46 input
pins, 11 can carry the change alone. It then looks for the smallest circuit
of free spare kinds (NAND2, NOR2, INV, BUF, AOI22) over the signals of both
cones that gives that function. No single gate fits. Two circuits of two
gates fit, both at pin B2 of ``_086017_`` (the AO33 before the register's
D), and differ only in the order of the NAND2's inputs:

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Kind
     - Inputs
     - Output
   * - ``spare_intake_aoi22x1_0``
     - AOI22x1
     - A1 ``res_data[6]``, A2 ``res_data[8]``, B1 ``res_data[7]``,
       B2 ``res_data[8]``
     - high unless the QP is 80 or more
   * - ``spare_intake_nand2x1_0``
     - NAND2x1
     - A ``_035534_`` (a header with size code 0 to 2), B the AOI22
     - drives ``_086017_`` B2 in place of ``_035535_``

These are the OA21 of the patched cone, which gives QP > 79, and the OR
that its OA211 makes of that with the size-code term, mapped onto an AOI22
and a NAND2 by taking the inverted size-code term ahead of the inverter
``_076246_``. That inverter keeps its input and loses its only load, and
stays in place. Among the groups with a free AOI22 and NAND2, the intake
group lies nearest the cut pin and the four nets that the patch reads
(206 um in sum, against 372 um for the next, the transposer's).

Targets set before the run
==========================

The goals of ``signoff/tse-1.2.toml`` follow from the patch:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``, ``cells_removed``, ``cells_moved``,
       ``cells_resized``
     - 0
     - the patch uses two spare cells in place and adds no hold buffer
   * - ``nets_rerouted``
     - 8
     - the two new nets, the three QP bits' port nets (``net4879``,
       ``net63``, ``net64``), the two nets of the cut (``_035534_`` gains
       a load, ``_035535_`` loses one) and the group's tie net
       ``spare_intake_low``, which loses six pins

The stage fails if hold at ``ff`` or ``shift_ff`` falls below the smaller
of the start's worst (9.1 ps on the flow's extraction) and the 9 ps margin
of release 1.1, and if any cell is added, removed, moved, resized or turned.

Runs of the stage
=================

.. list-table::
   :header-rows: 1

   * - Try
     - Result
     - Cause and fix
   * - 1, 2
     - Tcl errors in the port listing
     - brackets in the port buffer lookup; fixed
   * - 3
     - no patch of one or two spare cells fits (95 s)
     - single gates with a repeated input were left out, and an AOI22
       needs ``res_data[8]`` on two pins; they are now enumerated, and the
       two-gate search runs only when no single gate fits, narrow outer
       gates first (search now 10 s)
   * - 4
     - ODB-0369, a dont-touch spare cannot be connected
     - release 1.1 marks its spares dont-touch; the stage clears the mark
       on a used spare while it connects it, and sets it again
   * - 5
     - no spare ``net4879`` of ``A2``
     - the patch list was flattened twice; fixed
   * - 6
     - done in 35 s
     - see below

Try 6 rerouted exactly the eight nets listed, with 0 violations after
detailed routing, and the final DEF's components and special nets are
byte-identical to release 1.1's. The stage's timing on the new extraction:

::

    routing: 0 violations after routing the patch
    eco: 483201 cells, 0 removed, 0 resized, 0 moved
    timing: ss setup 30.5 ps, hold 15.4 ps
    timing: ff setup 238.7 ps, hold 9.1 ps
    timing: ss max slack 62.3 ps through the patch
    timing: ff min slack 88.2 ps through the patch

The worst ends are those of release 1.1 and did not move. The patch's worst
setup path runs from ``res_data[1]``, its worst hold path from
``res_data[6]``, through both spares into the AO33. A ``--only frozen,goals``
run of the sign-off on this database passed all seven frozen items, with
``nets_rerouted`` 8.

The GDS streamed from the edited database was compared with release 1.1's
by ``scripts/gds_layers.py`` (XOR of the flat shapes, layer by layer). Every
base layer is equal, and so are M1, V7 to V9, M8 and M9. M2 to M7 and V1 to
V6 differ.
