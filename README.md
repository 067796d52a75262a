# Orinoco-TSE transform search engine

The transform search engine takes one coding unit of inter-prediction residuals at a time, evaluates nine transform positions with and without the secondary transform, and returns the cheapest of the 18 candidates as one 64-bit decision word.
It is a flat ASAP7 block with eight `fakeram_256x64` macros, clocked at 889 ps at the SS corner (0.63 V, 100 C), with a configuration ring on its own 5 ns clock.

![Layout](doc/layout.png)

The picture shows the routed block of commit 6c1c592, drawn by `make layout-picture`. The notch at the northeast corner is ceded to the reference cache.

## Status

The RTL is frozen at 12 lanes (commit d8bb3fe). The block is routed to GDS with its hand-off views, but it is **not signed off**: the first whole sign-off run (commit 6c1c592, record `runs/003-first-signoff.rst`) ended SIGNOFF FAIL, and every item still open stands in `signoff/pending` with its figure and cause.

## Targets

Throughput and latency are the bench's figures on the RTL (commit d8bb3fe). Timing, clocks, cells and utilization are the sign-off's figures on the routed block of commit 6c1c592, and the drop that of commit 7820d2b, where the runs reached them.

| Figure | Target | Measured |
| --- | --- | --- |
| Clock `clk` at SS, 0.63 V, 100 C | 889 ps | met: setup and hold slack non-negative in `func` and `shift` at SS, TT and FF (sign-off `slack`, 36 of 36) |
| Clock `ring_clk` | 5.0 ns | met (same check) |
| Port registers from the mean clock arrival | 30 ps at most | 18.3 ps (flow report); sign-off `clocks` passes |
| Standard cells after synthesis | about 52,000 planned, 104,000 at most | 54,145 (69,291 after routing, taps and fill aside) |
| SLVT share of cells | 25% at most | 8.2% after routing |
| Utilization of the L outline | 54% at the floorplan | 53.87% at the floorplan |
| Slot distance of scripted lane registers | 1 um at most | 0.000 um after detailed placement and after routing |
| Routing | M1 to M7 signals, clean | 0 router violations; sign-off `routing` passes |
| Static drop per rail | 3% at most | 0.61% (4.3 mV) at 72.6 mW with 3.5 mW a macro, on commit 7820d2b; an estimate, since the macro's views are typical-only |
| 16x16 CU interval times lanes | 12,800 lane-cycles at most | 12,588 (1,049 cycles at 12 lanes) |
| 32x32 CU interval times lanes | 102,400 lane-cycles at most | 98,604 (8,217 cycles at 12 lanes) |
| 16x16 latency less 40, times lanes | 25,600 lane-cycles at most | 23,928 (2,034 cycles at 12 lanes) |
| 32x32 latency less 40, times lanes | 204,800 lane-cycles at most | 144,588 (12,089 cycles at 12 lanes) |

## Tools

The sign-off command is `signoff`, which runs the installed open tools OpenROAD, OpenSTA, Verilator, Yosys and KLayout.
The flow itself needs GNU make, Python 3, and OpenROAD for the layout picture.
The team's synthesis, layout, simulation and equivalence tools, with their versions and the steps they run, are described in [tools/README.rst](tools/README.rst).

## Test

```
make ci
```

This runs the bench, mutant, coverage and design checks of the sign-off, synthesis, the layout through placement, the equivalence of the placed netlist with the RTL, the early sign-off of the constraints on the placed design, and the floorplan check.

`make signoff` builds the block from a clean checkout to GDS and the hand-off views (`build/handoff/`), runs the whole sign-off and then the project's own checks (`make own-checks`, described in `doc/checks.rst`). Only SIGNOFF PASS is signed off.
