==========================================
006: SIGNOFF PASS on a1a755e and 43dce33
==========================================

Two whole runs with ``make signoff``, each from a clean clone, checked the
committed figure record and then ran the project's own checks.

.. list-table::
   :header-rows: 1

   * - Commit
     - What changed since the recorded run
     - Verdict
     - Sign-off time
   * - a1a755e
     - the figure record, the empty open list, documents
     - SIGNOFF PASS, 29 passed; record 27 of 27 within 2%
     - 4,011 s
   * - 43dce33
     - the extended ``config`` case, the start hold in the specification,
       shorter flow comments
     - SIGNOFF PASS, 29 passed; record 27 of 27 within 2%
     - 3,623 s

Both ended::

   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS tse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and ``own-checks: all pass``. The layout of both is the block of 8deb70f to
the cell: 60,650 cells, +44.4 ps setup at SS, +7.6 ps hold at FF, 72.5 mW and
0.65% of drop.

Review draws
============

The sign-off samples the DRC deck (73 of the die's 361 windows) and draws a
set of mutants. Other draws were run on the build of 8deb70f with
``--seed``:

- ``--only drc --seed 2`` and ``--seed 3``: each passed on its 73 windows.
  How far the three draws overlap was not measured, so the windows checked
  lie between 73 and 219 of 361.
- ``--only mutants --seed 2``: the bars passed (all and control), with three
  survivors. One, bit 56 of secondary word 8 stuck at 0, changed a
  decision only when candidate 15 wins with that operand bit set, which no
  case had. The ``config`` case now ends with such CUs (be11da3), and a rerun
  of the draw caught it. The other two, a transposer load and the row
  engine's start hold, change no decision or decision cycle, and are argued
  in the bench notes. The second moves ``res_ready`` within the start hold,
  which the specification now states and leaves to the implementation.

Not run: a draw of DRC windows covering the whole die, and the ``faults``
check, for which no fault is listed.
