=====================================================================
Run r38: release 1.10 of the large-table derivative
=====================================================================

Release 1.9 (run r35) gave the large-table derivative a ``clk`` tree whose
leaves serve one root entry each, but the builder's aim for those leaves also
built ``ring_clk``, which grew from 109 to 169 buffers with hand-off insertion
delays 28 to 51 ps longer, and the row index fell from +87.8 to +72.6 ps. This
run traces ``ring_clk`` on three layouts, builds it again on its own, repairs
the row index to a margin of its own, and renews the derivative's layout as
settings of floorplan/large.json. No netlist, RTL, synthesis script or
constraint changed, and every other layout is the same.

Records:

- release 1.10 large routed DEF sha256 1fa68b52788d95d206156f4f7be6c305cc5b4f1e582cfea47a1095a743555c40

The checksum is that of a fresh clone of e7da040 built with ``make
VARIANT=large final`` at four threads; a development build of the same
settings (four threads) gave the same file. The development tree then renewed
the derivative's row of ``runs/signoff.csv`` with ``make VARIANT=large
signoff-variant SIGNOFF_ARGS=--record``.

Trace of ``ring_clk``
=====================

``make trace-clock`` on release 1.6's layout (rebuilt from 68e9a45, DEF equal
to run r30's), release 1.8's (rebuilt from cbf618e, DEF equal to run r33's),
release 1.9's (equal to run r35's) and the new layout, on the extracted
parasitics at SS. The tree power is sign-off's per-instance power at TT
(``signoff run ... --only power`` on each build, the workload of the bench)
summed over the cells that the trace lists for the tree: buffers and the 48
staging gates, each with its internal and leakage power and the switching
power of the net it drives, register clock pins included. The port's own net
has no driver in the block and is not counted.

.. list-table::
   :header-rows: 1

   * - ``ring_clk``
     - Release 1.6
     - Release 1.8
     - Release 1.9
     - Release 1.10
   * - Buffers
     - 92
     - 109
     - 169
     - 104
   * - Deepest level, leaves
     - 6, 65
     - 7, 80
     - 9, 85
     - 7, 75
   * - Level of the 48 staging gates
     - 5
     - 5
     - 7 (11) and 8 (37)
     - 5 (46) and 6 (2)
   * - Register arrival at SS, mean (range)
     - 239.1 (231.5 to 243.0) ps
     - 246.5 (236.5 to 250.2) ps
     - 289.6 (284.4 to 293.5) ps
     - 238.5 (233.7 to 242.0) ps
   * - Worst register clock slew at SS
     - 40.5 ps
     - 34.7 ps
     - 45.3 ps
     - 34.1 ps
   * - Tree power at TT
     - 0.133 mW
     - 0.132 mW
     - 0.197 mW
     - 0.146 mW
   * - ``clk`` tree power at TT, same method
     - 3.531 mW
     - 4.302 mW
     - 3.645 mW
     - 3.646 mW

Buffers by level (levels 1 to 9):

.. list-table::
   :header-rows: 1

   * - Layout
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - Release 1.6
     - 1
     - 1
     - 2
     - 6
     - 17
     - 65
     -
     -
     -
   * - Release 1.8
     - 1
     - 1
     - 3
     - 11
     - 11
     - 76
     - 6
     -
     -
   * - Release 1.9
     - 1
     - 1
     - 2
     - 2
     - 3
     - 10
     - 47
     - 26
     - 77
   * - Release 1.10
     - 1
     - 1
     - 5
     - 15
     - 4
     - 68
     - 10
     -
     -

The 77 buffers that release 1.9 added to release 1.6's tree split in two:

- Placement, 17 (release 1.6 to 1.8, both at the builder's default aim of
  37.5 ps). The same 1,786 registers sit under 80 leaves instead of 65,
  among them 17 leaves of 9 to 16 registers where release 1.6 had none, and
  the trunk above the gates has 14 buffers at levels 3 and 4 instead of 8.
  Which placement change split the leaves was not traced.
