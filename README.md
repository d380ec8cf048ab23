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

Release 1.3 carries spare cells in the base of both grades: 40 clusters of
16 cells, two scan flops and 14 gates and ties each, placed from the data
flow so that every logic cell of the core domain lies within 30 um of one,
and 1.1% of the standard-cell area. A logic fix after tape-out can then be
made in metal and vias alone ([doc/plan.rst](doc/plan.rst), "Spare cells";
[doc/integration.rst](doc/integration.rst), "Spare cells"). The clock tree is
built of LVT cells, which widened the request inputs' window between setup
and hold from 31 to 43 ps at 750 ps (doc/plan.rst, "Insertion delay"). It is
laid out from the same RTL as releases 1.1 and 1.2 and keeps release 1.0's
outline, pins, pin order, function and 11-cycle latency in both grades. Both
grades are full builds, and `make handoff` builds each grade's views from its
own. Release 1.3 is commit 069059e, and its release run is r21
([runs/r21.rst](runs/r21.rst)): `make signoff SIGNOFF_ARGS=--release` from a
fresh clone of that commit with an empty build folder gave SIGNOFF PASS for
both grades and for release 1.1's ECO, and the project's own checks and the
spare check passed on every database. Runs r19 and r20
([runs/r19.rst](runs/r19.rst), [runs/r20.rst](runs/r20.rst)) judged the
spare base and the clock tree. Commits after 069059e change run records and
documents only.

Release 1.2 is commit d773cd0, and its release run is r18
([runs/r18.rst](runs/r18.rst)). It added the 1.333 GHz grade, built from the
same RTL as release 1.1 by the same scripts with `make GRADE=1333`, with its
own limits in `signoff/leveret_1333.limits.toml` and its configuration
`signoff/leveret_1333.toml` (`leveret-1333`), which runs the bench, gate
simulation and power at 750 ps ([doc/releases.rst](doc/releases.rst)). A
clean clone of d773cd0 still reproduces it.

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

