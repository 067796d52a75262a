==================================================
020 Hold buffers between registers in release 3.0
==================================================

Release 3.0's final layout (run k of runs/018, final DEF 9c5ebe23...)
carries 671 hold buffers on 622 ends between registers, where release 2.0
(final DEF cc8f1483...) carries 273 on 261. Both layouts were traced at FF
with the sign-off's extraction and constraints, and release 3.0's layout
was run again with settings of release 2.0 put back. Most of the excess
comes from the clock tree that the compact L gets. The ECO's margin of 8 ps
accounts for 37 buffers, and no single tree setting of release 3.0 for more
than 88.

Trace
=====

``scripts/hold_pairs.tcl`` loads the FF libraries alone, the final
database, the sign-off's ``FF.spef`` and release 2.0's ``func.sdc``. Its
worst hold slack between registers, 6.45 ps for release 3.0 and 6.18 ps
for release 2.0, is the sign-off's (6.5 and 6.2 ps in its ``hold.rpt``).
Each hold chain is classed by its ends as in the
flow's hold report. For the chains between registers, and for all 14,926
register ends, it splits the worst hold path as the check reads it: data
from the launch clock pin to the D pin without the chain, the launch and
capture clock arrivals, the CRPR credit, the library hold time and the
8 ps uncertainty. Every register-class chain binds in ``func`` at FF in
both layouts, so ``shift`` was not traced.

.. list-table:: Register ends at FF on the sign-off's extraction
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 3.0
   * - Hold buffers between registers (tree, global route, ECO)
     - 273 (176, 79, 18)
     - 671 (375, 210, 86)
   * - Ends short of 6, 7 and 8 ps without hold buffers
     - 178, 249, 317
     - 609, 645, 701
   * - Short of 8 ps, clock paths sharing 2 cells or fewer
     - 28
     - 531
   * - Short of 8 ps, CRPR credit, median
     - 9.8 ps
     - 5.9 ps
   * - Short of 8 ps, nominal skew, median
     - 2.8 ps
     - 3.0 ps
   * - Short of 8 ps, data path without buffers, median
     - 36.8 ps
     - 39.8 ps
   * - All ends, data path without buffers, median (lowest tenth)
     - 71.8 ps (42.7)
     - 73.9 ps (42.3)
   * - All ends, data less skew plus CRPR, median (lowest tenth)
     - 59.8 ps (32.1)
     - 58.2 ps (29.3)
   * - Clock tree cells above the register clock pins
     - 1,430
     - 2,039

The tree cells here are every cell above a register clock pin of either
clock, as the trace walks them. The release note's 2,037 and 1,398 count
the tree of ``clk`` as the stage report gives it. The two counts were not
reconciled.

The netlist is the same, so the 699 ends short of 8 ps in release 3.0
were matched by name with release 2.0's, where 201 of them were short too:

::

    hold-trace: matched slack_without      11.8     3.2    -8.3
    hold-trace: matched data_without       39.5    39.8    -0.2
    hold-trace: matched clock_to_output    32.0    32.6     0.7
    hold-trace: matched skew               25.9    29.6     3.0
    hold-trace: matched nominal             0.5     3.1     2.1
    hold-trace: matched crpr               10.3     5.9    -3.9
    hold-trace: matched hold                5.1     6.0     0.8
    hold-trace: matched launch            149.4   155.0     6.8
    hold-trace: matched capture           175.3   185.0     9.4
    hold-trace: matched common              4.0     2.0    -2.0

The columns are the medians in release 2.0, in release 3.0 and of the
change, in ps (``common`` in cells). The denser placement did not shorten
these data paths, which are a clock-to-output of about 32 ps and one gate.
The 8.3 ps lost is the clock's. The launch and capture paths of these ends
part after the root's two buffers, about 44 ps from the port, where release
2.0's parted after four cells, about 76 ps from it. The 0.95 and 1.05
derates then act on a longer uncommon path, which costs 3.9 ps of CRPR
credit. The clock also arrives 7 to 9 ps later, the capture side gaining
about 2 ps on the launch side, and the library hold time is 0.8 ps higher.

Nearly all of these ends lie between clock gates of the intake and the
cost, which sit in a patch of about 25 by 45 um at the west edge. In release
3.0 the tree hangs six of the intake's gates (``buffer_meta[0]``'s header
and set load gates, ``u_energy_gate``, ``u_header_gate``, ``u_beat_gate``
and ``u_square_gate``) on one of its second-level buffers, and the cost's
gates with the rest of the intake's on the other. The tree builder placed
the two buffers about 2 um apart, at (28.1, 61.8) and (28.6, 64.0) um. In
release 2.0 all of these gates but ``u_intake.u_beat_gate`` and
``u_cost.u_coef_gate`` hang below one third-level buffer,
``clkbuf_3_1__f_clk``. The pairs that carry the most buffers:

