# Orinoco-TSE transform search engine

The transform search engine (level `tse`) takes one coding unit of inter-prediction residuals at a time, evaluates nine transform positions with and without the secondary transform, and returns the cheapest of the 18 candidates as one 64-bit decision word.
It is a flat ASAP7 block with 52,511 to 54,706 standard cells after synthesis, by release, and eight `fakeram_256x64` macros, clocked (`clk`) at 889 ps at the SS corner (0.63 V, 100 C), with a configuration ring on its own 5 ns clock (`ring_clk`).
The block is an L, a square whose northeast notch is ceded to the reference cache, and its abstract gives the L as OVERLAP rectangles so that a top can place the cache there.

<p align="center"><img src="doc/layout-1.2.png" width="320" alt="Routed block of release 1.2"></p>

Routed block of release 1.2, the block at the specification's own targets (189.54 um square).

Releases 1.1, 1.2, 2.0 and the 1,200 MHz grade fit release 1.0's place, outline and pins in a top. Release 3.0 is release 2.0 in a die 14.5% smaller, with new pin positions. Release 3.1 mends the admission rule, under which releases 1.0 to 3.0 can give a CU after a 32x32 CU its decision later than the latency limit, and keeps release 3.0's outline and pins. The [integration notes](doc/integration.rst) open with what a top takes for each.

## Targets

Throughput and latency are the bench's figures on the RTL, the others those of the sign-off and the own checks on the routed block of release 1.2.

| Figure | Specification's target | Release 1.2, measured | Run |
| --- | --- | --- | --- |
| Clock `clk` at SS, 0.63 V, 100 C | 889 ps | met, +37.5 ps setup at SS and +6.4 ps hold at FF, the sign-off's `slack` passing in `func` and `shift` at SS, TT and FF | [runs/012](runs/012-release-1.2.rst) |
| Clock `ring_clk` | 5.0 ns | met (the same check) | [runs/012](runs/012-release-1.2.rst) |
| Port registers from the mean clock arrival | 30 ps at most | 17.6 ps at SS from the port registers' own mean (own check on release 1.2's views); 19.1 ps at SS in the sign-off's `clocks` on releases 1.0 and 1.1 | [doc/checks.rst](doc/checks.rst), Checks of the 1,200 MHz grade; [runs/010](runs/010-release-1.1.rst) |
| Clock-pin slew | 60 ps at most | 59.1 ps at SS at every pin of the tree (own check); 39.2 ps at TT at the register clock pins in the sign-off's `clocks` on releases 1.0 and 1.1 | [runs/016](runs/016-release-2.0-power.rst); [runs/010](runs/010-release-1.1.rst) |
| Standard cells after synthesis | about 52,000 planned, 104,000 at most | 54,328 for the RTL of release 1.2, whose layout keeps release 1.1's 59,693 cells after routing, taps and fill aside | [runs/011](runs/011-release-1.2-metal.rst), [runs/012](runs/012-release-1.2.rst) |
| Hold buffers | 1,500 at most, the outline's allowance | 649, of which 149 on macro data pins, 121 on port registers and residual macros, 33 on mixed port ends, 128 on scan hops and 218 between registers (`make eco-hold-report`); release 1.2 adds none | [runs/009](runs/009-release-1.1-eco.rst), [runs/012](runs/012-release-1.2.rst) |
| Die area | 35,925.5 um2 at most | 35,925.4 um2, the 189.54 um square of release 1.0, held by the frozen check | [runs/002](runs/002-first-placement.rst), [runs/012](runs/012-release-1.2.rst) |
| SLVT share of cells | 25% at most | 11.75% after routing (own check) | [runs/012](runs/012-release-1.2.rst) |
| Utilization of the L | 54% at the floorplan | 53.87% at the floorplan; 55.83% after routing and the changes (own check) | [runs/002](runs/002-first-placement.rst), [runs/012](runs/012-release-1.2.rst) |
| Slot distance of scripted lane registers | 1 um at most | 0.000 um on the changed database (own check) | [runs/012](runs/012-release-1.2.rst) |
| Routing | M1 to M7 signals, clean | 0 router violations, sign-off `routing` passes | [runs/012](runs/012-release-1.2.rst) |
| Static drop per rail | 3% at most | 0.65% on VDD at 72.50 mW, each macro counted with its view's 3.16 mW and the specification's 3.5 mW; an estimate, since the macro's views are typical-only | [runs/012](runs/012-release-1.2.rst) |
| Power outside the macros at TT on the workload | 16.3 mW at most, release 2.0's goal | 19.24 mW of 72.50 mW | [runs/016](runs/016-release-2.0-power.rst) |
| 16x16 CU interval times lanes | 12,800 lane-cycles at most | 12,588 (1,049 cycles at 12 lanes) | [runs/012](runs/012-release-1.2.rst) (sign-off `goals`) |
| 32x32 CU interval times lanes | 102,400 lane-cycles at most | 98,604 (8,217 cycles at 12 lanes) | the same |
| 16x16 latency less 40, times lanes | 25,600 lane-cycles at most | 23,928 (2,034 cycles at 12 lanes) in back-to-back and mixed streams; not met when 32x32 and 16x16 CUs alternate at full rate (from the 50th pair) or after a 32x32 CU whose beats come slowly (9,300 cycles), which release 3.1 mends (2,034 cycles in those streams) | [runs/012](runs/012-release-1.2.rst) (sign-off `goals`); [runs/022](runs/022-release-3.1-admission.rst) |
| 32x32 latency less 40, times lanes | 204,800 lane-cycles at most | 144,588 (12,089 cycles at 12 lanes) in back-to-back and mixed streams; not met after a slow 32x32 CU and an 8x8 CU (20,270 cycles), which release 3.1 mends (12,089 cycles) | the same |

