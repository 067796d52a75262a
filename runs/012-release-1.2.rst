=================================================
012 Whole sign-off of releases 1.0, 1.1 and 1.2
=================================================

A clean clone of commit 92108fb was built from an empty folder and ran
``make signoff`` (release 1.0, 47 minutes) and then ``make signoff-1.1``
(50 minutes). The working tree of the same commit ran ``make signoff-1.2``
(51 minutes, from release 1.1's built database). A clean clone of commit
8fdd677, which adds only scripts for the records, ran ``make release-1.2``
with the release bars from an empty folder (56 minutes). The layout ran on
4 threads and each sign-off with ``-j 4``. A clean clone of commit 9dc0c36,
which adds the base-layer check to the own checks and the records, ran
``make release-1.2`` again (48 minutes). All three runs of release 1.2 built
the same final DEF (SHA-256 d7fb4c64...), and the same figures.

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Checks
     - Faults
     - Own checks
   * - ``make signoff``, release 1.0 (92108fb)
     - SIGNOFF PASS
     - 30 passed; frozen, antenna, rebuilt and levels not applicable
     - 10 of 10
     - all six pass
   * - ``make signoff-1.1`` (92108fb)
     - SIGNOFF PASS
     - 31 passed, frozen among them; antenna, rebuilt and levels not
       applicable
     - 3 of 3
     - all six pass
   * - ``make signoff-1.2`` (92108fb)
     - SIGNOFF PASS
     - 31 passed, frozen among them; antenna, rebuilt and levels not
       applicable
     - 3 of 3
     - all six pass
   * - ``make release-1.2`` (8fdd677)
     - SIGNOFF PASS, release bars
     - 31 passed, frozen among them; antenna, rebuilt and levels not
       applicable
     - 3 of 3
     - all six pass
   * - ``make release-1.2`` (9dc0c36)
     - SIGNOFF PASS, release bars
     - 31 passed, frozen among them; antenna, rebuilt and levels not
       applicable
     - 3 of 3
     - all six pass, and every base layer equal

Release 1.0's clone rebuilt the final DEF of runs/008 byte for byte (SHA-256
3e79056a...), and release 1.1's that of runs/010 (24b6347e...). The figures
of both match runs/010: hold at FF +5.6 and +6.6 ps (6.619 ps exactly for
release 1.1), setup at SS +37.5 ps.

The frozen check of release 1.2 passed all seven items against release
1.1's final DEF, base layers among them, and the goals read:

::

    goals  cells_added 0 (at most 0), cells_removed 0 (at most 0),
           cells_moved 0 (at most 0), cells_resized 0 (at most 0),
           nets_rerouted 8 (at most 8)
    faults qp_error_late        caught by bench:run/test=status: BENCH FAIL a
                                clipped header taken at offset 0 added 0 to the
                                captured count, where a residual beat taken
                                there adds 1
    faults qp_79_counted        caught by bench:run/test=status: BENCH FAIL a
                                header with size code 0 and QP 79 counted 1
                                protocol errors, not 0
    faults cell_added_for_spare caught by frozen:base_layers: 2 changes:
                                spare_intake_nand2x1_0, eco12_added_nand2

The own checks passed on the changed database: scan shift on all nine
chains with the 16 spare flops off them, four-state from reset, slots at
0.000 um, SLVT 11.75% and utilization 55.83%, all 16 hand-off views, and the
final netlist proved equal to the RTL of release 1.2 (1,195 of 1,195
points, 19 s). Given release 1.1's final netlist against the same RTL, the
equivalence check failed (0 of 1,195 proved, ``u_intake.err_event``
suspect). ``make check-base-layers-1.2``, part of ``make own-checks-1.2`` from commit
ea3021c, found every base layer of the two streams equal, on the working
tree's build and in the run of 9dc0c36, and fails on the streams of releases
1.0 and 1.1.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup at SS, ``func``
     - +37.5 ps
     - +37.5 ps
   * - Hold at FF, ``func`` and ``shift``
     - +6.6 ps (``res_data[32]`` to ``u_res_buf1``)
     - +6.4 ps (the same end)
   * - Hold at SS and TT, ``func``
     - +16.4 and +12.4 ps
     - +16.6 and +12.5 ps
   * - Cells, taps and fill aside
     - 59,693
     - 59,693
   * - Power at TT on the workload
     - 72.50 mW
     - 72.50 mW
   * - Static drop on VDD
     - 0.65%
     - 0.65%
   * - Mutants caught, all modules and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

Hold at FF moved by 0.18 ps on the binding end. Its port wire runs beside
the rerouted port nets of ``res_data[6]`` to ``res_data[8]``, and the
timing views show the same coupling on the input capacitance of
``res_data[0]`` and ``res_data[2]`` to ``res_data[5]``.

Bench
=====

