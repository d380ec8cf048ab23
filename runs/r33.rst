===============================================================
Run r33: the derivatives' placement at the causes of run r31
===============================================================

Run r31 traced two layout items of the derivatives to cells that belong to no
region. In ``leveret-compact`` the timing-driven global placement pulled the
row index's final select out of the lane to the rows at both ends of column
0's stack, and its wire doubled. In ``leveret-large`` some 770 top-level
buffers of the table-write, key and scan-enable trees stood in the lane and
drove back into the root table, across the 89 GCell edges that global routing
left one track over capacity. This release changes the placement of both
derivatives at those causes. No netlist, RTL, synthesis script or constraint
changed, and the base part's layouts are the same.

Two settings of the outline files turn the new rules on. Without them every
script behaves as before, which this run shows on the base (below).

- ``select_region`` (``floorplan/compact.json``). The floorplan generator
  traces the select cone from the netlist, the logic between the stage 3 group
  winners and the slices' stage 4 address and read-enable flops without the
  repeater trees after the last gate (258 cells, 28.5 um²), and sizes a region
  for it at the region density of 55% in the lane's 2.32 um of rows, split
  into 11.88 um north and south of the stage 3 key station. After global
  placement and before every detailed placement the flow finds the cone again
  from the nets and joins its new cells to the region, at the region's nearest
  point. Route repair does the same for its new cells.
- ``load_regions`` (``floorplan/large.json``, the root table). A buffer or
  inverter whose loads all lie in a named region moves to the median of its
  loads, clamped into the region, and joins it. The pass repeats until nothing
  moves, so a whole tree moves in level by level. It runs after global
  placement, before every detailed placement and in route repair for the new
  cells. Clock nets are left out. A repeater counts as free where its group
  holds none of its loads, because repair gives a new buffer the group of its
  driver, such as the request port's station.

Builds
======

The figures come from a fresh clone of 16cc9db with an empty build folder and
four threads: ``make final``, then ``make VARIANT=compact signoff-variant
SIGNOFF_ARGS=--record`` and ``make VARIANT=large signoff-variant
SIGNOFF_ARGS=--record``, which renewed the two rows of ``runs/signoff.csv``.
The development tree built the same two DEFs byte for byte. The routed DEFs
are recorded here for ``make signoff``'s compare targets.

.. list-table::
   :header-rows: 1

   * - Layout
     - Routed DEF (fresh clone of 16cc9db, four threads)
   * - area-reduced derivative
     - release 1.8 compact routed DEF sha256 74c138fa3d1b31133e97ad64006e95d4b2f9411d4ab5f7c2ce1a2c57b5cbeb1e
   * - large-table derivative
     - release 1.8 large routed DEF sha256 6398e57678ceb030075a8c820dab08c4246210c2b4d3c0a2edb9d81fe26d1cc2

The base part is untouched. The generator's five output files for the base
netlist at both grades are byte-identical to those of 6765188, and the
clone's 1.125 GHz full build equals release 1.5's checksum::

    release 1.5 full 1125 routed DEF, /work/b18/build/flow/final.def: record 8d2508a6...a424f, rebuilt 8d2508a6...a424f

For the comparisons below, releases 1.5 and 1.6 were built again from 68e9a45
(``leveret-compact`` and ``leveret-large``), and both DEFs equal their recorded
checksums (``8edef3bc...1d40`` and ``50198b13...f8ba``). Their timing was read
on the flow's own parasitics where sign-off's were not at hand, and each table
says which.

Area-reduced derivative
=======================

Targets of this release
-----------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.5 (run r25)
     - This run
     - Met
   * - Cells of the select cone in its region, counted from the nets
       (``checks/placement_check.py``)
     - 81 of 206 gates in the lane
     - 287 of 287 placed, 291 of 291 routed
     - yes (200 or more)
   * - Row index, routed wire (``make trace-row-index``)
     - 13,432 um
     - 6,726 um
     - yes (8,500 um at most)
   * - Row index, routed slack at SS (bus check)
     - +107.6 ps
     - +93.9 ps
     - no

