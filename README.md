# Leveret-LPM

Leveret-LPM is the IPv4 longest-prefix-match engine of an access switch's
ingress pipeline. It takes one lookup per cycle (VRF, destination address,
tag), picks a bucket in a 128-entry ternary root table held in flops, reads
that bucket's row across 24 single-port SRAMs, compares its 36 entries at
once and returns the longest match exactly 11 cycles later. Table writes
arrive over a register ring on their own clock and take one lookup slot
each. The block is flat, in ASAP7, and comes in two speed grades that drop
into the same slot: 1.125 GHz and 1.333 GHz.

![Routed layout of the 1.333 GHz grade](runs/layout_small.png)

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the notes for chip integration in
[doc/integration.rst](doc/integration.rst), and the review findings with
their tests in [doc/design_review.rst](doc/design_review.rst).

## Releases

Release 1.2 is the current one, commit d773cd0, and its release run is r18
([runs/r18.rst](runs/r18.rst)): `make signoff SIGNOFF_ARGS=--release` from a
fresh clone of that commit with an empty build folder gave SIGNOFF PASS for
the 1.333 GHz grade, for the 1.125 GHz full build and for release 1.1's ECO,
and the project's own checks passed on all three databases. Commits after it
change documents and run records only.

Release 1.2 adds the 1.333 GHz grade. It is built from the same RTL as
release 1.1, by the same scripts with `make GRADE=1333`, and keeps release
1.0's outline, pins, pin order, function and 11-cycle latency, which its
sign-off holds against the rebuilt release 1.0. Its own limits are in
`signoff/leveret_1333.limits.toml`, and its configuration
`signoff/leveret_1333.toml` (`leveret-1333`) runs the bench, gate simulation
and power at 750 ps. The 1.125 GHz grade of release 1.2 is release 1.1's
layout unchanged, and `make handoff` and `make GRADE=1333 handoff` build the
two grades' views ([doc/releases.rst](doc/releases.rst),
[doc/integration.rst](doc/integration.rst), section "Speed grades").

Release 1.1 is commit 6edae93, and its release run is r11
([runs/r11.rst](runs/r11.rst)). It changed one result: a lookup that the
parser sends in a write slot, against the hold, returns `res_hit` 0 with next
hop 0xFFF, where release 1.0 returned next hop 0 as for a root miss. It was
made as an ECO on the routed database of release 1.0: `make eco` rebuilds
release 1.0 from commit a228255 with its own scripts, checks the routed DEF's
checksum that [runs/r9.rst](runs/r9.rst) names, adds 25 cells next to their
drivers and loads while every other cell stays locked, and reroutes only the
54 nets whose pins changed. The ECO has its own sign-off configuration,
`signoff/leveret_eco.toml`, with a `[frozen]` table that holds ports, pins,
pin order, outline, placement and clock tree to release 1.0.

Release 1.0 is commit a228255, and its release run is r9
([runs/r9.rst](runs/r9.rst)).

The full build of this tree's RTL at 1.125 GHz (the next base) is signed off
as well, with a layout of its own, and its pins also stand where release 1.0
has them.

What is known about all of them:

