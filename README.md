# Leveret-LPM

Leveret-LPM is the IPv4 longest-prefix-match engine of an access switch's
ingress pipeline. It takes one lookup per cycle (VRF, destination address,
tag), picks a bucket in a 128-entry ternary root table held in flops, reads
that bucket's row across 24 single-port SRAMs, compares its 36 entries at
once and returns the longest match exactly 11 cycles later. Table writes
arrive over a register ring on their own clock and take one lookup slot
each. The block is flat, in ASAP7, at 1.125 GHz.

![Routed layout](runs/layout_small.png)

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the notes for chip integration in
[doc/integration.rst](doc/integration.rst), and the review findings with
their tests in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Each figure names the run (see [runs/runs.rst](runs/runs.rst)) and the
commit that made it. Figures that involve the macros rest on their
typical-only timing view and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps | 889 ps | setup slack +22.1 ps (estimate) | r3, 8260f15 |
| Hold at FF, 8 ps | met | hold slack +10.2 ps | r3, 8260f15 |
| Ring clock, scan shift | 4 ns, 10 ns | met in both modes | r3, 8260f15 |
| Request and hold budgets, west | 578 ps | met (worst path of the block is a request input) | r3, 8260f15 |
| Result budget, east | 400 ps | met | r3, 8260f15 |
| Ring budgets, north | 2 ns | met | r3, 8260f15 |
| Latency | at most 11, identical | 11 in every run | r3, 8260f15 |
| Throughput | one lookup per cycle less write slots | 100% | r3, 8260f15 |
| Outline | 2:1 at 48% starting utilization | 250.128 x 127.44 um die, 48.0% at the floorplan, 50.7% routed | r3, 8260f15 |
| Cells | about 48,000 (estimate) | 29,205 synthesized, 35,571 placed | r3, 8260f15 |
| SLVT share | at most 25% | 1.8% | r3, 8260f15 |
| Static IR drop per rail, 2.5 mW a macro | at most 3% | 1.21% VDD, 1.22% VSS (estimate) | r3, 8260f15 |
| Clock-pin slew at TT | at most 60 ps | 31.4 ps | r3, 8260f15 |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 | r3, 8260f15 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | r6, 0bcdb39 |

## Status

The design is signed off at the frozen outline and latency: `make signoff`
from a clean tree gave SIGNOFF PASS (runs r4 and, with the widened bench, r6) and the project's own checks
passed (scan shift through all eight chains, no unknown control output
after reset, every bus-plan segment with positive routed slack at SS, SLVT
share). The RTL and the outline are frozen at 36 entries and an 11-cycle
latency (see the plan's RTL freeze), and nothing stands in a pending list.

Still worth knowing: the cell count (29,205 synthesized, 35,571 placed) is
well below the specification's estimate of about 48,000, because no
allowed bucket size comes near it ([runs/sizes.rst](runs/sizes.rst)).
Timing and power figures that involve the macros rest on their
typical-only view and are estimates. The DRC deck checks a sample of the
die's windows on each run, and the IR analysis is static.

## Building

The project needs the sign-off command `signoff`, OpenROAD with
OpenROAD-flow-scripts and the ASAP7 platform, Yosys, Verilator, KLayout,
Python 3 and GNU make, and four team tools for synthesis, place and route,
simulation and equivalence, which [tools/README.rst](tools/README.rst)
names with their versions.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: bench, coverage and mutants, the flow through placement with its checks, equivalence of the placed netlist, the early sign-off |
| `make place` | synthesis, floorplan, scan and placement |
| `make final` | the routed design and its GDS |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC in build/handoff/ |
| `make signoff` | every level from a clean tree to GDS, then the whole sign-off run and the project's own checks |

The test command is `make ci`.