The select's own wire fell from 9,878 to 3,628 um, below release 1.4's 4,584
um, and the segment routes 2% over its spanning trees as before::

    compact: 400 nets, routed 6,726 um, bound 5,845 um, spanning trees 6,586 um, distribution 3,098 um routed against an ideal 2,809 um, select logic 3,628 um
    release 1.4: 424 nets, routed 7,346 um, bound 6,948 um, spanning trees 7,227 um, distribution 2,762 um routed against an ideal 2,725 um, select logic 4,584 um

The region holds the cone's cells at 47.5% of its rows after placement, 47.4%
after the clock tree and 48.7% after global route, where repair has added four
cells to it. At the lane's key station 186 nets have route guides over the
box (178 in release 1.5), and global route again ended with no edge over
capacity and its fullest area at 82%, in a channel.

The slack target was missed. The select itself is as fast as before (475 ps
from the stage 3 flop to the last gate against 470 ps), but its result now
leaves the lane at mid-height and reaches the far slices of the top row over
longer repeater trees. On the worst path, from group 4 to slice 7's address
bit 0, an INVx3 in column 0's channel drives a 56 um hop to a BUFx6f, and two
INVx1 carry the bit up to the flop: 164 ps after the last gate against 117 ps
in release 1.5, whose select stood in the rows north of the stack, along the
top row. Ten of the 96 ends are below +107.6 ps, but the median is higher
(+153.1 ps against +149.1 ps). The flow's setup repair stops at its margin of
60 ps, so it never touches the segment. Three attempts were made.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Reason
     - Row index
     - Kept
   * - Region as planned
     - the cause that run r31 found
     - +93.9 ps
     - yes
   * - Placement's bus repair at a 40 ps margin (``flow/place_repair.tcl``,
       in a scratch clone)
     - that repair sizes the bus trees on the check's pessimistic wire values
       and left the far distribution on weak cells at 10 ps
     - +86.4 ps
     - no
   * - The segment alone repaired to 120 ps after the clock tree, every other
       cell and net held
     - the same cells, repaired on the built tree
     - +91.3 ps
     - no

The second attempt rebuilt the trees differently and the worst end moved to
another bit. In the third, repair worked through the held request inputs
first, as the worst ends of the design, and resized 122 cells of the segment
without gain. The target stays open with the best figure, +93.9 ps, and is
listed among the known limitations.

Figures against release 1.5
---------------------------

Sign-off figures of both layouts, from run r25 and this run. Power and IR rest
on the macros' typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (run r25)
     - This run
   * - Setup at SS
     - +72.8 ps
     - +64.2 ps, ``req_tag[10]`` to ``stage1_tag_q[10]``
   * - Hold at FF
     - +6.7 ps, a request input
     - +17.1 ps, ``req_vrf[6]``
   * - Clock skew, port-register skew
     - 24.8, 8.4 ps
     - 28.4, 5.7 ps
   * - Clock-pin slew at TT
     - 37.4 ps
     - 56.6 ps (limit 60), ``spare_c15_flop_1``
   * - Mean clock arrival at SS
     - about 249 ps
     - 249.0 ps
   * - Power at TT, workload
     - 143.81 mW
     - 143.81 mW
   * - Static IR drop, VDD and VSS
     - 1.08%, 1.08%
     - 1.08%, 1.08%
   * - SLVT share, cells placed, routed utilization
     - 5.3%, 36,459, 63.9%
     - 1.9%, 36,741, 64.0%
   * - Total wire
     - 272,501 um
     - 270,114 um
   * - West band placed, fullest channel placed (limit)
     - 65.0%, 63.3% (65%)
     - 65.1%, 63.4% (65%)
   * - Spare reach, core and ring
     - 27.1 and 44.1 um
     - 27.5 and 41.6 um
   * - Global route
     - no overflow, fullest 82%
     - no overflow, fullest 82%

The request inputs set both slack figures. On the flow's parasitics their
narrowest window (setup plus hold on one input) is 96.7 ps against 101.4 ps in
release 1.5, and hold repair now reaches its 20 ps aim at the cost of about
10 ps of setup. Hold at the request inputs was a known limitation of release
1.5 and is no longer one. The clock-pin slew grew at one leaf, which the tree
built across the read-enable flops of slices 0, 4 and 5, and whose six macro
clock drivers the flow hangs on it afterwards. It meets the limit by 3.4 ps.

