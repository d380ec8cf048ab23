=======================================================
Run r31: release 1.7's traces, wrapper and build checks
=======================================================

Release 1.7 changes no routed layout and no synthesized netlist. This record
holds its work on release 1.6's databases and sources: two layout traces, an
attempt at one macro wrapper, the base bench's test of ``COMMAND`` bit 7, and
two fixes to the build's own checks. The four netlists were compared with run
r30's checksums (``make netlist-checksum``) during the wrapper attempt, and
the release run compares them again.

Runs r25 and r28 left two layout questions open. The first is why the row
index of ``leveret-compact`` has nearly twice the wire of release 1.4's full
build (13,432 against 7,346 um). The second is what lies under the 89 GCell
edges that global routing of ``leveret-large`` left one track over its
adjusted capacity. Both traces end in a cause, and both causes are placements
of cells that belong to no region. No layout changes on their strength in this
release.

The databases are those of release run r29, a fresh clone of 1c927d9 built
with four threads, and they were read in place. Every figure below comes from
three new make targets in ``flow/trace.mk``, which run ``flow/trace_nets.tcl``
in the router and ``flow/trace.py`` for the tables, and write only into the
trace folder::

    REL16=/var/cache/leveret/rel16_build
    TRACE=/var/cache/leveret/try/traceB
    make VARIANT=compact TRACE_BUILD=$REL16/compact \
        TRACE_REFERENCE=$REL16 TRACE_REFERENCE_NAME='release 1.4' TRACE_OUT=$TRACE/compact trace-row-index
    make VARIANT=large TRACE_BUILD=$REL16/large TRACE_OUT=$TRACE/large trace-congestion
    make VARIANT=large TRACE_BUILD=$REL16/large TRACE_OUT=$TRACE/large trace-west-band
    make VARIANT=compact TRACE_BUILD=$REL16/compact TRACE_OUT=$TRACE/compact \
        TRACE_LANE_STEPS='0 5 10' trace-west-band

The targets are triage and give no verdict. Each stops with an error on a
missing input or on a line that it cannot read.

Row index of the area-reduced derivative
========================================

We took the segment as the bus check defines it, from the stage 3 group
winners in the encoder strip to the 96 stage 4 address and read-enable flops
in the slices, with its nets found the check's way. They are the same 527 and
424 nets that the check lists for each layout, and their routed wire is the
check's 13,432 and 7,346 um. For each net we read its pins, their
half-perimeter bound, the rectilinear spanning tree over the pins and the
routed length per layer from the final DEF. Each cell was placed against the
zones of the floorplan (root table, encoder strip, lane, channels, the rows
south and north of the stacks), and the select cells were followed through
the placement steps. The trace prints::

    compact: 527 nets, routed 13,432 um, bound 12,771 um, spanning trees 13,181 um, distribution 3,554 um routed against an ideal 2,664 um, select logic 9,878 um
    release 1.4: 424 nets, routed 7,346 um, bound 6,948 um, spanning trees 7,227 um, distribution 2,762 um routed against an ideal 2,725 um, select logic 4,584 um
    difference 6,086 um: ideal trees -61, repeater spans +810, routing over the spans +43, select logic +5,294

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 full build
     - Compact derivative
   * - Nets, and those with a bound of 20 um or more
     - 424, 114
     - 527, 200
   * - Repeaters, other logic cells
     - 138, 206
     - 241, 206
   * - Half-perimeter bound, sum (um)
     - 6,948
     - 12,771
   * - Spanning trees of the pins, sum (um)
     - 7,227
     - 13,181
   * - Routed (um)
     - 7,346 (M6 1,864, M7 4,078)
     - 13,432 (M6 3,567, M7 8,537)
   * - Routed over spanning tree
     - 1.02
     - 1.02
   * - Select logic, routed (um)
     - 4,584
     - 9,878
   * - Select nets that reach the rows south or north of the stacks
     - none
     - 267 nets, 6,136 um
   * - Distribution after each bit's last select cell, routed against the
       ideal tree (um)
     - 2,762 against 2,725
     - 3,554 against 2,664
   * - Last select cell of the address bits
     - lane, x = 60 to 63
     - rows north of column 0, (70 to 72, 106 to 110)

