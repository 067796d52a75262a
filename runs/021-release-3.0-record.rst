=================================
021 Release 3.0's record run
=================================

Both earlier record runs of release 3.0 wrote its figures but failed
``faults`` (runs/019). ``make signoff-record-3.0`` ran again from a clean
clone of e04fe4d under the project's parent folder, with its build folder
under ``/var/cache`` and 57 GB free on the disk, and ended SIGNOFF PASS in
53 minutes (release 2.0's synthesis, release 3.0's whole layout and the
sign-off at ``-j 4``, with the layouts of runs/020 running beside it from
its 10th to its 30th minute).

::

    signoff run signoff/tse-3.0.toml -j 4 --record --out build/signoff/tse-3.0
    PASS  slack        36 of 36 items passed, 470 s
    PASS  clocks       16 of 16 items passed, 941 s
    PASS  ir           2 of 2 items passed, 1201 s
    PASS  drc          3 of 3 items passed, 1902 s
    PASS  mutants      2 of 2 items passed, 2422 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       13 of 13 items passed, 315 s
    N/A   record       26 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tse-3.0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The layout is the released one: the clone's final DEF is byte-identical to
runs/019's (9c5ebe23...). The file that the run wrote, ``runs/signoff.csv``,
is byte-identical to the one committed at a9fb3ef from the first record
run, so no figure of release 3.0 moved and the README and release note
keep theirs.

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/019
     - This run
   * - Setup at SS, hold at FF
     - +27.7 ps, +6.48 ps
     - +27.7 ps, +6.48 ps
   * - Power in all, outside the macros
     - 69.089 mW, 15.834 mW
     - 69.089 mW, 15.834 mW
   * - Die area
     - 30,706 um2
     - 30,706 um2
   * - Clock slew at TT, port registers at SS
     - 31.6 ps, 13.4 ps
     - 31.6 ps, 13.4 ps
   * - Static drop, VDD and VSS
     - 0.70%, 0.87%
     - 0.70%, 0.87%
   * - Mutants
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

The equivalence with the RTL left 930 of its 47,956 compare points (the
column lane products) to 64 random runs of 20,000 cycles. The faults check
noted that the project's copies lack 124 built files of over 1 MB, and
each fault was still caught by the check that it names.

Not run
=======

The record run runs no own checks and no release bars. The own checks and
the release bars of the same layout passed in runs/019. The DRC deck ran
its default draw only (65 of the die's 324 windows).