.. list-table::
   :header-rows: 1

   * - Bus segment, routed slack at SS (bus check, flow parasitics)
     - Release 1.5 (run r25)
     - This run
   * - read, macro pins to read station
     - +530.2 ps
     - +527.3 ps
   * - key, port flops to root entries
     - +151.2 ps
     - +121.7 ps
   * - key, root table to macro field
     - +606.8 ps
     - +582.9 ps
   * - key, into the slices
     - +363.7 ps
     - +399.7 ps
   * - row index, final select to the slices
     - +107.6 ps
     - +93.9 ps
   * - reduction, slices to column winner
     - +156.9 ps
     - +171.4 ps
   * - reduction, columns to east edge
     - +191.3 ps
     - +207.0 ps

The key broadcast into the root entries lost 29.5 ps at its worst bit. Its
trees are built by repair from the port flops and are placed anew with every
placement, and no repair acts on them above the 60 ps margin. The worst bit
moved from ``stage1_vrf_q[7]`` (+151.2 ps, now +292.9 ps) to
``stage1_vrf_q[5]`` (+229.8 ps, now +121.7 ps).

Large-table derivative
======================

Targets of this release
-----------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.6 (runs r28, r31)
     - This run
     - Met
   * - GCell edges over adjusted capacity at the last global route
     - 89
     - 0
     - yes
   * - Crossings of the east sides of run r31's 72 overflowed GCells by
       top-level repeaters from the east (``make trace-crossings``)
     - 787 of 1,147
     - 78 of 444
     - yes (197 at most)
   * - The same at x = 72.39 and 72.96 um over the full height
     - 5,723 of 8,652
     - 715 of 3,878
     -

The crossing count reads the route guides of each build's own global route.
Given release 1.6's last congestion report, rebuilt from 68e9a45, it
reproduces run r31's 1,147 and 787 on that layout::

    make VARIANT=large TRACE_BUILD=... TRACE_EDGES_REPORT=.../congestion_post_recover_power.rpt trace-crossings
    the 72 GCells of .../congestion_post_recover_power.rpt: 444 crossings of their east sides, 78 of them by top-level buffers east of the edge
    207 nets have guides over the region key_3

The flow moved 2,868 repeaters into the root table after global placement, 63
more before its detailed placement and 112 during the clock tree stage. The
lane is clear of them, and 207 nets pass over the key station against 339. Of
the 715 crossings over the full height, 514 still come from top-level
repeaters in the lane. Each of them drives loads both in and outside the root
table, such as a table-write tree that also reaches other lane repeaters or
the ring node, so the rule leaves it where it is.

The rule first took buffers alone, as finding Q1 names them. That layout also
routed without overflow, but 265 crossings of the 72 edges came from top-level
repeaters, over the target, because synthesis builds the key and table-write
trees from inverters as much as from buffers. Inverters were added.

.. list-table::
   :header-rows: 1

   * - Density (``checks/placement_check.py`` and its row boxes)
     - Release 1.6
     - This run
   * - Root table region, placed and routed
     - 56.2%, 60.1%
     - 58.4%, 62.9%
   * - Root table's last 10 um, placed and routed
     - 56.0%, 59.0%
     - 56.7%, 60.4%
   * - Request port region, placed
     - 37.8%
     - 38.2%
   * - West band, placed (planned 55%)
     - 56.0%
     - 57.3%
   * - Channels, fullest placed (limit 41.5%)
     - 36.1%
     - 36.1%

The root table took the repeaters that served it from the lane, 2.2 points of
its rows at placement, as planned.