The bench patch of release 1.2 adds the QP cases to the ``status`` run and
runs it at three clock ratios: ``clk`` at 0.889 ns, at 4 ns and at 5 ns,
the last the same period as ``ring_clk``. Each run sweeps the capture
command over 20 phases of ``clk``. The three runs take 139,324, 132,007 and
131,614 cycles and 1.3 to 1.9 s each in the sign-off's simulator. On copies
of the RTL:

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs that fail
   * - QP 79 counted as well
     - ``edges`` and the three ``status`` runs
   * - QP error one edge late
     - the three ``status`` runs
   * - QP error not counted (release 1.1)
     - ``edges`` and the three ``status`` runs

``make bench-wrap-1.2`` runs the bench's ``wrap`` test on the RTL of release
1.2, outside CI and the sign-off: 65,537 8x8 CUs in 39.9 million cycles,
46 s. Captures read 65,534, 65,535 around the wrap and 0 and 1 after it, and
it ended BENCH PASS. The decision that wraps the count was taken after its
capture's edge, so a decision at the capture edge across the wrap is not
forced by the run.

Survivors 102 and 106
=====================

Both were worked out again from the RTL and checked on a copy of the design
that runs each mutant as a twin beside the clean logic and compares them
each cycle: the nine bench runs, the same at ``clk`` periods of 1.3, 2.5
and 5 ns, 600 back-pressure seeds of the two forms, 760 runs with gaps on
``res_valid`` or holds on ``dec_ready`` alone, and 700 runs of back-pressure
on each case file and on five longer generated cases, 2,113 runs and 141
million cycles in all. For 102 the mutated wait differed in 630,439 cycles
and the primary stream's hold in 4,322, none of them with a column result
offered, so no beat moved. For 106 the block index differed in 1,023,616
cycles and the ready bit read in none. No port differed in any run.
``tb/README.rst`` gives the exact reasons. Six runs failed on the clean
design as well, where the bench's random ``dec_ready`` pattern held a
decision for longer than the bench's 40,000-cycle watchdog. They are not
among the bench's runs.

DRC windows of the change
=========================

Release 1.2 changed the wiring in 15 of the die's windows of 10 um, all in
columns 0 and 1 of rows 5 to 12, where the three QP bits enter
(``scripts/eco_windows.py`` on the DEFs of releases 1.1 and 1.2). Each
sign-off run checks 73 windows, drawn by its seed. ``scripts/eco_windows.py``
used to place a draw's window where most of its small shapes lie, which put
a window over a macro into its neighbour. It now takes the grid window that
needs the smallest margin to touch every shape of the draw's GDS.

To choose further draws, ``signoff run signoff/tse-1.2.toml --only drc
--seed N`` was started for seeds 2 to 42 and stopped once it had written
its window files. The 42 draws together hold 262 of the 361 windows, and
after seed 30 each further seed added one window or none. Seeds 14, 21, 28
and 41 were then run in full, each with its own output folder.

Every draw passed, with no marker outside the stock rules. The table gives
each changed window by its column and row of 10 um and the draws that
checked it (1 is the default draw of ``make signoff-1.2``).

.. list-table::
   :header-rows: 1

   * - Window (column, row)
     - Changed by release
     - Checked by draws
   * - 0, 5
     - 1.2
     - 28
   * - 1, 5
     - 1.2
     - 1, 14, 41
   * - 0, 6
     - 1.2
     - 21
   * - 1, 6
     - 1.2
     - 14
   * - 0, 7
     - 1.2
     - 21
   * - 1, 7
     - 1.2
     - none
   * - 0, 8
     - 1.2
     - 1, 14
   * - 1, 8
     - 1.2
     - none
   * - 0, 9
     - 1.2
     - 41
   * - 0, 10
     - 1.2
     - 1
   * - 1, 10
     - 1.2
     - 41
   * - 0, 11
     - 1.2
     - 41
   * - 1, 11
     - 1.2
     - 28
   * - 0, 12
     - 1.2
     - 28
   * - 1, 12
     - 1.2
     - 14, 28
   * - 12, 0
     - 1.1
     - 28
   * - 1, 16
     - 1.1
     - none
   * - 3, 16
     - 1.1
     - none

The draws checked 13 of the 15 windows of release 1.2. Windows (1, 7) and
(1, 8) lie mostly over plane macro a0 and were in none of the 42 draws
listed. Of the three windows of release 1.1 that no draw of runs/010
checked, the one at column 12 of row 0 was checked by seed 28 on the
database of release 1.2, which holds release 1.1's wiring there unchanged.
Windows (1, 16) and (3, 16) lie over the residual macros and were in none
of the 42 draws either. With the window found by the smallest margin, the
earlier count of runs/010 may have put some draws over macros into a
neighbouring window; its folders were not kept, so that count was not
redone.
