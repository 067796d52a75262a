=============================
019 Release 3.0's sign-off
=============================

The final layout of release 3.0 is run k of runs/018 (final DEF
9c5ebe23...). It was rebuilt byte for byte in a fresh folder and by every
run below.

Record runs
===========

``make signoff-record-3.0`` ran twice in the project's own folder. The
first, on commit 1b65faa, passed 28 checks and failed ``faults``: the
fault of the abstract's pins could not run its clean command, since the
sign-off's copy of the project leaves out files over 1 MB and the check
reads the outline from the handoff DEF::

    error abstract_pins: the command fails without the fault: ...
    FAIL: --outline wants a width and a height in um, not 'no-DIEAREA-in-build/tse-3.0/handoff/tse.def -'

Commit 4cf925c names that DEF among the fault's ``needs``. The second run,
on 4cf925c, wrote the same 26 figures to ``runs/signoff.csv`` and failed
``faults`` again, with 9 of 13: the disk filled with the window files of
the DRC seeds while four faults copied the project (``No space left on
device``). The seeds' trial folders were deleted. While that run was in
its first checks, the layout was also rebuilt in the same folder with its
content unchanged, after a comment in the release's settings had changed.
Neither run is counted as a pass. Their figures, committed in a9fb3ef:

::

    die_area_um2=30706 core_power_mw=15.834 power_mw=69.089 setup_slack_ns=0.027703
    hold_slack_ns=0.006484 wire_length_um=5.1287e+05 cell_area_um2=10712 synth_cells=52511

Release runs
============

``make release-3.0`` ran from clean clones under the project's parent
folder, each from an empty build folder. The first, of commit 4cf925c,
passed 29 checks, ``faults`` among them with all 13 faults caught, and
failed ``record``, since ``runs/signoff.csv`` held no row of release 3.0
yet::

    error run: runs/signoff.csv has no row for tse-3.0: run once with --record, and commit it

The figures were committed (a9fb3ef). From a clean clone of a9fb3ef, ``make
release-3.0`` ended SIGNOFF PASS with the release bars in 58 minutes::

    PASS  faults       13 of 13 items passed, 344 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS tse-3.0: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    own-checks: all pass

``goals`` holds the die area (30,706 um2, at most 31,000) and the core power
(15.834 mW, at most 16.3). All ten own checks passed on the clone's final
database, whose DEF is the record runs' (9c5ebe23...).

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Check
   * - Setup at SS, hold at FF
     - +27.7 ps, +6.48 ps (36 of 36)
     - ``slack``
   * - Clock-pin slew at TT
     - 31.6 ps at ``u_cost.pending_entry[0].value[0]``
     - ``clocks``
   * - Port registers from the mean clock arrival at SS
     - 13.4 ps, ``u_intake.write_ptr[6]`` at 301.1 ps against 287.8 ps
     - ``clocks``
   * - Static drop
     - 0.70% on VDD (4.87 mV), 0.87% on VSS (6.11 mV), both at
       ``u_plane_b1_u_macro_clock_buffer``
     - ``ir``
   * - Power at TT on the workload
     - 69.09 mW, 15.83 mW outside the macros
     - ``power``, ``goals``
   * - Die area
     - 30,706 um2 (at most 31,000)
     - ``goals``
   * - Every pin of the tree at SS, TT and FF
     - 52.5, 41.2 and 38.1 ps, each within 55 ps
     - ``check-clock-slew``
   * - Port registers from their own mean at SS, TT and FF
     - 14.4, 12.1 and 10.9 ps
     - ``check-port-registers``
   * - SLVT share, utilization of the L
     - 11.27%; 64.79% by the floorplan's formula, 67.86% after routing
     - ``check-slvt-util``, ``check-l-utilization``