The wire is not in detours, since both layouts route 2% over the spanning
trees of their nets. It is not in more nets either. The 103 extra nets are
the outputs of 103 extra repeaters, which repair added to the longer nets. The
extra wire is in longer spans, and 5,205 um of the 5,954 um growth of the
spanning trees lies in the final select. Release 1.4 places 205 of its 206
select cells in the lane, 1.4 to 6.4 um east of the encoder strip. The compact
derivative has 81 in the lane, 74 in the rows north of column 0's stack
(y = 104 to 111 um), 44 in the rows south of it (y = 4 to 8 um) and 7 in the
channels. The stage 3 winners along the 100 um of the encoder strip then
drive select inputs at both ends of the stack, and those nets take 6,136 um on
M6 and M7. The last select cell of every address bit stands in the north rows,
so the distribution to the slices starts there, and its repeaters span 810 um
more over the ideal tree than release 1.4's.

.. list-table::
   :header-rows: 1

   * - Step
     - Compact: lane
     - north rows
     - south rows
     - over column 0's macros
     - channels
     - Release 1.4: lane
   * - first global placement (3_1)
     - 205
     - 0
     - 0
     - 0
     - 2
     - 201
   * - second global placement (3_3)
     - 63
     - 75
     - 44
     - 20
     - 5
     - 206
   * - detailed placement (3_5) and after
     - 81
     - 75
     - 44
     - 0
     - 7
     - 206

The select cells left the lane in the second global placement, the timing-
and routability-driven one, and detailed placement kept the ones in the rows
where they stood. The lane was not full, since only 13% of its 254 um² of rows
hold cells in the routed layout. The compact lane has rows over 2.32 um of its
4.32 um, and column 0's macros start 4.32 um east of the encoder strip, at
about the distance where release 1.4 placed its select. We read this as the
placer pulling the select toward the slices onto column 0's west macros (20
cells stood over them after the second global placement) and then spreading it to
the nearest free rows, which lie at the ends of the stack. The placement was
not rerun to confirm that reading.

The longest nets tell the same story. In the compact derivative they run 130
to 165 um, from repeaters in column 0's channel to the far columns and from
the encoder strip to the rows at both ends of column 0. In release 1.4 the
longest run 96 to 122 um, from repeaters and a gate in the channels of
columns 0 and 1 to the slices. The largest detours over a spanning tree of
10 um or more are 1.37 (compact) and 1.24 (release 1.4), mostly on nets of 25
to 60 um between the encoder strip and the lane.

Fix for a later release
-----------------------

Hold the final select next to the encoder strip. The floorplan generator can
give the compact outline a region in the lane for the logic between the stage
3 winners and the slices' stage 4 flops, the same cells that the bus check
reaches. At 55% its 26.4 um² of select cells need about 48 um², or 21 um of
the lane's 2.32 um rows, split north and south of the stage 3 key station. As
an outline setting it leaves the other layouts as they are. We expect the
select wire back near release 1.4's 4,600 um and the segment near 8,000 um,
to be checked with ``trace-row-index``, the bus check at placement and the
routed slack (+107.6 ps now, +146.8 ps in release 1.4). Widening the compact
lane back to 8.64 um would also do, but the generator then puts the west band
at 67.4% against 61.9% now (1.26 points per um), where the placed band
already reads 65.0%.

Global route of the large-table derivative
==========================================

We ran the flow's own global route stage again from ``4_cts.odb`` into the
trace folder, with ``flow/config.mk``, the build's floorplan settings and the
stage's hooks. Its last congestion report has the same entries as the
build's, so the trace works on the same route::

    72 GCells, 89 tracks over capacity; usage matches the guides across the east side of 72 of them
    crossings driven from east of the edge: 863 of 1147, 787 of them by top-level buffers
    first route: 71 GCells, 96 tracks over, GCell x from 66.69 to 74.67
    /var/cache/leveret/rel16_build/large/flow/reports/asap7/leveret/base/congestion_post_recover_power.rpt: 72 GCells, 89 tracks over, the same entries

