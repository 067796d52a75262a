==========
Own checks
==========

The sign-off command leaves a few things unjudged for this block: scan shift
through the chains, unknown values after reset, the lane slots after routing,
the SLVT share and the hand-off views. ``make own-checks`` runs the checks
below, which ``scripts/signoff.mk`` defines, and prints the result and run
time of each. Every check is also a target of its own. Each one prints
``FAIL`` and exits nonzero when a file that it reads is missing, a report
lacks the line that it reads, or a simulation stops early.

Checks
======

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Passes when
     - Seen to fail on
   * - ``check-scan-shift``
     - the netlist, ``build/flow/scan_chains.tsv``, the kit's cell models and
       ``tb/fakeram_256x64.sv``
     - every hop of the chain list is found in the netlist, through buffers
       and inverters only, every scan flop is on a listed chain, and a
       simulation with ``scan_en`` high and both clocks at 10 ns shifts a
       pattern and its complement through each of the nine chains and sees
       each bit at ``scan_out`` after as many edges as the chain has flops,
       with the polarity of its inversions
     - a netlist copy with one flop's SI left open (the simulation saw X on
       chain 3), and a copy in which two flops of chain 3 took each other's
       SI (800 of 4040 bits wrong, the chain 800 flops short). The trace
       fails on both before the simulation runs. The fault
       ``scan_out_of_order`` repeats the second on the final netlist.
   * - ``check-xprop``
     - the netlist and the RTL, the kit's cell models, the two models in
       ``tb/`` and ``tests/cases/short``
     - from an unknown state, with ``rst_n`` low for 4 ``clk`` edges and
       ``ring_rst_n`` for 4 ``ring_clk`` edges, no ``res_ready``,
       ``dec_valid``, ``ring_so`` or macro ``ce_in`` and ``we_in`` is unknown
       at any edge after its reset, through the first CU of the short case,
       whose decision must equal the expected one. All eight macros must be
       watched.
     - a netlist copy in which the reset input of the gate ahead of
       ``u_row.u_transposer.set_full[0]`` was tied off, which left the plane
       macros' ``ce_in`` unknown from the first edge after reset, and the
       fault ``busy_without_reset``, an RTL whose intake buffer flags lack
       their reset
   * - ``check-slots``
     - the databases after detailed placement, routing and the ECO, and
       ``build/flow/slots.tsv``, through ``flow/slot_report.tcl``
     - every lane register lies within 1 um of its slot in each database
     - a database copy with one accumulator register moved by 2 um, which
       the fault ``lane_register_moved`` repeats on the final database
   * - ``check-slvt-util``
     - the final database
     - SLVT cells are at most 25% of the standard cells, taps, fillers and
       decaps left out. The utilization of those cells and the macros over
       the L (the die less the notch blockage) is printed against the 54%
       target.
     - a database copy with 10,000 LVT cells swapped to SLVT (27.6%), which
       the fault ``slvt_over_share`` repeats on the final database (28.5%)
   * - ``check-handoff``
     - the GDS, the LEF, the Liberty of the SS, TT and FF corners, the
       netlist and the SDC of both modes
     - each exists and is not empty, the GDS starts with a GDSII header, the
       Liberty holds the cell ``tse``, the netlist the module ``tse`` and each
       SDC a clock or a sourced file, and no LEF pin or obstruction lies in
       the notch
     - the missing views, an empty Liberty, and a LEF written from the
       placed database as it stands, whose obstructions cover the notch on
       every layer, and the fault ``shape_in_notch``, a 1 um square of M4
       obstruction put in the middle of the notch

The notch in the LEF is taken as 40% of its width by 45% of its height at the
northeast corner, made one row (0.27 um) smaller at its west and south edges,
since the floorplan rounds each notch edge to its grid. A LEF with polygons
fails, as the check judges rectangles alone.

Faults
------

Every check above has a fault in the sign-off configuration, which the
sign-off's ``faults`` check plants in a copy of the project and its build.
The check must then fail and print the text given with the fault. A fault is a
patch or a short script in ``tests/faults``, which damages a built file of the
copy in place, so no fault needs a new layout. The same list holds a fault for
each serious finding of the design review table that a testbench run covers
(the macro model's ORed write, the admission rule without the secondary
backlog, the ring acknowledges held off in the core reset and the discarded
quadrant energy), each caught by its run, and a synchronizer cut to one stage,
which the crossings check finds on the resynthesized netlist. The faults check
takes about 11 minutes on four threads.

Clock slew
----------

The constraints set no ``set_max_transition -clock_path``, nor any other
transition limit, so there is no own clock slew check.

Inputs
======

The checks read the final layout when it exists and the placed one until
then. The hand-off check reads ``build/handoff/`` and, until the views land
there, the placed netlist, the source constraints and the flow's GDS in their
place. Each input is a make variable that can be set on the command line.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``CHECK_NETLIST``
     - ``build/flow/9_eco.v``, else ``build/flow/6_detail_place.v``
   * - ``CHECK_DB``
     - ``build/flow/9_eco.odb``, else ``build/flow/6_detail_place.odb``
   * - ``CHECK_CHAINS``
     - ``build/flow/scan_chains.tsv``
   * - ``SLOT_DBS``
     - ``6_detail_place.odb``, ``8_route.odb`` and ``9_eco.odb`` in
       ``build/flow``
   * - ``HANDOFF_GDS``, ``HANDOFF_LEF``, ``HANDOFF_LIBERTY``,
       ``HANDOFF_NETLIST``, ``HANDOFF_SDC``
     - ``tse.gds``, ``tse.lef``, ``tse_ss.lib``, ``tse_tt.lib``,
       ``tse_ff.lib``, ``tse.v``, ``tse_func.sdc`` and ``tse_shift.sdc`` in
       ``build/handoff``

The kit models its cells in RVT alone, so the simulations read copies renamed
to the LVT and SLVT names in ``build/checks/cells``. Scratch files and logs go
to ``build/checks``.
