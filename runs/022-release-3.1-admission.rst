=========================================
022 Release 3.1's admission counters
=========================================

The specification limits the decision latency, from the edge at which a
CU's last residual beat transfers, to twice the throughput bound plus 40
cycles with ``dec_ready`` high: 2,173 cycles for a 16x16 CU and 17,106 for a
32x32 CU at 12 lanes. The RTL of releases 1.0 to 3.0 breaks it in two kinds
of stream, with every decision word still right:

* 32x32 CUs alternating with smaller ones at full rate. A 32x32 CU writes
  the plane set that the column pass of the 32x32 CU two places earlier
  still holds, so its row pass starts a few cycles after its admission,
  3 cycles later in each pair at 12 lanes and 15 at 20 lanes.
* A CU whose beats come slowly or pause. The row engine waits for each
  residual word.

``tse_intake`` counted ``row_left``, ``col_left`` and ``sec_left`` down in
every cycle from a CU's admission, as if its row pass started at once and
ran at full pace. Neither wait reached the counters, so they ran ahead of
the engines and admitted the next CU early, whose column pass then queued
behind the earlier CU's.

Mend
====

``tse_row_engine`` drives ``row_wait``, high in a cycle in which it holds
an admitted CU (``active``, or the next buffer busy) and issues nothing:
the plane set is still full, the previous CU is draining, or the residual
word is not yet written. The intake holds its three counters in that cycle
(``release-3.1/rtl/admission.patch``). At most one admitted CU waits for
the row engine at a time, and it is the last admitted, so the counters
then hold exactly that CU's work. The fault patch
``tests/faults/admission_ignores_row_wait.patch`` counts in every cycle
again.

Test
====

The latency run of release 3.1's bench (``release-3.1/rtl/bench.patch``)
plays, after its existing cases, streams of the workload cases' CUs, each
from a core reset: 60 pairs of 32x32 and 16x16 CUs and 3 pairs of 32x32 and
8x8 CUs at full rate, a 32x32 CU whose header and beats come one cycle in
50 followed by a 16x16 CU and by an 8x8 and a 32x32 CU, and a 32x32 CU with
a 400-cycle pause after its first residual beat, or after its header,
followed by a 16x16 CU. Every 16x16 and 32x32 latency is held to twice the
bound plus 40. The sign-off allows twelve runs, all under about 40 s, so
the streams are part of the latency run, which grows to about 950,000
cycles (11 s of the twelve runs' 26 s under the sign-off's simulator). The
long variant ``make bench-latency-long-3.1`` adds 1,700 pairs of 32x32 and
8x8 CUs and 60 random CUs, in about 22 million cycles.

On release 2.0's RTL with the bench patch, at 12 lanes::

    BENCH FAIL latency of CU 100 of stream alternate16, case workload16 CU 1 (size code 1),
      is 2176 cycles, over the limit of 2173.33

Release 1.2's RTL (the frozen RTL with the patches of releases 1.1 and
1.2, whose intake counts as release 1.0's) fails on the same CU with the
same 2,176 cycles, and its streams' worst latencies are release 2.0's
(9,300 cycles for a 16x16 CU, 20,270 for a 32x32 CU).

At 20 lanes the latency run stops first at its figure check, which holds
the specification's figures at 12 lanes only, so the runs at 16 and 20
lanes below were read with ``+max_failures``. The worst latency of each
stream, from a first form of the test in a run of its own, with 64 pairs of
32x32 and 16x16 CUs, 1,700 pairs of 32x32 and 8x8 CUs and a stream of 60
random CUs (limits 2,173 and 17,106 at 12 lanes, 1,640 and 12,840 at 16,
1,320 and 10,280 at 20):

.. list-table:: Worst latency in cycles, release 2.0's RTL against release 3.1's
   :header-rows: 1

   * - Stream, CU judged
     - 2.0, 12 lanes
     - 2.0, 16 lanes
     - 2.0, 20 lanes
     - 3.1, 12 lanes
   * - 32x32 and 16x16 at full rate, 16x16
     - 2,218 (over from pair 50)
     - within
     - 2,063 (over from pair 15)
     - 2,034
   * - 32x32 and 8x8 at full rate, 32x32
     - 17,200 (over from pair 1,669)
     - within
     - 12,764 (over from pair 166)
     - 12,089
   * - slow 32x32, then 16x16
     - 9,300
     - 6,940
     - 5,625
     - 2,034
   * - slow 32x32, then 8x8 and 32x32
     - 20,270
     - 15,090
     - 12,764
     - 12,089
   * - 400-cycle pause after the first beat, then 16x16
     - 2,413
     - 1,883
     - 1,506
     - 2,034
   * - 400-cycle pause after the header, then 16x16
     - 2,427
     - 1,893
     - 1,516
     - 2,034
   * - 60 random CUs, 16x16
     - 6,214
     - 4,873
     - 4,370
     - within

On release 3.1's RTL every stream's worst latency equals the back-to-back
figures: 740, 2,034 and 12,089 cycles at 12 lanes, 739, 1,516 and 8,994 at
16, and 684, 1,121 and 7,808 at 20. Random streams of 400 CUs, seeds 1 to 4
at 12 lanes and 1 to 3 at 16 and 20, stayed at the same figures. With the
fault patch the latency run fails on the same CU as release 2.0's RTL.

.. list-table:: Bench figures at 12 lanes
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 3.1
   * - 16x16, 32x32 and 8x8 intervals back to back (``workload``)
     - 1,049, 8,217 and 609 cycles
     - 1,049, 8,217 and 609 cycles
   * - Mixed stream's mean interval
     - 3,273.15 cycles
     - 3,273.38 cycles
   * - Worst latency of the ``latency`` cases, 8x8, 16x16, 32x32
     - 740, 2,034 and 12,089 cycles
     - 740, 2,034 and 12,089 cycles
   * - Worst latency of the admission streams, 16x16 and 32x32
     - 2,176 at the 100th CU, then the run stops
     - 2,034 and 12,089 cycles
   * - Synthesis
     - 52,511 cells
     - 52,536 cells

Not checked
===========

Throughput with a slow source is not specified and was not measured. The
hold also stops ``col_left`` and ``sec_left`` while an earlier CU's column
pass or secondary transform goes on, which can only admit later. The 32x32
and 8x8 stream of the design's latency run is 3 pairs long and cannot fail
on release 2.0's RTL; only the long variant, outside CI and the sign-off,
shows that stream crossing the limit. The figures at 16 and 20 lanes come
from copies of the RTL with ``LANES`` changed, which no sign-off or layout
reads.