``make power-units-3.0`` summed the sign-off's power report by part (see
the release's note). Beside it, release 2.0's final layout was timed again
with the flow's extraction to give its plane macros' clocks against their
launching registers, which runs/017 does not give: 40.8 to 47.5 ps
ahead of their mean at SS and 19.9 to 27.3 ps at FF. Its hold report puts
224 of its 381 hold buffers on ``u_plane_c1``'s data pins, where the
transposer's data registers are clocked about 19 ps before the macro at FF.
``check-l-utilization``, run on release 2.0's databases with its settings
while the check was written, read 53.31% by the floorplan's formula and
55.80% after routing.

DRC draws
=========

Beside the default draw of the record run, ``signoff run
signoff/tse-3.0.toml --only drc --seed N`` ran in full, each in an output
folder of its own, for the seeds 1, 2, 5, 6, 12, 13, 15, 16, 17, 27, 30,
36, 37, 42, 43 and 52, about ten minutes each at four cores. Every draw
passed, with no marker outside the stock rules. The seeds were chosen from
trial draws of seeds 1 to 60, each stopped once its window files were
written, each next seed being the one that added the most windows not yet
checked. ``scripts/drc_coverage.py`` counts the windows that the full draws
checked:

::

    windows: 232 of the die's 324 checked (71.6%), 232 of the 268 that touch
      the block (86.6%), 56 lie wholly in the notch
    unchecked: 1,5 4,5 8,5 9,5 12,5 1,6 4,6 5,6 6,6 8,6 9,6 10,6 12,6 1,7 3,7
      4,7 8,7 9,7 12,7 1,8 5,8 6,8 8,8 9,8 12,8 12,9 14,9 0,14 0,15 0,16 1,16
      3,16 10,16 0,17 1,17 2,17

Of the 268 windows that touch the block, 232 (86.6%) were checked, above
the 85% aimed at. The 56 windows wholly in the notch hold no shape of the
block. The windows in no draw lie over the plane macros (rows 5 to 9),
under the residual macros (columns 0 to 3 of rows 14 to 17), and in four
slivers along the notch's edges, (10, 16), (10, 17), (12, 9) and (14, 9).

The deck cuts each side of the die into the fewest windows of at most
10 um, 18 of 9.735 um on this die, and a draw checks a fifth of the 324
windows, 65. ``scripts/drc_coverage.py`` places each window file by the
window that needs the least margin to hold its shapes. In seeds 36 and 43
the last window file held 33 shapes only and fell where a full window lay,
so it is listed and not counted. Its true place was not found, and the
count above may miss one window of each of those draws.

Older releases
==============

Each older configuration ran ``make`` from a clean clone under the
project's parent folder, from an empty build folder. Every later change to
the flow is off for the older builds, and each run rebuilt its final DEF
byte for byte.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Verdict
     - Final DEFs
   * - ``make signoff`` (release 1.0)
     - 80f9db2
     - SIGNOFF PASS, 30 checks, every own check passing
     - 3e79056a... (runs/008)
   * - ``make signoff-2.0``
     - 80f9db2
     - SIGNOFF PASS, 30 checks, every own check passing
     - cc8f1483... (runs/017)
   * - ``make signoff-1.2``
     - a9fb3ef
     - SIGNOFF PASS, 31 checks, every own check passing
     - 3e79056a..., 24b6347e... and d7fb4c64... for releases 1.0, 1.1
       and 1.2 (runs/008, 010, 012)
   * - ``make signoff-1200``
     - 198000d
     - SIGNOFF PASS, 30 checks, every own check passing
     - 85a199e7... (runs/015)
   * - ``make signoff`` (release 1.0), again
     - ea74b67
     - SIGNOFF PASS, 30 checks, every own check passing
     - 3e79056a...
   * - ``make signoff-2.0``, again
     - ea74b67
     - SIGNOFF PASS, 30 checks, 13 of 13 faults, every own check passing
     - cc8f1483...

Release 2.0's layout was also rebuilt at ef8a7cc in a fresh folder of the
project's own tree, with its DEF byte-identical (cc8f1483...).

CI (``.ci/run`` with an empty HOME, from a clean clone of ef8a7cc) passed in
18.9 minutes, with a sign-off running beside it.

Not run
=======

No gate-level simulation with delays was run. The macro's views are
typical-only, so macro paths, power and drop are estimates.