For each GCell of the last report we counted the nets whose route guides cross
its east side on each layer, which matches the report's usage in every GCell.
Each net was put in a group by the bus check's seven segments, by three
register groups around the root table that the plan does not list (entry
fields to the match bits, match bits and lengths to the group winners, and
the table writes from the ring node and the writer), or as clock, scan chain
or scan enable. The drivers were placed against the floorplan's zones and
followed through the placement steps.

.. list-table::
   :header-rows: 1

   * - Place of the overflowed GCells
     - GCells
     - Tracks over
   * - x = 72.39 to 72.96 um, y = 11.97 to 46.74 um
     - 45
     - 59
   * - x = 72.39 to 72.96 um, y = 92.91 to 160.17 um
     - 26
     - 29
   * - x = 71.82 to 72.39 um, y = 26.22 to 26.79 um
     - 1
     - 1

Every overflowed edge is horizontal and lies in the root table's last GCell
column. The edges at x = 72.96 um are 0.91 um inside the root table region,
whose east side is at 73.872 um, and 10 um west of the lane. None lies in the
lane or at a key station. The 1,147 net crossings of those edges are 529 on
M4 (46%), 364 on M6 (32%) and 254 on M2 (22%).

.. list-table::
   :header-rows: 1

   * - Group
     - Nets
     - Crossings
     - Driven from east of the edge
     - Those drivers stand in
   * - table writes from the ring node and writer
     - 324
     - 332 (29%)
     - 330
     - lane 322, north rows 8
   * - match bits and lengths to the group winners
     - 314
     - 320 (28%)
     - 64
     - root table 53, encoder strip 10
   * - key, port flops to root entries (bus plan)
     - 271
     - 272 (24%)
     - 265
     - lane 265
   * - scan enable
     - 173
     - 177 (15%)
     - 177
     - lane 170
   * - entry fields, scan chain, clock, other logic
     - 45
     - 46 (4%)
     - 27
     - lane 16, encoder strip 7

Only the traffic of the second row belongs at this edge, where the root table
hands its match bits and entry lengths to the encoder. Three quarters of the
crossings come from the east, 787 of them from 773 buffers at the top level of
the netlist that stand in the lane and drive back into the root table: the
buffer trees of the table writes from the ring node, of the key broadcast from
the port flops and of scan enable. Of the bus plan's segments only the key's
first segment crosses, and it keeps the global range of M2 to M7, so no net
runs outside its plan. The row index and the key station's own segment do not
cross.

.. list-table::
   :header-rows: 1

   * - Step
     - The 773 buffers: not yet made
     - in the lane
     - encoder strip
     - north rows
     - root table
   * - first global placement (3_1)
     - 758
     - 2
     - 13
     - 0
     - 0
   * - second global placement (3_3)
     - 42
     - 700
     - 16
     - 13
     - 1
   * - clock tree (4_cts)
     - 34
     - 707
     - 18
     - 13
     - 1

Most of the buffers were made during the second global placement, and they
stood in the lane from then on. They belong to no region, so they stay out of the root
table and encoder regions, and the lane is the nearest free rows east of the
entries that they drive. The lane now holds 3,639 top-level buffers, 463 um²
or 42% of its 1,104 um² of rows, and 53% of its rows are filled. The same
trees crowd the lane's key station, the fullest area of global routing. Of
the 339 nets whose guides pass over the station, 77 are table writes, 69 key
broadcast and 22 scan enable, beside the station's own 72 and 45 of the row
index.

A wider lane
------------

The die and the macro field stay where they are, so a wider lane takes its
width from the root table and the encoder strip. The generator was run with
the lane widened in steps of 8 sites and the band's density raised to keep
the field's edge. Where it stopped, the band's density follows from its
7,370.5 um² of stations over the remaining width and the core's 166.32 um.

