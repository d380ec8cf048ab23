# Leveret-LPM

Leveret-LPM is the IPv4 longest-prefix-match engine of an access switch's
ingress pipeline, a flat hard block in ASAP7. It takes one lookup per cycle,
picks a bucket in a ternary root table held in flops, reads the bucket's 36
entries from 24 single-port SRAMs at once and returns the longest match
exactly 11 cycles later, while table writes arrive over a register ring on
their own clock. It comes as four parts: the base part at 1.125 GHz and at
1.333 GHz in one slot (128 buckets), the area-reduced derivative of the
1.125 GHz grade in a die a fifth smaller, and the large-table derivative of
that grade with 256 buckets behind a 256-entry root table.

![Routed layout of the 1.125 GHz grade as delivered, release 1.4's metal-only change (release run r29's build, drawn by make build/metal/g1125/final_400px.png)](runs/layout_small.png)

## Targets and results

Each column names the run and commit its figures come from (runs in
[runs/runs.rst](runs/runs.rst)). Figures that involve the macros rest on
their typical-only timing view and are estimates. Where the 1.333 GHz grade
has a target of its own, it follows the semicolon.

| Target | Specification | Base 1.125 GHz, metal-only change of 1.4 | Base 1.333 GHz, metal-only change of 1.4 | Base 1.125 GHz, full build of 1.4 | Base 1.333 GHz, full build of 1.4 | Area-reduced derivative, 1.9 | Large-table derivative, 1.10 |
|---|---|---|---|---|---|---|---|
| Run, commit | | r22, 2d50dde | r22, 2d50dde | r22, 2d50dde | r22, 2d50dde | r35, dd776f0 | r38, e7da040 |
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps | 889 ps; 750 ps | setup +82.5 ps | +30.3 ps | +72.5 ps | +34.3 ps | +63.3 ps | +43.1 ps |
| Hold at FF, 8 ps | met | hold +15.2 ps | +13.0 ps | +16.9 ps | +11.8 ps | +14.8 ps | +17.1 ps |
| Ring clock, scan shift | 4 ns, 10 ns | met in both modes | met | met | met | met | met |
| Request and hold budgets, west (65%) | 578 ps; 488 ps | met | met | met | met | met | met |
| Result budget, east | 400 ps | met | met | met | met | met | met |
| Ring budgets, north | 2 ns | met | met | met | met | met | met |
| Latency | at most 11, identical | 11 in every run | 11 | 11 | 11 | 11 | 11 |
| Throughput | one lookup per cycle less write slots | 100% | 100% | 100% | 100% | 100% | 100% |
| Outline | base 31,870 to 31,880 um²; area-reduced at most 25,500 um²; large 57,420.1 to 57,430.1 um² | 250.128 x 127.44 um, 50.9% routed | same die, 51.0% | same die, 50.8% | same die, 51.1% | 223.56 x 113.94 um, 64.2% | 336.528 x 170.64 um, 50.6% |
| Pins and pin order | release 1.0's | held | held | held | held | order and edges held | order and edges held |
| Cells | at most 72,000; large 102,000 | 36,433 placed, none added, removed, moved or resized | 36,842 placed, the same | 36,266 placed | 37,086 placed | 37,082 placed | 61,070 placed |
| Masks changed against release 1.3 | metal and vias only | M1 to M5, V1 to V4 (18 nets) | M1 to M5, V1 to V4 (18 nets) | full set | full set | full set | full set |
| Spare cells | 1 to 2% of cell area, every logic cell within 30 um | 1.13%, 10 of 640 used | 1.12%, 10 of 640 used | 1.13%, 27.4 um | 1.12%, 27.3 um | 1.26%, 27.5 um | 1.46%, 26.5 um |
| SLVT share | at most 25% | 2.5% | 6.1% | 2.7% | 7.0% | 6.2% | 2.3% |
| Static IR drop per rail | at most 3% | 1.11% (estimate) | 1.31% (estimate) | 1.11% (estimate) | 1.37% (estimate) | 1.08% (estimate) | 0.79% (estimate) |
| Power at TT, workload | reported | 144.37 mW (estimate) | 170.20 mW (estimate) | 143.93 mW (estimate) | 170.66 mW (estimate) | 143.84 mW (estimate) | 147.27 mW (estimate) |
| Clock skew, port-register skew | port registers within 30 ps | 28.7, 4.9 ps | 22.5, 4.7 ps | 22.2, 6.0 ps | 17.6, 4.0 ps | 22.9, 4.9 ps | 18.7, 8.3 ps |
| Clock-pin slew at TT | at most 60 ps | 35.8 ps | 25.3 ps | 36.8 ps | 35.3 ps | 33.8 ps | 35.1 ps |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| Bus-plan segments, routed slack at SS | reported | +114.7 ps worst (row index) | +80.8 ps | +146.8 ps | +80.6 ps | +104.3 ps (row index) | +91.5 ps (row index) |
| Sign-off | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS |

The metal-only columns change 18 nets of release 1.3's layout, so their
timing, power and IR figures stay within 1 ps and 0.01 mW of release 1.3's
(run r20). Run r39, the release run of commit ec3cb6b (release 1.10), rebuilt every
column from a clean clone, with the routed DEFs equal to these runs'.

## Status

