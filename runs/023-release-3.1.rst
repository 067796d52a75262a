=======================================
023 Release 3.1's layout and sign-off
=======================================

Release 3.1 is release 2.0's RTL with the admission mend of runs/022,
synthesized anew (52,536 cells) and laid out at 889 ps in release 3.0's
die, notch, macro places and pins with ``release-3.1/settings.tcl``. Each
layout below is the whole flow, ``make release-3.1-eco`` at four threads.

Layouts
=======

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Layout
     - Change
     - Result
     - Next
   * - 1
     - release 3.0's settings, with release 3.0's die width fixed
       (``fixed_die_width 175.23``), since the formula on the new netlist
       gives a die a few tenths of a micron wider
     - routed at +16 ps setup at SS and +8 ps hold at FF on the flow's
       extraction; ``check-clock-slew`` failed at ``clk``'s root, 62.4 ps
       at SS, which the tree builder had put 54.4 um from the pin
     - feed a long root wire through repeaters
   * - 2
     - ``clock_root_feed_distance 30`` (flow commit d15ac31): a clock
       port's wire to its root over 30 um is fed through repeaters from
       beside the pin, two for ``clk`` and two for ``ring_clk``
     - the ports' wires within the limit; ``check-clock-slew`` failed at
       two gated branches' roots, ``clkbuf_0__016331_/A`` at 57.2 ps and
       ``clkbuf_0__016314_/A`` at 56.3 ps, 9 and 10 um from their ICGx1
       gates
     - stand each gated root beside its gate
   * - 3
     - ``clock_gate_root_beside 1`` (d15ac31): each clock gate's single
       buffer load moves beside the gate
     - +16.2 ps setup at SS, +8.1 ps hold at FF on the flow's extraction;
       every own check passes, worst tree pin 51.6 ps at SS; final DEF
       104e11e7...
     - the released layout

The macros stand where release 3.0's do. Both settings are off for the
older builds. With the flow of d15ac31 their layouts were rebuilt in the
project's own tree, each final DEF byte-identical to its record: release
1.0 3e79056a..., 1.1 24b6347e..., 1.2 d7fb4c64... (these two with the
engineering-change scripts and the metal-only change of ``eco/``), the
1,200 MHz grade 85a199e7..., 2.0 cc8f1483... and 3.0 9c5ebe23....

Before the sign-off runs below, on a replaced machine with an empty build
folder, ``make release-3.0-handoff`` and ``make release-3.1-handoff
release-3.1-gds`` rebuilt both layouts from commit 1bd40bc, to final DEFs
9c5ebe23... and 104e11e7... again.

Record run
==========

``make signoff-record-3.1`` ran in the project's own folder on commit
1bd40bc, with the documents of this record uncommitted, and ended SIGNOFF
PASS in 57 minutes, with two DRC draws of the section below running beside
it::

    signoff run signoff/tse-3.1.toml -j 4 --record --out build/signoff/tse-3.1
    PASS  slack        36 of 36 items passed, 682 s
    PASS  clocks       16 of 16 items passed, 1744 s
    PASS  ir           2 of 2 items passed, 1912 s
    PASS  drc          3 of 3 items passed, 2660 s
    PASS  mutants      2 of 2 items passed, 3002 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       14 of 14 items passed, 431 s
    N/A   record       31 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tse-3.1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures, committed in 3b2461c::

    die_area_um2=30705.6 core_power_mw=15.3249 power_mw=68.5821 setup_slack_ns=0.025895
    hold_slack_ns=0.006793 wire_length_um=510501 cell_area_um2=10671.9 synth_cells=52536
    admission_cu16_latency_lane_cycles=23928 admission_cu32_latency_lane_cycles=144588

