# Orinoco-TSE transform search engine

The transform search engine takes one coding unit of inter-prediction residuals at a time, evaluates nine transform positions with and without the secondary transform, and returns the cheapest of the 18 candidates as one 64-bit decision word.
It is a flat ASAP7 block with eight `fakeram_256x64` macros, clocked at 889 ps at the SS corner (0.63 V, 100 C), with a configuration ring on its own 5 ns clock. A 1,200 MHz grade (833 ps) of the same function, and release 2.0, which gates idle registers to take 22% less power outside the macros, are laid out in the same outline and pins. Release 3.0 lays out release 2.0's netlist in an L of 30,706 um2, 14.5% smaller, with the same pin order on the same edges.

| Release 1.2 | Release 3.0 |
| --- | --- |
| ![Layout of release 1.2](doc/layout-1.2.png) | ![Layout of release 3.0](doc/layout-3.0.png) |

The pictures show the routed block of release 1.2 (commit 92108fb and later), drawn by `make eco-1.2-pictures`, and that of release 3.0 (commit 1b65faa and later), drawn by `make release-3.0-layout-picture`, each scaled to its own die; `doc/units-1.2.png` and `doc/units-3.0.png` show their cells coloured by unit with the spare cell groups marked. Release 1.2 changes only wiring, so the pictures of release 1.1 (`doc/layout-1.1.png`, `doc/units-1.1.png`, commit 1e5edeb) show the same cells. Release 1.0's pictures, from the routed block of commit 6c3beeb, are `doc/layout.png` and `doc/units.png` (`make layout-picture units-picture`). The notch at the northeast corner is ceded to the reference cache, and the abstract gives the L as OVERLAP rectangles so that a top can place there.

## Status

The RTL is frozen at 12 lanes (commit d8bb3fe). The block is routed to GDS, and `make handoff` writes every hand-off view with a manifest (`doc/integration.rst`).

Release 1.0 is commit 7385b9e (`doc/release-1.0.rst`). It is **signed off and released**: from clean clones of that commit, `make signoff` and `make release` each ended SIGNOFF PASS, with 30 checks passing, four not applicable (frozen, antenna, rebuilt, levels), the ten listed faults each caught, the figure record held within 2%, and every own check passing (`runs/008-release-1.0.rst`).

Release 1.1 (`doc/release-1.1.rst`) makes the ring's error count saturate and restart at each capture. It is an engineering change on release 1.0's routed database, not a rebuild: the RTL, model and bench changes are patches in `eco/`, and `eco/functional.tcl` replaces the error count's logic cones, places 96 spare cells in eight groups, reroutes the touched nets and repairs hold on extracted wires, with no cell of release 1.0 moved. `make signoff` still rebuilds and signs off release 1.0 (SIGNOFF PASS from clean clones of 2692683 and 9a9ba99, runs/010, and of 92108fb, runs/012); `make signoff-1.1` and `make release-1.1` build and sign off release 1.1 with `signoff/tse-1.1.toml`, whose frozen table holds release 1.0's ports, pins, outline, clock tree and placement. Release 1.1 is **signed off**: from clean clones, `make signoff-1.1` (commit 016a820) and `make release-1.1` (commits 2692683 and 9a9ba99, with the release bars) each ended SIGNOFF PASS, with 31 checks passing, `frozen` among them, three not applicable (antenna, rebuilt, levels), the three faults of release 1.1 caught, the goals of the change met (317 cells added, 34 removed, none moved or resized) and every own check passing on the changed database (runs/010). `make signoff-1.1` passed again from a clean clone of 92108fb (runs/012), with release 1.1's final DEF byte-identical.

