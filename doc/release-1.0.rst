===========
Release 1.0
===========

Release 1.0 of ``tse`` is the routed block of commit 7385b9e, built from a
clean checkout by ``make release``, which runs the sign-off with its release
bars and then the own checks (runs/008). Its layout is that of commit
6c3beeb (runs/007): the frozen RTL of 12 lanes (commit d8bb3fe) in the
189.54 um square, with the notch at the northeast corner ceded to the
reference cache.

Contents
========

``make handoff`` writes every view to ``build/handoff/`` from the ECO stage,
with ``MANIFEST.tsv`` giving each file's size and SHA-256:

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Routed database
     - ``tse.odb``, ``tse.def``
   * - Layout
     - ``tse.gds``
   * - Abstract, with the L as OVERLAP rectangles
     - ``tse.lef``, read after the kit's technology LEF and
       ``tse_overlap.lef``
   * - Timing views, one session a corner
     - ``tse_ss.lib``, ``tse_tt.lib``, ``tse_ff.lib``
   * - Netlist
     - ``tse.v``
   * - Constraints of both modes
     - ``tse_func.sdc``, ``tse_shift.sdc``, and the source constraints in
       ``constraints/``
   * - Parasitics, one extraction a corner
     - ``tse_ss.spef``, ``tse_tt.spef``, ``tse_ff.spef``
   * - Lane slot report
     - ``tse_slots.tsv``

The integration notes give the orientations, pins, supply straps, scan
chains, resets, the hold margin and the four budget risks.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Setup at SS, ``func``
     - +37.5 ps at 889 ps
     - runs/008
   * - Hold at FF, both modes
     - +5.6 ps
     - runs/008
   * - Cells after routing, taps and fill aside
     - 59,410, with 509 hold buffers
     - runs/007
   * - Cell area
     - 10,802.8 um2
     - runs/008
   * - Power at TT on the workload
     - 72.49 mW
     - runs/008
   * - Static drop
     - 0.65% of VDD
     - runs/008
   * - Router violations
     - 0
     - runs/008
   * - 16x16 and 32x32 intervals at 12 lanes
     - 1,049 and 8,217 cycles
     - runs/008 (bench on the RTL)

Estimated, sampled and not run
==============================

- The macro's views are typical-only, so paths through the macros, power
  and the static drop are estimates.
- The sign-off's DRC deck runs on 73 of the die's 361 windows, as the
  command draws them. runs/008 gives the union of the draws that passed.
- The equivalence check compares with ``scan_en`` at 0. Scan shift is
  checked by the project's own simulation of every chain.
- Hold at FF is +5.6 ps inside the block. Flat timing at a top was seen to
  read a block's hold 4 to 6 ps worse, so the top must time the block flat.
- No gate-level simulation with delays was run. Activity for power comes
  from a run without cell delays.