The fault ``admission_ignores_row_wait`` was caught by the latency run at
the 100th CU of the 32x32 and 16x16 stream (2,176 cycles against
2,173.33), as on release 2.0's RTL in runs/022. ``make own-checks-3.1`` on
the same build passed all ten own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1
     - Check
   * - Setup at SS, hold at FF
     - +25.9 ps, ``u_intake.beat_samples[34]`` to ``u_intake.squares[83]``;
       +6.79 ps, ``res_data[8]`` to ``u_intake.beat_samples[8]`` (36 of 36)
     - ``slack``
   * - Clock-pin slew at TT
     - 29.0 ps at ``u_cost.lane[2].u_lane.rate_delay[0][1]``
     - ``clocks``
   * - Port registers from the mean clock arrival at SS
     - 14.5 ps, ``u_intake.write_ptr[2]`` at 296.1 ps against 281.5 ps
     - ``clocks``
   * - Static drop
     - 0.70% on VDD (4.93 mV, at ``clkbuf_leaf_7__016403_``), 1.03% on VSS
       (7.23 mV, at ``u_plane_b1_u_macro_clock_buffer``)
     - ``ir``
   * - Power at TT on the workload
     - 68.58 mW, 15.32 mW outside the macros (at most 16.3)
     - ``power``, ``goals``
   * - Decision latency of the admission streams, times lanes
     - 23,928 for 16x16 (at most 25,600), 144,588 for 32x32 (at most
       204,800)
     - ``goals``
   * - Mutants
     - 28 of 30 caught in all, 17 of 20 in the control draw; the five
       survivors are in the bench's notes (section Survivors)
     - ``mutants``
   * - Equivalence with the RTL
     - 920 of 47,956 compare points on 64 random runs of 20,000 cycles,
       the rest proved
     - ``rtl``
   * - Every pin of the tree at SS, TT and FF
     - 51.6, 44.9 and 43.2 ps, each within 55 ps
     - ``check-clock-slew``
   * - Port registers from their own mean at SS, TT and FF
     - 15.3, 12.8 and 11.8 ps; ``clk`` mean 283.1 ps at SS
     - ``check-port-registers``
   * - SLVT share, utilization of the L
     - 8.72%; 64.82% by the floorplan's formula, 67.69% after routing
     - ``check-slvt-util``, ``check-l-utilization``
   * - Cells after routing, taps and fill aside; hold buffers
     - 58,038; 704, of which 283 between registers and 208 on the
       residual macros' data inputs from ``res_data``
     - ``check-slvt-util``; ``make release-3.1-hold-report``

Release run
===========

``make release-3.1`` ran from a clean clone of 3b2461c under the project's
parent folder, from an empty build folder. It built release 3.1's copy,
synthesis and layout and release 3.0's layout (final DEFs 104e11e7... and
9c5ebe23... again), and its sign-off with the release bars ended SIGNOFF
PASS in 63 minutes, 74 with the builds and the own checks::

    signoff run signoff/tse-3.1.toml -j 4 --release --out build/signoff/release-3.1
    PASS  drc          3 of 3 items passed, 2796 s
    PASS  gatesim      24 of 24 items passed, 3109 s
    PASS  mutants      2 of 2 items passed, 3378 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       14 of 14 items passed, 476 s
    PASS  record       33 of 33 items passed, 0 s
    SIGNOFF PASS tse-3.1: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    own-checks: all pass

Its figures equal the record run's, and ``runs/signoff.csv`` was left
unchanged. CI (``.ci/run`` with an empty HOME, from a clean clone of
3b2461c) passed in 16.9 minutes, with the release run beside it.

DRC draws
=========

Beside the default draw of the record run, ``signoff run
signoff/tse-3.1.toml -j 4 --only drc --seed N`` ran in full on the final
GDS, each in an output folder of its own and two at a time, for release
3.0's seeds 1, 2, 5, 6, 12, 13, 15, 16, 17, 27, 30, 36, 37, 42, 43 and 52,
10 to 12 minutes each. Every draw passed with no marker outside the stock
rules. The seeds were not chosen anew for this layout, since the die and
its windows are release 3.0's. ``scripts/drc_coverage.py`` on the default
draw and the sixteen others:

::

    windows: 231 of the die's 324 checked (71.3%), 231 of the 268 that touch
      the block (86.2%), 56 lie wholly in the notch
    unchecked: 1,5 4,5 8,5 9,5 12,5 1,6 4,6 5,6 6,6 8,6 9,6 10,6 12,6 1,7 3,7
      4,7 8,7 9,7 12,7 1,8 5,8 6,8 8,8 9,8 12,8 12,9 14,9 10,11 0,14 0,15 0,16
      1,16 3,16 10,16 0,17 1,17 2,17

Of the 268 windows that touch the block, 231 (86.2%) were checked, above
the 85% aimed at. The windows in no draw are release 3.0's, over the plane
macros, under the residual macros and in slivers along the notch, and
(10, 11) as well. In seed 36 the last window file held 33 shapes only and
fell where a full window lay, so it is listed and not counted, and the
count may miss one window of that draw. The seeds' folders were deleted
after the count.

Not run
=======

No gate-level simulation with delays was run. The macro's views are
typical-only, so macro paths, power and drop are estimates. The layout was
not tried at other settings once it met every check; the fall of the hold
buffers between registers from release 3.0's 671 to 283 was not traced.