Release 1.2 (`doc/release-1.2.rst`) counts a header whose QP is above 79 as a protocol error. It is a metal-only change on release 1.1's routed database: the patches in `eco/1.2/` apply after release 1.1's, and `eco/1.2/metal.tcl` finds the pin of the error register's cone at which two spare cells of the intake group (an AOI22 and a NAND2) make the logic equal to the patched synthesis's, rewires them and reroutes the eight touched nets. No cell is added, removed, moved or resized, fill stays in place, every base layer of the GDS equals release 1.1's, and only M2 to M7 and V1 to V6 change. `make signoff-1.2` and `make release-1.2` build and sign off release 1.2 with `signoff/tse-1.2.toml`, whose frozen table holds release 1.1's ports, pins, pin order, outline, clock tree, placement and base layers. Release 1.2 is **signed off**: `make signoff-1.2` (commit 92108fb) and `make release-1.2` from clean clones (commits 8fdd677 and 9dc0c36, with the release bars) each ended SIGNOFF PASS, with 31 checks passing, `frozen` among them, three not applicable (antenna, rebuilt, levels), its three faults caught, the goals of the change met (no cell added, removed, moved or resized, 8 nets rerouted) and every own check passing on the changed database, the base-layer comparison among them (runs/012). Later commits change documents and records only.

The 1,200 MHz grade (`doc/grade-1200.rst`) lays out release 1.2's function anew at 833 ps in the outline, signal pins, pin order and M9 supply pins of the 889 ps block. Its constraints, settings and spare cell table are in `grade-1200/`, laid over the block's, and its configuration is `signoff/tse-1200.toml`. `make signoff-1200` and `make release-1200` synthesize release 1.2's RTL, run every stage of the block's flow in `build/tse-1200/`, write the GDS and views and run the sign-off and the own checks, to which the grade adds the clock-pin slew at every pin of the tree at every corner, the port registers at every corner and the abstract's pins against release 1.2's (`make own-checks-1200`). The grade is **signed off**: from a clean clone of commit a7f4a99, `make release-1200` ended SIGNOFF PASS with the release bars, with 30 checks passing, `lock`, `faults` (the block's ten faults planted in the grade's copy and build, and three of its own checks, 13 of 13) and `record` among them, four not applicable (frozen, antenna, rebuilt, levels), and all nine own checks passing. Setup is +20.5 ps at SS at 833 ps and hold +9.9 ps at FF in both modes (runs/015). The grade needed no RTL change, and `signoff/pending` holds no row of it. Its pictures are `doc/layout-1200.png` and `doc/units-1200.png` (`make grade-layout-picture grade-units-picture`). Later commits change documents and records only.

Release 2.0 (`doc/release-2.0.rst`) is the lower-power revision of the 889 ps block: release 1.2's function with clock gates that stop idle pipeline and accumulator registers (specification, section Power of release 2.0), laid out anew at 889 ps in release 1.2's outline, signal pins, pin order and M9 supply pins, with the grade's clock trunk. Its RTL patches, settings and period and budget file are in `release-2.0/`, and its configuration is `signoff/tse-2.0.toml`. `make signoff-2.0` and `make release-2.0` build it in `build/tse-2.0/` and run the sign-off and the own checks of the grade (`make own-checks-2.0`). Release 2.0 takes 14.99 mW outside the macros at TT on the workload, 22% below release 1.2's 19.24 mW and within the goal of 16.3 mW, with +36.4 ps of setup at SS and +6.2 ps of hold at FF (runs/016, runs/017). Release 2.0 is **signed off**: `make signoff-record-2.0` (commit cdd639e) and, from a clean clone of commit aabb7c9, `make release-2.0` with the release bars each ended SIGNOFF PASS, the latter with 30 checks passing, `lock`, `goals` (the power goal among them), `faults` (13 of 13) and `record` among them, four not applicable (frozen, antenna, rebuilt, levels), and all nine own checks passing on the final database (runs/017). Its pictures are `doc/layout-2.0.png` and `doc/units-2.0.png` (`make release-2.0-layout-picture release-2.0-units-picture`). Hold at FF is +6.2 ps, 0.2 ps above the 6.0 ps kept for a top; the first layout read +5.4 ps, 1.7 ps below the flow's extraction, where the second read 0.9 ps below it, and the ECO keeps the block's margin of 7 ps. The worst clock pin of the tree is 59.6 ps at SS, at a macro's clock pin (own check).