## Releases

Only SIGNOFF PASS is signed off, and each release below passed with the release bars.

| Release | Change | Drop-in for | Sign-off configuration and target | Signed off by | Note and pictures |
| --- | --- | --- | --- | --- | --- |
| 1.0 | the frozen RTL of 12 lanes (d8bb3fe) laid out in the 189.54 um L | first release | `signoff/tse.toml`, `make release` | `make signoff` and `make release` from clean clones of 7385b9e ([runs/008](runs/008-release-1.0.rst)) | [release-1.0](doc/release-1.0.rst), [layout](doc/layout.png), [units](doc/units.png) (`make layout-picture units-picture`) |
| 1.1 | the ring's error count saturates and restarts at each capture, as an engineering change on release 1.0's routed block with 96 spare cells | 1.0, with every view but the constraints, overlap LEF and slot report taken again | `signoff/tse-1.1.toml`, `make release-1.1` | `make release-1.1` from clean clones of 2692683 and 9a9ba99 ([runs/010](runs/010-release-1.1.rst)) | [release-1.1](doc/release-1.1.rst), [layout](doc/layout-1.1.png), [units](doc/units-1.1.png) (`make eco-pictures`) |
| 1.2 | a header whose QP is above 79 counts as a protocol error, as a metal-only change on two spare cells of release 1.1 | 1.1 and 1.0, the top's masks changing on M2 to M7 and V1 to V6 only | `signoff/tse-1.2.toml`, `make release-1.2` | `make release-1.2` from clean clones of 8fdd677 and 9dc0c36 ([runs/012](runs/012-release-1.2.rst)) | [release-1.2](doc/release-1.2.rst), [layout](doc/layout-1.2.png), [units](doc/units-1.2.png) (`make eco-1.2-pictures`) |
| 1,200 MHz grade | release 1.2's function laid out anew at 833 ps | the place, outline and pins of 1.2, with every view taken and the top's SDC at 833 ps | `signoff/tse-1200.toml`, `make release-1200` | `make release-1200` from a clean clone of a7f4a99 ([runs/015](runs/015-grade-signoff.rst)) | [grade-1200](doc/grade-1200.rst), [layout](doc/layout-1200.png), [units](doc/units-1200.png) (`make grade-layout-picture grade-units-picture`) |
| 2.0 | clock gates on idle pipeline and accumulator registers, laid out anew at 889 ps | 1.2, with every view taken and the constraints unchanged | `signoff/tse-2.0.toml`, `make release-2.0` | `make release-2.0` from a clean clone of aabb7c9 ([runs/017](runs/017-release-2.0-signoff.rst)) | [release-2.0](doc/release-2.0.rst), [layout](doc/layout-2.0.png), [units](doc/units-2.0.png) (`make release-2.0-layout-picture release-2.0-units-picture`) |
| 3.0 | release 2.0's netlist and constraints in an L sized for 65% utilization around the cache's notch | none, the outline and pin positions being new | `signoff/tse-3.0.toml`, `make release-3.0` | `make release-3.0` from a clean clone of a9fb3ef ([runs/019](runs/019-release-3.0-signoff.rst)); `make signoff-record-3.0` from a clean clone of e04fe4d, its figures unchanged ([runs/021](runs/021-release-3.0-record.rst)) | [release-3.0](doc/release-3.0.rst), [layout](doc/layout-3.0.png), [units](doc/units-3.0.png) (`make release-3.0-layout-picture release-3.0-units-picture`) |
| 3.1 | the admission counters stand still while the row engine waits, so that the decision latency stays within its limit; laid out anew in release 3.0's outline and pins | 3.0, with every view taken again | `signoff/tse-3.1.toml`, `make release-3.1` | `make release-3.1` from a clean clone of 3b2461c; `make signoff-record-3.1` on 1bd40bc, whose figures it kept ([runs/023](runs/023-release-3.1.rst)) | [release-3.1](doc/release-3.1.rst), [layout](doc/layout-3.1.png), [units](doc/units-3.1.png) (`make release-3.1-layout-picture release-3.1-units-picture`) |

