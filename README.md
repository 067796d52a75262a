# Orinoco-TSE transform search engine

The transform search engine takes one coding unit of inter-prediction residuals at a time, evaluates nine transform positions with and without the secondary transform, and returns the cheapest of the 18 candidates as one 64-bit decision word.
It is a flat ASAP7 block with eight `fakeram_256x64` macros, clocked at 889 ps at the SS corner (0.63 V, 100 C), with a configuration ring on its own 5 ns clock.

![Layout](doc/layout.png)

The picture shows the routed block of commit 6c3beeb, drawn by `make layout-picture`; `doc/units.png` shows its cells coloured by unit (`make units-picture`). The notch at the northeast corner is ceded to the reference cache, and the abstract gives the L as OVERLAP rectangles so that a top can place there.

## Status

The RTL is frozen at 12 lanes (commit d8bb3fe). The block is routed to GDS, and `make handoff` writes every hand-off view with a manifest (`doc/integration.rst`).

Release 1.0 is commit 7385b9e (`doc/release-1.0.rst`). The block is **signed off and released**: from clean clones of that commit, `make signoff` and `make release` (the sign-off's release bars, with nothing open) each ended SIGNOFF PASS, with 30 checks passing, four not applicable (frozen, antenna, rebuilt, levels), the ten listed faults each caught, the figure record held within 2%, and every own check passing (`runs/008-release-1.0.rst`). The open list `signoff/pending` is empty. Later commits change documents and records only.

Checks that the sign-off leaves out or samples: the DRC deck runs on 73 of the die's 361 windows, as the command draws them, and the three draws that passed (runs/006 and runs/008) checked 149 different windows; the macro's views are typical-only, so macro paths, power and drop are estimates; the equivalence check compares with `scan_en` at 0, and the scan shift is checked by the project's own simulation (`make own-checks`).

## Targets

Throughput and latency are the bench's figures on the RTL (commit d8bb3fe), repeated by the sign-off of 7385b9e. Timing, clocks, cells, drop and utilization are the sign-off's figures on the routed block of commit 7385b9e (runs/008), whose layout is that of 6c3beeb (runs/007), unless the row says otherwise.

| Figure | Target | Measured |
| --- | --- | --- |
| Clock `clk` at SS, 0.63 V, 100 C | 889 ps | met: +37.5 ps setup at SS, +5.6 ps hold at FF, non-negative in `func` and `shift` at SS, TT and FF (sign-off `slack`, 36 of 36) |
| Clock `ring_clk` | 5.0 ns | met (same check) |
| Port registers from the mean clock arrival | 30 ps at most | 19.1 ps at SS (sign-off `clocks`) |
| Clock-pin slew | 60 ps at most | 39.2 ps at TT (sign-off `clocks`) |
| Standard cells after synthesis | about 52,000 planned, 104,000 at most | 54,145 (59,410 after routing, taps and fill aside, with 509 hold buffers) |
| Hold buffers | 1,500 at most, the outline's allowance | 509: 147 on macro data pins, 154 on port registers and residual macros, 97 on scan hops, 111 between registers (`make hold-report`, runs/007) |
| Die area | 35,925.5 um2 at most, the outline fixed at RTL freeze | 35,925.4 um2 (sign-off goal) |
| SLVT share of cells | 25% at most | 11.8% after routing (own check) |
| Utilization of the L outline | 54% at the floorplan | 53.87% at the floorplan; 55.75% after routing (own check) |
| Slot distance of scripted lane registers | 1 um at most | 0.000 um after detailed placement and after routing (own check) |
| Routing | M1 to M7 signals, clean | 0 router violations, 0 opens and shorts; sign-off `routing` passes |
| Static drop per rail | 3% at most | 0.65% on VDD (4.56 mV) at 72.5 mW with 3.5 mW a macro; an estimate, since the macro's views are typical-only |
| 16x16 CU interval times lanes | 12,800 lane-cycles at most | 12,588 (1,049 cycles at 12 lanes) |
| 32x32 CU interval times lanes | 102,400 lane-cycles at most | 98,604 (8,217 cycles at 12 lanes) |
| 16x16 latency less 40, times lanes | 25,600 lane-cycles at most | 23,928 (2,034 cycles at 12 lanes) |
| 32x32 latency less 40, times lanes | 204,800 lane-cycles at most | 144,588 (12,089 cycles at 12 lanes) |

Hold at FF is +5.6 ps inside the block. Flat timing at a top was seen to read a block's hold 4 to 6 ps worse than the block alone, so the top must time the block flat (`doc/integration.rst`).

## Tools

The sign-off command is `signoff`, which runs the installed open tools OpenROAD, OpenSTA, Verilator, Yosys and KLayout.
The flow itself needs GNU make, Python 3, and OpenROAD for the layout picture.
The team's synthesis, layout, simulation and equivalence tools, with their versions and the steps they run, are described in [tools/README.rst](tools/README.rst).

## Test

```
make ci
```

This runs the bench, mutant, coverage and design checks of the sign-off, synthesis, the layout through placement, the equivalence of the placed netlist with the RTL, the early sign-off of the constraints on the placed design, and the floorplan check.

`make signoff` builds the block from a clean checkout to GDS and the hand-off views (`build/handoff/`), runs the whole sign-off and then the project's own checks (`make own-checks`, described in `doc/checks.rst`). Only SIGNOFF PASS is signed off. `make release` does the same with the sign-off's release bars, under which nothing may stay open. `make hold-report`, `make integration-report` and `make units-picture` write the hold buffers by class, the integration figures and the unit picture from the final database. `make signoff-record` does the same with `--record`, which rewrites `runs/signoff.csv` from the run's figures; that file is generated so, and committed after a change that moves the figures.
