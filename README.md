# Leveret-LPM

Leveret-LPM is the IPv4 longest-prefix-match engine of an access switch's
ingress pipeline. It takes one lookup per cycle (VRF, destination address,
tag), picks a bucket in a 128-entry ternary root table held in flops, reads
that bucket's row across 24 single-port SRAMs, compares its 36 entries at
once and returns the longest match exactly 11 cycles later. Table writes
arrive over a register ring on their own clock and take one lookup slot
each. The block is flat, in ASAP7, at 1.125 GHz.

![Routed layout of release 1.1](runs/layout_small.png)

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the notes for chip integration in
[doc/integration.rst](doc/integration.rst), and the review findings with
their tests in [doc/design_review.rst](doc/design_review.rst).

## Releases

Release 1.1 is the current one, commit 6edae93, and its
release run is r11 ([runs/r11.rst](runs/r11.rst)): `make signoff
SIGNOFF_ARGS=--release` from a fresh clone of that commit gave SIGNOFF PASS
for the ECO and for the full build, and the own checks passed on both.
Commits after the tag change documents and run records only. Release 1.1
changes one result: a lookup that the parser sends in a write slot, against
the hold, returns `res_hit` 0 with next hop 0xFFF, where release 1.0 returned
next hop 0 as for a root miss ([doc/releases.rst](doc/releases.rst)). It was made as an ECO on the routed
database of release 1.0: `make eco` rebuilds release 1.0 from commit a228255
with its own scripts, checks the routed DEF's checksum that
[runs/r9.rst](runs/r9.rst) names, adds 25 cells next to their drivers and
loads while every other cell stays locked, and reroutes only the 54 nets
whose pins changed. The ECO has its own sign-off configuration,
`signoff/leveret_eco.toml`, with the specification's limits and a `[frozen]`
table that holds ports, pins, pin order, outline, placement and clock tree to
release 1.0. `make handoff` builds the views from the ECO's database.

Release 1.0 is commit a228255, and its release run is r9
([runs/r9.rst](runs/r9.rst)).

The RTL, bench and model of this tree carry the 1.1 change, and
`eco/collision_next_hop.patch` holds it against release 1.0. The full build
from this RTL (the next base) is signed off as well, with a layout of its
own.

What is known about both:

- The SRAM macro has a typical-only timing view, so every figure that
  involves the macros (their paths, power and the IR drop they cause, and the
  block's Liberty views) is an estimate.
- The DRC deck runs on 68 of the die's 338 windows each time, as it draws
  them.
- The IR analysis is static only.
- The design has 29,199 cells after synthesis and about 35,200 to 35,600
  after layout, against the first estimate of about 48,000. The
  specification's ceiling is 72,000, twice its corrected estimate of about
  36,000, and no allowed bucket size comes near 48,000
  ([runs/sizes.rst](runs/sizes.rst)).
- The ECO's worst hold path is one of its own, from the stage 5 to the stage
  6 collision mark, at +10.0 ps at FF.
- The ECO stage needs the project's git history, since it rebuilds release
  1.0 from its commit.

## Targets and results

Each figure names the run (see [runs/runs.rst](runs/runs.rst)) and the
commit that made it. Figures that involve the macros rest on their
typical-only timing view and are estimates. The release column is the ECO's
layout (release 1.1), the last column the full build of the same RTL.

| Target | Specification | Release 1.1 (ECO) | Full build |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps | 889 ps | setup slack +66.8 ps | +75.8 ps |
| Hold at FF, 8 ps | met | hold slack +10.0 ps | +8.3 ps |
| Ring clock, scan shift | 4 ns, 10 ns | met in both modes | met in both modes |
| Request and hold budgets, west | 578 ps | met | met |
| Result budget, east | 400 ps | met | met |
| Ring budgets, north | 2 ns | met | met |
| Latency | at most 11, identical | 11 in every run | 11 in every run |
| Throughput | one lookup per cycle less write slots | 100% | 100% |
| Outline | 2:1 at 48% starting utilization, die 31,870 to 31,880 um² | 250.128 x 127.44 um (31,876 um²), 50.7% routed | same die, 50.6% routed |
| Cells | about 48,000 (estimate), at most 72,000 | 35,572 placed (release 1.0 and 25) | 29,199 synthesized, 35,192 placed |
| SLVT share | at most 25% | 5.8% | 4.1% |
| Static IR drop per rail, 2.5 mW a macro | at most 3% | 1.21% (estimate) | 1.11% (estimate) |
| Power at TT, workload | reported | 144.29 mW (estimate) | 144.31 mW (estimate) |
| Clock-pin slew at TT | at most 60 ps | 31.6 ps | 29.5 ps |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 | M2 to M7 |
| Bus-plan segments, routed slack at SS | reported | +115.7 ps worst (row index) | +111.7 ps worst (row index) |
| Bus plan at placement (CI) | every segment positive | not applicable | +33.5 ps worst (port flops to root), +182.7 ps columns to east edge |
| ECO: cells added, moved, removed, resized; nets rerouted | no earlier cell moved | 25, 0, 0, 0; 54 | not applicable |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

Every figure of both columns comes from run r11 on commit 6edae93 (release 1.1)
and equals run r10's (commits bdad823 and 2b0bf0d). The placed bus figures
are from the CI run on commit bdad823.

## Status

Release 1.1 and the full build of its RTL are signed off at the frozen
outline and latency: the ECO's configuration and the full build's gave SIGNOFF
PASS with the release bars (run r11), and the project's own checks passed on both databases (scan shift
through all eight chains, no unknown control output after reset, every
bus-plan segment with positive routed slack at SS, SLVT share, each timing
exception reaching only the registers its reason names, and the bench failing
on each recorded mutant). CI holds each landing to the bus plan at placement.
Nothing stands in a pending list.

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
| `make handoff` | from the ECO's database: GDS, LEF, Liberty at SS and FF, netlist, SPEF, both modes' SDC and the clock insertion delay in build/handoff/ |
| `make eco` | release 1.0 rebuilt from its commit and checked, the patched copy and its synthesis, the ECO's netlist edit, placement, incremental routing, repair step and final views in build/eco/ |
| `make eco-signoff` | the ECO's sign-off run and the project's own checks on its database |
| `make signoff` | every level from a clean tree to GDS, the ECO included, then both sign-off runs, the project's own checks and the worst paths by group (`SIGNOFF_ARGS=--record` renews the record, `--release` applies the release bars) |

The test command is `make ci`.
