# Leveret-LPM

Leveret-LPM is the IPv4 longest-prefix-match engine of an access switch's
ingress pipeline. It takes one lookup per cycle (VRF, destination address,
tag), picks a bucket in a 128-entry ternary root table held in flops, reads
that bucket's row across 24 single-port SRAMs, compares its 36 entries at
once and returns the longest match exactly 11 cycles later. Table writes
arrive over a register ring on their own clock and take one lookup slot
each. The block is flat, in ASAP7, and comes in two speed grades that drop
into the same slot, 1.125 GHz and 1.333 GHz, in an area-reduced derivative of
the 1.125 GHz grade whose die is a fifth smaller, and in a large-table
derivative of that grade with 256 buckets behind a 256-entry root table.

![Routed layout of the 1.333 GHz grade, release 1.4](runs/layout_small.png)

The specification is in [doc/plan.rst](doc/plan.rst) and
[doc/interface.rst](doc/interface.rst), the notes for chip integration in
[doc/integration.rst](doc/integration.rst), and the review findings with
their tests in [doc/design_review.rst](doc/design_review.rst).

## Releases

Release 1.6 adds the large-table derivative for a higher-end part: 256 buckets
of 36 entries (9,216 entries) behind a 256-entry root table, in 24
`fakeram_256x64`, at 1.125 GHz, with release 1.4's ports, pin edges and pin
order, entry and default formats, clocks, modes, port budgets and latency of
exactly 11 cycles ([doc/interface.rst](doc/interface.rst), "Large-table
derivative"). The RTL takes it by the define `LEVERET_LARGE` and
`rtl/lpm_sram_large.sv`, from the design file `designs/leveret_large.json`,
and the base's synthesized netlists stay byte for byte release 1.5's. It has
its own floorplan, power grid, bus plan and spare plan
([doc/plan.rst](doc/plan.rst), "Large-table derivative"), in a die of 336.528
x 170.64 um, and is built by `make VARIANT=large` in `build/large/` and signed
off as `leveret-large`. Its layout is run r28 ([runs/r28.rst](runs/r28.rst)).
Release 1.6 is commit 1c927d9, and its release run is r29
([runs/r29.rst](runs/r29.rst)). Release 1.5 stays as released: `make signoff` compares its five rebuilt routed
DEFs (both grades' metal-only changes and full builds, and the area-reduced
derivative) with the checksums in [runs/r27.rst](runs/r27.rst).

Which part is which:

| Part | Configuration | Build | Outline |
|---|---|---|---|
| base, 1.125 GHz | `leveret` (full build), `leveret-metal` (masks of release 1.4) | no variable, `build/` | 250.128 x 127.44 um |
| base, 1.333 GHz | `leveret-1333`, `leveret-1333-metal` | `GRADE=1333`, `build/g1333/` | the same |
| area-reduced derivative, 1.125 GHz | `leveret-compact` | `VARIANT=compact`, `build/compact/` | 223.56 x 113.94 um |
| large-table derivative, 1.125 GHz | `leveret-large` | `VARIANT=large`, `build/large/` | 336.528 x 170.64 um |

Release 1.5 adds the area-reduced derivative, which is release 1.4's RTL at
1.125 GHz, unchanged, in a 2:1 die of 223.56 x 113.94 um (25,472 um², 80% of release
1.0's), with the same function, ports, pin edges and pin order, latency and
limits. It has its own floorplan, bus plan and spare plan, and its power grid
was checked for the smaller core ([doc/plan.rst](doc/plan.rst), "Area-reduced
derivative"). It is built with the
same scripts from the outline file `floorplan/compact.json` by `make
VARIANT=compact`, in `build/compact/`, and signed off as `leveret-compact`.
The 1.333 GHz grade keeps release 1.0's outline, and release 1.4 stays as
released in both grades: `make signoff` compares each of its four rebuilt
routed DEFs with the checksums that [runs/r24.rst](runs/r24.rst) took from
release 1.4's own builds. The derivative's layout is run r25
([runs/r25.rst](runs/r25.rst)). Release 1.5 is commit 2a31786, and its release
run is r26 ([runs/r26.rst](runs/r26.rst)): `make signoff SIGNOFF_ARGS=--release`
from a fresh clone of that commit with an empty build folder gave SIGNOFF PASS
for `leveret-compact` and for release 1.4's four configurations, whose routed
DEFs equal their checksums. Commits after 2a31786 change run records and
documents only.

Release 1.4 lets bit `D[13]` of a bucket's default field mark a discard
route: a lookup that falls to it returns `res_hit` 0 with the default's next
hop ([doc/interface.rst](doc/interface.rst), "Lookups"). In both grades it is
made on release 1.3's routed database in metal and vias alone, with 10 of the
640 spare cells and 18 rerouted nets, while every other net keeps its wires
exactly. The change needs new masks of M1 to M5 and V1 to V4 only, and the
hand-off views come from these databases
([doc/plan.rst](doc/plan.rst), "Metal-only change of release 1.4";
[doc/releases.rst](doc/releases.rst)). `make metal-eco` rebuilds release 1.3
from commit 069059e with its own scripts, checks each grade's routed DEF
against the checksum that [runs/r22.rst](runs/r22.rst) took from release
1.3's release run, and makes the change. The RTL, bench, model and test cases
differ from release 1.3 by `eco/discard_default.patch`. The same RTL is also
laid out afresh in both grades as the next base, whose `[frozen]` table holds
ports, pins, pin order and outline to the grade's checked release 1.3 DEF
(release 1.3 held them to release 1.0's), so release 1.0 is no longer rebuilt. Release 1.4 is commit 0594764, and its release run is r23
([runs/r23.rst](runs/r23.rst)): `make signoff SIGNOFF_ARGS=--release` from a
fresh clone of that commit with an empty build folder gave SIGNOFF PASS for
`leveret-metal`, `leveret-1333-metal`, `leveret` and `leveret-1333`, and the
project's own checks, the spare check and the layer compare passed on every
database. Its routed DEFs equal those of run r22
([runs/r22.rst](runs/r22.rst)), which made the change and renewed the record.
The commits after 0594764 up to 97b9525 changed run records and documents
only.

The lock item needs every locked file in the project, equal to the locked
copy. From release 1.6 the locked limits hold `signoff/leveret_large.limits.toml`,
and `signoff/leveret_compact.limits.toml` holds release 1.5's outline. A clean
clone of an older release commit therefore takes every locked limits file
that it lacks or holds in another form from the current tree (`cp
signoff/*.limits.toml` from this tree into the clone's `signoff/`) before its
`make signoff`, with all its other inputs as committed. A rebuild of release
1.5 must give the routed DEFs whose checksums runs/r27.rst records, and one of
release 1.4 those of runs/r24.rst. Run r27 shows the lock item failing in a
clone of release 1.5 that skipped this step.

Release 1.3 is commit 069059e, and its release run is r21
([runs/r21.rst](runs/r21.rst)). It put 40 clusters of 16 spare cells into the
base of both grades, so that every logic cell of the core domain lies within
30 um of one, and built the clock tree of LVT cells. Release 1.2 is commit
d773cd0 (release run r18), which added the 1.333 GHz grade. Release 1.1 is
commit 6edae93 (release run r11), which returned next hop 0xFFF for a lookup in
a write slot, made as an ECO on release 1.0's routed database. Release 1.0 is
commit a228255 (release run r9). Each of them is reproduced with `make
signoff` from a clean clone of its commit. Release 1.1's ECO is no longer part
of this tree's `make signoff`, since its patch check and bench do not fit the
discard change.

What is known about all of them:

- The SRAM macro has a typical-only timing view, so every figure that
  involves the macros (their paths, power and the IR drop they cause, and the
  block's Liberty views) is an estimate.
- The DRC deck runs on 68 of the die's 338 windows each time (56 of 276 in
  the derivative), as it draws them.
- The IR analysis is static only.
- The design has about 29,200 cells after synthesis and 35,000 to 37,000
  after layout, against the first estimate of about 48,000. The
  specification's ceiling is 72,000, twice its corrected estimate of about
  36,000, and no allowed bucket size comes near 48,000
  ([runs/sizes.rst](runs/sizes.rst)). The large-table derivative has 48,096
  cells after synthesis and 61,040 after layout, against an estimate of
  41,700 and 51,000 and a ceiling of 102,000, because its root table and
  encoder are twice the base's.
- The request inputs are the tightest ends of both grades: at 750 ps the
  worst setup slack is +30.3 ps (metal-only change) and +34.3 ps (full
  build), and the full build's worst hold, +11.8 ps, is a request input too,
  because their budget counts from the mean clock arrival at the port
  registers and the 5% derate of the whole clock latency falls on both sides
  ([doc/plan.rst](doc/plan.rst), "Insertion delay").
- In both grades the ring-domain row staging in the slice channels lies up
  to 159 um from the only ring-domain spare cluster, at the ring node. The
  derivative has eight ring-domain clusters, and every ring-domain logic cell
  lies within 44.1 um of one.
- After release 1.4's change, 30 core logic cells of the 1.125 GHz grade and
  32 of the 1.333 GHz grade lie more than 30 um (at most 32.4 um) from a
  complete core cluster, since clusters c20, c26 and c27 are no longer
  complete. The spare check reports this and does not require it on a changed
  database.
- The discard mask's net from the stage 9 registers to the stage 10 hit
  register runs 109 um on M2 to M5, outside the M6 and M7 that the bus plan
  gives the reduction's last segment, so that the M6 and M7 masks stand. The
  bus check lists it as wire outside the plan and passes it.
- The worst-path reports (`make path-groups`) read the port budgets lower
  than sign-off does, because their timer counts from the reference
  register's early arrival with reconvergence credit
  ([runs/r13.rst](runs/r13.rst)).
- The metal-only change needs the project's git history, since it rebuilds
  release 1.3 from its commit.
- The derivative's worst hold path is a request input with +6.7 ps, against
  +16.9 ps in the 1.125 GHz full build, because its mean clock arrival at SS
  is 27 ps later than that build's and the budget counts from the mean
  arrival at the port registers.
  Its fullest slice channel is 63.3% placed, 1.7 points under the limit.
- The derivative's power grid has release 1.0's pitches. It was checked by its
  drop (1.08%), not derived again in the script.
- The large-table derivative's worst setup path (+53.8 ps) is the 32-entry
  group select of stage 3 inside the root band, and its row index segment
  has +62.3 ps routed, against +146.8 ps in release 1.4's full build, over
  four columns. It repairs with a setup margin of 25 ps instead of 60 ps, so
  that its request inputs get their hold buffers (+14.7 ps at FF, and +1.4 ps
  with 60 ps in run r28's first route).
- The base part's rule that `COMMAND` bit 7 is ignored is specified but not
  tested by the bench, so that the base runs release 1.5's bench unchanged. A
  check of it passed on the base RTL while the bench was written and was left
  out. The derivative's bench tests bit 7 in full.
- `signoff/leveret_compact.toml` still holds the compact derivative's outline
  goals, which its locked limits now hold too.
- The macro wrapper and its simulation model exist once for each macro
  (`rtl/lpm_sram.sv` and `rtl/lpm_sram_large.sv`, and the two models in
  `rtl/sim/`), nearly line for line, because the module names differ and a
  common wrapper with the macro behind a generate block would rename the
  base's cells and change its netlist.
- Global routing of the large-table derivative left 89 GCell edges one track
  over the capacity that it keeps for detailed routing, each with free
  tracks, and the router cleared them with no violation.
- In the derivative the row index segment has nearly twice release 1.4's wire
  (13,432 against 7,346 um) and the least routed slack of its segments
  (+107.6 ps). The cause was not traced.

## Targets and results

Each figure names the run (see [runs/runs.rst](runs/runs.rst)) and the
commit that made it. Figures that involve the macros rest on their
typical-only timing view and are estimates. Where the 1.333 GHz grade has a
target of its own, the specification column gives it after the semicolon.

| Target | Specification | 1.125 GHz, 1.4 metal-only | 1.333 GHz, 1.4 metal-only | 1.125 GHz, 1.4 full build | 1.333 GHz, 1.4 full build | 1.125 GHz derivative, 1.5 | 1.125 GHz large-table derivative, 1.6 |
|---|---|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps | 889 ps; 750 ps | setup slack +82.5 ps | +30.3 ps | +72.5 ps | +34.3 ps | +72.8 ps | +53.8 ps |
| Hold at FF, 8 ps | met | hold slack +15.2 ps | +13.0 ps | +16.9 ps | +11.8 ps | +6.7 ps | +12.8 ps |
| Ring clock, scan shift | 4 ns, 10 ns | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes |
| Request and hold budgets, west (65%) | 578 ps; 488 ps | met | met | met | met | met | met |
| Result budget, east | 400 ps | met | met | met | met | met | met |
| Ring budgets, north | 2 ns | met | met | met | met | met | met |
| Latency | at most 11, identical | 11 in every run | 11 in every run | 11 in every run | 11 in every run | 11 in every run | 11 in every run |
| Throughput | one lookup per cycle less write slots | 100% | 100% | 100% | 100% | 100% | 100% |
| Outline | die 31,870 to 31,880 um², release 1.0's; compact derivative at most 25,500 um²; large derivative 2:1 at 48% | 250.128 x 127.44 um, 50.9% routed | same die, 51.0% routed | same die, 50.8% routed | same die, 51.1% routed | 223.56 x 113.94 um (25,472 um²), 63.9% routed | 336.528 x 170.64 um (57,425 um²), 50.9% routed |
| Pins and pin order | release 1.0's | held (frozen) | held (frozen) | held (frozen) | held (frozen) | order and edges held (frozen), places moved | order and edges held (frozen), places moved |
| Cells | at most 72,000; large derivative 102,000 | 36,433 placed, none added, removed, moved or resized | 36,842 placed, the same | 29,226 synthesized, 36,266 placed | 29,346 synthesized, 37,086 placed | 29,226 synthesized, 36,459 placed | 48,096 synthesized, 61,040 placed |
| Masks changed against release 1.3 | metal and vias only | M1 to M5, V1 to V4 (18 nets) | M1 to M5, V1 to V4 (18 nets) | full mask set | full mask set | full mask set | full mask set |
| Spare cells | 1 to 2% of the cell area, every logic cell within 30 um | 10 of 640 used, 1.13%; 30 cells beyond 30 um of a complete cluster (32.4 um) | 10 of 640 used, 1.12%; 32 cells beyond (32.3 um) | 640 in 40 clusters, 1.13%, 27.4 um | 640 in 40 clusters, 1.12%, 27.3 um | 720 in 45 clusters, 1.28%, 27.1 um; ring domain 44.1 um (60 um) | 1,360 in 85 clusters, 1.43%, 26.4 um; ring domain 44.4 um (60 um) |
| SLVT share | at most 25% | 2.5% | 6.1% | 2.7% | 7.0% | 5.3% | 4.2% |
| Static IR drop per rail | at most 3%, 2.5 mW a macro; 2.97 mW at 1.333 GHz | 1.11% (estimate) | 1.31% (estimate) | 1.11% (estimate) | 1.37% (estimate) | 1.08% (estimate) | 0.80% (estimate) |
| Power at TT, workload | reported | 144.37 mW (estimate) | 170.20 mW (estimate) | 143.93 mW (estimate) | 170.66 mW (estimate) | 143.81 mW (estimate) | 148.52 mW (estimate) |
| Clock skew, port-register skew | port registers within 30 ps | 28.7, 4.9 ps | 22.5, 4.7 ps | 22.2, 6.0 ps | 17.6, 4.0 ps | 24.8, 8.4 ps | 34.7, 15.4 ps |
| Clock-pin slew at TT | at most 60 ps | 35.8 ps | 25.3 ps | 36.8 ps | 35.3 ps | 37.4 ps | 41.0 ps |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| Bus-plan segments, routed slack at SS | reported | +114.7 ps worst (row index) | +80.8 ps worst (row index) | +146.8 ps worst (row index) | +80.6 ps worst (row index) | +107.6 ps worst (row index) | +62.3 ps worst (row index) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

The large-table derivative's column comes from run r28
([runs/r28.rst](runs/r28.rst)), its layout at commit 0570a9d with the sign-off
record written. The first four columns come from run r22 ([runs/r22.rst](runs/r22.rst)),
`make signoff SIGNOFF_ARGS=--record` started at commit 2d50dde, whose later
commits during the run (up to f29e1ab) changed comments only. The
derivative's column comes from run r25 ([runs/r25.rst](runs/r25.rst)), its
layout at commit 3d3256b with the sign-off record renewed. The metal-only
columns change only 18 nets of release 1.3's layout, so their timing, power
and IR figures stay within 1 ps and 0.01 mW of release 1.3's (run r20), and
each changed net's slack is listed by name in runs/r22.rst. The bus figures at
placement, which CI checks, are those of the full builds' placement.

## Status

Release 1.6 is signed off: in the release run r29
([runs/r29.rst](runs/r29.rst)), `make signoff SIGNOFF_ARGS=--release` from a
fresh clone of commit 1c927d9 with an empty build folder, `leveret-large`,
`leveret-compact`, `leveret`, `leveret-metal`, `leveret-1333` and
`leveret-1333-metal` each gave SIGNOFF PASS with the release bars, the lock
and the record compared. The own checks and the spare check passed on all six
databases, the layer compare on both metal-only changes, and `check-cases` on
the four full builds saw every check refuse its bad inputs. Release 1.5's five
routed DEFs equal their checksums, and the large-table derivative's equals run
r28's. CI (`bash .ci/run` in a fresh clone of cb022c6 with an empty HOME)
passed 29 steps and failed none in 7 minutes 42 seconds, with the four
layouts' groups side by side, and in 8 minutes 34 seconds on 2ab3eb2. Nothing
stands in a pending list.

Release 1.5 is signed off: in the release run r26 `leveret-compact`,
`leveret`, `leveret-metal`, `leveret-1333` and `leveret-1333-metal` each gave
SIGNOFF PASS with the release bars, the lock and the record compared. The own
checks and the spare check passed on all five databases, the layer compare on
both metal-only changes, and `check-cases` on the three full builds saw every
check refuse its bad inputs. Release 1.4's four routed DEFs equal their
checksums, and the derivative's equals run r25's.

Release 1.4 is signed off in both grades: in the release run r23
`leveret-metal`, `leveret-1333-metal`, `leveret` and `leveret-1333` each gave
SIGNOFF PASS with the release bars and the record compared, and the project's
own checks passed on all four routed
databases (scan shift through all eight chains, no unknown control output
after reset, every bus-plan segment with positive routed slack at SS, SLVT
share, each timing exception reaching only the registers its reason names,
and the bench failing on each of the 12 recorded mutants), as did the spare
check on all four and the layer compare on both changed grades. The bench
proves the discard default on the RTL and, through gate simulation in
sign-off, on both changed netlists. `make check-cases` saw each check refuse
its bad inputs on run r22's full builds of both grades, and CI passed 16
steps on 0594764 in 12 minutes. CI passed 22 steps, the derivative's among
them, on 04ab214 in 18 minutes. Nothing stands in a pending list.

## Building

The project needs the sign-off command `signoff`, OpenROAD with
OpenROAD-flow-scripts and the ASAP7 platform, Yosys, Verilator, KLayout,
Python 3 and GNU make, and four team tools for synthesis, place and route,
simulation and equivalence, which [tools/README.rst](tools/README.rst)
names with their versions.

Every target builds the 1.125 GHz grade in `build/`, with `GRADE=1333`
the 1.333 GHz grade in `build/g1333/`, with `VARIANT=compact` the
area-reduced derivative in `build/compact/`, and with `VARIANT=large` the
large-table derivative in `build/large/`.

| Command | What it does |
|---|---|
| `make ci` | the landing checks, in four groups side by side (logs in `build/ci/`): bench, coverage and mutants at both selections, the recorded mutants, and for each grade and both derivatives the flow through placement with its checks, the spare check and the bus plan's check on the placed design, equivalence of the placed netlist and the early sign-off, with the exceptions check and the 750 ps bench besides |
| `make place` | synthesis, floorplan, scan and placement |
| `make final` | the routed design, repaired where it misses, and its GDS |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF, both modes' SDC and the clock insertion delay in the grade's `handoff/` folder, from the grade's metal-only change of release 1.4, or for the derivative from its own layout |
| `make check-spares` | the spare check on the placed design, or with `SPARES_STAGE=routed SPARES_DESIGN=...` on the routed one |
| `make metal-eco` | release 1.3 rebuilt from its commit and checked, the patched copy and its synthesis, the netlist edit, the held-net route, the final views and the mask list in `build/metal/gGRADE/` |
| `make metal-signoff` | the metal-only change's sign-off run, the own checks on its database, the spare check with its record and the slack through every changed net |
| `make metal-eco-patch` | writes `eco/discard_default.patch` again from release 1.4's changes (commit 0594764) since release 1.3 |
| `make release-pins` | writes `floorplan/release_pins.tcl` again from the rebuilt release 1.0 |
| `make signoff` | for each grade from a clean tree: the full build to GDS, checked against its release 1.5 checksum (run r27), with its sign-off, own checks, spare check, worst paths and `check-cases`, then release 1.3 rebuilt and checked, the metal-only change with `make metal-signoff` and its checksum, and the hand-off views; then the same for both derivatives without the metal-only change, the compact one's DEF compared with its release 1.5 checksum (`SIGNOFF_ARGS=--record` renews the record, `--release` applies the release bars) |

The test command is `make ci`.
