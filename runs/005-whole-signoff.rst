===========================================
005: whole sign-off runs of a7fe48f and 8deb70f
===========================================

Each run built the block from a clean clone with ``make signoff-record``:
synthesis, the layout to GDS, the hand-off views, then
``signoff run signoff/tse.toml --record`` whole, in modes ``func`` and
``shift`` at SS, TT and FF with extracted parasitics, four jobs at a time.
The flow took about six minutes and the sign-off about 63 minutes, of which
the DRC deck took most.

Commit a7fe48f (band-ordered chains)
====================================

27 checks passed and two failed, each only because a row of the open list
no longer had anything under it::

   FAIL  parasitics   3 of 4 items passed, 1181 s
           fail pending/*: nothing fails under the pending row tse:parasitics: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row tse:record: remove the row
   SIGNOFF FAIL tse (not signed off): 27 passed; failed: parasitics, record;
   not applicable: frozen, antenna, rebuilt, levels, faults

So the net-name fix of 7820d2b had closed the parasitics item, and the via
fix of f058255 left the drop at 0.65% on VDD (4.57 mV), re-measured here. The
parasitics row was removed in 8deb70f. Figures: setup +36.1 ps, hold +6.6 ps,
70,531 cells, 473 mm of wire, 72.6 mW.

Commit 8deb70f (tree-ordered chains, macros clocked early)
==========================================================

28 checks passed; the record failed only on its stale row, and wrote
``runs/signoff.csv``, which is committed from this run::

   PASS  lock, size, design, structure, coverage, crossings, placement, equiv,
         grid, lvs, bench, macros, rtl, parasitics, electrical, slack,
         corners, power, routing, exceptions, constrained, clocks, sdc, ir,
         gatesim, drc (3560 s), mutants (3787 s), goals
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row tse:record: remove the row
           note: 25 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL tse (not signed off): 28 passed; failed: record

Excerpts of the report:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup/func/SS
     - +44.4 ps, ``res_data[46]`` to ``u_res_buf0.u_macro/wd_in[32]``
   * - hold/func/FF and hold/shift/FF
     - +7.6 ps, a scan hop in ``u_row.u_transposer.bank[0].block[7]``
   * - setup/func/TT, FF
     - +168.8 ps, +237.6 ps
   * - port_skew/func/SS/clk
     - 19.3 ps (at most 44.45), 0 of 245 port registers over
   * - slew/func/TT
     - 38.9 ps (at most 60), 0 of 15,763 clock pins over
   * - electrical
     - 0 slew and 0 capacitance violations in both modes at every corner
   * - routing
     - 0 opens of 64,849 nets, 0 violations, 0 shorts
   * - drc
     - no marker outside the 13 rules that stock blocks break too; the deck
       ran on 73 of the die's 361 windows, as the command draws them
   * - lvs, equiv, gatesim
     - pass; equivalence with ``scan_en`` = 0, 15,763 of 15,763 registers
   * - ir
     - 0.65% on VDD (4.56 mV), 0.54% on VSS, static, over the M9 pins
   * - power
     - 72.5 mW at TT on the workload run, 3.5 mW a macro
   * - coverage, mutants
     - 99.1% of lines, 99.0% of branches; 28 of 30 mutants, 17 of 20 in
       control logic

The tree order took no check backwards. After this run the record row was
removed from the open list, which is now empty, and ``runs/signoff.csv`` is
the figure record that later runs are held to.
