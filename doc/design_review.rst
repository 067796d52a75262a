=====================
Design review table
=====================

Before design work, concrete cases were worked through the requirements and
the plan, and the plan was fixed where a case failed. A second set of cases,
worked later against the plan as fixed, added rows 15 to 19. Rows 20 to 25
come from a review of the budgets of the 1,200 MHz grade, in which the worst
path of each class was timed again from the routed block of release 1.2 at
889 and 833 ps. Rows 26 to 32 come from a review of the power plan of
release 2.0, whose largest measures were worked through against the power
report and the routed blocks of releases 1.2 and 2.0. Rows 33 to 41 come
from a review of release 3.0's outline plan, worked through against its
first full layout with the spare groups (run i of runs/018) and release
2.0's. Every row below gives the failing
case, its severity, the fix or the reason for none, and the test or run
that covers it. "Open" in the last column means that the covering test or
run has not been run yet on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The kit's macro model ORs a write into the old word and starts unknown,
       so the third CU through a buffer reads bits of the first
       (0x0005 then 0x000A reads 0x000F)
     - serious
     - every simulation binds the project's own model, which overwrites and
       returns read data only in the cycle after a read; sign-off names it
       under ``[[macro]]``
     - testbench case ``reuse`` (each buffer and plane set four times with
       complementary patterns), on RTL and in gate simulation
   * - 2
     - A 16x16 CU accepted while the previous one is in the row engine decides
       about 2,200 cycles after its last beat, against 1,640
     - serious
     - admission rule with the counters of the row engine, column engine and
       secondary transform; the wait shows as ``res_ready`` low
     - testbench run ``latency`` with headers offered early
   * - 3
     - QP 72 of 10-bit video does not fit a 6-bit field
     - serious
     - QP in header bits [8:2], lambda [24:9], tag [32:25]; quantizer tables
       for q = 0 to 83
     - testbench case ``qp_edges`` (QP 0, 63, 64, 79 at each size)
   * - 4
     - A ring reset during an update cleared the shadow before the core's
       copy, so the core took all candidates disabled and zero offsets
     - serious
     - only the request and acknowledge registers are reset; the shadow and
       the hold register have no reset; the chain's configuration part resets
       to the core's defaults
     - testbench run ``resets``: ``ring_rst_n`` at its minimum length in each
       cycle of an update and of a capture
   * - 5
     - With ``dec_ready`` registered before use, a controller that holds
       ready high receives one decision twice
     - serious
     - ``dec_ready`` and ``res_valid`` act in their own cycle; outputs stay
       registered
     - testbench run ``backpressure`` with random ``dec_ready`` and
       ``res_valid``
   * - 6
     - Scan flops are 0.073 um2 larger than plain flops; 9,000 of them move a
       54% outline to 56.6%
     - serious
     - the outline is sized from the area with scan flops and the macro hold
       buffers
     - the floorplan check of utilization over the L on the placed scan
       netlist, in CI
   * - 7
     - Six plane macros under the arm leave three pin channels of 1.6 um for
       278 pins each, with no room for capture registers or hold buffers
     - serious
     - the plane row runs east under the notch, about 125 um, with channels
       of at least 5 um; the east logic moves below it; 1,500 hold buffers
       join the cell budget
     - the floorplan check of macro positions and orientations; global-route
       overflow at the first placement
   * - 8
     - The early row start reads the residual macro that the intake writes
     - minor
     - the row engine's reads take the port when due and ``res_ready`` is low
       in that cycle
     - runs ``latency`` and ``backpressure``
   * - 9
     - With a registered reset, ``res_ready`` stayed high for one cycle into
       reset and a beat completed into logic in reset
     - minor
     - ``res_ready`` and ``dec_valid`` take the ``rst_n`` port at their inputs
     - run ``resets``: beats and decisions offered in the first cycle of each
       reset and in the first cycle after it
   * - 10
     - Lane groups fitted only at 16 lanes; at 12 or 20 lanes the column
       engine missed the scaled bound
     - minor
     - groups of four lanes, each with its own operand, fed as one task
       stream; the bound is 12,800/LANES per 16x16 CU
     - throughput figures of run ``workload`` at the chosen ``LANES``
   * - 11
     - Nine secondary blocks take 576 cycles against 96 in the column engine
       at 8x8
     - minor
     - none needed: no 8x8 bound is stated; the specification gives the
       interval and the workload prints it
     - ``FIGURE cu8_cycles`` of run ``workload``
   * - 12
     - A 32x32 CU after shorter ones waits for the plane set
     - minor
     - none needed: the mixed rate is stated and measured, without a bound
     - ``FIGURE mixed_cycles`` of run ``workload``
   * - 13
     - Bit b of a lane "in the same row band" did not suit lanes running west
       to east
     - minor
     - bit b at the same position along the lane
     - the slot report after detailed placement
   * - 14
     - A 175 um outline put edges off the 0.27 um rows; an ICG cell passes
       60 ps of clock slew at only about eight scan flops; a macro clock pin
       is 25 fF
     - minor
     - every edge on the site and row grid; clock gates sized to their fanout
       or buffered; a large driver at each macro clock pin
     - the floorplan check of the outline's grid; the sign-off's clock-pin
       slew at every corner after the tree
   * - 15
     - A position that keeps only part of the CU left the discarded residual
       out of its distortion: a 16x16 CU with a zero top-left quarter chose
       position 5 and dropped the whole residual
     - serious
     - the intake sums the squared samples of each quadrant, and each
       candidate's distortion adds the energy of the quadrants its position
       discards, on the coefficients' orthonormal scale
     - model self-test and testbench case ``extremes`` (zero top-left
       quarter, large other quarters)
   * - 16
     - Half-block positions have a transform gain of sqrt(2) relative to the
       others, which no shift can remove, so their distortion counted double
       and their quantizer step was wrong by sqrt(2)
     - serious
     - column shift 9 for positions 3 and 4 makes every half-class gain
       sqrt(2); their quantizer index is QP + 4 (a factor of sqrt(2) in the
       step) and their squared error is halved before costs are compared
     - model self-test (energy of each position's coefficients against the
       sample energy); every bit-exact testbench case
   * - 17
     - A registered ``res_ready`` cannot depend on the size in the header that
       it is about to accept, so either a 16x16 CU entered early and missed
       its latency or every CU waited for the slowest rule
     - serious
     - the header is taken into a pending register without the rule;
       ``res_ready`` then stays low for its residual beats until the rule for
       its size holds; latency counts from the last beat
     - run ``latency`` with headers offered early at every size
   * - 18
     - Ring commands during a long core reset: the core could not acknowledge,
       so a second update was lost and a capture landed late, during a later
       shift
     - serious
     - the core acknowledges both requests during ``rst_n``; an update then
       has no effect and a capture loads zero counters; a controller leaves
       the specification's command spacing after each command
     - run ``resets``: an update and a capture during a long ``rst_n``, then
       the configuration and status read back
   * - 19
     - The rule ignored the secondary transform's backlog, so a 16x16 CU after
       three 8x8 CUs decided about 1,644 cycles after its last beat, against
       1,640
     - serious
     - a fourth admission condition: the secondary transform must be due to
       finish every earlier CU by the time this CU's column pass starts
     - run ``latency`` with the sequence 8x8, 8x8, 8x8, 16x16
   * - 20
     - The worst path of each class was timed again at SS in one session at
       889 ps and one at 833 ps, on the flow's extraction. Every worst slack
       and every budget (the present delay plus the slack at 833 ps, such as
       815.7 ps and -25.5 ps giving 790.2 ps for the reconstruction) came out
       as the specification gives them, within 0.1 ps. The sign-off's SS
       extraction read +37.3 ps at 889 ps.
     - none
     - none needed
     - run 013, Budgets of the 1,200 MHz grade from release 1.2's block
   * - 21
     - At 833 ps the 31,652 register ends on ``clk`` lost exactly 56.0 ps,
       the residual port paths 35.0 ps, and the decision, reset and scan port
       paths of chains 0 to 7 lost 28.0 ps. The ports of chain 8 are timed
       against ``ring_clk``, whose period does not change, so their paths
       gain 28 ps (``scan_out[8]`` from +4,326.6 to +4,354.6 ps), and 165
       ends inside ``ring_clk`` do not move.
     - minor
     - the statement of the losses should name the ``clk`` ports only; no
       margin is at risk
     - run 013
   * - 22
     - All 96 ends under 56 ps at 889 ps lie in a class, and 93 miss at
       833 ps with -878.1 ps in sum, not -878.6 ps. Two groups outside every
       class sit just above the cut with no budget or plan:
       ``u_intake.squares[20]`` at +56.0 ps (+0.0 ps at 833 ps) and
       ``u_cost.sum_discarded[29]`` at +57.3 ps (+1.3 ps). The intake squares
       were the fourth worst group of the grade's first layout (+38.8 ps).
     - minor
     - the cut should keep a guard band of a few picoseconds (60 ps takes in
       both groups), and each group so added needs a plan
     - run 013 and the grade's first sign-off timing run
   * - 23
     - The 8 and 9 LVT cells on the worst reconstruction and product paths
       were confirmed. With every LVT cell on the worst paths of all 93
       failing ends in its SLVT twin (367 cells), the SLVT share rises from
       11.75% to 12.4% of 59,693 cells, and 3 ends still miss. All 3 are
       cost lane products launched from ``u_cost.lane[*].u_lane.magnitude[4]``
       (-9.7 ps into ``u_cost.lane[1].u_lane.product[26]``), which do not pass
       the row's broadcast word registers that the product plan sizes (13
       loads, 109.6 ps from clock to output).
     - minor
     - the product class's plan should name the cost lanes' magnitude paths,
       which need about 10 ps of useful skew; their product registers keep at
       least +431 ps downstream
     - run 013, whose SLVT figure covers only the worst path of each class
   * - 24
     - The downstream slack quoted for useful skew is that of the worst
       register alone. The 12 failing reconstruction registers keep at least
       +129.4 ps (``reconstruction[19]``, not +143.2 ps), and the failing
       product registers +297.9 ps (``u_sec.product[0][15]``, not
       +315.6 ps), both ample for 30 ps. Hold into their D pins at FF is
       52.5 ps or more. The scan hops into them from registers left unskewed
       hold only 11.5 ps at FF (``u_sec.product[3][21]``), 14.4 ps
       (``u_row.lane[11].u_lane.product[15]``) and 16.0 ps
       (``u_cost.lane[3].u_lane.reconstruction[19]``), in ``shift`` as in
       ``func``, so more than about 11 ps of skew breaks shift hold.
     - minor
     - the skew is held under the scan hops' hold margin, or those hops get
       hold buffers; shift hold at FF is timed again with the skew in place
     - runs/015: the grade closed without useful skew, and its hold at FF
       is +9.9 ps in both modes
   * - 25
     - The grade's first layout passed its sign-off timing at +34.2 ps of
       setup at SS and +5.4 ps of hold at FF, but not as the plan predicted.
       Its worst group is the column group kernel
       (``u_col.u_kernel.group[1].mode[1]`` to
       ``u_col.group[1].u_group.kernel[21]``, 7 ends under 56 ps), which no
       class names and which had +97.4 ps at 889 ps in release 1.2. Next come
       the cost lane products from ``magnitude[4]`` (+34.4 ps), the
       reconstruction (+37.4 ps) and the unclassified intake squares
       (+38.8 ps). That layout was built before the budgets were derived, at
       12.02% SLVT, so it was not closed by the plan.
     - minor
     - the grade's own routed block is timed by class at 833 ps, the kernel
       group and the intake squares among them (the grade's note, section
       Closure by class of path)
     - the grade's first sign-off timing run (runs/014), and runs/015 for the
       final layout
   * - 26
     - Each row lane slot gate opens exactly when release 1.2's accumulator
       loaded (12.3, 12.3, 11.2 and 11.2% of the cycles, 47.1% in sum, the
       valid share). On release 1.2's routed block at SS the slot decode
       reaches the accumulator D pins with 355.0 ps to spare, so an ICG
       enable clocked up to 95 ps early keeps ample slack. Release 2.0's first
       layout has 488.4 ps on the slot gates' enables at SS and at least
       94.9 ps of gating hold at FF.
     - none
     - none needed
     - the bench on release 2.0's RTL; the sign-off's ``slack`` check of
       release 2.0 (runs/017)
   * - 27
     - The accumulators' saving is 1.05 mW at the registers, not 1.3 mW.
       Their clock pins fell from 1.44 to 0.18 mW, but without the feedback
       multiplexers the D pins follow the adders and toggle in 21.3% of the
       cycles, not 3.5%, so the flops' own power rose from 0.04 to 0.20 mW.
       The accumulator logic fell from 0.64 to 0.40 mW.
     - minor
     - the estimate in the specification's power section counts the D pins
     - ``make power-units-1.2`` and ``make power-units-2.0`` (runs/016)
   * - 28
     - One beat was traced through the cost unit's beat gate. ``coef`` and
       ``beat[0]`` load at stage 0, the lanes give the error at stage 7 and
       ``beat_error`` loads at stage 8, and the enable covers all nine edges
       through ``beat_valid[0..7]``. ``quant_meta`` is read in the same cycle
       as before, and a metadata change while no beat moves reaches only a
       stale stage. Every reader after the sums takes a term with
       ``beat_valid[8]``. The gate opens in 47.7% of the cycles, not 14%,
       because each beat holds the enable for nine cycles, and it saves
       0.92 mW, not 1.1 mW. Its enable has 338.7 ps at SS and its gating
       hold 144.4 ps at FF.
     - minor
     - the specification's estimate is corrected; a gate for each stage,
       for about 0.5 mW more, is listed among the measures left out
     - the bench's workload, resets and back-pressure runs on release 2.0's
       RTL; ``make power-units-2.0`` (runs/016)
   * - 29
     - The score and sum gates are exact: the sums added zero without a beat
       at stage 8, and the score stages read the metadata in the same
       cycles. The row lane product gate's comment was not literally true,
       since ``sum_slot`` and ``sum_shift`` stay on the free clock and copy
       ``product_slot`` and ``product_shift`` in every cycle. They are read
       only under ``sum_done``, which follows a valid product. The product
       gate holds 264 registers and saves 0.09 mW, since it opens in 47.1%
       of the cycles and needs 0.19 mW of tree.
     - minor
     - the comment and the count are corrected; a gate on ``sum_slot`` and
       ``sum_shift`` is listed among the measures left out
     - the bench on release 2.0's RTL
   * - 30
     - The tree's saving has two parts. Trunk and branches fell from 1.88 to
       1.37 mW while driving more sinks (288 to 371), which is the trunk
       option. The ungated leaves fell from 2.10 to 0.66 mW, and the trees
       under the gates rose from 0.83 to 1.67 mW, a net 0.61 mW. The tree
       grew from 8 to 12 levels, and the clock reaches the registers about
       60 ps later at SS.
     - minor
     - the specification states the trees under the new gates and the
       deeper tree; the integration notes give the new latency
     - ``make power-units-2.0`` (runs/016); ``check-port-registers`` and
       ``check-clock-slew`` on release 2.0 (runs/017)
   * - 31
     - The first layout of release 2.0 takes 15.04 mW outside the macros,
       4.19 mW below release 1.2, inside the estimate of 3.5 to 4.5 mW:
       registers -2.89 mW, tree buffers -1.19 mW, clock gates +0.09 mW,
       logic -0.21 mW. 3,108 registers left the free clock, not about 2,900,
       and the row group operands are 183, not about 170. Synthesis gives
       52,511 cells, 1,817 fewer, with 79 new clock gates.
     - minor
     - the specification's counts are corrected
     - the sign-off's ``power`` check and ``make power-units-2.0``
       (runs/016)
   * - 32
     - Every clock gate's SE pin reaches ``scan_en``. Of the 61 scan hops
       with hold buffers, 16 (19 buffers) cross new gated branches, the worst
       at 11.9 ps after repair, and the hold buffers rise from 649 to 714.
       With a reset of the minimum four edges, the 72 row lane gates'
       enables stay unknown for one to three more edges, because the item's
       reset reaches ``group_valid``, ``product_valid`` and ``sum_done`` only
       through registers without a reset. The registers behind them hold
       nothing defined then, and are read only behind valid flags.
     - minor
     - none in the RTL; the specification says so, since the four-state
       check judges the decision and watches no enable. A watcher on every
       gate's enable, run once on release 2.0's RTL with the four-state
       bench, saw every enable defined by the third edge after the reset
     - ``check-xprop`` and ``check-scan-shift`` on release 2.0 (runs/017);
       ``make release-2.0-hold-report``
   * - 33
     - The outline was worked again from release 2.0's synthesis.
       15,702.1 um2 at 65% around the notch of 6,468.6 um2 gives
       W = 175.002 um, rounded up to 649 rows (175.230 um, 3,245 sites), a
       bounding box of 30,705.6 um2, 294.4 um2 inside the limit, and an L of
       24,236.9 um2 at 64.79%. With the halos clipped at the die's edges the
       free area outside the macros is 17,756 um2, not 17,647 (22,965 in
       release 2.0), and the cells with scan flops take 56.2% of it (43.4%).
       In the routed block the cells, taps, spares, tree and hold buffers
       fill 61.2% of the 17,689 um2 of rows (47.3%), and the utilization
       over the L is 67.9% (55.8%), 2.1 points under the own check's
       ceiling of 70%.
     - minor
     - the specification's free area and density are corrected. About
       520 um2 of cells remain below the ceiling, which a later change must
       count
     - the layout run of release 3.0 (runs/018) and
       ``make release-3.0-check-l-utilization``
   * - 34
     - The routed block's 161 signal pins keep release 2.0's order, edges
       and layers, none lies on the notch's edges, and the M9 supply pins
       under the notch end 1 um below it. The 67 ``res_`` pins are 0.432 to
       0.480 um apart on M4, 9.8 tracks a pin (10.6 in release 2.0). The 66
       ``dec_`` pins are 0.864 to 1.152 um apart on M5 with 21.0 tracks a
       pin, of which 18.2 are clear of the straps (19.8), since each VDD and
       VSS pair of 0.12 um straps closes about 12 of every 90 tracks. The
       clock, reset and scan pins have 19.5 clear tracks a pin (20.8).
     - none
     - none needed
     - ``make release-3.0-check-abstract-pins`` on the layout run of
       release 3.0 (runs/018)
   * - 35
     - The row lanes' slot box (42.454 to 97.414 um by 97.91 to 169.23 um)
       lies in the arm 2 um from the residual macros' halo and from the
       notch line, and the column lanes' box (9.02 to 130.334 um by 10.0 to
       40.904 um) 6 um below the plane macros' halos. All 2,256 slot
       registers, 1,452 in the row lanes and 804 in the column lanes, are
       fixed, and the routed DEF has each at 0.000 um from its slot, as the
       ECO's slot report says. A box holds one to three registers, not
       three. Of the 1,056 row boxes 852 hold an accumulator bit alone, and
       the column boxes stack theirs in three rows.
     - minor
     - the specification's description of the boxes is corrected
     - ``make release-3.0-check-slots`` on the layout run of release 3.0
       (runs/018)
   * - 36
     - The routed block was timed again by class on the flow's extraction,
       setup at SS and hold at FF, and so was release 2.0's. Writes into
       the plane macros have +332.7 to +400.5 ps (+327.1 to +435.2 ps in
       release 2.0), the worst into the chip enable of ``u_plane_c1`` from
       ``u_row.u_transposer.pw_set``. Reads out of them have +589.9 to
       +634.7 ps (+599.8 to +633.8 ps), not over 600 ps. Plane c1 lies under
       the notch and b1 reaches 9.2 um under it, but a1 does not. The row
       lanes reach the transposer with +493.2 ps (+497.1 ps). The ``dec_``
       outputs have +179.8 ps at SS and +18.6 ps of hold at FF (+197.4 and
       +21.6 ps), and ``dec_ready`` has +93.7 ps (+68.7 ps). The block's
       worst setup is +30.4 ps and its worst hold +7.1 ps (+27.8 and
       +7.1 ps).
     - minor
     - the slack figures and the planes under the notch are corrected in
       the specification
     - the layout run of release 3.0 (runs/018) and the sign-off's slack
       check on release 3.0 (runs/019)
   * - 37
     - The residual port paths into ``u_res_buf0`` lost 28.8 ps, down to
       +45.8 ps at SS (+74.6 ps in release 2.0), the least slack of any port
       class. The worst path, from ``res_data[27]``, passes six hold buffers
       where release 2.0's passed four, and its delay from the port to the
       macro grew by 32.5 ps. The residual macros lead their 21 launching
       registers by 2.2 and 3.4 ps at SS, as planned, but trail the mean of
       all registers, from which the port delays count, by 7.6 to 9.0 ps at
       SS and FF (1.8 to 3.3 ps), so hold on the port paths needs more
       delay. Their data, address and enable pins carry 189 hold buffers
       (158).
     - minor
     - none needed at 889 ps. A change that needs the slack taps the
       residual macros nearer the register mean
     - the sign-off's slack check on release 3.0 (runs/019) and
       ``make release-3.0-hold-report``
   * - 38
     - The placement's routing estimate overflows on 24 gcell edges by 24
       tracks (4 in release 2.0), with the top 5% of edges at 0.877 and
       0.876 of the target (0.839 and 0.829). Eleven of the edges lie on or
       beside the M5 strap pairs, four at the clock and scan pins (x = 91.2
       to 92.3 um) and seven in the column lanes. Four lie over
       ``u_plane_b1`` at the notch's inner corner, where 2 to 5 tracks are
       left, eight in the row lanes and one east of ``u_plane_c1``. The
       route stage's global routes have no overflow before or after repair.
       Detailed routing ends clean after 95 violations at
       the fifth iteration and a second pass (67, then none, in release
       2.0). The wire is 513,424 um, 2.7% more than release 2.0's 499,841 um
       in an L 17.7% smaller. On the tree database of a later run, global
       routing overflowed by one track at (82.65, 29.64) um, on a VSS strap
       in the column lanes, with M4 keeping back 10% of its tracks, and not
       at all with 5%. That reserve is cut over the whole layer, not at the
       hot spots as the release's settings say.
     - minor
     - the settings' comment is to say that M4 keeps back 5% of its tracks
       over the whole block. The margin is one track, so a denser change is
       routed again before it is accepted
     - the layout run of release 3.0 (runs/018)
   * - 39
     - The sign-off's power and drop checks were run on the layout alone
       (``--only power,ir``, two cores). The workload draws 69.05 mW,
       15.79 mW outside the macros, within 16.3 mW but 0.81 mW above release
       2.0's 14.99 mW. The clock network takes 4.23 mW against 3.64 mW, with
       1,790 tree buffers against 1,175. The static drop is 0.87% on VSS
       (6.12 mV) and 0.70% on VDD (4.87 mV), against the plan's estimate of
       about 0.7% and release 2.0's 0.58%. Both worst points are at the
       BUFx12f that clocks ``u_plane_b1``, at (110.3, 89.4) um in the top
       row under the notch line, where the M9 straps under the notch end
       1 um below. A scaling by power density cannot see such a spot.
     - minor
     - the specification gives the measured power and drop, which keeps
       2.1 points of margin
     - the sign-off's power and ir checks on release 3.0 (runs/019)
   * - 40
     - The plan taps each plane macro's clock until it leads its launching
       registers by at least 55 ps at SS, but the flow takes the tap nearest
       55 ps, and the taps on a branch lie 17 to 46 ps apart. On the
       placement a0, b0 and c1 lead by 74.5 to 78.2 ps and a1, b1 and c0 by
       30.4 to 35.3 ps. After routing they lead by 75.1 to 76.5 and 30.7 to
       35.7 ps at SS, and by 43.5 to 44.5 and 16.5 to 20.2 ps at FF, 54 to
       59% of the lead at SS. The plane macros' inputs hold with +8.0 to
       +38.4 ps at FF without a hold buffer, where release 2.0 had 228 on 59
       plane data pins. The block has 748 hold buffers against 903: none on
       plane macro pins (228), 189 on residual macro pins (158), 34 on other
       mixed ends (5), 103 on port registers (161), 347 between registers
       (273) and 75 on scan hops (78).
     - minor
     - the specification states the nearest tap and the leads measured.
       The macros that lead by 31 to 36 ps still hold without buffers. In
       the final layout (run k), with each tap feeding repeaters from beside
       its driver, the leads are 55.1 to 70.0 ps at SS and 32.6 to 41.0 ps
       at FF
     - the layout run of release 3.0 (runs/018) and
       ``make release-3.0-hold-report``
   * - 41
     - The project's clock slew check at 55 ps, run on the layout's SS
       views, fails in both modes. 15 of the 17,816 clock pins read over
       55 ps, the worst 63.6 ps at the input of ``clkbuf_leaf_56_clk``. All
       but one hang on ``clknet_leaf_18_clk``, a leaf net of 14 loads that
       also takes the taps of ``u_plane_a1``, ``u_plane_b1`` and
       ``u_plane_c0``: their repeaters read 61.4 to 62.5 ps, five leaf
       buffers up to 63.6 ps and six transposer clock gates 56.1 to
       57.6 ps. Six pins exceed 60 ps as well. The register clock pins
       stay at 42.6 ps or less, and the stage reports print only those, so
       the flow's logs did not show it. Leaves built to 45 ps on the
       placement's estimate do not bound a leaf net that macro taps join
       afterwards.
     - serious
     - each tap now feeds a chain of repeaters from beside its driver, at
       most 30 um apart, and the route stage sizes up a tree buffer that
       drives a pin over 45 ps at SS on the global routes. In the final
       layout (run k) every pin of the tree reads 52.5 ps or less at SS. The
       stage reports give the worst slew over every pin of the tree
     - ``make release-3.0-check-clock-slew`` on the final layout of release
       3.0 (runs/018) and the sign-off's clocks check (runs/019)
