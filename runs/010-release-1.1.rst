=================================================
010 Whole sign-off of releases 1.0 and 1.1
=================================================

Clean clones were built and signed off, each with its build folder empty:
``make signoff`` of release 1.0 and ``make release-1.1`` side by side from
commit 2692683, and ``make signoff-1.1`` alone from commit 016a820, which
changes documents only. The last took 55 minutes from the empty folder to
the end of the own checks, with the layout on 4 threads and the sign-off
with ``-j 4``. The two runs of 2692683 were repeated side by side from
commit 9a9ba99, which adds only records and the bench's survivor notes, in
48 and 49 minutes, with the same verdicts, counts and figures. CI
(``.ci/run`` with an empty HOME) passed on a clone of 2692683 in 17 minutes
and on one of 9a9ba99 in 9 minutes.

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Checks
     - Faults
     - Own checks
   * - ``make signoff``, release 1.0 (2692683, 9a9ba99)
     - SIGNOFF PASS
     - 30 passed; frozen, antenna, rebuilt and levels not applicable
     - 10 of 10
     - all six pass
   * - ``make release-1.1`` (2692683, 9a9ba99)
     - SIGNOFF PASS, release bars
     - 31 passed, frozen among them; antenna, rebuilt and levels not
       applicable
     - 3 of 3
     - all six pass, on the changed database
   * - ``make signoff-1.1`` (016a820)
     - SIGNOFF PASS
     - 31 passed, frozen among them; antenna, rebuilt and levels not
       applicable
     - 3 of 3
     - all six pass, on the changed database

Release 1.0's clone rebuilt the final DEF of runs/008 byte for byte (SHA-256
3e79056a...), and all clones of release 1.1 built the same changed DEF
(24b6347e...) as the ECO runs of runs/009. The record check held both
releases within 2% of ``runs/signoff.csv``, which keeps release 1.0's
figures.

Figures
=======

.. list-table::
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
   * - Hold at SS and TT, ``func``
     - +12.8 and +9.3 ps
     - +16.4 and +12.4 ps
   * - Port registers from the mean clock arrival, SS
     - 19.1 ps
     - 19.1 ps
   * - Clock-pin slew, TT
     - 39.2 ps
     - 39.2 ps
   * - Cells, taps and fill aside
     - 59,410
     - 59,693
   * - Cell area
     - 10,802.8 um2
     - 10,828.5 um2
   * - Wire length
     - 473,907 um
     - 474,383 um
   * - Power at TT on the workload
     - 72.49 mW
     - 72.50 mW
   * - Static drop on VDD
     - 0.65%
     - 0.65%
   * - Frozen: cells added, removed, resized, moved; nets rerouted
     - not applicable
     - 317, 34, 0, 0; 453
   * - Mutants caught, all modules and control
     - 28 of 30 and 17 of 20
     - 28 of 30 and 17 of 20

The three faults of release 1.1 each failed the item named, as in this
excerpt of the sign-off of 016a820::

    faults error_count_wraps  caught by bench:run/test=status: BENCH FAIL a capture
                              after 65803 errors read 267, not the saturated 65535
    faults capture_clear_late caught by bench:run/test=status: BENCH FAIL a capture
                              read 0 protocol errors, where the errors taken allow 1 to 2
    faults start_cell_moved   caught by frozen:placement: 1 changes: u_ring_core.upd_ack
                              (was 60.696 29.16 R0, is 60.75 29.16 R0)
    goals  cells_added 317 (at most 327), cells_removed 34 (at most 62),
           cells_moved 0 (at most 0), cells_resized 0 (at most 0)

The same five mutants survive in both releases, within the bars: survivors
6 and 15 of the draw over all modules (``tse_col_lane.sv`` line 29, bit 5
of ``scaled`` in the clip, and ``tse_quant_lane.sv`` line 66,
``nonzero_delay[1]``) and 101, 102 and 106 of the control draw
(``tse_col_engine.sv`` line 381, ``run`` stuck at 1 in the load of
``fetch_final``, ``tse_cost.sv`` line 203, ``sec_wait``, and
``tse_transposer.sv`` line 166, ``block_c[1]``). The bench's survivor table
(``tb/README.rst``) gives for each why no input sequence makes it visible at
a port. For 6, 15 and 101 that was worked out again for this record and
checked on a copy of the RTL with monitors over every bench run and 48 more
back-pressure seeds: ``scaled`` stayed within -32,768 to 16,368, no
candidate summed an odd number of beats, and every stall began with the
fetch in cycle 2 of a slice. The reasons for 102 and 106 were not examined
again.

DRC windows of the change
=========================