.. list-table::
   :header-rows: 1

   * - Lane (um)
     - Root table, encoder strip (um)
     - West band density
     - Points per um moved
     - Generator
   * - 8.640
     - 71.712, 9.072
     - 54.9%
     -
     - as built
   * - 9.072
     - 71.280, 9.072
     - 55.2%
     - 0.68
     - ran
   * - 9.504
     - 71.280, 8.640
     - 55.4%
     - 0.69
     - ran
   * - 9.936
     - not given
     - 55.8%
     - 0.69
     - stopped
   * - 10.800
     - not given
     - 56.4%
     - 0.70
     - stopped
   * - 12.960
     - not given
     - 58.0%
     - 0.72
     - stopped
   * - 17.280
     - not given
     - 61.4%
     - 0.76
     - stopped

Each micron of lane costs the west band about 0.7 points. From a lane of
9.936 um on, the generator stops because no spare cluster lies within its
28 um design reach of the lane's east edge, first at (91.6, 85.3), so a lane wider by
more than 0.864 um also needs a spare cluster of its own. A wider lane would
give the buffers more room, but it would not move the 89 edges, since the
buffers would still stand east of the root table and drive back across its
edge.

Fix for a later release
-----------------------

Keep the root table's own buffer trees inside the root table. After global
placement, ``flow/buffer_groups.tcl`` already takes a buffer out of a group
that holds none of its loads. It can also do the reverse and put a top-level
buffer whose loads all lie in one region into that region, among its loads.
The 773 buffers that cross the overflowed edges take 115.9 um², 1.0 point of
the root table region's 11,834 um². The check is ``trace-congestion`` on the
new layout, for the edges at the root table's side and the lane's fill, with
the placement check's west band density. We would not widen the lane for
these edges.

One macro wrapper
=================

``rtl/lpm_sram.sv`` and ``rtl/lpm_sram_large.sv`` differ in three lines: the
comment, the address width and the macro's name. A single file took the width
from ``INDEX_BITS`` in the package and the macro's name from ``LEVERET_LARGE``,
with no generate block, and ``designs/leveret_large.json`` named it. All four
netlists came out equal to run r30's checksums::

    release 1.6 netlist base 1125, build/synth/leveret.v: record cd3d41a5...8366, rebuilt cd3d41a5...8366
    release 1.6 netlist base 1333, build/g1333/synth/leveret.v: record b689fade...22cd, rebuilt b689fade...22cd
    release 1.6 netlist compact, build/compact/synth/leveret.v: record cd3d41a5...8366, rebuilt cd3d41a5...8366
    release 1.6 netlist large, build/large/synth/leveret.v: record 36a52244...3a5c, rebuilt 36a52244...3a5c

The base's bench passed with it, but the large-table derivative's sign-off
refused the design (``signoff run signoff/leveret_large.toml --only
lock,design,bench``)::

    FAIL  design       13 of 14 items passed, 30 s
            fail macros: 1 macros of the RTL are missing from "macros": fakeram7_128x64

The same item failed with the macro chosen by two separate blocks
(``ifdef`` and ``ifndef``) instead of an ``else`` branch. The design item
finds macro names in the RTL text outside the design file's defines, although
its elaboration passes ``-DLEVERET_LARGE``. The only ways past it would list a
macro that the derivative does not have in its design file, or hide the
name, so the two files stay, and the item is listed in the integration notes'
known limitations.

COMMAND bit 7 in the base bench
===============================

The interface specification says that the base part ignores ``COMMAND`` bit 7
and that a write with bit 7 set acts on ``index[6:0]``. The ring run
(``+test=ring``) now ends with that test where ``INDEX_BITS`` is 7, so both
grades' design files keep their ten runs and the metal-only changes and the
area-reduced derivative run it too. Every index first gets its own key and row.
Then eight indices (0, 63, 64, 127 and four drawn ones) take root, row and
row-and-root commits written as ``128 + index``, each followed by a read of
``COMMAND`` that must show bit 7 as 0, and every index is looked up after each
phase. The large-table derivative's twelve runs are unchanged.