From a clean clone of commit 6556f12, which changes the flow scripts for the grade with every change off by default, `make signoff` and `make signoff-1.2` again ended SIGNOFF PASS and rebuilt the final DEFs of releases 1.0, 1.1 and 1.2 byte for byte (runs/015). From clean clones of the release 3.0 work, whose flow changes are all off for the older builds, `make signoff` and `make signoff-2.0` (commits 80f9db2 and again ea74b67), `make signoff-1.2` (a9fb3ef) and `make signoff-1200` (198000d) ended SIGNOFF PASS with every own check passing, and rebuilt the final DEFs of releases 1.0, 1.1, 1.2 and 2.0 and of the grade byte for byte (runs/019). From clean clones of commit aabb7c9, which reads the period and budgets from one file per configuration and adds release 2.0's flow setting (off for the older builds), `make signoff`, `make signoff-1.2` and `make signoff-1200` ended SIGNOFF PASS with every own check passing and rebuilt the final DEFs of releases 1.0, 1.1 and 1.2 and of the grade byte for byte (runs/017).

Release 3.0 (`doc/release-3.0.rst`) is the area-recovery revision of release 2.0: release 2.0's netlist and constraints at 889 ps in an L sized for 65% utilization around a notch of the reference cache's own size (specification, section Outline of release 3.0), a 175.23 um square of 30,705.6 um2 against the goal of 31,000 um2, with release 1.2's signal pins in the same order on the same edges and M9 supply pins. It is not a drop-in for release 2.0: a top takes its new outline, pin positions and views (`doc/integration.rst`). Its settings, spare table and own checks are in `release-3.0/`, and its configuration is `signoff/tse-3.0.toml`. `make signoff-3.0` and `make release-3.0` build it in `build/tse-3.0/` and run the sign-off and ten own checks (`make own-checks-3.0`, release 2.0's nine with the clock slew held to 55 ps and the abstract judged in its own outline, and the utilization of the L). It meets 889 ps with +27.7 ps of setup at SS and +6.48 ps of hold at FF, and takes 15.83 mW outside the macros at TT on the workload, within 16.3 mW (runs/018, runs/019). Release 3.0 is **signed off** with both goals met: from a clean clone of commit a9fb3ef, `make release-3.0` ended SIGNOFF PASS with the release bars, with 30 checks passing, `lock`, `goals` (the die area of 30,706 um2 and the core power among them), `faults` (release 2.0's 13, each carried over, 13 of 13) and `record` among them, four not applicable (frozen, antenna, rebuilt, levels), and all ten own checks passing (runs/019). The two record runs (`make signoff-record-3.0`, commits 1b65faa and 4cf925c) wrote its figures to `runs/signoff.csv` but failed `faults`, the first for an input that one fault's copy lacked, since added, the second on a full disk. Its plane macros' clocks lead the registers that launch into them by 55.1 to 70.0 ps at SS and 32.6 to 41.0 ps at FF, so none of their pins takes a hold buffer; every pin of the clock tree reads 52.5 ps or less at SS; and the ECO keeps 8 ps of hold margin, from the largest gap of 1.6 ps between the flow's extraction and the sign-off over three of its layouts (runs/018). Its pictures are `doc/layout-3.0.png` and `doc/units-3.0.png`.

The open list `signoff/pending` is empty. Release 3.0 keeps less margin than release 2.0: its core power is 0.47 mW inside the goal, 0.64 mW of its rise over release 2.0 in the clock tree's trunk and branches; the residual ports' worst path into `u_res_buf0` had +45.8 ps at SS on the first full layout's extraction against release 2.0's +74.6 ps; the hold buffers between registers rose from 273 to 671, whose cause beyond the ECO's larger margin was not traced; and the utilization of the L after routing, 67.86%, leaves about 520 um2 of cells below the own check's ceiling of 70% (design review, rows 33 to 41). What stays open beside it: five mutants survive in all three releases and in release 2.0, which adds a sixth of its own draw (the intake's square stage loaded in every cycle), all within the sign-off's bars, and `tb/README.rst` gives for each why no input at the ports can make it visible (102 and 106 were worked out again and checked with twin copies for release 1.2, runs/012). The decision count's wrap is tested by `make bench-wrap-1.2` (46 s, on the RTL of release 1.2, outside CI and the sign-off), and the decision that wraps it falls after its capture's edge, not at it.

Checks that the sign-off leaves out or samples: the DRC deck runs on a fifth of the die's windows, 73 of 361 on the 189.54 um die and 65 of 324 on release 3.0's, as the command draws them, and on the 1,200 MHz grade only the default draw was run. Release 3.0's default draw and 16 further seeds, each run in full and passing, checked 232 of the 268 windows that touch the block (86.6%); the windows in no draw lie over the plane macros, under the residual macros and in four slivers along the notch's edges, and two draws each held a window file of 33 shapes that could not be placed and is not counted (runs/019). Release 2.0 is new in every window: its default draw and 20 further seeds, each run in full and passing, checked 255 of the die's 361 windows (70.6%) and 255 of the 305 that touch the block (83.6%), short of the 85% that was aimed at; the 56 windows wholly in the notch hold nothing and are never drawn, and the windows in no draw, mostly over the plane macros, under the residual macros and along the south edge, are listed in runs/017. Of the 15 windows that release 1.2 changed, five passing draws checked 13 (runs/012); windows (1, 7) and (1, 8), mostly over plane macro a0, were in none of 42 draws listed. Of release 1.1's 116 changed windows, twenty-four draws checked 113 (runs/010), and of the three left, the one at column 12 of row 0 was checked on release 1.2's database, while (1, 16) and (3, 16), over the residual macros, were in no draw. The macro's views are typical-only, so macro paths, power and drop are estimates; the equivalence checks compare with `scan_en` at 0, and the scan shift is checked by the project's own simulation; no gate-level simulation with delays was run. The sign-off's own comparison of the final netlist with the RTL leaves 936 of its 47,956 compare points (the column lane products) to 64 random runs of 20,000 cycles; the own check `check-equiv-final` proves each release's final netlist equal to its RTL with the team's equivalence checker, all 1,195 of its compare points, none left undecided, with the synthesis stages of the same RTL as hints.

## Targets

Throughput and latency are the bench's figures on the RTL, which releases 1.1 and 1.2 leave unchanged. Timing, clocks, cells, drop and utilization are the sign-off's figures on the routed block of release 1.2 (runs/012), with those of releases 1.1 (runs/010) and 1.0 (runs/008) in parentheses where they differ. The last three columns hold the figures of the 1,200 MHz grade, of release 2.0 and of release 3.0, each from the run that it names. Release 2.0 changes registers inside the block only, so the bench's figures are release 1.2's, and release 3.0 has release 2.0's RTL.

| Figure | Target | Release 1.2, measured | 1,200 MHz grade, measured | Release 2.0, measured | Release 3.0, measured |
| --- | --- | --- | --- | --- | --- |
| Clock `clk` at SS, 0.63 V, 100 C | 889 ps; 833 ps for the grade | met: +37.5 ps setup at SS, +6.4 ps hold at FF (1.1: +6.6 ps, 1.0: +5.6 ps), non-negative in `func` and `shift` at SS, TT and FF (sign-off `slack`, 36 of 36, runs/012) | met: +20.5 ps setup at SS, +9.9 ps hold at FF, 36 of 36 (runs/015) | met: +36.4 ps setup at SS, +6.2 ps hold at FF, 36 of 36 (runs/017) | met: +27.7 ps setup at SS, +6.48 ps hold at FF, 36 of 36 (runs/019) |
| Clock `ring_clk` | 5.0 ns | met (same check) | met (same check, runs/015) | met (same check, runs/017) | met (same check, runs/019) |
| Port registers from the mean clock arrival | 30 ps at most | 19.1 ps at SS (sign-off `clocks`, release 1.0) | 15.2 ps at SS (sign-off `clocks`); 20.6 ps from the port registers' own mean at SS, TT and FF (own check, runs/015) | 16.3 ps at SS (sign-off `clocks`); 17.1 ps from the port registers' own mean at SS, TT and FF (own check, runs/017) | 13.4 ps at SS (sign-off `clocks`); 14.4 ps from the port registers' own mean at SS, TT and FF (own check, runs/019) |
| Clock-pin slew | 60 ps at most | 39.2 ps at TT (sign-off `clocks`) | 38.7 ps at TT (sign-off `clocks`); 51.3 ps at SS at every pin of the tree, buffer inputs included (own check, runs/015) | 37.1 ps at TT (sign-off `clocks`); 59.6 ps at SS at every pin of the tree, at a macro's clock pin (own check, runs/017) | 31.6 ps at TT (sign-off `clocks`); 52.5 ps at SS at every pin of the tree, at a buffer input, within the 55 ps kept for release 3.0 (own check, runs/019) |
| Standard cells after synthesis | about 52,000 planned, 104,000 at most | 54,328 for the RTL of release 1.2, whose layout keeps release 1.1's cells (1.1: 54,164, 1.0: 54,145); 59,693 after routing, taps and fill aside, with 649 hold buffers and 96 spare cells, two of them used by release 1.2 (1.0: 59,410 and 509) | 54,706 at 833 ps; 59,462 after routing, taps and fill aside, with 800 hold buffers and the 96 spare cells of release 1.1 (runs/015) | 52,511 with 255 clock gates; 57,730 after routing, taps and fill aside, with 903 hold buffers and the 96 spare cells of release 1.1 (runs/017) | 52,511, release 2.0's netlist; 58,391 after routing, taps and fill aside, with 1,045 hold buffers and 96 spare cells in eight groups of its own (runs/018) |
| Hold buffers | 1,500 at most, the outline's allowance | 649: 149 on macro data pins, 121 on port registers and residual macros, 33 on mixed port ends, 128 on scan hops, 218 between registers (`make eco-hold-report`, runs/009; 1.0: 509) | 800: 118 on macro data pins, 7 on macro controls, 84 on port registers, 81 on mixed port ends, 152 on scan hops, 358 between registers (`make grade-hold-report`, runs/015) | 903: 381 on macro data pins, 161 on port registers, 273 between registers, 78 on scan hops, 10 on macro controls and mixed ends (`make release-2.0-hold-report`, runs/017) | 1,045: 128 on macro data pins, all on the residual macros, 8 on macro controls, 58 on mixed ends, 89 on port registers, 671 between registers, 91 on scan hops (`make release-3.0-hold-report`, runs/018) |
| Die area | 35,925.5 um2 at most, the outline fixed at RTL freeze | 35,925.4 um2 (sign-off goal) | 35,925.4 um2, the same outline and pins (sign-off goal, own check of the abstract, runs/015) | 35,925.4 um2, the same outline and pins (sign-off goal, own check of the abstract, runs/017) | 30,705.6 um2 against 31,000 um2 for release 3.0 (sign-off goal, runs/019) |
| SLVT share of cells | 25% at most | 11.75% after routing (own check) | 8.15% after routing (own check, runs/015) | 9.90% after routing (own check, runs/017) | 11.27% after routing (own check, runs/019) |
| Utilization of the L outline | 54% at the floorplan | 53.87% at the floorplan; 55.83% after the change (1.0: 55.75%, own check) | 54.08% at the floorplan; 55.91% after routing (own check, runs/015) | 55.36% after routing (own check, runs/017) | 64.79% at the floorplan against 65%; 67.86% after routing, taps counted (own check, runs/019) |
| Slot distance of scripted lane registers | 1 um at most | 0.000 um after detailed placement, routing and the change (own check) | 0.000 um after detailed placement, routing and the ECO stage (own check, runs/015) | 0.000 um after detailed placement, routing and the ECO stage (own check, runs/017) | 0.000 um after detailed placement, routing and the ECO stage (own check, runs/019) |
| Routing | M1 to M7 signals, clean | 0 router violations, 0 opens and shorts; sign-off `routing` passes | the same (runs/015) | the same (runs/017) | the same (runs/019) |
| Static drop per rail | 3% at most | 0.65% on VDD (4.56 mV) at 72.5 mW, each macro counted with its view's 3.16 mW and the specification's 3.5 mW; an estimate, since the macro's views are typical-only | 0.67% on VDD (4.67 mV) at 74.5 mW, counted alike (runs/015) | 0.58% on VDD (4.04 mV) at 68.2 mW, counted alike (runs/017) | 0.87% on VSS (6.11 mV), 0.70% on VDD (4.87 mV) at 69.1 mW, counted alike (runs/019) |
| Power outside the macros at TT on the workload | 16.3 mW at most, for release 2.0 | 19.24 mW of 72.50 mW (runs/016) | 19.6 mW of 74.5 mW (runs/015) | 14.99 mW of 68.25 mW (sign-off goal `core_power_mw`, runs/017) | 15.83 mW of 69.09 mW (sign-off goal `core_power_mw`, runs/019) |
| 16x16 CU interval times lanes | 12,800 lane-cycles at most | 12,588 (1,049 cycles at 12 lanes) | the same, at 833 ps (runs/015) | the same, on release 2.0's RTL (runs/017) | the same, on release 2.0's RTL (runs/019) |
| 32x32 CU interval times lanes | 102,400 lane-cycles at most | 98,604 (8,217 cycles at 12 lanes) | the same | the same | the same |
| 16x16 latency less 40, times lanes | 25,600 lane-cycles at most | 23,928 (2,034 cycles at 12 lanes) | the same | the same | the same |
| 32x32 latency less 40, times lanes | 204,800 lane-cycles at most | 144,588 (12,089 cycles at 12 lanes) | the same | the same | the same |

Hold at FF is +6.4 ps inside the block of release 1.2 and +6.6 ps in release 1.1, which covers the 4 to 6 ps by which flat timing at a top was seen to read a block's hold worse, so their timing views suffice for hold. With release 1.0 (+5.6 ps) the top must time the block flat (`doc/integration.rst`).

## Tools

The sign-off command is `signoff`, which runs the installed open tools OpenROAD, OpenSTA, Verilator, Yosys and KLayout.
The flow itself needs GNU make, Python 3, and OpenROAD for the layout picture.
The team's synthesis, layout, simulation and equivalence tools, with their versions and the steps they run, are described in [tools/README.rst](tools/README.rst).

## Test

```
make ci
```

This runs the bench, mutant, coverage and design checks of the sign-off, synthesis, the layout through placement, the equivalence of the placed netlist with the RTL, the early sign-off of the constraints on the placed design, the floorplan check, then the lock, design and bench checks of releases 1.1 and 1.2 on their patched copies, then the lock, design and bench checks of the 1,200 MHz grade, its synthesis and placement, its early sign-off and its floorplan check, the same for release 2.0, and last the lock check, placement, early sign-off and floorplan check of release 3.0, whose RTL and bench are release 2.0's.

`make signoff` builds the block from a clean checkout to GDS and the hand-off views (`build/handoff/`), runs the whole sign-off and then the project's own checks (`make own-checks`, described in `doc/checks.rst`). Only SIGNOFF PASS is signed off. `make release` does the same with the sign-off's release bars, under which nothing may stay open. `make hold-report`, `make integration-report` and `make units-picture` write the hold buffers by class, the integration figures and the unit picture from the final database. `make signoff-record` does the same with `--record`, which rewrites `runs/signoff.csv` from the run's figures; that file is generated so, and committed after a change that moves the figures.

`make signoff-1.1` and `make release-1.1` build release 1.0's final database, apply the change (`make eco-layout`), write the GDS and views to `build/eco/handoff/`, run the sign-off of `signoff/tse-1.1.toml` and then the own checks on the changed database (`make own-checks-1.1`). `make eco-hold-report`, `make eco-integration-report` and `make eco-pictures` give release 1.1's hold buffers by class, integration figures and pictures.

`make signoff-1.2` and `make release-1.2` build release 1.1's final database, apply the metal-only change (`make eco-1.2-layout`), write the GDS and views to `build/eco-1.2/handoff/`, run the sign-off of `signoff/tse-1.2.toml` and then the own checks on the changed database (`make own-checks-1.2`, with `check-base-layers-1.2`). `make eco-1.2-pictures` draws its pictures, and `make bench-wrap-1.2` runs the decision-count wrap test on its RTL.

`make signoff-2.0` and `make release-2.0` synthesize release 2.0's RTL, run every stage of the block's flow with `release-2.0/settings.tcl` in `build/tse-2.0/`, write the GDS and views to `build/tse-2.0/handoff/`, and run the sign-off of `signoff/tse-2.0.toml` and the own checks. `make signoff-3.0` and `make release-3.0` lay out release 2.0's netlist with `release-3.0/settings.tcl` in `build/tse-3.0/`, write the GDS and views to `build/tse-3.0/handoff/`, and run the sign-off of `signoff/tse-3.0.toml` and the own checks; `make release-3.0-spare-table` writes its spare table from its own placement without spares. `make power-units-1.2`, `make power-units-2.0` and `make power-units-3.0` run the sign-off's power check on each final database and sum it by part and unit, and `scripts/drc_coverage.py` counts the DRC windows that several sign-off draws checked.