.. list-table:: Gate pairs of release 3.0, medians over each pair's ends
   :header-rows: 1

   * - Launch gate, capture gate
     - Buffers, 2.0
     - Buffers, 3.0 (tree, route, ECO)
     - Cells shared, 2.0 and 3.0
     - CRPR, 2.0 and 3.0
     - Nominal skew, 3.0
     - Data, 3.0
   * - ``buffer_meta[0].u_set_load_gate``, ``slot_meta[1].u_gate``
     - 0
     - 137 (88, 27, 22)
     - 5, 2
     - 12.0, 5.9 ps
     - 5.2 ps
     - 42.1 ps
   * - ``buffer_meta[0].u_energy_load_gate``, ``buffer_meta[0].u_set_load_gate``
     - 30
     - 133 (132, 0, 1)
     - 4, 2
     - 9.8, 5.9 ps
     - -2.6 ps
     - 35.7 ps
   * - ``buffer_meta[0].u_set_load_gate``, ``slot_meta[0].u_gate``
     - 7
     - 82 (0, 46, 36)
     - 4, 2
     - 9.8, 5.9 ps
     - 2.2 ps
     - 42.1 ps
   * - ``u_energy_gate``, ``buffer_meta[0].u_energy_load_gate``
     - 0
     - 56 (15, 41, 0)
     - 6, 2
     - 15.7, 5.9 ps
     - 4.3 ps
     - 46.7 ps
   * - ``u_energy_gate``, ``buffer_meta[1].u_energy_load_gate``
     - 0
     - 32 (2, 30, 0)
     - 6, 2
     - 15.7, 5.9 ps
     - 4.8 ps
     - 46.7 ps
   * - ``u_header_gate``, ``buffer_meta[1].u_header_load_gate``
     - 0
     - 30 (24, 6, 0)
     - 5, 2
     - 12.6, 5.9 ps
     - 2.2 ps
     - 43.0 ps

Release 2.0's largest pair, ``buffer_meta[1].u_set_load_gate`` to
``slot_meta[0].u_gate``, carried 77 buffers with four cells shared. The
trace splits the nominal skew at the gates. For the first pair the
capture gate's output is 8.2 ps behind the launch gate's. For the second
the capture gate is 21.9 ps ahead and its branch below the gate 19.3 ps
longer. Registers sit a median of 9 cells below the port and 2 below their
gate in both releases.

Variants
========

Each variant is release 3.0's whole layout from the floorplan to the ECO
in a folder of its own, with the settings file
``release-3.0/hold-trace/NAME.tcl`` over release 3.0's, followed by the
flow's hold report (several corners, the flow's extraction) and the trace
on the flow's extraction. On release 3.0's layout that extraction reads the
worst hold between registers at 8.10 ps against the sign-off's 6.45 ps, and
652 ends short of 8 ps against 701. The baseline reproduced release 3.0's
DEF byte for byte, and ``release20`` release 2.0's.

.. list-table:: Hold buffers by variant
   :header-rows: 1

   * - Variant
     - Change from release 3.0
     - Hold buffers
     - Between registers (ends)
     - Tree, route, ECO
     - Tree cells
     - Ends short of 8 ps, CRPR
     - Worst clock pin at SS
   * - ``baseline``
     - none
     - 1,045
     - 671 (622)
     - 375, 210, 86
     - 2,039
     - 652, 5.9 ps
     - 52.5 ps
   * - ``margin7``
     - ``eco_hold_margin 7``
     - 994
     - 634 (585)
     - 375, 210, 49
     - 2,039
     - 650, 5.9 ps
     - 52.5 ps
   * - ``slew55``
     - ``clock_max_slew 55``
     - 1,052
     - 669 (605)
     - 401, 177, 91
     - 1,931
     - 643, 4.7 ps
     - 68.4 ps
   * - ``nosizing``
     - ``clock_pin_slew_target ""``
     - 953
     - 583 (558)
     - 375, 133, 75
     - 2,039
     - 568, 5.9 ps
     - 56.2 ps
   * - ``leaffeeds``
     - ``macro_lead_reference leaf``, ``macro_feed_distance ""``
     - 1,089
     - 684 (624)
     - 380, 211, 93
     - 2,039
     - 668, 5.9 ps
     - 59.4 ps
   * - ``tree20``
     - the four tree settings and the margin of release 2.0
     - 1,018
     - 641 (573)
     - 392, 211, 38
     - 1,931
     - 640, 4.7 ps
     - 67.9 ps
   * - ``density20``
     - release 2.0's outline (189.54 um, notch by share) and spare table
     - 826
     - 409 (349)
     - 330, 44, 35
     - 1,548
     - 340, 5.4 ps
     - 53.2 ps
   * - ``outline20``
     - ``density20`` and ``tree20`` together
     - 905
     - 277 (265)
     - 176, 80, 21
     - 1,430
     - 292, 9.7 ps
     - 59.5 ps
   * - ``release20``
     - release 2.0's settings alone
     - 903
     - 273 (261)
     - 176, 79, 18
     - 1,430
     - 270, 9.7 ps
     - 59.6 ps