Four mutants of ``rtl/lpm_ring_node.sv`` that decode bit 7 sit in
``tests/cases/mutants_base``, which ``make mutant-cases`` runs only where
``LEVERET_LARGE`` is unset, since the derivative decodes the bit by
specification.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Release 1.6 bench
     - New bench
   * - ``command_bit7_dropped``
     - no commit request when bit 7 is set
     - passes all ten runs
     - fails ring (busy reads 0)
   * - ``command_bit7_read_back``
     - bit 7 stored and read back
     - passes all ten runs
     - fails ring (``COMMAND`` reads 0x180)
   * - ``command_bit7_folded``
     - bit 7 folded into index bit 6 on the way to the core
     - passes all ten runs
     - fails ring (a lookup hits at the wrong index)
   * - ``command_bit7_root_dropped``
     - bit 7 clears the root bit of the commit type
     - passes all ten runs
     - fails ring (lookups)

``make mutant-cases`` caught 16 at the base (the 12 recorded and these four) and
the 12 recorded at the large-table derivative. ``signoff run`` with ``--only
lock,design,bench,coverage,mutants`` passed for ``leveret`` (4 min 4 s, 273 of
273 lines, 62 of 62 branches, 30 of 30 drawn mutants) and ``leveret-1333``
(3 min 53 s), and ``--only lock,design,bench`` for ``leveret-large``. The
workload run's figures are unchanged (5,760 cycles, 100%, 11 cycles), and
every base run but ring prints what it printed before.

Build checks
============

Under ``make -n`` a recipe line that calls make runs anyway. A dry run of
``make ci`` in a fresh clone used to empty ``build/ci`` and print ``29
passed, 0 failed``, and one of ``make signoff`` started the sign-off command
six times. Now a dry run echoes the sign-off command, prints each CI step's
commands without logs or counts, and passes ``-n`` on to the sub-makes that
clear ``MAKEFLAGS``. With stand-ins for every tool first on the path, which
log each call, ``make -n signoff``, ``make -n ci`` and the dry runs of every
sign-off leg exited 0 with no call logged, no file changed and no pass
reported, in a fresh clone and in a tree with real builds. Reading the flow's
own makefile starts KLayout, so a dry run must not descend into it, and none
does.

``tests/cases/placement_bad.def`` and its floorplan file were written for the
first floorplan, and the placement check had since come to exit 2 on them,
unread by any target. They are redrawn in the current format with a pin-order
file of their own, keep their five faults, and ``check-cases`` requires exit 1
and each fault's line. The lines were seen to fail on the old case and on a copy
with four faults put right. The placement check keeps its own reader of the
pin-order file, apart from the floorplan generator's, so that a fault in one
shows against the other.

Not checked
===========

- The select cells of the compact derivative left the lane in its second
  global placement. That the placer pulled them onto column 0's macros is our
  reading of the step table, and no placement was rerun to test it.
- The overflow was traced by crossings per layer. The capacity of each layer
  at each edge was not read, so the layer that ran over is not known edge by
  edge. The first route's 96 tracks were counted from its report, but its
  guides are not kept, and its layers were not traced.
- The 96% of the lane's key station is global routing's own figure and was
  not derived again. The trace lists the nets over the station instead.
- For lanes from 9.936 um the generator stops, so the split between root
  table and encoder there is not given.
- Neither fix was tried, since release 1.7 changes no layout.
- The bit 7 test ran on the RTL only here. Gate simulation of it on every
  netlist comes with the release run's sign-off. The area-reduced derivative
  was not run apart, since it takes the base's design file.
- The targets were seen to stop on a build folder without their inputs (each
  of the three), on a congestion report with a changed line, on a nets report
  with a line it cannot read or without its closing line, on a guide file with
  a bad line, and, in the router, on a missing database, an unknown net and a
  segment line without patterns.
