===========================================
014 Layouts of the 1,200 MHz grade
===========================================

The grade's netlist was synthesized from release 1.2's RTL against the
grade's constraints (``make grade-synth``): 54,706 cells, 11.2% SLVT, with
the estimate meeting 833 ps by 16 ps. Release 1.2's netlist has 54,328 cells
at 7.8% SLVT. Each layout below ran the block's stages on 4 threads into a
folder of its own (``make grade-eco``, with ``GRADE_FLOW_DIR`` pointing at a
trial folder for the trials), in about three minutes from the floorplan to
the routed ECO stage. The sign-off figures come from ``signoff run
signoff/tse-1200.toml --only slack,clocks,electrical`` on the routed DEF,
and the clock slew from ``check-clock-slew`` on the same database with the
flow's extraction.

Bring-up
========

The first floorplan sized the die from the netlist's area, as the block's
flow does, and drew a 189.81 um square. The grade keeps the 889 ps block's
189.54 um with ``fixed_die_width``, at 54.08% utilization of the L.
Placement repair then removed 398 buffers, among them the scan input buffers
of chains 5 and 7, and the port check stopped the stage::

    ERROR: 2 ports without a buffer of their own: {scan_in[5]} {scan_in[7]}

The grade holds the port nets through that repair (``hold_port_nets``). The
spare cells of release 1.1 are placed from ``grade-1200/spares.tsv`` at the
floorplan, tied off, and left off the scan chains and the scan enable tree.
Their 96 DEF lines equal release 1.1's.

Runs
====

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Setup at SS
     - Hold at FF
     - Clock slew at SS
     - Cells, SLVT
   * - 1 (09a76eb)
     - the block's settings, fixed outline, spares
     - +34.2 ps
     - +5.4 ps
     - not measured
     - 59,348, 12.0%
   * - 2 (09a76eb with the margin)
     - ECO hold margin 9 ps
     - +34.2 ps
     - +5.8 ps
     - 73.6 ps at ``clkbuf_0_ring_clk/A``, 6 pins over 60 ps
     - 59,455, 12.0%
   * - trial 1 (2a8e5e3 with the trial's settings)
     - tree slew aim 40 ps
     - not run
     - not run
     - 70.9 ps at ``clkbuf_0_clk/A``, 3 pins over
     - 59,945, 12.7%
   * - trial 2
     - at most 60 um between tree cells
     - not run
     - not run
     - 64.1 ps at ``clkbuf_leaf_0_ring_clk/A``, 6 pins over
     - 59,650, 12.3%
   * - trial 3
     - and BUFx12f in the trunk
     - not run
     - not run
     - 51.3 ps at ``clkbuf_0_clk/A``, none over
     - 59,243, 8.2%
   * - trial 4 (76765a2)
     - and ECO hold margin 11 ps
     - +20.5 ps
     - +9.9 ps
     - 51.3 ps, none over
     - 59,462, 8.2%

Layout 1 met both clocks in the sign-off's timing, but its hold at FF of
+5.4 ps (``u_col.group[0].u_group.result_tag[3]`` to ``u_col.hold[0].tag[3]``)
fell short of the 6 ps that the grade keeps for timing at the top. The flow's
extraction had read that end at +7.1 ps. With the ECO keeping 9 ps, layout 2
moved that end up, and the worst became ``res_data[47]`` into
``u_res_buf0.u_macro/wd_in[44]`` at +5.8 ps, which the flow had read at
9 ps or more. The port paths count from the mean clock arrival, whose
reference pin the flow picks from estimated wires, so the flow's figure for
them runs up to 3.2 ps above the sign-off's. Trial 4 keeps 11 ps.

The own check of the clock tree failed on layout 2 at buffer inputs, not at
register pins (those read 50.3 ps at most). The root of ``ring_clk`` sat
52 um from its pin, so the board's driver drove the whole port wire, and the
level 3 trunk buffers of ``clk`` took 60 to 73 ps at SS. A lower slew aim
(trial 1) took the register pins to 38 ps but left the trunk over. At most
60 um between tree cells (trial 2) mended ``clk``, but ``ring_clk``'s first
trunk buffer, a BUFx4, drove five branches spread over 95 um, since the ring
registers lie in two groups. With BUFx12f as the trunk cell (trial 3) every
pin of both trees is at most 51.3 ps at SS.

The trunk and hold changes cost setup: +20.5 ps at SS in trial 4 against
+34.2 ps in layout 1, with 362 hold buffers added by the ECO stage against
128. The SLVT share fell to 8.2%, since the stronger trunk took less repair.
Trial 4's settings are those of commit 76765a2, whose layout in the grade's
own folder is byte for byte the trial's (final DEF SHA-256 85a199e7...).
Only the clock slew was checked on trials 1 to 3, and no sign-off check but
timing, clocks and electrical was run on the trials. Layout 2 went through
the whole sign-off but the faults, which were not yet listed: every other
check passed, and the record failed since runs/signoff.csv had no figures
of the grade yet. Its clock slew failed only the own check. The global
placement of every layout estimated an overflow of 12 tracks over 12 gcell
edges, and global routing found none.
