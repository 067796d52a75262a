==============================================
008: whole sign-off and release run of 7385b9e
==============================================

Two runs started together, each from a clean clone of commit 7385b9e with an
empty build folder: ``make signoff``, the whole sign-off, and ``make
release``, the same with the release bars, under which nothing may stay open.
Each rebuilt the block from synthesis to GDS and the hand-off views, ran the
sign-off and then the own checks. The layout is that of 6c3beeb (runs/007).

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Own checks
   * - ``make signoff``
     - SIGNOFF PASS, 30 passed, four not applicable
     - all pass
   * - ``make release``
     - SIGNOFF PASS, 30 passed, four not applicable
     - all pass

Both ended::

   PASS  faults       10 of 10 items passed
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS tse: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and ``own-checks: all pass``. Both started at 15:10 and ended their sign-off
at 16:30 on the same machine, the DRC deck taking about 3,700 s in each

The faults check planted each of the ten faults of ``signoff/tse.toml`` in a
copy of the project and saw each one caught by its named item or own check
(409 s in the whole run, 434 s in the release run): the five own
checks printed their failure lines, the bench caught the four review faults
in the runs ``reuse``, ``resets``, ``latency`` and ``edges``, and the
crossings check caught the one-stage synchronizer. No fault needs a new layout, so none is marked for release
runs only.

Figures
=======

Both runs gave the same figures, which lie within 2% of the record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, ``func``
     - +37.5 ps
   * - Hold at FF, both modes
     - +5.6 ps
   * - Port registers from the mean arrival of ``clk`` at SS
     - 19.1 ps (limit 44.45 ps in the sign-off, 30 ps in the specification)
   * - Clock-pin slew at TT
     - 39.2 ps
   * - Placed cells
     - 59,410, cell area 10,802.8 um2
   * - Wire length
     - 473,907 um
   * - Power at TT
     - 72.49 mW
   * - Static drop on VDD
     - 0.65% (4.56 mV)
   * - Router violations and DRC markers outside the stock rules
     - 0 and 0
   * - Mutants caught, all modules and control
     - 28 of 30 and 17 of 20

DRC windows
===========

The deck ran on 73 of the die's 361 windows of 10 um in each run, the
default draw. Read from the window files of the three draws that passed,
the default draw of this run and the draws of seeds 2 and 3 on the layout of
8deb70f (runs/006), 149 different windows of 361 were checked: the default
draw shares 34 windows with seed 2 and 24 with seed 3. The other 212 windows
were not checked by the deck on any layout.

The figure record ``runs/signoff.csv`` holds this layout's figures from the
recorded layout checks of runs/007, which equal these runs' figures. The
clones compared against the record of 7385b9e, which predates that renewal,
and held it within 2%.

Not run
=======

Gate-level simulation with delays, and a DRC draw over the whole die.
