=====================
Leveret-LPM releases
=====================

Every release is a commit whose ``make signoff SIGNOFF_ARGS=--release``, run
from a fresh clone with an empty build folder, gave SIGNOFF PASS for each of
its configurations. The table gives each release's commit, release run and
the record that holds its layouts' checksums.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Release run
     - Checksums of its layouts
   * - 1.10
     - ec3cb6b
     - r39
     - runs/r27.rst (the base part's four), runs/r35.rst (area-reduced derivative), runs/r38.rst (large-table derivative), runs/r30.rst (netlists)
   * - 1.9
     - b295f10
     - r37
     - runs/r27.rst (the base part's four), runs/r35.rst (both derivatives), runs/r30.rst (netlists)
   * - 1.8
     - cbf618e
     - r34
     - runs/r27.rst (the base part's four), runs/r33.rst (both derivatives), runs/r30.rst (netlists)
   * - 1.7
     - 68e9a45
     - r32
     - runs/r27.rst, runs/r30.rst
   * - 1.6
     - 1c927d9
     - r29
     - runs/r27.rst (release 1.5's five), runs/r30.rst (large-table derivative, netlists)
   * - 1.5
     - 2a31786
     - r26
     - runs/r27.rst
   * - 1.4
     - 0594764
     - r23
     - runs/r24.rst
   * - 1.3
     - 069059e
     - r21
     - runs/r22.rst
   * - 1.2
     - d773cd0
     - r18
     -
   * - 1.1
     - 6edae93
     - r11
     -
   * - 1.0
     - a228255
     - r9
     - runs/r9.rst

Rebuilding a release
====================

A release is rebuilt by ``make signoff SIGNOFF_ARGS=--release`` in a clean
clone of its commit with an empty build folder, at four threads, where the
sign-off command can compare the locked limits. The lock item needs every
locked limits file in the project and equal to its locked copy, and later
releases added files to the lock (``signoff/leveret_compact.limits.toml`` in
release 1.5, ``signoff/leveret_large.limits.toml`` in release 1.6, with the
large-table derivative's outline from release 1.7). A clone of an older
commit therefore takes every limits file that it lacks or holds in another
form from the current tree (``cp signoff/*.limits.toml`` into the clone's
``signoff/``) before its ``make signoff``, with all its other inputs as
committed. Run r27 shows the lock item failing in a clone of release 1.5 that
skipped this step.

A rebuild must give the routed DEFs whose checksums its release's record
holds. ``make signoff`` of the current tree compares the base part's four
layouts with release 1.5's checksums (runs/r27.rst), the area-reduced
derivative's with release 1.9's (runs/r35.rst), the large-table derivative's
with release 1.10's (runs/r38.rst) and the four netlists with release 1.6's
(runs/r30.rst). Release 1.4's
metal-only change rebuilds release 1.3 from commit 069059e by itself, so a
clone needs the project's git history. Release 1.1's ECO is reproduced from a
clone of its own commit, since it left this tree's ``make signoff``.

Release 1.10
============

Release 1.10 changes the large-table derivative's layout alone, by three new
settings of floorplan/large.json and one changed value, and no netlist, RTL,
synthesis script or constraint; every other layout is the same (doc/plan.rst,
"Clock tree" of the large-table derivative; run r38).

- ``ring_clk``'s tree is built a second time on its own after the shared
  build (``own_clock_trees``), at the builder's aim for that clock alone. It
  has 104 buffers instead of 169, and its hand-off insertion delays are within
  5.2 ps of release 1.6's instead of 28 to 51 ps longer.
- ``clk``'s first three levels are routed first (``clock_trunk_levels``), so
  that its trunk runs straight past the new ring tree; every ``clk``
  insertion delay stays within 5.9 ps of release 1.6's or shorter.
- The row index is repaired after global route to its own margin of 110 ps
  (``row_index_margin_ps``) and routes at +91.5 ps (+72.6 ps in release 1.9).
- Route repair aims hold at 18 ps instead of 15 ps; hold is +17.1 ps.

Setup (+43.1 ps), the request window (75.9 ps), clock power (3.79 mW) and
``ring_clk``'s tree power (0.146 mW against release 1.8's 0.132 mW) stay
short of their targets, and the reduction's last segment routes at +155.1 ps
against release 1.9's +182.8 ps (run r38). The derivative's record was
renewed, and ``make signoff`` compares its DEF with the checksum of run r38.

Release 1.10 is commit ec3cb6b, and its release run is r39 (runs/r39.rst):
``make signoff SIGNOFF_ARGS=--release`` from a fresh clone of ec3cb6b gave
SIGNOFF PASS for all six configurations in 89 minutes, with the four base
DEFs equal to run r27's checksums, the area-reduced derivative's to run r35's,
the large-table derivative's to run r38's and the four netlists to run r30's,
and the own checks, spare checks, placement checks and ``check-cases``
passing. ``make stage-times`` gives each configuration's stage times, the
baseline for the next release run. CI passed 29 steps in 7 minutes 23
seconds on ec3cb6b.

Release 1.9
===========

Release 1.9 builds both derivatives' clock trees again from their data flow
and the causes that ``make trace-clock`` found, and changes nothing else: no
netlist, RTL, synthesis script or constraint, and no layout of the base part.
Four settings of the derivatives' outline files turn the changes on, and
without them every script behaves as before (doc/plan.rst, "Clock tree" of
both derivatives; run r35).

- ``leveret-large`` builds its tree in the style ``entry_leaves``, a leaf slew
  aim of 46.9 ps at SS at which one leaf serves a root entry's 53 registers. The tree has 779 ``clk``
  buffers instead of 1,642, and the mean ``clk`` arrival at SS is 268.3 ps
  (343.2 ps in release 1.8, 274.9 ps in release 1.6). Setup rose to +45.0 ps
  and hold to +15.2 ps, and the reduction's last segment, repaired to its
  own margin after global route, routes at +182.8 ps. Setup, the request
  window and clock power stay short of their targets (+50 ps, 85 ps and 3.75
  mW), and ``ring_clk``'s tree came out deeper.
- Both derivatives make their macro clock drivers before the tree, so the
  builder sizes the nets that feed them with their load. The area-reduced
  derivative's clock-pin slew at TT fell from 56.6 to 33.8 ps.
- Route repair aims hold at 15 ps in both derivatives.

The placement check holds the macro drivers and the nets that feed them on
each derivative's routed DEF, and ``check-cases`` fails it on a case of each
rule. Both records were renewed, and ``make signoff`` compares the
derivatives' DEFs with the checksums of run r35.

Run r36 (runs/r36.rst), ``make signoff SIGNOFF_ARGS=--release`` from a fresh
clone of commit a060854, gave SIGNOFF PASS for all six configurations with
every DEF and netlist equal to its checksum. After it, the tree builder's
options for the large-table derivative and the segment repair's own options
moved from the outline file and the flow script into tools/ (the tree style
``entry_leaves`` and the segment repair hook), which changes no layout.

Release 1.9 is commit b295f10, and its release run is r37 (runs/r37.rst):
``make signoff SIGNOFF_ARGS=--release`` from a fresh clone of b295f10 gave
SIGNOFF PASS for all six configurations, with every routed DEF and netlist
equal to the same checksums as in run r36, and the own checks, spare checks,
placement checks and ``check-cases`` passing. CI passed 29 steps in 8
minutes 35 seconds on b295f10.

Release 1.8
===========

Release 1.8 changes the placement of both derivatives at the causes that run
r31 traced, and nothing else: no netlist, RTL, synthesis script or
constraint, and no layout of the base part. Two settings of the derivatives'
outline files turn the new rules on, and without them every script behaves
as before (doc/plan.rst, "Select region" and "Repeaters of the root table").

- ``leveret-compact`` gives the row index's final select a region in the lane,
  north and south of the stage 3 key station, and the flow keeps every cell of
  the select cone in it. The segment's routed wire fell from 13,432 to 6,726
  um, with all 291 cone cells in the region. Its routed slack is +93.9 ps,
  short of release 1.5's +107.6 ps after three attempts (run r33).
- ``leveret-large`` moves every buffer and inverter whose loads all lie in the
  root table among its loads. Global route now leaves no edge over capacity
  (89 before), and top-level repeaters cross release 1.6's overflowed edges
  78 times instead of 787. The deeper clock tree that the cleared lane allowed
  costs the request inputs setup slack, +33.1 ps against +53.8 ps, and
  lengthens the ``clk`` insertion delays by 66 to 71 ps.

The placement check holds both rules from the nets, on the placed DEF in CI
and on the routed DEF in each derivative's sign-off leg, and ``check-cases``
fails it on cases made from each derivative's own layout. ``make
trace-crossings`` counts a route's crossings of GCell edges without an
overflow report. Both derivatives' records were renewed, and ``make signoff``
compares their DEFs with the checksums of run r33.

Release 1.8 is commit cbf618e, and its release run is r34 (runs/r34.rst):
``make signoff SIGNOFF_ARGS=--release`` from a fresh clone gave SIGNOFF PASS
for all six configurations, with the four base DEFs equal to release 1.5's
checksums, both derivatives' DEFs equal to run r33's and all four netlists
equal to release 1.6's, and the own checks, the spare check, the placement
check and ``check-cases`` passed.

Release 1.7
===========

Release 1.7 changes no routed layout and no synthesized netlist of any part.
It packages the block for chip integration: a short README with the targets
table, the release history here, and the known limitations in one section of
doc/integration.rst. The locked limits of the large-table derivative now hold
its outline (57,420.1 to 57,430.1 um\ :sup:`2`), and both derivatives'
configurations dropped the outline goals that their locked limits hold.

The base part's bench tests that ``COMMAND`` bit 7 is ignored, inside the
ring run, and four base-only mutants that decode the bit are recorded in
``tests/cases/mutants_base`` (runs/r31.rst). ``make signoff`` compares the
large-table derivative's routed DEF and all four synthesized netlists with the
checksums that runs/r30.rst took from release 1.6, besides release 1.5's five
DEFs. Dry runs of ``make signoff`` and ``make ci`` start nothing, and the
placement check's bad case is back in ``check-cases``. The compact
derivative's power grid is now derived in doc/plan.rst, and the large-table
derivative's grid cites its routed IR drop in place of placed estimates.

Two traces of release 1.6's layouts are recorded in runs/r31.rst with the
fixes proposed for a later release: the compact derivative's row index wire
comes from its final select placed at the ends of column 0, and the large-table
derivative's global-route overflow from buffers in the lane that drive back
into the root table. One macro wrapper for both macros was tried and left,
because sign-off's design item refused it for the large-table derivative.

Release 1.7 is commit 68e9a45, and its release run is r32 (runs/r32.rst):
``make signoff SIGNOFF_ARGS=--release`` from a fresh clone gave SIGNOFF PASS
for all six configurations, with all six routed DEFs and all four netlists
equal to their checksums, and the own checks, the spare check and
``check-cases`` passed.

Release 1.6
===========

Release 1.6 adds the large-table derivative of the 1.125 GHz grade for a
higher-end part: 256 buckets of 36 entries (9,216 entries) behind a root
table of 256 entries, in 24 ``fakeram_256x64``, with release 1.4's ports, pin
edges and pin order, formats, clocks, modes, port budgets and latency of
exactly 11 cycles (doc/plan.rst, "Large-table derivative"). Software sees an
8-bit ``COMMAND`` index (doc/interface.rst, "Large-table derivative"). The RTL
takes the derivative by the define ``LEVERET_LARGE`` and its own macro
wrapper, and the base's synthesized netlists are byte-identical to release
1.5's. It is built by ``make VARIANT=large`` from the outline file
``floorplan/large.json`` with the same scripts, and signed off as
``leveret-large``, whose configuration holds its die of 336.528 x 170.64 um.

Release 1.5 stays as released. Its five routed DEFs were recorded from a clean
build of 2a31786 (runs/r27.rst), and ``make signoff`` compares each rebuilt
DEF with its checksum, the area-reduced derivative's included. The locked
limits now also hold release 1.5's outline in
``signoff/leveret_compact.limits.toml``.

In run r28 the derivative signed off with +53.8 ps of setup slack at SS and
+12.8 ps of hold slack at FF, 148.5 mW and 0.80% of static IR drop (power and
IR drop are estimates), 50.9% routed utilization and every bus segment
positive (+62.3 ps worst, the row index). Its spare plan has 85 clusters, 14
of them on the ring clock. The testbench runs release 1.5's ten runs at the
base unchanged and adds a run of its own at the derivative, and CI runs the
four layouts side by side.

Release 1.6 is commit 1c927d9, and its release run is r29 (runs/r29.rst):
``make signoff SIGNOFF_ARGS=--release`` from a fresh clone gave SIGNOFF PASS
for ``leveret-large``, ``leveret-compact`` and release 1.4's four
configurations, whose five routed DEFs equal release 1.5's checksums, and the
own checks, the spare check and ``check-cases`` passed. The metal-only
change's patch check now compares with release 1.4's commit rather than the
tree, and fails on any differing folder.

From this release the locked limits also hold
``signoff/leveret_large.limits.toml``, and ``signoff/leveret_compact.limits.toml``
holds release 1.5's outline. A clean clone of an older release commit takes
every locked limits file that it lacks or holds in another form from the
current tree before its ``make signoff``.

Release 1.5
===========

Release 1.5 adds the area-reduced derivative of the 1.125 GHz grade, which is
release 1.4's RTL, unchanged, in a 2:1 die of 223.56 x 113.94 um (25,472 um\ :sup:`2`,
80% of release 1.0's die), with the same function, ports, pin edges and pin
order, latency and limits (doc/plan.rst, "Area-reduced derivative"). It is
built by ``make VARIANT=compact`` from the outline file
``floorplan/compact.json`` with the same scripts, and signed off as
``leveret-compact``, whose goals hold the die to at most 25,500 um\ :sup:`2`
and to the chosen outline. The 1.333 GHz grade keeps release 1.0's outline.

Release 1.4 stays as released in both grades. Its four routed DEFs were
recorded first (runs/r24.rst), and ``make signoff`` compares each rebuilt DEF
with its checksum. ``make check-cases`` became part of ``make signoff`` on
each full build.

In run r25 the derivative signed off with +72.8 ps of setup slack at SS and
+6.7 ps of hold slack at FF, 143.8 mW and 1.08% of static IR drop (power and
IR drop are estimates), 63.9% routed utilization and every bus segment
positive (+107.6 ps worst, the row index). Its spare plan has 37 core clusters
and eight ring-domain ones, so that every ring-domain cell lies within 60 um
of one (44.1 um measured).

Release 1.5 is commit 2a31786, and its release run is r26 (runs/r26.rst):
``make signoff SIGNOFF_ARGS=--release`` from a fresh clone gave SIGNOFF PASS
for ``leveret-compact`` and for release 1.4's four configurations, whose
routed DEFs equal their checksums, and the own checks, the spare check and
``check-cases`` passed.

From this release the locked limits hold ``signoff/leveret_compact.limits.toml``.
A clean clone of an older release commit takes that one file from the current
tree before its ``make signoff``, with its other inputs unchanged, and a
rebuild of release 1.4 must give the routed DEFs whose checksums runs/r24.rst
records.

Release 1.4
===========

Release 1.4 is commit 0594764, and its release run is r23 (runs/r23.rst):
``make signoff SIGNOFF_ARGS=--release`` from a fresh clone gave SIGNOFF PASS
for both grades' metal-only changes (``leveret-metal``,
``leveret-1333-metal``) and both full builds (``leveret``, ``leveret-1333``),
and the project's own checks, the spare check and the layer compare passed on
every database.

Release 1.4 lets bit ``D[13]`` of a bucket's default field mark the default as
a discard route: a lookup that falls to it returns ``res_hit`` 0 with the
default's next hop, so the adjacency block can drop and count the packet
(doc/interface.rst, "Lookups"). Nothing else changes at the ports, in the
register map or in the latency. Software must clear ``D[13]`` in every row it
writes before a chip moves to this release (doc/integration.rst, "Adjacency
side").

In both grades the change is made on release 1.3's routed database in metal
and vias alone, with 10 of its 640 spare cells and 18 rerouted nets, so the
base masks stand and the change needs new masks of M1 to M5 and V1 to V4 only
(doc/plan.rst, "Metal-only change of release 1.4"). These databases are
signed off as ``leveret-metal`` and ``leveret-1333-metal`` and feed the
hand-off views. The RTL, bench, model and test cases differ from release 1.3
by ``eco/discard_default.patch``. The same RTL is also laid out afresh in both
grades as the next base, with its own spare clusters, signed off as
``leveret`` and ``leveret-1333``.

In run r22 the changed 1.125 GHz database signed off with +82.5 ps of setup
slack at SS and +15.2 ps of hold slack at FF, 144.4 mW and 1.11% of static IR
drop, and the 1.333 GHz one with +30.3 ps and +13.0 ps, 170.2 mW and 1.31%,
all within 1 ps of release 1.3's (power and IR drop are estimates). The worst
new path has +27.1 ps of hold. The full builds gave +72.5 and +16.9 ps at
1.125 GHz and +34.3 and +11.8 ps at 1.333 GHz.

Release 1.1's ECO left ``make signoff``, and the full builds' pin reference is
now their grade's checked release 1.3 DEF instead of a rebuilt release 1.0.
Releases 1.0 to 1.3 are reproduced from clean clones of their commits
(a228255, 6edae93, d773cd0 and 069059e).

Release 1.3
===========

Release 1.3 is commit 069059e, and its release run is r21 (runs/r21.rst):
``make signoff SIGNOFF_ARGS=--release`` from a fresh clone gave SIGNOFF PASS
for the 1.125 GHz grade (``leveret``), for the 1.333 GHz grade
(``leveret-1333``) and for release 1.1's ECO (``leveret-eco``), and the
project's own checks passed on all three databases and the spare check on
both grades.

Release 1.3 lays out both grades again from the RTL of releases 1.1 and 1.2,
with spare cells in the base, and keeps release 1.0's outline, pins, pin
layers and pin order, the function and the 11-cycle latency. The bench and
the limits are unchanged.

Each grade carries 40 clusters of 16 spare cells (two scan flops, four
inverters, a buffer, NAND2, NOR2, AND2, AOI21, OAI21, XOR2, AO32 and a TIEHI
and TIELO of their own), 640 cells and 74.65 um\ :sup:`2`, 1.1% of the
standard-cell area. Every logic cell of the core domain lies within 30 um of
a cluster (27.4 um at the farthest in both grades). The spare flops are on
the scan chains and on clock leaves of their domain, so a fix after tape-out
that uses spares changes only metal and via masks (doc/plan.rst and
doc/integration.rst, sections "Spare cells"). The clock tree, its gates and
the macros' clock drivers are LVT, and hold repair aims 20 ps past each end
in both grades, which widened the request inputs' window between setup and
hold from 31.2 to 43.1 ps at 750 ps (doc/plan.rst, "Insertion delay").

Both grades are full builds, and both grades' hand-off views come from their
own full build. Release 1.1's ECO and the rebuild of release 1.0 stay in
``make signoff`` and reproduce release 1.1, but no longer feed the hand-off.

In run r20 the 1.125 GHz grade signed off with +82.6 ps of setup slack at SS
and +15.2 ps of hold slack at FF, 2.5% SLVT, 144.4 mW and 1.11% of static IR
drop, and the 1.333 GHz grade with +29.5 ps and +12.9 ps, 6.1% SLVT, 170.2 mW
and 1.31% (power and IR drop are estimates).

Release 1.2
===========

Release 1.2 is commit d773cd0, and its release run is r18 (runs/r18.rst):
``make signoff SIGNOFF_ARGS=--release`` from a fresh clone gave SIGNOFF PASS
for the 1.333 GHz grade (``leveret-1333``), for the 1.125 GHz full build
(``leveret``) and for release 1.1's ECO (``leveret-eco``), and the project's
own checks passed on all three databases.

Release 1.2 adds a second speed grade, with the core clock at 750 ps
(1.333 GHz), for the switch's faster model. It is laid out from the RTL of
release 1.1 and drops into the same slot: release 1.0's outline, pins, pin
layers and pin order, the same function and the same 11-cycle latency. Its
own limits (``signoff/leveret_1333.limits.toml``) scale the parser's budgets
to 65% of 750 ps (488 ps) and take 2.97 mW a macro for the IR analysis; the
result, ring and shift budgets are unchanged. The 1.125 GHz grade of release
1.2 is release 1.1's layout, and its hand-off views are those of release
1.1.

The 1.333 GHz grade signs off with +27.8 ps of setup slack at SS and +4.0 ps
of hold slack at FF, both at the request inputs, with 7.5% SLVT cells, 170.7
mW at TT and 1.31% of static IR drop (estimates), runs r16 and r17. Its flow
differs from the 1.125 GHz grade's only in the core period and two margins
of repair. The scripts gained, for both grades, a region for the block winner
in the middle column, setup repair of the placement on the bus check's wire
values, the pins placed at release 1.0's places, and a repair of the last
misses on the routed database (doc/plan.rst, "The 1.333 GHz grade").

Release 1.1
===========

Release 1.1 is commit 6edae93, and its release run is r11 (runs/r11.rst):
``make signoff SIGNOFF_ARGS=--release`` from a fresh clone gave SIGNOFF PASS
for the ECO (``leveret-eco``) and for the full build, and the project's own
checks passed on both databases. The ECO has +66.8 ps of setup slack at SS and
+10.0 ps of hold slack at FF.

A lookup that the parser sends in a write slot, against the hold, now returns
``res_hit`` 0 with next hop 0xFFF. Before, it came back exactly like a root
miss (next hop 0), so the adjacency block could not tell a lookup that was
never made from an address with no route. Root misses and lookups that end on
an invalid default keep next hop 0, and a hit is unchanged, also when its next
hop is 0xFFF. The write, the sticky collision flag and the latency of 11
cycles are as before (doc/interface.rst, sections "Lookups" and "Ordering and
conflicts").

The change was made as an ECO on the routed database of release 1.0, which
``make eco`` rebuilds from commit a228255 and checks against the routed DEF's
checksum in runs/r9.rst. Every cell of release 1.0 keeps its place. The ECO
added 25 cells (six scan flops of the collision mark in stages 4 to 9, seven
inverters and twelve OR gates in front of the stage 10 next-hop flops), moved,
removed and resized none, and rerouted 54 nets. Scan chains 2, 3 and 4 grew by
two, three and one flops. The routed timing met at both corners, so the
repair step did not run.

The pins, their order, the outline, the placement of every earlier cell and
the clock tree are those of release 1.0, which the ECO's sign-off holds
unchanged. The hand-off views are rebuilt from the ECO's database, and the
clock insertion delays in them are the same as in release 1.0.

The RTL, bench and model in this tree carry the change, and
``eco/collision_next_hop.patch`` holds it against release 1.0. A full build
from the RTL (the next base) passes sign-off as well, with a layout of its own.

Release 1.0
===========

The first signed-off release, at 36 entries and a latency of 11 cycles,
commit a228255. Run r9 is its release run (runs/r9.rst).
