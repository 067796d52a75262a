# Orinoco-TSE transform search engine

The transform search engine takes one coding unit of inter-prediction residuals at a time, evaluates nine transform positions with and without the secondary transform, and returns the cheapest of the 18 candidates as one 64-bit decision word.
It is a flat ASAP7 block with eight `fakeram_256x64` macros, clocked at 889 ps at the SS corner (0.63 V, 100 C), with a configuration ring on its own 5 ns clock.

![Layout](doc/layout.png)

The layout picture is made by the layout flow (`make layout-picture`).

## Targets

Throughput and latency are the bench's figures on the RTL, and timing is the layout flow's own, ahead of sign-off. The drop waits for the sign-off's power run.

| Figure | Target | Measured |
| --- | --- | --- |
| Clock `clk` at SS, 0.63 V, 100 C | 889 ps | met with 24.5 ps of setup slack after routing, by the flow's timing |
| Clock `ring_clk` | 5.0 ns | met after routing, by the flow's timing |
| Standard cells after synthesis | about 52,000 planned, 104,000 at most | 54,145 |
| SLVT share of cells | 25% at most | 7.7% after synthesis, 7.9% after routing |
| Utilization of the L outline | 54% | 55.1% after detailed placement |
| Static drop per rail | 3% at most | not yet measured |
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

This runs the bench and the design checks of the sign-off, synthesis, the layout through placement, the equivalence of the placed netlist with the RTL, the early sign-off of the constraints on the placed design, and the floorplan check.