| Release | `clk` period | Setup at SS | Hold at FF | Die area | Power at TT on the workload, outside the macros and in all | Hold buffers |
| --- | --- | --- | --- | --- | --- | --- |
| 1.0 | 889 ps | +37.5 ps ([runs/008](runs/008-release-1.0.rst)) | +5.6 ps ([runs/008](runs/008-release-1.0.rst)) | 35,925.4 um2 ([runs/002](runs/002-first-placement.rst)) | outside the macros not measured in a run; 72.49 mW in all ([runs/008](runs/008-release-1.0.rst)) | 509 ([runs/007](runs/007-hold-by-class.rst)) |
| 1.1 | 889 ps | +37.5 ps ([runs/010](runs/010-release-1.1.rst)) | +6.6 ps ([runs/010](runs/010-release-1.1.rst)) | 35,925.4 um2, frozen ([runs/010](runs/010-release-1.1.rst)) | outside the macros not measured in a run; 72.50 mW in all ([runs/010](runs/010-release-1.1.rst)) | 649 ([runs/009](runs/009-release-1.1-eco.rst)) |
| 1.2 | 889 ps | +37.5 ps ([runs/012](runs/012-release-1.2.rst)) | +6.4 ps ([runs/012](runs/012-release-1.2.rst)) | 35,925.4 um2, frozen ([runs/012](runs/012-release-1.2.rst)) | 19.24 mW of 72.50 mW ([runs/016](runs/016-release-2.0-power.rst)) | 649, none added ([runs/012](runs/012-release-1.2.rst)) |
| 1,200 MHz grade | 833 ps | +20.5 ps ([runs/015](runs/015-grade-signoff.rst)) | +9.9 ps ([runs/015](runs/015-grade-signoff.rst)) | 35,925.4 um2 ([runs/015](runs/015-grade-signoff.rst)) | 19.6 mW of 74.5 mW ([runs/015](runs/015-grade-signoff.rst)) | 800 ([doc/grade-1200.rst](doc/grade-1200.rst), section Cells, power and drop, from the layout of [runs/015](runs/015-grade-signoff.rst)) |
| 2.0 | 889 ps | +36.4 ps ([runs/017](runs/017-release-2.0-signoff.rst)) | +6.2 ps ([runs/017](runs/017-release-2.0-signoff.rst)) | 35,925.4 um2 ([runs/017](runs/017-release-2.0-signoff.rst)) | 14.99 mW of 68.25 mW ([runs/017](runs/017-release-2.0-signoff.rst)) | 903 ([runs/016](runs/016-release-2.0-power.rst)) |
| 3.0 | 889 ps | +27.7 ps ([runs/019](runs/019-release-3.0-signoff.rst)) | +6.48 ps ([runs/019](runs/019-release-3.0-signoff.rst)) | 30,705.6 um2 ([runs/019](runs/019-release-3.0-signoff.rst)) | 15.83 mW of 69.09 mW ([runs/019](runs/019-release-3.0-signoff.rst)) | 1,045 ([runs/018](runs/018-release-3.0-layout.rst)) |
| 3.1 | 889 ps | +25.9 ps ([runs/023](runs/023-release-3.1.rst)) | +6.79 ps ([runs/023](runs/023-release-3.1.rst)) | 30,705.6 um2 ([runs/023](runs/023-release-3.1.rst)) | 15.32 mW of 68.58 mW ([runs/023](runs/023-release-3.1.rst)) | 704 ([runs/023](runs/023-release-3.1.rst)) |