- The SRAM macro has a typical-only timing view, so every figure that
  involves the macros (their paths, power and the IR drop they cause, and the
  block's Liberty views) is an estimate.
- The DRC deck runs on 68 of the die's 338 windows each time, as it draws
  them.
- The IR analysis is static only.
- The design has about 29,200 cells after synthesis and 35,000 to 37,000
  after layout, against the first estimate of about 48,000. The
  specification's ceiling is 72,000, twice its corrected estimate of about
  36,000, and no allowed bucket size comes near 48,000
  ([runs/sizes.rst](runs/sizes.rst)).
- The request inputs are the tightest ends at 750 ps: +27.8 ps of setup and
  +4.0 ps of hold, because their budget counts from one register at the mean
  clock arrival and the 5% derate of the whole clock latency falls on both
  sides ([doc/plan.rst](doc/plan.rst), "The 1.333 GHz grade").
- The worst-path reports (`make path-groups`) read the port budgets lower
  than sign-off does, because their timer counts from the reference
  register's early arrival with reconvergence credit
  ([runs/r13.rst](runs/r13.rst)).
- The ECO stage needs the project's git history, since it rebuilds release
  1.0 from its commit.

## Targets and results

Each figure names the run (see [runs/runs.rst](runs/runs.rst)) and the
commit that made it. Figures that involve the macros rest on their
typical-only timing view and are estimates. Where the 1.333 GHz grade has a
target of its own, the specification column gives it after the semicolon.

| Target | Specification | 1.125 GHz, release 1.1 (ECO) | 1.125 GHz, full build | 1.333 GHz grade |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps | 889 ps; 750 ps | setup slack +66.8 ps | +74.3 ps | +27.8 ps |
| Hold at FF, 8 ps | met | hold slack +10.0 ps | +4.1 ps | +4.0 ps |
| Ring clock, scan shift | 4 ns, 10 ns | met in both modes | met in both modes | met in both modes |
| Request and hold budgets, west (65%) | 578 ps; 488 ps | met | met | met |
| Result budget, east | 400 ps | met | met | met |
| Ring budgets, north | 2 ns | met | met | met |
| Latency | at most 11, identical | 11 in every run | 11 in every run | 11 in every run |
| Throughput | one lookup per cycle less write slots | 100% | 100% | 100% |
| Outline | die 31,870 to 31,880 um², release 1.0's | 250.128 x 127.44 um, 50.7% routed | same die, 50.5% routed | same die, 51.3% routed |
| Pins and pin order | release 1.0's | held (frozen) | held (frozen) | held (frozen) |
| Cells | at most 72,000 | 35,572 placed | 29,199 synthesized, 34,974 placed | 29,193 synthesized, 36,914 placed |
| SLVT share | at most 25% | 5.8% | 3.5% | 7.5% |
| Static IR drop per rail | at most 3%, 2.5 mW a macro; 2.97 mW | 1.21% (estimate) | 1.11% (estimate) | 1.31% (estimate) |
| Power at TT, workload | reported | 144.29 mW (estimate) | 143.90 mW (estimate) | 170.67 mW (estimate) |
| Clock-pin slew at TT | at most 60 ps | 31.6 ps | 47.0 ps | 42.6 ps |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 | M2 to M7 | M2 to M7 |
| Bus-plan segments, routed slack at SS | reported | +115.7 ps worst (row index) | +130.2 ps worst (row index) | +87.1 ps worst (row index) |
| Bus plan at placement (CI) | every segment positive | not applicable | +104.2 ps worst (port flops to root) | +86.9 ps worst (row index) |
| ECO: cells added, moved, removed, resized; nets rerouted | no earlier cell moved | 25, 0, 0, 0; 54 | not applicable | not applicable |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

The release 1.1 column comes from run r11 on commit 6edae93, and the release
run r18 of release 1.2 (commit d773cd0) signed that layout off again with
this tree's configuration. The two full-build columns come from run r17 on
commit b292d02 at four threads ([runs/r17.rst](runs/r17.rst)), which run r18
reproduced with the same routed DEFs; the placed bus figures are those of r17
and of the CI run on d773cd0.

## Status

Both grades are signed off at the frozen outline, pins and latency: in the
release run r18 `leveret-1333` (750 ps), `leveret` (the 1.125 GHz full
build) and `leveret-eco` (release 1.1) each gave SIGNOFF PASS with the
release bars, and the project's own
checks passed on all three databases (scan shift through all eight chains,
no unknown control output after reset, every bus-plan segment with positive
routed slack at SS, SLVT share, each timing exception reaching only the
registers its reason names, and the bench failing on each recorded mutant).
CI holds each landing to the bus plan at placement in both grades (13 steps
passed on d773cd0 in 10 minutes). Nothing stands in a pending list.

## Building

The project needs the sign-off command `signoff`, OpenROAD with
OpenROAD-flow-scripts and the ASAP7 platform, Yosys, Verilator, KLayout,
Python 3 and GNU make, and four team tools for synthesis, place and route,
simulation and equivalence, which [tools/README.rst](tools/README.rst)
names with their versions.

Every target builds the 1.125 GHz grade in `build/`, and with `GRADE=1333`
the 1.333 GHz grade in `build/g1333/`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: bench, coverage and mutants, and for each grade the flow through placement with its checks, the bus plan's check on the placed design, equivalence of the placed netlist and the early sign-off, with the exceptions check and the 750 ps bench besides |
| `make place` | synthesis, floorplan, scan and placement |
| `make final` | the routed design, repaired where it misses, and its GDS |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF, both modes' SDC and the clock insertion delay in the grade's `handoff/` folder, at 1.125 GHz from release 1.1's ECO database |
| `make eco` | release 1.0 rebuilt from its commit and checked, the patched copy and its synthesis, the ECO's netlist edit, placement, incremental routing, repair step and final views in build/eco/ |
| `make eco-signoff` | the ECO's sign-off run and the project's own checks on its database |
| `make release-pins` | writes `floorplan/release_pins.tcl` again from the rebuilt release 1.0 |
| `make signoff` | every level from a clean tree to GDS, the ECO included, then the sign-off runs of both grades and of the ECO, the project's own checks, the worst paths by group, and both grades' hand-off views (`SIGNOFF_ARGS=--record` renews the record, `--release` applies the release bars) |

The test command is `make ci`.