Release 1.1's ECO and the rebuild of release 1.0, the pin reference of every
grade, stay in `make signoff` and pass there. They reproduce release 1.1 and
no longer feed the hand-off.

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
- The request inputs are the tightest ends of both grades: at 750 ps +29.5
  ps of setup and +13.6 ps of hold, because their budget counts from the mean
  clock arrival at the port registers and the 5% derate of the whole clock
  latency falls on both sides ([doc/plan.rst](doc/plan.rst), "Insertion
  delay").
- The ring-domain row staging in the slice channels lies up to 159 um from
  the only ring-domain spare cluster, at the ring node.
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

| Target | Specification | 1.125 GHz, release 1.3 | 1.333 GHz, release 1.3 | 1.125 GHz, release 1.1 (ECO) | 1.333 GHz, release 1.2 |
|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps | 889 ps; 750 ps | setup slack +82.6 ps | +29.5 ps | +66.8 ps | +27.8 ps |
| Hold at FF, 8 ps | met | hold slack +15.2 ps | +12.9 ps | +10.0 ps | +4.0 ps |
| Ring clock, scan shift | 4 ns, 10 ns | met in both modes | met in both modes | met in both modes | met in both modes |
| Request and hold budgets, west (65%) | 578 ps; 488 ps | met | met | met | met |
| Result budget, east | 400 ps | met | met | met | met |
| Ring budgets, north | 2 ns | met | met | met | met |
| Latency | at most 11, identical | 11 in every run | 11 in every run | 11 in every run | 11 in every run |
| Throughput | one lookup per cycle less write slots | 100% | 100% | 100% | 100% |
| Outline | die 31,870 to 31,880 um², release 1.0's | 250.128 x 127.44 um, 50.9% routed | same die, 51.0% routed | same die, 50.7% routed | same die, 51.3% routed |
| Pins and pin order | release 1.0's | held (frozen) | held (frozen) | held (frozen) | held (frozen) |
| Cells | at most 72,000 | 29,199 synthesized, 36,433 placed | 29,193 synthesized, 36,842 placed | 35,572 placed | 36,914 placed |
| Spare cells | 1 to 2% of the cell area, every logic cell within 30 um | 640 in 40 clusters, 1.13%, 27.4 um | 640 in 40 clusters, 1.12%, 27.4 um | none | none |
| SLVT share | at most 25% | 2.5% | 6.1% | 5.8% | 7.5% |
| Static IR drop per rail | at most 3%, 2.5 mW a macro; 2.97 mW | 1.11% (estimate) | 1.31% (estimate) | 1.21% (estimate) | 1.31% (estimate) |
| Power at TT, workload | reported | 144.37 mW (estimate) | 170.19 mW (estimate) | 144.29 mW (estimate) | 170.67 mW (estimate) |
| Clock skew, port-register skew | port registers within 30 ps | 28.7, 4.9 ps | 22.5, 4.7 ps | not recorded | 26.8, 8.3 ps |
| Clock-pin slew at TT | at most 60 ps | 35.8 ps | 25.3 ps | 31.6 ps | 42.6 ps |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| Bus-plan segments, routed slack at SS | reported | +114.7 ps worst (row index) | +80.8 ps worst (row index) | +115.7 ps worst (row index) | +87.1 ps worst (row index) |
| Bus plan at placement (CI) | every segment positive | +109.8 ps worst (row index) | +70.2 ps worst (columns to east edge) | not applicable | +86.9 ps worst (row index) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

The release 1.3 columns come from run r20 at commits c9d270f (1.125 GHz) and
4e2fcc0 (1.333 GHz, whose routed DEF c9d270f rebuilds byte for byte)
([runs/r20.rst](runs/r20.rst)), and the release run r21 on 069059e gave the
same routed DEFs and the same sign-off figures; each routed segment's slack
is listed in runs/r20.rst.
The placed bus figures are those of run r19, since the clock tree does not
change the placement. The release 1.1 column comes from run r11 on commit
6edae93, and the release 1.2 column from run r17 on commit b292d02, which the
release run r18 reproduced.

## Status

Both grades of release 1.3 are signed off at the frozen outline, pins and
latency with their spare clusters in: in the release run r21 `leveret` (889
ps), `leveret-1333` (750 ps) and `leveret-eco` (release 1.1) each gave
SIGNOFF PASS with the release bars and the record compared, and the
project's own checks passed on all three routed databases (scan shift through
all eight chains, no unknown control output after reset, every bus-plan
segment with positive routed slack at SS, SLVT share, each timing exception
reaching only the registers its reason names, the bench failing on each
recorded mutant, and on both grades the spare check). `make check-cases`
saw each check, the spare check's five cases among them, refuse its bad
inputs in both grades (run r20). CI holds each landing to the bus plan and
the spare plan at placement in both grades (15 steps passed on 069059e in 12
minutes). Nothing stands in a pending list.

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
| `make ci` | the landing checks: bench, coverage and mutants, and for each grade the flow through placement with its checks, the spare check and the bus plan's check on the placed design, equivalence of the placed netlist and the early sign-off, with the exceptions check and the 750 ps bench besides |
| `make place` | synthesis, floorplan, scan and placement |
| `make final` | the routed design, repaired where it misses, and its GDS |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF, both modes' SDC and the clock insertion delay in the grade's `handoff/` folder, from the grade's full build |
| `make check-spares` | the spare check on the placed design, or with `SPARES_STAGE=routed SPARES_DESIGN=...` on the routed one |
| `make eco` | release 1.0 rebuilt from its commit and checked, the patched copy and its synthesis, the ECO's netlist edit, placement, incremental routing, repair step and final views in build/eco/ |
| `make eco-signoff` | the ECO's sign-off run and the project's own checks on its database |
| `make release-pins` | writes `floorplan/release_pins.tcl` again from the rebuilt release 1.0 |
| `make signoff` | every level from a clean tree to GDS, the ECO included, then the sign-off runs of both grades and of the ECO, the project's own checks, the spare check of both grades, the worst paths by group, and both grades' hand-off views (`SIGNOFF_ARGS=--record` renews the record, `--release` applies the release bars) |

The test command is `make ci`.