Figures against release 1.6
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (run r28)
     - This run
   * - Setup at SS
     - +53.8 ps, a group select of stage 3
     - +33.1 ps, ``req_tag[1]`` to ``stage1_tag_q[1]``
   * - Hold at FF
     - +12.8 ps, a scan path in the root table
     - +14.9 ps, a spare flop's scan link
   * - Clock skew, port-register skew
     - 34.7, 15.4 ps
     - 28.7, 21.3 ps
   * - Clock-pin slew at TT
     - 41.0 ps
     - 25.8 ps
   * - Mean clock arrival at SS
     - 274.9 ps
     - 343.2 ps
   * - Power at TT, workload
     - 148.52 mW (clock 3.66)
     - 147.69 mW (clock 4.43)
   * - Static IR drop, VDD and VSS
     - 0.80%, 0.78%
     - 0.79%, 0.78%
   * - SLVT share, cells placed, routed utilization
     - 4.2%, 61,040, 50.9%
     - 1.9%, 61,654, 50.8%
   * - Total wire
     - 594,424 um
     - 495,263 um
   * - Spare reach, core and ring
     - 26.4 and 44.4 um
     - 26.5 and 39.4 um

The setup loss is at the request inputs and comes from the clock tree. The
tree builder aims at a sharper slew where the rows have room, and with the
lane cleared it reached its aim of 37.5 ps at the registers where release
1.6's tree settled at 45 ps. It built 1,642 clock buffers instead of 718, one
level deeper, and the mean arrival grew by 68 ps. The request budgets count
from a register at the mean arrival, so every picosecond of latency adds to
the derate between that register and the port flops, and the port flops hang
25 ps ahead of the mean at SS on a chain of small buffers. On the flow's
parasitics the narrowest window of a request input is 66.7 ps against 87.1 ps
in release 1.6 (setup 33.5 and hold 16.5 ps, against 63.4 and 15.2 ps). That
the tree follows the placement was checked by building the tree alone. The new
placement with release 1.6's scripts gives the deeper tree (1,642 buffers), and
release 1.6's placement with the new scripts gives the old one (718).

Building only the tree with a looser slew aim (a slew bound of 45 ps, and
leaf aims of 0.72, 0.75 and 0.8 of the libraries' pace; the builder's options
are in tools/README.rst) gave 1,508, 1,476, 823 and 1,381 buffers, with
no order between aim and depth, so no such setting was adopted. The layout
meets every limit, and the figure stands with its cause among the known
limitations.

.. list-table::
   :header-rows: 1

   * - Bus segment, routed slack at SS (bus check, flow parasitics)
     - Release 1.6 (run r28)
     - This run
   * - read, macro pins to read station
     - +517.1 ps
     - +524.9 ps
   * - key, port flops to root entries
     - +83.3 ps
     - +93.1 ps
   * - key, root table to macro field
     - +539.6 ps
     - +540.2 ps
   * - key, into the slices
     - +398.9 ps
     - +395.1 ps
   * - row index, final select to the slices
     - +62.3 ps
     - +87.8 ps
   * - reduction, slices to column winner
     - +130.4 ps
     - +172.2 ps
   * - reduction, columns to east edge
     - +139.1 ps
     - +87.4 ps

The reduction's last segment lost 51.7 ps. Its worst path, from column 3's
winner to the block winner's stage 9, is launched 67 ps later and captured 64
ps later on the deeper tree, and its select is built with weaker cells: an
OR2x2 drives 13 loads at 131 ps of slew. At +87.4 ps it lies above the
derivative's repair margin of 25 ps, which no repair crosses.

Checks
======

Both derivatives signed off with ``--record``. The placement check passed on
the placed and the routed DEF of each, with 0 repeaters of the root table
outside it and every cone cell in its region. The new cases of
``check-cases`` fail as they must::

    region break select: _32433_ moved to (56.73, 30.77) and dropped from 1 groups
    MISS 1 of 287 cells of the select cone lie outside region row_select, such as _32433_
    MISS 1 repeaters whose loads all lie in region root_table stand outside it, such as _049624_

Not done here: the three base configurations other than the 1.125 GHz full
build were left to the release run, and the overflow by layer is not read
since there is none.

.. figure:: r33_compact.png
   :width: 100%

   The area-reduced derivative as routed in this run.

.. figure:: r33_large.png
   :width: 100%

   The large-table derivative as routed in this run.