Release 1.10 (commit ec3cb6b) is signed off. Its release run r39
([runs/r39.rst](runs/r39.rst)), `make signoff SIGNOFF_ARGS=--release` from a
fresh clone, gave SIGNOFF PASS for all six configurations in 89 minutes with
every routed DEF and netlist equal to its checksum, and the project's own
checks, the spare check, the placement check on the derivatives' routed DEFs
and `check-cases` passing; CI passed 29 steps in 7 minutes 23 seconds on that
commit. Nothing stands in a pending list.

Release 1.10 changes the large-table derivative's layout alone (run r38,
[runs/r38.rst](runs/r38.rst)). Its `ring_clk` tree is built again on its own
after the shared tree build, at the builder's aim for that clock, with 104
buffers instead of 169 and insertion delays within 5.2 ps of release 1.6's;
`clk`'s trunk is routed first and its insertion delays stay within 5.9 ps of
release 1.6's; the row index is repaired to its own margin after global route
and routes at +91.5 ps against +72.6 ps; and route repair aims hold at 18 ps.
Release 1.9 (commit b295f10, release run r37) built the derivatives' clock
trees from their data flow: the large-table `clk` tree with a leaf slew aim of
46.9 ps at SS (779 buffers instead of 1,642) and the macro clock drivers in
both derivatives' trees. Worst setup, the request window, clock power and the
`ring_clk` tree's power miss their targets, as listed below.

Open items and known limitations, each with its run or reason in
[doc/integration.rst](doc/integration.rst), "Known limitations":

- Every part: macro figures are estimates from a typical-only view, and IR is static.
- Every part: the DRC deck runs on a drawn subset of windows at each sign-off.
- Every part: the worst-path reports read the port budgets lower than sign-off (run r13).
- Every part: one macro wrapper per macro, since sign-off's design item reads macro names outside the defines (run r31).
- Base part, 1.333 GHz: the request inputs are the tightest ends (+30.3 ps setup, +11.8 ps hold, run r22).
- Base part: ring-domain staging lies up to 159 um from the one ring-domain spare cluster (run r20).
- Base part: after release 1.4's change, 30 and 32 cells lie up to 32.4 um from a complete cluster (run r22).
- Base part: the discard mask's net runs on M2 to M5, outside its segment's plan (run r22).
- Base part: the metal-only change needs the project's git history.
- Area-reduced derivative: the row index's routed slack is +104.3 ps, short of release 1.5's +107.6 ps (runs r33, r35).
- Area-reduced derivative: fullest slice channel 1.6 points under its limit (run r33).
- Large-table derivative: +43.1 ps worst setup at the request inputs against a target of +50 ps, and a request window of 75.9 ps against 85 ps (run r38).
- Large-table derivative: clock power 3.79 mW at TT against a target of 3.75 mW, and a `ring_clk` tree of 0.146 mW against release 1.8's 0.132 mW (run r38).
- Large-table derivative: the reduction's last segment at +155.1 ps and the key into the root table at +97.0 ps, 27.7 and 25.1 ps under release 1.9's (run r38).

## Documents

The specification is [doc/plan.rst](doc/plan.rst) (floorplan, clocks, bus
plan, budgets and the derivatives) with
[doc/interface.rst](doc/interface.rst) (ports, registers and results). Chip
integration reads [doc/integration.rst](doc/integration.rst), the review
findings and their tests are in [doc/design_review.rst](doc/design_review.rst),
and every release with its commit, release run and rebuild is in
[doc/releases.rst](doc/releases.rst).

## Building

The project needs the sign-off command `signoff`, OpenROAD with
OpenROAD-flow-scripts and the ASAP7 platform, Yosys, Verilator, KLayout,
Python 3, GNU make and four team tools for synthesis, place and route,
simulation and equivalence, which [tools/README.rst](tools/README.rst) names
with their versions.

Targets build the base part at 1.125 GHz in `build/`, with `GRADE=1333` at
1.333 GHz in `build/g1333/`, with `VARIANT=compact` the area-reduced
derivative in `build/compact/` and with `VARIANT=large` the large-table
derivative in `build/large/`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks in four groups side by side (logs in `build/ci/`): bench, coverage and mutants, the recorded mutants, and for every layout the flow through placement with the placement, spare and bus checks, equivalence of the placed netlist and the early sign-off |
| `make place`, `make final` | synthesis, floorplan, scan and placement; the routed, repaired design and its GDS |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF, both modes' SDC and the clock insertion delays, from the base part's metal-only change or from a derivative's own layout |
| `make metal-eco`, `make metal-signoff` | release 1.3 rebuilt from its commit and checked, release 1.4's metal-only change on it, and its sign-off |
| `make trace-row-index`, `make trace-congestion`, `make trace-crossings`, `make trace-west-band`, `make trace-clock` | triage tables of a finished build: a bus segment's wire net by net, global route's overflowed edges, crossings of chosen GCell edges and the nets over a station, the west band against the lane, and each clock tree level by level with its sink groups, leaves and, given sign-off's per-instance power (`TRACE_POWER`), its cells' power (runs r31, r33, r35, r38) |
| `make stage-times` | each flow stage's time and peak memory, each sign-off check's time and the slowest tool runs of finished build folders (release run r39) |
| `make signoff` | every part from a clean tree to GDS with its sign-off, own checks, spare check and `check-cases`, each routed DEF and netlist compared with its recorded checksum, and the hand-off views (`SIGNOFF_ARGS=--release` applies the release bars) |

The test command is `make ci`.
