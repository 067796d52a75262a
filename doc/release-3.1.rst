=============
Release 3.1
=============

Release 3.1 of ``tse`` mends the admission rule of releases 1.0 to 3.0,
whose counters ran ahead of the row engine while it waited for a plane set
or for residual beats, so that a CU after a 32x32 CU could get its decision
later than the latency limit (specification, section Admission rule). The
intake now holds its counters in every cycle in which the row engine holds
an admitted CU and issues nothing. Every other function, the constraints
and the power measures are release 2.0's. The RTL is release 2.0's copy
with ``release-3.1/rtl/admission.patch``, and the bench gains the admission
streams of the latency run (``release-3.1/rtl/bench.patch``, runs/022).

The block is laid out anew at 889 ps in release 3.0's L, with its die,
notch, macros, pins and supply pins in the same places, so release 3.1 is a
drop-in for release 3.0 with every view taken again.
``make release-3.1-eco`` takes the new netlist through every stage of the
block's flow with ``release-3.1/settings.tcl``, and ``make signoff-3.1``
and ``make release-3.1`` build it in ``build/tse-3.1/`` and run the
sign-off of ``signoff/tse-3.1.toml`` and the own checks.

Release 3.1 meets 889 ps with +25.9 ps of setup at SS and +6.79 ps of hold
at FF in both modes, takes 15.32 mW outside the macros at TT on the bench's
workload run, within the goal of 16.3 mW, and its die is release 3.0's
30,706 um2 against the goal of 31,000 um2. Its sign-off holds every 16x16
and 32x32 latency of the admission streams within the limit (goals
``admission_cu16_latency_lane_cycles`` and
``admission_cu32_latency_lane_cycles``), and its fault
``admission_ignores_row_wait`` puts the old counting back and is caught by
the latency run. ``make signoff-record-3.1`` ended SIGNOFF PASS with 29
checks passing and all 14 faults caught, and wrote its figures to
``runs/signoff.csv``; from a clean clone of commit
3b2461c, ``make release-3.1`` with the release bars ended SIGNOFF PASS,
with 30 checks passing, all 14 faults caught and every own check passing
(runs/023).

Layout
======

``release-3.1/settings.tcl`` sources release 3.0's settings and changes
three:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setting
     - Reason
   * - Floorplan
     - ``fixed_die_width 175.23``
     - release 3.0's die, whatever the new netlist's area; the formula gives
       64.82% over the L, within one point below 65%
   * - Clock tree
     - ``clock_root_feed_distance 30``
     - on the first layout the tree builder put ``clk``'s root 54.4 um from
       its pin, and the port's wire read 62.4 ps at SS; a wire over 30 um
       is fed through repeaters from beside the pin (two for ``clk``, two
       for ``ring_clk``)
   * - Clock tree
     - ``clock_gate_root_beside 1``
     - on the second layout two gated branches' roots lay 9 and 10 um from
       their ICGx1 gates and read 57.2 and 56.3 ps at SS; every gated
       branch's root now stands beside its gate, and the worst tree pin
       read 51.6 ps

Both settings are off for the older releases, whose final DEFs were
rebuilt byte for byte with them in the flow (runs/023).

.. list-table:: Layout figures, flow's extraction
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 3.1
   * - Cells after synthesis
     - 52,511
     - 52,536
   * - Cells after routing, taps and fill aside
     - 58,391
     - 58,038
   * - SLVT share
     - 11.3%
     - 8.7%
   * - Hold buffers
     - 1,045, of which 671 between registers
     - 704, of which 283 between registers
   * - Plane macros' clock lead on their launching registers at SS
     - 55.1 to 70.0 ps
     - 39.5 to 73.1 ps
   * - Worst tree pin at SS (``check-clock-slew``)
     - 52.5 ps
     - 51.6 ps
   * - Utilization of the L after routing (``check-l-utilization``)
     - 67.86%
     - 67.69%

The hold buffers between registers fell from 671 to 283 with the new tree;
the cause was not traced. No hold buffer
sits on a plane macro's pin. The 208 buffers on macro data pins are on the
residual macros' inputs from the ``res_data`` ports, as in the older
releases.

Sign-off figures
================

.. list-table:: Sign-off of release 3.1 (runs/023) beside release 3.0 (runs/019)
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 3.1
     - Check
   * - Setup at SS, hold at FF
     - +27.7 ps, +6.48 ps
     - +25.9 ps (``u_intake.beat_samples[34]`` to ``u_intake.squares[83]``),
       +6.79 ps (``res_data[8]`` to ``u_intake.beat_samples[8]``)
     - ``slack``
   * - Clock-pin slew at TT
     - 31.6 ps
     - 29.0 ps
     - ``clocks``
   * - Port registers from the mean clock arrival at SS
     - 13.4 ps, mean 287.8 ps
     - 14.5 ps, ``u_intake.write_ptr[2]`` at 296.1 ps against 281.5 ps
     - ``clocks``
   * - Static drop
     - 0.70% on VDD, 0.87% on VSS
     - 0.70% on VDD (4.93 mV, at ``clkbuf_leaf_7__016403_``), 1.03% on VSS
       (7.23 mV, at ``u_plane_b1_u_macro_clock_buffer``)
     - ``ir``
   * - Power at TT on the workload
     - 69.09 mW, 15.83 mW outside the macros
     - 68.58 mW, 15.32 mW outside the macros
     - ``power``, ``goals``
   * - Die area
     - 30,706 um2
     - 30,706 um2 (at most 31,000)
     - ``goals``
   * - Every pin of the tree at SS, TT and FF
     - 52.5, 41.2 and 38.1 ps
     - 51.6, 44.9 and 43.2 ps, each within 55 ps
     - ``check-clock-slew``
   * - Port registers from their own mean at SS, TT and FF
     - 14.4, 12.1 and 10.9 ps
     - 15.3, 12.8 and 11.8 ps
     - ``check-port-registers``
   * - SLVT share
     - 11.27%
     - 8.72%
     - ``check-slvt-util``

The sign-off's mutant draw on release 3.1's RTL leaves five survivors, all
among those that the bench's notes explain (clip, nonzero delay, fetch
registers, secondary wait and transposer write-out). The equivalence of
the RTL with the routed netlist rests on random cycles for 920 of 47,956
compare points, the column lanes' products (930 in release 3.0), and
``check-equiv-final`` proves the final netlist equal to the RTL in full. DRC
checks a draw of the die's windows; runs/023 gives the windows that the
default and the further draws checked.
