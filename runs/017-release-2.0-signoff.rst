======================================
017 Sign-off of release 2.0
======================================

Release 2.0's second layout (runs/016) was signed off twice. The working
tree of commit cdd639e ran ``make signoff-record-2.0``, the whole sign-off
with ``--record``, which wrote the release's 26 figures to
``runs/signoff.csv``, and then ``make own-checks-2.0``. A clean clone of
commit aabb7c9 under the project's parent folder, so that the lock was
compared, then ran ``make release-2.0`` from an empty folder, with the
release bars, in 69 minutes. Both built the same final DEF (SHA-256
cc8f1483...). The layout ran on 4 threads and each sign-off with ``-j 4``.

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Checks
     - Faults
     - Own checks
   * - ``make signoff-record-2.0`` (cdd639e)
     - SIGNOFF PASS
     - 29 passed; frozen, antenna, rebuilt, levels and record (written,
       not compared) not applicable
     - 13 of 13
     - all nine pass
   * - ``make release-2.0`` from a clean clone (aabb7c9)
     - SIGNOFF PASS, release bars
     - 30 passed, ``lock``, ``goals`` (``core_power_mw`` among them) and
       ``record`` (26 of 26 figures within 2%) among them; frozen,
       antenna, rebuilt and levels not applicable
     - 13 of 13
     - all nine pass

Figures
=======

::

    figures: synth_cells=52511 die_area_um2=35925 cell_area_um2=10689
      power_mw=68.245 period_ns=0.889 setup_slack_ns=0.03638
      hold_slack_ns=0.006191 timed_endpoints=64820 core_power_mw=14.985
    slack setup/func/SS 0.03638 ns, u_col.group[1].u_group.kernel[25]
      to u_col.group[1].lane[3].u_lane.product[21]
    slack hold/func/FF 0.006191 ns, u_intake.buffer_meta[0].energy_held[42]
      to u_intake.buffer_meta[0].meta[71]
    clocks slew/func/TT 37.116 ps (at most 60)
    clocks port_skew/func/SS/clk 0.016346 ns (at most 0.04445)
    ir drop/VDD 0.57786 % (at most 3), 4.04 mV
    mutants all 93.333 %, 28 of 30 caught; control 85 %, 17 of 20 caught

The own checks on the final database::

    clock-slew: SS func 17201 pins (15763 register, 8 macro, 255 clock gate,
      1175 buffer), worst 59.6 ps at u_plane_c1.u_macro/clk
    port-registers: SS func clk 245 port registers, mean 276.1 ps, worst
      +17.1 ps at u_intake.beat_samples[12]
    pass: SIZE, 161 signal pins in order and 2 supply pins equal
    cells: 57730, LVT 52017, SLVT 5713 (9.90%)
    utilization: 55.36% over the L
    equiv-final: result: EQUIVALENT, exit 0

The flow's extraction read hold at FF at +7.1 ps where the sign-off reads
+6.2 ps, 0.9 ps apart, with the port budgets' reference pin taken on the
extracted wires. The ECO's hold margin of 7 ps therefore stays at the
block's value. Among the mutants, one survivor is new to release 2.0's draw
(the intake's square stage loaded in every cycle), and ``tb/README.rst``
gives why no port can see it.

Power
=====

``make power-units-2.0`` on the sign-off's power report of the record run
gives 14.99 mW outside the macros, against 19.24 mW for release 1.2
(runs/016). The release's note gives the table by part. The registers
account for 2.81 mW of the 4.25 mW saved, the clock tree buffers for
1.46 mW and the logic for 0.08 mW, less 0.09 mW for the 79 new gates.

DRC draws
=========

Release 2.0 is a new layout in every window. Beside the default draw of
each sign-off run, ``signoff run signoff/tse-2.0.toml --only drc --seed N``
ran in full, each in an output folder of its own, for the seeds 5, 6, 7,
10, 15, 16, 17, 21, 25, 27, 28, 30, 31, 32, 36, 39, 40, 44, 46 and 65.
Every draw passed, with no marker outside the stock rules. The seeds were
chosen from 66 draws of the first layout whose window files were written
and the runs then stopped, each next seed being the one that added the most
windows not yet checked. The final layout's draws differ from those in a
few windows. ``scripts/drc_coverage.py`` counts the windows of 10 um that the
full draws checked:

::

    windows: 255 of the die's 361 checked (70.6%), 255 of the 305 that touch
      the block (83.6%), 56 lie wholly in the notch
    unchecked: 0,0 2,0 3,0 4,0 16,0 17,0 4,6 8,6 1,7 3,7 4,7 7,7 8,7 12,7
      15,7 16,7 17,7 5,8 8,8 9,8 12,8 13,8 14,8 15,8 17,8 18,8 3,9 5,9 8,9
      10,9 12,9 13,9 14,9 15,9 16,9 1,13 1,14 0,15 1,15 0,16 1,16 3,16 1,17
      2,17 0,18 2,18 3,18 5,18 7,18 8,18

The draws never fall in the 56 windows that lie wholly in the notch, which
hold no shape of the block, so 85% of the die's 361 windows (307) is out of
reach of any number of draws. Of the 305 windows that touch the block,
255 (83.6%) were checked, short of the 85% that was aimed at. The windows
in no draw lie mostly over the plane macros (rows 6 to 9), under the
residual macros in the northwest corner and along the south edge, where the
draws fall least often.

Releases 1.0, 1.2 and the grade
===============================

Clean clones of commit aabb7c9, which reads the period and budgets from one
file per configuration and adds the ECO's reference setting (off for the
older builds), ran ``make signoff`` and then ``make signoff-1.2`` (one
clone) and ``make signoff-1200`` (another), each from an empty folder
under the project's parent folder. All three ended SIGNOFF PASS (30, 31
and 30 checks passing) with every own check passing, release 1.2's
base-layer comparison among them. The final DEFs are byte-identical to the
earlier runs: 3e79056a... for release 1.0 (runs/008), 24b6347e... for
release 1.1 (runs/010), d7fb4c64... for release 1.2 (runs/012) and
85a199e7... for the grade (runs/015), whose setup and hold at sign-off are
again +20.5 and +9.9 ps. The first clone of the grade stopped when the disk
filled with the window files of the DRC seeds, and was run again from an
empty folder.

Not run
=======

No gate-level simulation with delays was run. The macro's views are
typical-only, so its paths, the power and the drop are estimates. The
windows listed above were checked by no DRC draw.