The CRPR column is the median over the ends short of 8 ps. The clock pin
column is the ECO's report on the flow's extraction, which release 3.0's
own check holds to 55 ps.

The margin alone accounts for 37 buffers between registers. ``margin7``
shares the tree and the route stage with the baseline, and its ECO put in
61 hold buffers against 112, 49 of them between registers against 86.

Put back one at a time, the tree settings moved the count by -88 to +13.
The sizing at the route stage costs most. Its 15 larger tree buffers bring
their registers' clocks earlier after the tree's own hold repair, and the
route stage then puts in 77 more buffers between registers (210 against
133). All four with the margin take back 30. In each of these layouts the
ECO's report reads a clock pin at 56.2 to 68.4 ps at SS, over the 55 ps
that release 3.0's own check allows. The check itself was not run on them.

The outline is the cause. Release 3.0's settings in release 2.0's outline
take back 262 buffers (``density20``), and with release 2.0's tree and
margin there the count is 277, four above release 2.0's, on the same tree
of 1,430 cells. In the L, 422 to 520 of each variant's short ends have
clock paths that share one or two cells, against 28 in ``outline20`` and
``release20``. The placement and routing settings that release 3.0 added
(routability-driven placement, held port nets, M4's 5%) account for 4
buffers (``outline20`` against ``release20``).

Next step
=========

No layout change within the L and the 55 ps rule took the buffers back,
and the released layout stays as it is. A flow change that hangs the clock
gates of the intake and the cost below one second-level branch of the tree
was not tried. Arithmetic on the trace's table bounds it. If the ends
whose clock paths share two cells or fewer had release 2.0's 9.8 ps of
CRPR credit, 545 ends of the table would stay short of 8 ps against 700
(701 before the table's rounding to 0.01 ps), so that change alone would
take back about a fifth. The later clock and the higher hold time account
for the rest. The count came from the table of release 3.0's trace:

::

    awk -F'\t' 'NR > 1 { s = $24; if ($29 <= 2 && $12 < 9.8) s += 9.8 - $12; if (s < 8) n++ } END { print n }' \
      build/hold-trace/release-3.0/ends_func.tsv

Not run
=======

- No sign-off or own check ran on a variant. Each is a single run at four
  threads, traced on the flow's extraction.
- The tree settings were not put back one at a time in release 2.0's
  outline, so the 132 buffers between ``density20`` and ``outline20`` are
  not split by setting.
- ``shift`` was not traced.
- The variants' databases, DEFs, parasitics and netlists were deleted after
  the figures were read. Their logs, reports and traces are kept in
  ``build/hold-trace``, and ``make hold-trace`` lays them out again.

Commands
========

The layouts ran on e04fe4d with this record's files added, the fragment
``release-3.0/hold-trace.mk`` read beside the Makefile, which now includes
it. Every layout ran at ``LAYOUT_THREADS=4``, two at a time, in 2.8 to 3.5
minutes a pair, with the load average below 12 on 15 cores:

::

    make -f Makefile -f release-3.0/hold-trace.mk -j2 -Otarget hold-trace-baseline hold-trace-tree20
    make -f Makefile -f release-3.0/hold-trace.mk -j2 -Otarget hold-trace-density20 hold-trace-margin7
    make -f Makefile -f release-3.0/hold-trace.mk -j2 -Otarget hold-trace-slew55 hold-trace-leaffeeds
    make -f Makefile -f release-3.0/hold-trace.mk -j2 -Otarget hold-trace-nosizing hold-trace-outline20
    make -f Makefile -f release-3.0/hold-trace.mk hold-trace-release20
    make -f Makefile -f release-3.0/hold-trace.mk -j2 -Otarget hold-trace

The last command laid out nothing, ran the hold reports and traces again
with the final script, and gave every figure above (1.2 minutes). ``make
hold-trace-3.0`` with the fragment included gave the same trace of release
3.0 again (8 s). Each top make checks release 2.0's source and synthesis
stamps once, which writes a temporary file beside each and removes it.
Nothing else was written in ``build/tse-2.0`` or ``build/tse-3.0``. ``make
-j2 -Otarget hold-trace`` rebuilds the whole record, about 18 minutes from
an empty variant folder, and needs the final databases and the sign-off's
extraction of releases 2.0 and 3.0 (``make signoff-2.0 signoff-3.0``).
