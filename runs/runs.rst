====
Runs
====

One row for each run of the flow that decided something. WNS, TNS and hold
are at the SS corner in mode ``func`` unless the row says otherwise; a dash
means the stage did not reach that figure. Each row names its record.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 001 first synthesis, 16 lanes
     - ac20c5e
     - synthesis
     - +5 (estimate)
     - 0
     - -
     - -
     - -
     - 9,753 cells, 5,504 macros
   * - 001 first synthesis, 12 lanes
     - 79b5f54
     - synthesis
     - +6 (estimate)
     - 0
     - -
     - -
     - -
     - 8,987 cells, 5,504 macros
   * - 002 first placement
     - c2ea0ef
     - detailed placement
     - +36.4
     - 0
     - -
     - 19 tracks at global placement
     - -
     - 53.87% of the L at the floorplan
   * - 003 first routed block, whole sign-off
     - 6c1c592
     - GDS, sign-off FAIL
     - +24.5 (flow); sign-off slack passes
     - 0
     - +6.3 at FF (flow); sign-off slack passes
     - 0
     - 0 router; 420 deck markers (M6.W.2)
     - 69,291 cells after routing
   * - 004 scan chains in tree order, macros clocked early
     - 8deb70f
     - GDS and own checks
     - +34.7 (flow)
     - 0
     - +7.7 at FF (flow)
     - 0
     - 0 router
     - 60,650 cells after routing
   * - 005 whole sign-off, tree-ordered chains
     - 8deb70f
     - GDS, sign-off: 28 pass, record's stale row only
     - +44.4 (sign-off)
     - 0
     - +7.6 at FF (sign-off)
     - 0
     - 0 router; no deck marker outside the stock rules
     - 60,650 cells, 10,902 um2
   * - 006 SIGNOFF PASS
     - 43dce33
     - GDS, SIGNOFF PASS (also a1a755e)
     - +44.4 (sign-off)
     - 0
     - +7.6 at FF (sign-off)
     - 0
     - 0 router; no deck marker outside the stock rules
     - 60,650 cells, 10,902 um2
   * - 007 hold repair of misses only, 6 ps margin
     - 6c3beeb
     - GDS and the layout checks of a recorded run
     - +30.5 (flow); +37.5 (sign-off)
     - 0
     - +6.8 at FF (flow); +5.6 at FF (sign-off)
     - 0
     - 0 router
     - 59,410 cells, 10,803 um2, 509 hold buffers
   * - 008 whole sign-off and release 1.0
     - 7385b9e
     - GDS, SIGNOFF PASS in ``make signoff`` and ``make release``
     - +37.5 (sign-off)
     - 0
     - +5.6 at FF (sign-off)
     - 0
     - 0 router; no deck marker outside the stock rules
     - 59,410 cells, 10,803 um2, 509 hold buffers
   * - 009 release 1.1, the error count as an ECO on release 1.0
     - 1e5edeb, ee2af47
     - ECO stage, GDS and views; sign-off checks run in groups
     - +30.5 (flow); +37.5 (sign-off)
     - 0
     - +9.1 at FF (flow); +6.6 at FF (sign-off)
     - 0
     - 0 router
     - 59,693 cells, 10,828 um2, 649 hold buffers, 96 spare cells
   * - 010 whole sign-off of releases 1.0 and 1.1 from clean clones
     - 2692683, 016a820
     - sign-off, release bars and own checks
     - +37.5 (sign-off)
     - 0
     - +6.6 at FF (sign-off)
     - 0
     - 0 router; no deck marker outside the stock rules
     - 59,693 cells, 10,828 um2
   * - 011 release 1.2, the QP error as a metal-only ECO on release 1.1
     - 92108fb
     - ECO stage with two spare cells, GDS and views; frozen and goals
     - +30.5 (flow); +62.3 through the patch
     - 0
     - +9.1 at FF (flow); +88.2 through the patch
     - 0
     - 0 router
     - 59,693 cells, 10,828 um2, 2 spare cells used, 8 nets rerouted
   * - 012 whole sign-off of releases 1.0, 1.1 and 1.2
     - 92108fb, 8fdd677
     - sign-off, release bars and own checks; DRC draws of the changed
       windows
     - +37.5 (sign-off)
     - 0
     - +6.4 at FF (sign-off)
     - 0
     - 0 router; no deck marker outside the stock rules
     - 59,693 cells, 10,828 um2
   * - 013 budgets of the 1,200 MHz grade from release 1.2's routed block
     - 09a76eb
     - timing of the routed block at SS with both constraint sets
     - +30.5 at 889 ps, -25.5 at 833 ps (flow)
     - -0.88 at 833 ps
     - +15.4 at SS, ``shift`` (flow)
     - -
     - -
     - 59,693 cells, 10,828 um2 (release 1.2)
   * - 014 the grade's first layout
     - 09a76eb
     - routed, sign-off timing
     - +34.2 (sign-off)
     - 0
     - +5.4 at FF
     - 0
     - 0 router
     - 59,348 cells
   * - 014 the grade with 9 ps of ECO hold margin
     - 09a76eb, with the margin in its settings
     - whole sign-off but faults
     - +34.2 (sign-off)
     - 0
     - +5.8 at FF
     - 0
     - 0 router; deck passes
     - 59,455 cells; clock slew 73.6 ps at SS (own check fails)
   * - 014 trials of the clock trunk, 1 to 3
     - 2a8e5e3, with each trial's settings
     - routed ECO stage
     - +15.4, +9.9, +13.6 (flow)
     - 0
     - +9.1 at FF (flow, trial 3)
     - 0
     - 0 router
     - clock slew 70.9, 64.1, 51.3 ps at SS
   * - 014 trial 4, the grade's settings
     - 76765a2
     - routed, sign-off timing
     - +20.5 (sign-off)
     - 0
     - +9.9 at FF
     - 0
     - 0 router
     - 59,462 cells, 10,851 um2
   * - 015 the grade's release run from a clean clone
     - a7f4a99
     - whole sign-off, release bars, own checks
     - +20.5 (sign-off)
     - 0
     - +9.9 at FF
     - 0
     - 0 router; deck passes
     - 59,462 cells, 10,851 um2
   * - 015 releases 1.0 and 1.2 rebuilt from a clean clone
     - 6556f12
     - whole sign-off of each, own checks
     - +37.5 (sign-off)
     - 0
     - +5.6 and +6.4 at FF
     - 0
     - 0 router; deck passes
     - the DEFs of runs/008 and runs/012
   * - 016 release 1.2's power by part
     - 303d414
     - sign-off power check
     - -
     - -
     - -
     - -
     - -
     - 19.24 mW outside the macros
   * - 016 release 2.0's first layout
     - e4b07e9 to 1bf362f
     - whole sign-off
     - +34.0 (sign-off)
     - 0
     - +5.4 at FF (sign-off)
     - 0
     - 0 router; default draw passes
     - 57,945 cells; 15.04 mW outside the macros; rtl check and clock
       slew own check fail
   * - 016 and 017 release 2.0's second layout, record run
     - cdd639e
     - whole sign-off with ``--record``, own checks
     - +36.4 (sign-off)
     - 0
     - +6.2 at FF
     - 0
     - 0 router; default draw passes
     - 57,730 cells, 10,689 um2; 14.99 mW outside the macros
   * - 017 release 2.0's release run from a clean clone
     - aabb7c9
     - whole sign-off, release bars, own checks
     - +36.4 (sign-off)
     - 0
     - +6.2 at FF
     - 0
     - 0 router; deck passes
     - the DEF of the record run
   * - 017 DRC draws of release 2.0
     - aabb7c9
     - ``--only drc`` with other seeds
     - -
     - -
     - -
     - -
     - 20 draws beside the default, all pass; 255 of 361 windows
     - -
   * - 018 release 3.0's first routed layout (run b)
     - ba88217, with the settings of run b in runs/018
     - routed ECO
     - +29.9 (flow)
     - 0
     - +7.1 at FF (flow)
     - 0
     - 0 router
     - 30,705.6 um2 die; 57,975 cells; 75 hold buffers on plane macros
   * - 018 release 3.0 with the spare groups (run i)
     - 11fe130
     - routed ECO; sign-off slack, power and ir
     - +40.7 (sign-off)
     - 0
     - +5.79 at FF (sign-off)
     - 0
     - 0 router
     - 58,352 cells; 15.79 mW outside the macros; clock slew own check
       fails at 55 ps (63.6 ps)
   * - 018 release 3.0's final layout (run k), first record run
     - 1b65faa
     - whole sign-off with ``--record``
     - +27.7 (sign-off)
     - 0
     - +6.48 at FF (sign-off)
     - 0
     - 0 router; default draw passes
     - 58,391 cells, 10,712 um2; 15.83 mW outside the macros; faults
       check fails, the abstract's outline missing from the fault's copy
   * - 019 release 3.0's second record run
     - 4cf925c
     - whole sign-off with ``--record``
     - +27.7 (sign-off)
     - 0
     - +6.48 at FF (sign-off)
     - 0
     - 0 router; default draw passes
     - the same figures; faults check fails on a full disk
   * - 019 release 3.0's release runs from clean clones
     - 4cf925c, a9fb3ef
     - whole sign-off, release bars, own checks
     - +27.7 (sign-off)
     - 0
     - +6.48 at FF
     - 0
     - 0 router; deck passes
     - the first fails ``record`` (no row committed yet); the second
       SIGNOFF PASS, 30 checks, 13 of 13 faults, ten own checks
   * - 019 DRC draws of release 3.0
     - 1b65faa to a9fb3ef, the final GDS
     - ``--only drc`` with 16 other seeds
     - -
     - -
     - -
     - -
     - all pass; 232 of the 268 windows that touch the block
     - -
   * - 020 hold buffers between registers, releases 2.0 and 3.0
     - e04fe4d with the trace's files
     - trace at FF on the sign-off's extraction; nine layouts of release
       3.0 with release 2.0's settings put back, through the ECO
     - -
     - -
     - +6.45 and +6.18 at FF between registers (trace)
     - -
     - -
     - 671 buffers between registers in release 3.0, 634 with a 7 ps
       margin, 409 in release 2.0's outline, 277 with its tree and margin
   * - 021 release 3.0's third record run, from a clean clone
     - e04fe4d
     - whole sign-off with ``--record``
     - +27.7 (sign-off)
     - 0
     - +6.48 at FF (sign-off)
     - 0
     - 0 router; default draw passes
     - SIGNOFF PASS, 29 checks, 13 of 13 faults; ``runs/signoff.csv`` and
       the final DEF unchanged
   * - 022 admission counters, releases 2.0 and 3.1 at 12, 16 and 20 lanes
     - 3d39ce5 to 1bd40bc
     - bench on the RTL (latency run with the admission streams, long
       variant, random streams)
     - -
     - -
     - -
     - -
     - -
     - release 2.0's RTL over the latency limit (2,176 cycles at the 100th
       CU); release 3.1's at 740, 2,034 and 12,089 cycles; 52,536 cells
   * - 023 release 3.1, layout 1
     - release 3.1's files uncommitted, on 3d39ce5
     - routed ECO
     - +16 (flow)
     - 0
     - +8 at FF (flow)
     - 0
     - 0 router
     - 30,705.6; ``check-clock-slew`` fails at ``clk``'s root (62.4 ps)
   * - 023 release 3.1, layout 2
     - the same, with the root feed of d15ac31 uncommitted
     - routed ECO
     - -
     - -
     - -
     - 0
     - 0 router
     - ``check-clock-slew`` fails at two gated roots (57.2, 56.3 ps)
   * - 023 release 3.1, layout 3, the released one
     - e0072c8
     - routed ECO, GDS, views
     - +16.2 (flow)
     - 0
     - +8.1 at FF (flow)
     - 0
     - 0 router
     - 30,705.6; final DEF 104e11e7...; every own check passes
   * - 023 release 3.1's record run
     - 1bd40bc
     - whole sign-off with ``--record``
     - +25.9 (sign-off)
     - 0
     - +6.79 at FF (sign-off)
     - 0
     - 0 router; default draw passes
     - SIGNOFF PASS, 29 checks, 14 of 14 faults
