=====================
Design review table
=====================

Before design work, concrete cases were worked through the requirements and
the plan, and the plan was fixed where a case failed. A second set of cases,
worked later against the plan as fixed, added rows 15 to 19. Every row below gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it.
"Open" in the last column means that the covering test or run has not been
run yet on the design as it stands.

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
