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

## Release 1.0

Release 1.0 is the signed-off design, tagged `v1.0` on commit a228255. Its
layout is that of run r8 (built from a clean clone of commit 40308e0, whose
design files the tagged commit keeps unchanged), and run r9 is `signoff run
--release` through `make signoff` from a clean clone of the tagged commit.
Run r9 gave SIGNOFF PASS with the release bars, nothing open, and the own
checks passed, with every figure equal to run r8's
([runs/r9.rst](runs/r9.rst)). Commits after the tag change documents and run
records only, unless they say otherwise.

1.0 contains the RTL at 36 entries and 11 cycles, the testbench and reference
model, the constraints of both modes, the synthesis, floorplan, grid, scan,
clock-tree, bus-layer, routing and hand-off scripts, the sign-off
configuration, and the bus plan with the routed figures of run r8
([doc/plan.rst](doc/plan.rst), section "Bus plan"). `make handoff` writes
GDS, LEF, Liberty at SS and FF, the netlist, SPEF and the SDC of both modes
([doc/integration.rst](doc/integration.rst), section "Hand-off views").

What is known about it:

- The SRAM macro has a typical-only timing view, so every figure that
  involves the macros (their paths, power and the IR drop they cause, and the
  block's Liberty views) is an estimate.
- The DRC deck runs on 68 of the die's 338 windows each time, as it draws
  them.
- The IR analysis is static only.
- The design has 29,205 cells after synthesis and 35,547 after layout,
  against the first estimate of about 48,000. The specification's ceiling
  is now 72,000, twice its corrected estimate of about 36,000, and no
  allowed bucket size comes near 48,000 ([runs/sizes.rst](runs/sizes.rst)).

## Targets and results

Each figure names the run (see [runs/runs.rst](runs/runs.rst)) and the
commit that made it. Figures that involve the macros rest on their
typical-only timing view and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps | 889 ps | setup slack +65.6 ps | r8, 40308e0 |
| Hold at FF, 8 ps | met | hold slack +10.5 ps | r8, 40308e0 |
| Ring clock, scan shift | 4 ns, 10 ns | met in both modes | r8, 40308e0 |
| Request and hold budgets, west | 578 ps | met (worst path of the block is a request input) | r8, 40308e0 |
| Result budget, east | 400 ps | met | r8, 40308e0 |
| Ring budgets, north | 2 ns | met | r8, 40308e0 |
| Latency | at most 11, identical | 11 in every run | r8, 40308e0 |
| Throughput | one lookup per cycle less write slots | 100% | r8, 40308e0 |
| Outline | 2:1 at 48% starting utilization, die 31,870 to 31,880 um² | 250.128 x 127.44 um die (31,876 um²), 48.0% at the floorplan, 50.7% routed | r8, 40308e0 |
| Cells | about 48,000 (estimate), at most 72,000 | 29,205 synthesized, 35,547 placed | r8, 40308e0 |
| SLVT share | at most 25% | 5.9% | r8, 40308e0 |
| Static IR drop per rail, 2.5 mW a macro | at most 3% | 1.21% VDD, 1.21% VSS (estimate) | r8, 40308e0 |
| Clock-pin slew at TT | at most 60 ps | 31.6 ps | r8, 40308e0 |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 | r8, 40308e0 |
| Bus-plan segments, routed slack at SS | reported | +115.7 ps worst (row index), every segment positive | r8, 40308e0 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, and with the release bars | r8, 40308e0; r9, a228255 (v1.0) |

## Status

The design is signed off at the frozen outline and latency, at the
specification's updated limits: `make signoff SIGNOFF_ARGS=--record` from a
clean clone (run r7) and `make signoff` after it (run r8) gave SIGNOFF PASS,
and the project's own checks passed (scan shift through all eight chains, no
unknown control output after reset, every bus-plan segment with positive
routed slack at SS, SLVT share, each timing exception reaching only the
registers its reason names, and the bench failing on each recorded mutant).
The RTL and the outline are frozen at 36 entries and an 11-cycle latency (see
the plan's RTL freeze), and nothing stands in a pending list.

## Building

The project needs the sign-off command `signoff`, OpenROAD with
OpenROAD-flow-scripts and the ASAP7 platform, Yosys, Verilator, KLayout,
Python 3 and GNU make, and four team tools for synthesis, place and route,
simulation and equivalence, which [tools/README.rst](tools/README.rst)
names with their versions.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: bench, coverage and mutants, the flow through placement with its checks, the bus plan's check on the placed design, the exceptions check on the placed netlist, equivalence of the placed netlist, the early sign-off |
| `make place` | synthesis, floorplan, scan and placement |
| `make final` | the routed design and its GDS |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF, both modes' SDC and the clock insertion delay in build/handoff/ |
| `make signoff` | every level from a clean tree to GDS, then the whole sign-off run, the project's own checks and the worst paths by group (`SIGNOFF_ARGS=--record` renews the record, `--release` applies the release bars) |

The test command is `make ci`.