Hold at FF in every release but 1.0 covers the 4 to 6 ps by which flat timing at a top was seen to read a block's hold worse, so a top times release 1.0 flat and the others from their timing views (integration notes, section Hold margin).
Later flow changes are off for the older builds, whose final DEFs later commits rebuilt byte for byte ([runs/015](runs/015-grade-signoff.rst), [runs/017](runs/017-release-2.0-signoff.rst), [runs/019](runs/019-release-3.0-signoff.rst), [runs/023](runs/023-release-3.1.rst)).
Releases 2.0 to 3.1 are new layouts, which need neither the engineering-change scripts of release 1.1 nor the metal-only change of release 1.2 (`eco/`); those stay in the tree outside CI and ran last at commit d15ac31, where they rebuilt releases 1.1 and 1.2 byte for byte ([runs/023](runs/023-release-3.1.rst)).

## Open items

The open list `signoff/pending` is empty. What stays open or unchecked:

- Releases 1.0 to 3.0 break the decision latency limit after a 32x32 CU in streams that alternate it with smaller CUs at full rate, and after a CU whose beats come slowly or pause; release 3.1 mends it (specification, section Admission rule; [runs/022](runs/022-release-3.1-admission.rst)). The 32x32 and 8x8 stream of the design's latency run is 3 pairs long and cannot fail on the old rule; only `make bench-latency-long-3.1`, outside CI and the sign-off, runs the 1,700 pairs that do.
- Release 3.1's counters also stand still while the row engine waits behind an earlier CU's column pass or secondary transform, which can only admit later: the mixed stream's mean interval is 3,273.38 cycles against release 2.0's 3,273.15. Throughput with a slow source is not specified and was not measured ([runs/022](runs/022-release-3.1-admission.rst)).
- Release 3.1's hold buffers between registers fell from release 3.0's 671 to 283 with its new tree; the cause was not traced ([runs/023](runs/023-release-3.1.rst)).
- Five mutants of the sign-off's draw survive, and on the RTL of releases 2.0 and 3.0 a sixth (the intake's square stage loaded in every cycle), all within the bars ([tb/README.rst](tb/README.rst), section Survivors; [runs/010](runs/010-release-1.1.rst), [runs/017](runs/017-release-2.0-signoff.rst)).
- The decision count's wrap is tested only by `make bench-wrap-1.2` (release 1.2's RTL, outside CI and the sign-off), and the decision that wraps it falls after its capture's edge, not at it ([runs/012](runs/012-release-1.2.rst)).
- DRC is sampled in every release: a draw of the sign-off's deck checks a fifth of the die's 10 um windows, 73 of 361 on the 189.54 um die and 65 of 324 on that of releases 3.0 and 3.1 ([runs/008](runs/008-release-1.0.rst), [runs/019](runs/019-release-3.0-signoff.rst)).
- Release 1.0's DRC draws left 212 of the die's 361 windows unchecked on every layout ([runs/008](runs/008-release-1.0.rst)).
- Release 1.1's changed windows (1, 16) and (3, 16), over the residual macros, were in no DRC draw ([runs/010](runs/010-release-1.1.rst), [runs/012](runs/012-release-1.2.rst)).
- Release 1.2's changed windows (1, 7) and (1, 8), over plane macro a0, were in none of 42 DRC draws ([runs/012](runs/012-release-1.2.rst)).
- The grade ran only the default DRC draw, 73 of the 361 windows ([runs/015](runs/015-grade-signoff.rst)).
- Release 2.0's DRC draws checked 255 of the 305 windows that touch the block (83.6%), short of the 85% aimed at ([doc/release-2.0.rst](doc/release-2.0.rst), [runs/017](runs/017-release-2.0-signoff.rst)).
- Release 3.0's DRC draws checked 232 of the 268 windows that touch the block (86.6%), and two window files of 33 shapes are not counted ([doc/release-3.0.rst](doc/release-3.0.rst), [runs/019](runs/019-release-3.0-signoff.rst)).
- Release 3.1's DRC draws checked 231 of the same 268 windows (86.2%), and one window file of 33 shapes is not counted ([runs/023](runs/023-release-3.1.rst)).
- The macro's views are typical-only, so macro paths, power and drop are estimates (integration notes, section Estimates, [runs/019](runs/019-release-3.0-signoff.rst)).
- No gate-level simulation with delays was run (sections Not run of [runs/010](runs/010-release-1.1.rst), [runs/015](runs/015-grade-signoff.rst), [runs/017](runs/017-release-2.0-signoff.rst), [runs/019](runs/019-release-3.0-signoff.rst) and [runs/023](runs/023-release-3.1.rst)).
- Equivalence is checked with `scan_en` at 0, and the scan shift by the project's own simulation. The sign-off's comparison with the RTL leaves the column lane products to 64 random runs of 20,000 cycles (930 of 47,956 compare points in [runs/021](runs/021-release-3.0-record.rst), 920 in [runs/023](runs/023-release-3.1.rst)), while the own check `check-equiv-final` proves the final netlist equal to the RTL in full (checks manual, section Equivalence with the RTL).
- Release 2.0's hold at FF is 0.2 ps above the 6.0 ps kept for a top, and its worst clock pin is 0.4 ps inside 60 ps ([doc/release-2.0.rst](doc/release-2.0.rst), [runs/017](runs/017-release-2.0-signoff.rst)).
- Release 3.0's core power is 0.47 mW inside the goal, and 0.64 mW of its rise over release 2.0 is in the clock tree's trunk and branches ([doc/release-3.0.rst](doc/release-3.0.rst), [runs/019](runs/019-release-3.0-signoff.rst)).
- Release 3.0's residual ports into `u_res_buf0` keep +45.8 ps at SS against release 2.0's +74.6 ps (design review, row 37, [runs/018](runs/018-release-3.0-layout.rst)).
- Release 3.0's utilization of the L after routing, 67.86%, leaves about 520 um2 of cells below the own check's ceiling of 70% (design review, row 33, [runs/019](runs/019-release-3.0-signoff.rst)).
- Release 3.0's hold buffers between registers rose from 273 to 671: 37 from the ECO's margin of 8 ps, the rest from the tree in the L, whose launch and capture clocks part nearer the root and arrive later. A change of the tree to take them back was not tried ([doc/release-3.0.rst](doc/release-3.0.rst), section Hold buffers between registers; [runs/020](runs/020-release-3.0-hold-buffers.rst)).