The change touched 116 of the die's 361 windows of 10 um, with 419 nets
rerouted or new and the 317 added cells (``scripts/eco_windows.py`` on the
two DEFs, ``windows:`` lines). Each sign-off run checks 73 windows, drawn
by its seed. The default draw of the runs of 2692683 and 016a820 (shown as 1
below) checked 36 of the 116. Further runs of the DRC check alone, on the
database of 016a820 with seeds 2 to 24 (``signoff run
signoff/tse-1.1.toml --only drc --seed N``, each with its own output
folder), all passed with no marker outside the stock rules. Together the
draws checked 113 of the 116 windows. Three were checked by no draw: column
12 of row 0 and columns 1 and 3 of row 16, which hold rerouted nets and, in
column 1 of row 16, added cells.

The table lists each changed window by its row and column of 10 um and,
in parentheses, the draws that checked it. It was written
from the ``window`` lines of ``scripts/eco_windows.py`` with every draw's
folder given to ``--drc``.

.. list-table:: Changed windows and the draws that checked them
   :header-rows: 1

   * - Row, y
     - Column (draws)
   * - 0, 0 to 10 um
     - 7 (2, 5, 11, 14, 16, 21, 22); 8 (1, 2, 4, 5, 7, 9, 11, 13, 18, 22, 24); 9 (5, 6, 8, 12, 13, 20, 22); 10 (3, 4, 5, 7, 8, 9, 12, 13, 19, 20, 21, 22, 24); 11 (2, 13, 14, 15); 12 (none); 13 (13, 23, 24); 14 (9, 12, 13); 15 (10, 12, 23); 16 (1, 5, 20)
   * - 1, 10 to 20 um
     - 10 (2, 3, 4, 5, 7, 9, 10, 11, 16, 17, 19, 20, 21, 22); 11 (6, 7, 9, 11, 13, 16, 18, 23); 12 (2, 15, 17, 19, 24)
   * - 2, 20 to 30 um
     - 10 (2, 4, 9, 10, 14, 15, 16, 17, 18, 24); 11 (1, 6, 11, 14, 15, 16, 23); 12 (2, 13, 19, 21, 22, 23); 13 (1, 2, 3, 5, 12, 14, 18, 19); 14 (1, 2, 4, 6, 8, 9, 16, 22, 24); 16 (5, 6, 8, 9, 10, 12, 15, 17, 22, 23, 24); 17 (1, 11, 13, 14, 15, 17, 20, 21, 23)
   * - 3, 30 to 40 um
     - 1 (7, 10, 16, 17, 23, 24); 2 (1, 6, 11, 13, 18, 24); 3 (3, 5, 7, 8, 10, 11, 16, 17, 18, 23, 24); 4 (7, 8, 9, 16, 18, 23); 5 (3, 8, 9, 11, 15, 17, 20, 23, 24); 6 (3, 4, 7, 8, 11, 12, 13, 16, 19, 20, 22, 23, 24); 7 (4, 8, 11, 12, 21, 22, 23, 24); 8 (1, 17, 20); 9 (1, 2, 5, 7, 8, 9, 14, 16, 17, 19, 21, 23, 24); 10 (2, 4, 7, 8, 10, 11, 12, 14, 17, 18, 19, 20, 21, 22, 24); 11 (3, 15, 16, 17, 18, 19, 23); 12 (5, 6, 10, 12, 15, 17, 24); 13 (1, 8, 10, 11, 12, 16, 17, 20, 22, 23, 24); 14 (1, 3, 11, 12, 19, 20, 21, 24); 16 (1, 2, 3, 4, 6, 7, 8, 9, 11, 13, 14, 15, 16, 18, 24); 17 (1, 9, 10, 15, 16, 19, 21, 22)
   * - 4, 40 to 50 um
     - 1 (3, 6, 7, 11, 13, 21, 23); 2 (1, 4, 6, 8, 9, 11, 16, 17, 20, 21, 22, 24); 3 (1, 6, 7, 9, 13, 17, 18, 24); 5 (7, 9, 11, 13, 14, 16, 18, 19, 22); 6 (2, 7, 10, 14, 15, 16, 17, 19, 20, 21, 23, 24); 7 (4, 16, 21); 8 (2, 3, 6, 7, 9, 10, 11, 12, 16, 23); 9 (1, 2, 3, 7, 8, 10, 13, 14, 16, 18, 19, 21); 10 (2, 4, 5, 7, 10, 12, 13, 14, 15, 17, 18, 21, 23, 24); 11 (1, 2, 3, 6, 13, 14, 17, 19, 22, 23); 12 (4, 5, 7, 9, 12, 14, 15, 18, 20, 21); 13 (6, 8, 9, 10, 12, 16, 17, 18, 19, 21, 23, 24); 14 (1, 2, 5, 7, 8, 11, 15, 17, 20); 16 (1, 3, 5, 7, 9, 10, 14, 15, 16); 17 (3, 4, 10, 11, 12, 15, 16, 22)
   * - 5, 50 to 60 um
     - 0 (4, 6, 8, 16); 1 (1, 3, 4, 5, 14, 15, 17, 18, 19, 20, 22, 24); 2 (3, 5, 6, 10, 12, 19, 20, 22); 3 (1, 2, 5, 12, 14, 16, 21); 8 (2, 4, 10, 13, 14, 15, 16, 18, 20, 22, 24); 9 (3, 5, 7, 10, 12, 13, 14, 17, 19, 22, 23); 12 (1, 3, 4, 8, 13, 15, 19, 21, 23, 24); 14 (1, 5, 7, 9, 10, 11, 12, 13, 17, 21, 23); 15 (2, 4, 6, 7, 8, 14, 15, 18, 20, 21); 17 (1, 2, 11, 13, 18); 18 (10, 12, 18, 19, 21, 22, 23)
   * - 6, 60 to 70 um
     - 0 (2, 7, 9, 16, 21, 24); 1 (14); 2 (4, 6, 11, 18, 19, 22); 15 (7, 8, 10, 15, 19, 20, 21, 23); 17 (1, 9, 14, 18, 24)
   * - 7, 70 to 80 um
     - 0 (2, 4, 7, 19, 21); 2 (4, 6, 19)
   * - 8, 80 to 90 um
     - 0 (1, 5, 9, 14, 17, 18, 22, 24); 2 (6, 9, 17, 24)
   * - 9, 90 to 100 um
     - 0 (2, 4, 12, 15, 17, 19, 22); 1 (18); 2 (13); 11 (2, 7, 13, 16)
   * - 10, 100 to 110 um
     - 0 (1, 2, 8, 12, 16, 18, 24); 1 (3, 7, 8, 9); 2 (5, 6, 15, 22); 4 (2, 8, 12, 14, 15, 22); 8 (15, 17, 19, 21); 9 (4); 10 (3, 4, 22)
   * - 11, 110 to 120 um
     - 1 (2, 6, 9, 10, 12, 22, 23); 2 (3, 4, 9, 11, 12, 15, 16, 19, 20, 22); 3 (3, 5, 6, 8, 10, 12, 17, 19, 20, 21); 8 (3, 4, 5, 10, 11, 13, 15, 16, 18, 19, 20, 21, 23); 9 (2, 4, 5, 11, 12, 17, 18, 24)
   * - 12, 120 to 130 um
     - 1 (4, 5, 8, 14, 17, 18, 20); 2 (1, 2, 3, 9, 13, 15, 17); 3 (3, 5, 7, 9, 10, 12, 16, 17, 19, 20, 23); 4 (4, 8, 9, 10, 12, 13, 18, 21, 22, 23, 24); 5 (1, 2, 3, 9, 10, 12, 13, 14, 18, 20, 21, 22); 7 (5, 6, 7, 13, 14, 16, 17, 19, 21); 9 (4, 6, 8, 11, 15, 16, 19, 20, 24)
   * - 13, 130 to 140 um
     - 1 (1, 7, 9, 13, 23, 24); 2 (1, 7, 8, 9, 11, 16, 18, 23); 4 (2, 3, 4, 10, 11, 15, 17, 20, 21, 22); 5 (3, 5, 8, 9, 10, 11, 13, 16, 18, 19, 22, 24); 9 (1, 2, 5, 9, 12, 13, 14, 16, 18, 23); 10 (1, 2, 6, 8, 10, 12, 15, 16, 20, 21, 22); 11 (12, 15, 22)
   * - 14, 140 to 150 um
     - 1 (20); 2 (7, 11, 13, 14, 15, 20, 22); 6 (2, 3, 4, 6, 8, 10, 11, 18, 23); 7 (1, 3, 5, 13, 15, 16, 23); 10 (1, 12, 14, 17, 18, 22, 23, 24); 11 (5, 8, 9, 12, 14, 20, 23)
   * - 15, 150 to 160 um
     - 1 (16); 6 (1, 4, 5, 6, 9, 11, 12, 15, 16, 19, 21); 8 (2, 6, 9, 10, 12, 13, 14, 18, 20, 22, 23, 24)
   * - 16, 160 to 170 um
     - 1 (none); 2 (5); 3 (none); 4 (8, 10, 14, 17, 19, 21, 24)
   * - 17, 170 to 180 um
     - 8 (2, 5, 6, 9, 12, 15, 18); 9 (2, 6, 24)

Not run
=======

Gate-level simulation with delays, and a DRC draw over the whole die. Three
changed windows were checked by no draw (above).