- The aim, 60 (release 1.8 to 1.9, the same placement). At 46.9 ps the
  trunk from the north edge became a chain (levels 2 to 4 with a fan-out of 1
  to 2), 37 of the 48 staging gates stand one level lower behind a buffer
  that drives only the gate (47 buffers of level 7, 64 um of wire among
  them), and level 9 holds the gates' leaves. Every register arrives 43 ps
  later, and the ring node's registers, which have no gate, sit at levels 8
  and 9 with them.

The builder balances the branches behind gates against the rest of the tree
(its balancing rule, stated in its help and quoted in tools/README.rst, "One
aim for every clock"). It reports the time from a staging gate to its last
register as 67.2 ps for release 1.6, 69.8 ps for release 1.8, 82.0 ps for
release 1.9 and 69.2 ps for release 1.10: at the looser aim the gates' leaves
are slower, and the builder padded the gates and the trunk to balance them.
It reports no decision branch by branch, so which branch set the three extra
levels was not read further. Built on its own at tighter aims, the tree
needed fewer buffers (below), which agrees with that reading.

``ring_clk`` built to its own aim
=================================

The tree style's aim is a builder option for the whole call. Three routes
were tried on release 1.9's placement; tools/README.rst quotes each build's
stated aim.

.. list-table::
   :header-rows: 1

   * - Route
     - ``clk`` buffers
     - ``ring_clk`` buffers
     - Result
   * - A clock-path transition limit of 46.9 ps on ``clk`` alone, no style,
       taken off after the build
     - 1,559
     - 152
     - not kept: the builder took one aim, 36.1 ps, for every tree
   * - A limit of 30 ps on ``ring_clk`` alone, with the style
     - 2,109
     - 291
     - not kept: one aim of 23.1 ps for every tree, the style's ratio ignored
   * - Limits on both clocks (60.9 and 48.7 ps), no style
     - 1,602
     - 116
     - not kept: one aim, 37.5 ps, from the lower limit
   * - ``ring_clk`` built a second time on its own, after the shared build,
       with ``clk``'s nets left out, at the builder's own aim (33.1 ps)
     - 779
     - 104
     - kept (``own_clock_trees``)
   * - The same at an aim of 37.5 ps
     - 779
     - 118
     - not kept: over 109 buffers, latency 257 to 266 ps
   * - The same at an aim of 42.0 ps
     - 779
     - 159
     - not kept

The per-clock limit was taken off after each trial by deleting the session's
constraints and reading the stage's ``3_place.sdc`` again. The trial's
``4_cts.sdc`` and ``6_final.sdc`` held no transition limit, and its
``4_cts.sdc`` matched release 1.9's except for the reference pins that the new
tree gave the port budgets. The route was not kept, and that code was not
committed.

The second build needed two mends before it held. The builder sized the
skipped ``clk`` tree for its loads and gave it SLVT cells, which moved the
``clk`` registers to 214 to 260 ps with a skew of 46 ps, so the other clocks'
tree cells are now held during the build. It also reused the removed buffers'
names, so region members restored by name pulled a new buffer 264.9 um into
a far region and broke the ring tree (worst slew 282 ps); the old tree's
buffers are now left out of the members.

Side effects found and fixed
============================

``clk``'s trunk. With the new ring tree, every ``clk`` register arrived 2 to 7
ps later (minimum insertion at SS 257.3 ps against release 1.6's 244.6 ps, so
over the 10 ps allowed). The second-level trunk net ``clknet_1_0_0_clk`` had a
detour of 14 um around the middle line (247.6 um routed against 233.2 um,
+2.7 fF), where global route had given its M6 track to signal nets; the same
happened with the ring tree alone and no row index repair. The fix,
``clock_trunk_levels``, gives the nets of ``clk``'s first three levels a
length bound of their pins' span plus 10 um before global route, which routes
them first. A bound of 1.1 times the span plus 10 um changed nothing. With
the kept bound the trunk runs straight again and the minimum insertion is
250.4 ps.

Hold at a spare pair. The layout with the trunk bound and route repair's hold
aim at 15 ps signed off at +11.7 ps of hold, under the +12.8 ps target, on the
scan path ``spare_c58_flop_0/QN`` to ``spare_c57_flop_1/SI``, which the flow's
own extraction reads at +16.8 ps. Route repair now aims at 18 ps
(``route_hold_margin_ps``); it inserted 206 hold buffers and sign-off reads
+17.1 ps, at a root table scan input.

Row index
=========

The segment's repair now runs after global route with a margin of its own,
``row_index_margin_ps`` = 110 ps, ahead of the reduction's, and its cells are
held through route repair as the reduction's are. The reduction's form of
that repair also buffers nets between held cells anywhere in the design
(1,773 buffers at this margin), so the row index holds every net outside the
segment too, and its repair added 59 buffers. Routed slack at SS, bus check:

.. list-table::
   :header-rows: 1

   * - Layout
     - Row index
   * - Release 1.8 (run r33)
     - +87.8 ps
   * - Release 1.9 (run r35)
     - +72.6 ps
   * - The new ring tree without the row index repair
     - +49.5 ps
   * - The row index on its margin, nets not held
     - +102.7 to +124.6 ps
   * - Release 1.10
     - +91.5 ps, met (at least +87.8 ps)

Figures against the released layout
===================================

Sign-off figures of the large-table derivative (``signoff run`` on the
development build of the final settings, whose DEF equals the record), beside
run r35's and, for ``ring_clk``, run r28's. Power and IR rest on the macros'
typical-only view and are estimates. The request window is run r35's method:
the narrowest setup plus hold of one request input on the flow's parasitics,
setup at SS and hold at FF, input by input (it gives run r35's 77.7 ps on run
r35's layout).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (run r28)
     - Release 1.9 (run r35)
     - Release 1.10
     - Target
   * - ``clk`` tree buffers
     - 718
     - 779
     - 779
     - at most 790, met
   * - ``ring_clk`` tree buffers
     - 92
     - 169
     - 104
     - at most 109, met
   * - Mean ``clk`` arrival at SS, FF
     - 274.9 ps
     - 268.3 ps
     - 267.4, 168.2 ps
     - at most 280 ps at SS, met
   * - Mean ``ring_clk`` arrival at SS, FF
     -
     -
     - 223.6, 142.0 ps
     -
   * - Setup at SS
     - +53.8 ps
     - +45.0 ps, ``req_tag[1]``
     - +43.1 ps, ``req_tag[11]``
     - at least +50 ps, not met
   * - Hold at FF
     - +12.8 ps
     - +15.2 ps
     - +17.1 ps
     - at least +12.8 ps, met
   * - Request window, flow parasitics
     - 85.6 ps
     - 77.7 ps
     - 75.9 ps, ``req_tag[11]``
     - at least 85 ps, not met
   * - Clock skew, port register skew
     - 34.7, 15.4 ps
     - 16.6, 5.7 ps
     - 18.7, 8.3 ps
     - at most 34.7 and 20 ps, met
   * - Clock-pin slew at TT
     - 41.0 ps
     - 35.0 ps
     - 35.1 ps
     - at most 45 ps, met
   * - Clock power at TT, total power
     - 3.66, 148.52 mW
     - 3.84, 147.32 mW
     - 3.79, 147.27 mW
     - clock at most 3.75 mW, not met
   * - ``ring_clk`` tree power at TT (trace)
     - 0.133 mW
     - 0.197 mW
     - 0.146 mW
     - at most 0.132 mW (release 1.8), not met
   * - Static IR drop, VDD and VSS
     - 0.80%, 0.78%
     - 0.79%, 0.78%
     - 0.79%, 0.78%
     -
   * - Spare reach, core and ring
     - 26.4, 44.4 um
     - 26.5, 44.3 um
     - 26.5, 44.3 um
     - at most 30 and 60 um, met
   * - Total wire, SLVT share, cells
     - 594,424 um, 4.2%, 61,040
     - 508,884 um, 3.1%, 61,055
     - 510,191 um, 2.3%, 61,070
     -
   * - Routed utilization, west band, fullest channel
     - 50.9%
     - 50.6%, 61.4%, 37.6%
     - 50.6%, 61.4%, 37.6%
     - channel at most 41.5%
   * - Crossings of release 1.6's 72 GCells by top-level repeaters
     -
     - 100 of 464
     - 102 of 464
     - at most 197, met
   * - GCell edges over capacity at the last global route
     -
     - 0
     - 0
     - none, met

The hand-off views give these insertion delays (rising edge, 20 ps of input
transition, estimates):

.. list-table::
   :header-rows: 1

   * - Clock and model
     - Release 1.6 (ps)
     - Release 1.9 (ps)
     - Release 1.10 (ps)
   * - ``clk``, SS
     - 244.6 / 309.5
     - 252.4 / 280.5
     - 250.4 / 280.7
   * - ``clk``, FF
     - 155.3 / 199.4
     - 158.6 / 182.1
     - 157.6 / 181.8
   * - ``ring_clk``, SS
     - 205.1 / 223.9
     - 254.8 / 274.5
     - 206.4 / 224.8
   * - ``ring_clk``, FF
     - 126.8 / 146.0
     - 159.3 / 174.4
     - 132.0 / 147.0

Every ``clk`` figure is within 5.9 ps of release 1.6's or shorter, and every
``ring_clk`` figure within 5.2 ps.

.. list-table::
   :header-rows: 1

   * - Bus segment, routed slack at SS (bus check)
     - Release 1.9 (run r35)
     - Release 1.10
   * - read, macro pins to read station (estimate)
     - +555.4 ps
     - +555.6 ps
   * - key, port flops to root entries
     - +122.1 ps
     - +97.0 ps
   * - key, root table to macro field
     - +551.2 ps
     - +557.0 ps
   * - key, into the slices
     - +407.7 ps
     - +398.1 ps
   * - row index, final select to the slices
     - +72.6 ps
     - +91.5 ps
   * - reduction, slices to column winner
     - +156.1 ps
     - +173.4 ps
   * - reduction, columns to east edge
     - +182.8 ps
     - +155.1 ps (at least +130 ps, met)

Figures worse by more than 5 ps, read to their paths:

- Key into the root table, -25.1 ps. The worst path is the same bit
  (``stage1_vrf_q[4]`` to a match flop of group 6) through the same repair
  buffers, and route repair put two hold buffers (``hold12971``, BUFx4, and
  ``hold13646``, BUFx2, 63.2 ps) in front of the match flop's D pin for the
  shortest key bit into it. The path has +97.0 ps left, and the port-side
  budget (setup +43.1 ps at ``req_tag[11]``) is not on it.
- Key into the slices, -9.6 ps. The same cells, with 2.9 fF more wire on the
  net after ``rebuffer853`` (22.5 against 19.6 fF), 7.7 ps slower; +398.1 ps
  remain.
- The reduction's last segment, -27.7 ps. Its repair after global route
  closed no end in this layout (the tool reports none came in, tools/README.rst
  describes the repair), while in release 1.9 it kept 0.02% of area of
  changes on this segment. The worst path is now column 0's length to the
  block winner's hit flop, +155.1 ps, above the +130 ps target.
- Setup and the request window are 1.9 and 1.8 ps lower, at the request
  inputs, inside 5 ps.

Checks
======

- With the three new settings off, the large-table derivative rebuilt from
  a2b34b0 to run r35's DEF (0a229d0c...c648), and the area-reduced derivative
  and the base part's 1.125 GHz full build rebuilt to their recorded DEFs
  (a64ef60e...b33d, run r35, and 8d2508a6...a424f, run r27).
- The trial of the final settings signed off with every check passed but
  ``frozen``, whose start (the 1.125 GHz full DEF) was not built in that
  worktree. The record run in the development tree passed the checksums of
  the base, large and netlist files and failed DRC and LVS on a GDS that the
  flow's merge had written with a technology file from before this tree's
  build folder moved: every mirrored cell stood one row off, and the merge
  log warned that the cells' LEF files were missing. The database and DEF are
  the same, and the release run rebuilds the GDS in a fresh clone.
- The placement check on the routed DEF, the spare check, the own checks and
  ``check-cases`` passed in the record run.

Not met, and known limitations
==============================

- ``ring_clk`` tree power 0.146 mW at TT against release 1.8's 0.132 mW. The
  tree built on its own has fewer buffers but a trunk of larger cells (levels
  2 to 5 hold 0.093 mW against 0.077 mW); at 37.5 and 42.0 ps the buffer
  count rose to 118 and 159.
- Setup +43.1 ps against +50 ps and a request window of 75.9 ps against 85 ps,
  at the request inputs, as in release 1.9.
- Clock power 3.79 mW against 3.75 mW.