## Tools

The sign-off command `signoff` runs the installed open tools OpenROAD, OpenSTA, Verilator, Yosys and KLayout. The flow also needs GNU make, Python 3 and OpenROAD. The synthesis, layout, simulation and equivalence tools, their versions and the steps they run are given in [tools/README.rst](tools/README.rst).

## Test

```
make ci
```

CI runs the sign-off's lock, design, bench, mutant and coverage checks, placement, the equivalence of the placed netlist with the RTL, the early sign-off and the floorplan check.
It then runs the lock, design and bench checks of releases 1.1, 1.2, 2.0, 3.1 and the grade, the lock check of release 3.0, and the placement, early sign-off and floorplan check of the grade and releases 2.0, 3.0 and 3.1. The five early sign-offs run side by side at the end.

Each sign-off target builds its release to GDS and views, runs the whole sign-off and then the own checks ([doc/checks.rst](doc/checks.rst)).
A `release` target adds the release bars, and a `signoff-record` target writes the run's figures to `runs/signoff.csv`, which is committed after a change that moves them, and runs no own checks.

| Target | Configuration | Build folder and views | Writes |
| --- | --- | --- | --- |
| `make signoff`, `make release`, `make signoff-record` | `signoff/tse.toml` | `build/flow/`, `build/handoff/` | the sign-off in `build/signoff/tse/` (`build/signoff/release/` for the release bars), then `make own-checks`; the record run writes the `tse` rows of `runs/signoff.csv` |
| `make signoff-1.1`, `make release-1.1` | `signoff/tse-1.1.toml` | `build/eco/flow/`, `build/eco/handoff/` | `build/signoff/tse-1.1/` or `build/signoff/release-1.1/`, then `make own-checks-1.1` |
| `make signoff-1.2`, `make release-1.2` | `signoff/tse-1.2.toml` | `build/eco-1.2/flow/`, `build/eco-1.2/handoff/` | `build/signoff/tse-1.2/` or `build/signoff/release-1.2/`, then `make own-checks-1.2` with `check-base-layers-1.2` |
| `make signoff-1200`, `make release-1200`, `make signoff-record-1200` | `signoff/tse-1200.toml` | `build/tse-1200/flow/`, `build/tse-1200/handoff/` | `build/signoff/tse-1200/` or `build/signoff/release-1200/`, then `make own-checks-1200`; the record run writes the `tse-1200` rows |
| `make signoff-2.0`, `make release-2.0`, `make signoff-record-2.0` | `signoff/tse-2.0.toml` | `build/tse-2.0/flow/`, `build/tse-2.0/handoff/` | `build/signoff/tse-2.0/` or `build/signoff/release-2.0/`, then `make own-checks-2.0`; the record run writes the `tse-2.0` rows |
| `make signoff-3.0`, `make release-3.0`, `make signoff-record-3.0` | `signoff/tse-3.0.toml` | `build/tse-3.0/flow/`, `build/tse-3.0/handoff/`, with release 2.0's netlist from `build/tse-2.0/synth/` | `build/signoff/tse-3.0/` or `build/signoff/release-3.0/`, then `make own-checks-3.0`; the record run writes the `tse-3.0` rows |
| `make signoff-3.1`, `make release-3.1`, `make signoff-record-3.1` | `signoff/tse-3.1.toml` | `build/tse-3.1/flow/`, `build/tse-3.1/handoff/`, with the release's own copy and synthesis in `build/tse-3.1/src/` and `build/tse-3.1/synth/` | `build/signoff/tse-3.1/` or `build/signoff/release-3.1/`, then `make own-checks-3.1`; the record run writes the `tse-3.1` rows |

Each figure names the run that made it. The newest, runs/023, ran on commit 3b2461c.
