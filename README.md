# Orinoco-TSE transform search engine

The transform search engine takes one coding unit of inter-prediction residuals at a time, evaluates nine transform positions with and without the secondary transform, and returns the cheapest of the 18 candidates as one 64-bit decision word.
It is a flat ASAP7 block with eight `fakeram_256x64` macros, clocked at 889 ps at the SS corner (0.63 V, 100 C), with a configuration ring on its own 5 ns clock.

![Layout](doc/layout.png)

The picture shows the routed block of commit 8deb70f, drawn by `make layout-picture`. The notch at the northeast corner is ceded to the reference cache.

## Status

The RTL is frozen at 12 lanes (commit d8bb3fe). The block is routed to GDS with its hand-off views (`make handoff`, described in `doc/integration.rst`).

The block is **signed off**: a whole run of `make signoff` from a clean clone of commit 43dce33 ended SIGNOFF PASS (29 checks passed, five not applicable), with the figure record `runs/signoff.csv` held within 2% and every own check passing (`runs/006-signoff-pass.rst`). The same held on commit a1a755e. The open list `signoff/pending` is empty. The layout of both commits is that of 8deb70f, whose recorded run is `runs/005-whole-signoff.rst`.

Checks that the sign-off leaves out or samples: the DRC deck runs on 73 of the die's 361 windows, as the command draws them, and two further draws passed too; the macro's views are typical-only, so macro paths, power and drop are estimates; the equivalence check compares with `scan_en` at 0, and the scan shift is checked by the project's own simulation (`make own-checks`).

## Targets

Throughput and latency are the bench's figures on the RTL (commit d8bb3fe), repeated by the sign-off of 8deb70f. Timing, clocks, cells, drop and utilization are the sign-off's figures on the routed block of commit 8deb70f (`runs/005-whole-signoff.rst`), which the passing runs of a1a755e and 43dce33 repeated, unless the row says otherwise.

| Figure | Target | Measured |
| --- | --- | --- |
| Clock `clk` at SS, 0.63 V, 100 C | 889 ps | met: +44.4 ps setup at SS, +7.6 ps hold at FF, non-negative in `func` and `shift` at SS, TT and FF (sign-off `slack`, 36 of 36) |
| Clock `ring_clk` | 5.0 ns | met (same check) |
| Port registers from the mean clock arrival | 30 ps at most | 19.3 ps at SS (sign-off `clocks`); 18.4 ps by the flow's report |
| Clock-pin slew | 60 ps at most | 38.9 ps at TT (sign-off); 53.2 ps at SS by the flow's report |
| Standard cells after synthesis | about 52,000 planned, 104,000 at most | 54,145 (60,650 after routing, taps and fill aside, with 1,747 hold buffers) |
| SLVT share of cells | 25% at most | 12.0% after routing (own check) |
| Utilization of the L outline | 54% at the floorplan | 53.87% at the floorplan |
| Slot distance of scripted lane registers | 1 um at most | 0.000 um after detailed placement and after routing (own check) |
| Routing | M1 to M7 signals, clean | 0 router violations, 0 opens and shorts; sign-off `routing` passes |
| Static drop per rail | 3% at most | 0.65% on VDD (4.6 mV) at 72.5 mW with 3.5 mW a macro; an estimate, since the macro's views are typical-only |
| 16x16 CU interval times lanes | 12,800 lane-cycles at most | 12,588 (1,049 cycles at 12 lanes) |
| 32x32 CU interval times lanes | 102,400 lane-cycles at most | 98,604 (8,217 cycles at 12 lanes) |
| 16x16 latency less 40, times lanes | 25,600 lane-cycles at most | 23,928 (2,034 cycles at 12 lanes) |
| 32x32 latency less 40, times lanes | 204,800 lane-cycles at most | 144,588 (12,089 cycles at 12 lanes) |

The hold buffers exceed by 247 the allowance of 1,500 in the outline's derivation in the specification. After routing, the cells and macros fill 56.1% of the L (own check), against 54% at the floorplan, with the clock and scan-enable trees and the repairs added.

## Tools

The sign-off command is `signoff`, which runs the installed open tools OpenROAD, OpenSTA, Verilator, Yosys and KLayout.
The flow itself needs GNU make, Python 3, and OpenROAD for the layout picture.
The team's synthesis, layout, simulation and equivalence tools, with their versions and the steps they run, are described in [tools/README.rst](tools/README.rst).

## Test

```
make ci
```

This runs the bench, mutant, coverage and design checks of the sign-off, synthesis, the layout through placement, the equivalence of the placed netlist with the RTL, the early sign-off of the constraints on the placed design, and the floorplan check.

`make signoff` builds the block from a clean checkout to GDS and the hand-off views (`build/handoff/`), runs the whole sign-off and then the project's own checks (`make own-checks`, described in `doc/checks.rst`). Only SIGNOFF PASS is signed off. `make signoff-record` does the same with `--record`, which rewrites `runs/signoff.csv` from the run's figures; that file is generated so, and committed after a change that moves the figures.
