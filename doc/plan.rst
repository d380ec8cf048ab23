=================
Leveret-LPM plan
=================

Leveret-LPM finds the longest matching IPv4 prefix for one lookup per clock
cycle. A root table of 128 ternary entries in flops matches the VRF and the top
16 address bits and picks a bucket row. The row is read from all the SRAMs at
the same address, its entries are compared with the low 24 address bits, and
the longest match, or the bucket's default, gives the next hop. The block is
flat, in ASAP7, runs at 1.125 GHz (889 ps) and returns each result exactly 11
cycles after its request. A second grade of the same block runs at 1.333 GHz (750
ps), and the last section describes what differs. Table writes arrive over a register ring on a separate
clock and take one lookup slot each.

What is seen at the ports and registers is specified in doc/interface.rst,
and what the chip has to provide is in doc/integration.rst.

The central choice is to keep the comparators next to the memories that feed
them. Two macros and the three comparators that read them form a *slice*, laid
out as two macros facing each other across a logic channel. The wide read bus
then stays in its channel, and only the slice winners travel on toward the
result port. The priority structure follows the layered one of "UE-TCAM: An
Ultra Efficient SRAM-based TCAM" (Section IV), in which each layer has a
priority encoder and a final encoder chooses among the layers' candidates. We
use it twice, for the root table (eight groups of 16 entries, then a final
select) and for the bucket (slice, column, then block). Bucket entries are
unsorted and priority comes from the prefix length in the select, so an insert
is a single row write. The sorted tables described in "Fast Content Updating
Algorithm for an SRAM-Based TCAM on FPGA" (Section I) need O(N) moves per
update instead.


Sizes
=====

All sizes follow one parameter, ``ENTRIES`` in ``lpm_pkg``, which may be 24 to
36 in steps of 3. It is 36. We synthesized the RTL at every allowed size
(runs/sizes.rst) and got 25,760 cells at 24 entries up to 29,232 at 36. Each
step of three entries adds two macros and only about 850 cells, because the
root table and its encoder dominate and do not grow with the bucket. No size
comes near the 48,000-cell estimate, so we took the nearest one and added
nothing to reach a size. The specification's cell ceiling of 72,000 is twice
its corrected estimate of about 36,000 cells at this size.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12

   * - Name
     - Value
     - At 36
   * - ``SLICES``
     - ``ENTRIES / 3``
     - 12
   * - ``MACROS``
     - ``2 * SLICES``
     - 24
   * - ``ROW_BITS``
     - ``64 * MACROS``
     - 1,536
   * - ``ROW_WORDS``
     - ``2 * MACROS`` (32-bit staging words)
     - 48
   * - ``ROOT_ENTRIES``
     - 128
     - 128
   * - ``COLUMNS``
     - 3 if ``SLICES > 10``, else 2
     - 3
   * - ``COLUMN_SLICES``
     - ``(SLICES + COLUMNS - 1) / COLUMNS``
     - 4

Slice ``s`` belongs to column ``s / COLUMN_SLICES``, so the twelve slices fill
three columns of four.

The memory is ``fakeram7_128x64`` (128 words of 64 bits), 16.72 x 21.6 um, with
all its signal pins on its left edge on M4 and its supplies as horizontal M4
stripes. Its only timing view is typical, with a 218 ps access and 50 ps setup
and hold. We derate it by 10% for the slow corner, to 240 ps. All figures below
that rest on this view are estimates.


Area and outline
================

The floorplan generator (floorplan/floorplan.py) derives the outline, the
bands and the placement regions from the synthesized netlist. It counts each
flop at the area of its scan twin (SDFHx1 and its larger sizes), because the
flow swaps the scan flops in before placement. Only the eight reset
synchronizer flops keep their plain area.

.. list-table::
   :header-rows: 1
   :widths: 28 26 46

   * - Item
     - Figure
     - Basis
   * - Cells
     - 29,239
     - synthesis at 36 entries, 11,532 of them flops
   * - Cell area
     - 5,853 um\ :sup:`2`
     - after the scan swap, 11,524 scan flops
   * - Macros
     - 8,668 um\ :sup:`2`
     - 24 x 16.72 x 21.6 um
   * - Core area at 48%
     - 30,252 um\ :sup:`2`
     - (5,853 + 8,668) / 0.48
   * - Core outline, 2:1
     - 245.808 x 123.12 um
     - the width, the square root of 2 x 30,252, rounded to 8 sites
       (0.432 um), and half of it rounded to 8 rows (2.16 um)
   * - Starting utilization
     - 48.0%
     - 14,521 / 30,264 um\ :sup:`2`
   * - Die
     - 250.128 x 127.44 um
     - a margin of 2.16 um on each side

Utilization counts cells and macros together, and the long side runs west to
east. Placement, the clock tree and repair add about 6,300 cells, and the
released design (run r8) holds 35,547 cells of 6,543.5 um\ :sup:`2` at 50.7%.

The core is split into three bands from west to east.

- The west band holds the request port, the root table, its encoder and the
  writer, 3,638 um\ :sup:`2` of cells. At 55% density over the core height
  they need 53.7 um, rounded up to 54.0 um (48.816 um of root table and a
  5.184 um encoder strip). An 8.64 um lane follows before the first macro
  column, which makes the band 62.64 um wide. Without the lane the nets from
  the encoders crowded the corners of the first column and global routing
  overflowed there.
- The macro field is three columns on a pitch of 55.728 um, 167.184 um in
  all. In a column the right macro stands 38.772 um east of the left one
  (16.72 um of macro and a 22 um channel, rounded up to whole sites, which
  makes the channel 22.05 um). Macros must not abut, because their M4 shapes
  fill the whole outline, so the columns stand at least four sites (0.216 um)
  apart, which is 0.236 um once the pitch is rounded to whole sites. Slices
  stack on a pitch of 23.76 um, which leaves 2.16 um between them. Four
  slices take 92.88 um, and the stack is centred with 15.12 um of rows to its
  south and north.
- The east band takes the rest, 245.808 - 62.64 - 167.184 = 15.984 um, for
  stages 10 and 11. Stage 9 stands in the middle column (below).

The trial at 30 entries (runs/trial30.rst) showed why the west band is sized
from the netlist. The root table alone holds 6,912 flops and needed 67 um at
55% instead of the 50 um first estimated.


Floorplan
=========

Positions are given in um from the die's south-west corner, as in the DEF. The
core starts 2.16 um in from each die edge. The floorplan generator finds each
object by its instance name (``g_slice[s].u_slice``, ``u_sram_left``,
``u_sram_right``, ``u_macro``, ``u_root_table``, ``u_root_encoder``,
``u_reduce``, ``u_writer``, ``u_ring_node``).

Slice ``s`` stands in column ``c = s / 4`` and row ``r = s % 4``, counted from
the west and from the south. Its left macro is mirrored (MY) and has its
lower-left corner at x = 64.8 + 55.728c, y = 17.28 + 23.76r. The right macro
is placed in R0 at x + 38.772 on the same y, so that both pin edges face the
channel. The channel's rows run from x + 18.72 to x + 36.772 (18.05 um), and
they stop 2 um short of each macro. The channels of a column line up into one
vertical corridor, centred at x = 92.5, 148.3 and 204.0 um. The middle of each
stack, between slices 1 and 2 of the column, lies on the core's middle line
(y = 63.72 um).

Each unit is held in a placement region. A region takes the flops of its unit
by instance name and the logic that feeds that unit alone. The port regions
take the flops at a port or one gate from it.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - Region
     - Box (x0, y0 to x1, y1)
     - Contents
   * - request port
     - 2.16, 55.08 to 6.48, 72.36
     - stage 1 port flops and ``req_hold``
   * - root table
     - x 2.16 to 50.98, full height, less the port and writer boxes
     - 128 entries and the stage 2 match bits
   * - writer
     - 42.34, 123.12 to 50.98, 125.28
     - commit writer
   * - root encoder
     - x 50.98 to 56.16, full height
     - stage 3 group winners
   * - lane
     - x 56.16 to 64.80
     - no region
   * - slice ``s``
     - the channel of slice ``s``
     - stages 4 to 7 of the slice and its row staging
   * - column ``c``
     - the corridor of column ``c`` at its middle, y 62.10 to 65.34
       (62.64 to 64.80 for column 2)
     - stage 8 column winner and default bits
   * - ring node
     - 140.62, 112.16 to 156.17, 125.28
     - ring node, north of column 1
   * - block winner
     - 139.25, 59.94 to 157.30, 62.10
     - stage 9 block winner and default field, below column 1's winner
   * - reduction
     - 235.01, 59.40 to 243.65, 68.04
     - stage 10
   * - result port
     - 243.65, 55.08 to 247.97, 72.36
     - stage 11 result flops

The small regions are sized from their own cells at 55% density, and the port
regions at 35%. The request pins lie on the west edge and the result pins on
the east edge, both between y = 55.08 and 72.36. The ring pins are on the north
edge from x = 120.62 to 176.17, above the ring node. ``clk``, ``rst_n`` and
the scan ports are on the south edge from x = 26.57 to 64.80.

The key copies of stages 2 to 5, the tag and root hit stations and the slot
marker belong to no region. In run r8 placement put the key copies of stages
2 and 3 in the lane (x = 56 to 61 um), those of stage 4 at x = 86 to 98 um and
those of stage 5 at x = 139 to 149 um, all near the middle line (y = 49 to
67 um). The tag moves east a stage at a time, with stage 8 between x = 61 and
95 um, stage 9 spread from x = 61 to 201 um and stage 10 from x = 194 to
235 um.

The macro's pins set the order of the cells in the channel. The 64 read data
pins lie in the lower 9.1 um of the macro, the write data pins from 9.8 to
18.9 um, and address, write enable, chip enable and clock in the top 2 um. Both
macros of a slice have their pins at the same heights. Placement is free
inside the channel, and in run r8 it put the read station in the lower 17 to
20 um of the channel, the row staging beside and above the write data pins,
and the stage 4 address flops at the top in the slices of the three lower rows.
In the top row (slices 3, 7 and 11) the address flops spread over the
channel's height.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 889 ps
     - Lookup pipeline, root table, writer, macros.
   * - ``ring_clk``
     - 4 ns
     - Ring node, root staging fields and the row staging flops in the slices.
       It is asynchronous to ``clk``.
   * - both, shift mode
     - 10 ns
     - Scan shift with ``scan_en`` high.

The ``clk`` tree is built from the south edge. The macros' clock pins are
taken off the net while the tree is built, and each is then joined to the leaf
that clocks its slice's stage 4 read enable flop, so that the stage 4 flops and
the macro capture on balanced edges. Both derivatives instead give each
macro its driver before the tree is built (section "Clock tree" of the
area-reduced derivative). The ``ring_clk`` tree starts at the north
edge and reaches the node and the staging flops in each slice channel. Port
budgets count from the mean clock arrival at the port registers, so after the
tree is built the registers at the request, result and ring ports are brought
within 30 ps of that mean. In run r8 the sign-off measured 9.5 ps of skew
among them.

The data stations are clock-gated through explicit ``lpm_clock_gate``
instances beside them. The wrapper holds the kit's ICGx1, which the flow sizes
up to ICGx4 before the tree is built, since ICGx1 cannot drive a station. Each
station is gated by the valid of the stage that feeds it. In a slice that valid
is the slice's own read enable (a valid lookup with a root hit), and the row
address is gated by its read or write enable. The enables come from flops, or
from a few gates behind them, so they settle early in the cycle.

The stage 1 port flops (VRF, address and tag, 56 bits) are the exception and
are clocked in every cycle. A gate there would need ``req_valid`` at its
enable within the 578 ps input budget, and its enable check missed by 55 ps at
SS after the clock tree was built. The stage 1 valid flop still decides whether
a lookup follows them. The valid chain, the slot marker and the stage 11 flops
are not gated either. Each root entry has a gate for value, mask and length,
opened by the root write. The 128 root valid bits stay on the ungated clock, so
that a core reset reaches them. The row staging words are gated on
``ring_clk`` by their staging writes. In shift mode all gates are held open
through their test enables.

Each reset enters a ``lpm_reset_sync``. Its first two flops assert
asynchronously and release on the clock. Two plain flops follow, so the
assertion also leaves on a clock edge and the distributed reset is an ordinary
single-cycle path, timed like any other net. The outputs are the active-high
synchronous resets ``core_reset`` and ``ring_reset``. All other flops reset
synchronously or have no reset, because the kit's scan flops have no
asynchronous one. The eight reset synchronizer flops are the only registers
off the scan chains.

At power-up both resets must be asserted, and ``rst_n`` must stay low until
``ring_rst_n`` has been low for at least four rising ``ring_clk`` edges. The
ring's commit request flop starts at a random value and is cleared only by the
ring reset. A core that leaves reset first takes a random request as a commit,
which gate-level simulation from a random start showed (runs/r1.rst). After power-up
each reset may be applied alone, as doc/interface.rst describes.

Signals that cross between the clocks are listed below. The staging stays
stable from the commit request until the acknowledge has fallen, so the core
reads it in place.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Signal
     - Direction
     - Scheme
   * - commit request
     - ring to core
     - two-flop ``lpm_sync`` (no reset)
   * - acknowledge, collision flag
     - core to ring
     - two-flop ``lpm_sync`` each
   * - row staging, root fields, command type and index
     - ring to core
     - qualified by the synchronized request, delay bounded to one core period
   * - ``rst_n``, ``ring_rst_n``
     - in
     - reset synchronizers

Each crossing is constrained by a bound on its wire and a hold cut, with the
reason beside it in the constraints. In each mode the synchronizer and reset
exceptions cover one or two endpoints each, and the staging exceptions cover
8,685: the macros' write data (1,536), the root entries' value, mask, length
and valid bits (6,912), their write clock gates (128), the slices' row address
and write enable (108) and the collision flag (1). ``make check-exceptions``
lists them from the timer and fails when an exception reaches a register that
its reason does not name (runs/r8.rst).


Insertion delay
---------------

The request inputs are the tightest ends of both grades, because their budget
counts from the mean clock arrival at the port registers, and the 5% derate
falls on the whole clock latency on both sides of a check. At one register
the early and late arrivals of release 1.2's 1.333 GHz grade lay 49 ps apart at
SS and 25.5 ps at FF, which left the request inputs about 30 ps between setup
and hold. Only a latency shared by all port registers and the budget's
reference register widens that window, by about 0.16 ps per ps removed at SS.
An early branch for the request registers alone would break the rule that
port registers sit within 30 ps of the mean arrival.

We read release 1.2's routed 1.333 GHz database with sign-off's parasitics
and the derate set to one. The request registers and the reference register
share the tree down to the second level, and the request registers' branch has
no clock gate. Times are cell delay plus wire delay, in ps.

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Level
     - Cells on the way to ``stage1_addr_q[29]``
     - SS
     - FF
   * - pin
     - the SDC's driving cell, 80 um of wire to the root
     - 19.0 + 6.6
     - 7.5 + 6.3
   * - 1
     - BUFx12f at (87.5, 56.6), 129 um of wire, fanout 2
     - 42.6 + 6.1
     - 19.6 + 6.0
   * - 2
     - BUFx24 at (42.1, 66.8), 192 um, fanout 8
     - 49.9 + 6.3
     - 25.7 + 6.4
   * - 3
     - BUFx24, 78 um, fanout 16
     - 53.1 + 2.6
     - 28.4 + 2.9
   * - 4
     - BUFx12f with fanout 1, padding that balances the gated branches
     - 30.2 + 0.2
     - 15.7 + 0.2
   * - 5 to 7
     - two BUFx12f and the leaf
     - 87.4 + 3.1
     - 44.5 + 3.4
   * - total
     -
     - 282 + 25
     - 141.5 + 25

The tree already runs along the core's middle line: its root stands 7 um
below y = 63.72 um and both second-level buffers within 7 um of it. Wire is
25 ps of the 307 ps at SS, a third of it on the pin's own net, so a designed
spine along the middle line could save at most the trunk's wire, about 15 to
25 ps with a wide M7 spine driven from its middle, and a spine fed from the
pin at x = 64 um would be no faster than today's two levels. It would also
leave the gated branches unbalanced, because the tree builder does not
balance gated branches below its own taps. We therefore built no spine.

The time is in the cells, so from release 1.3 the tree's buffers, the clock
gates, the macros' clock drivers and the sized-up leaf drivers are LVT. In
the 1.333 GHz grade with the spare base, sign-off gave the request inputs
these figures (runs r19 and r20):

.. list-table::
   :header-rows: 1

   * - Figure
     - RVT tree, r19
     - LVT tree, r20
   * - Mean ``clk`` arrival at SS, FF
     - 302.6, 165.2 ps
     - 288.8, 172.3 ps
   * - Request inputs, setup at SS
     - +22.2 ps
     - +29.5 ps
   * - Request inputs, hold at FF
     - +9.0 ps
     - +13.6 ps
   * - Clock skew, port register skew
     - 20.6, 5.7 ps
     - 22.5, 4.7 ps
   * - Power at TT (estimate)
     - 170.3 mW
     - 170.2 mW

The window grew from 31.2 to 43.1 ps, although the mean arrival at FF rose
by 7 ps. The 1.125 GHz grade gained setup (+74.2 to +104.7 ps at the
request inputs) and lost 1.4 ps of hold at first. Its hold repair then took
the 1.333 GHz grade's margin of 20 ps, and it signed off with +82.6 ps of
setup and +15.2 ps of hold, both at the request inputs (run r20). Leakage
rose by less than 0.01 mW in either grade.


Pipeline
========

A request at the port in cycle t is held in the stage k registers in cycle t+k,
and the result leaves the stage 11 flops in cycle t+11.

.. list-table::
   :header-rows: 1
   :widths: 7 30 20 43

   * - Stage
     - Registers
     - Placed
     - Work in the cycle that ends here
   * - 1
     - valid, VRF, address, tag, slot marker (58 bits)
     - west edge, middle
     - port to flop, no logic
   * - 2
     - 128 match bits, key copy
     - root table, key copy in the lane
     - key broadcast into 128 entries, ternary match
   * - 3
     - 8 group winners (hit, 5-bit pivot length, 4-bit index)
     - encoder strip
     - longest-pivot select over 16 entries, lowest index on a tie
   * - 4
     - row address, read enable, write enable, one copy per slice; root hit
     - each slice channel
     - final select, row index broadcast
   * - 5
     - macro output
     - macros
     - read, address captured at the end of stage 4
   * - 6
     - read station (128 bits) and key copy, per slice
     - each slice channel, low
     - macro access and read bus
   * - 7
     - slice winner (hit, length, next hop) and spare bits
     - slice channel
     - three masked compares, 3-way longest select
   * - 8
     - column winner, default bits of its slices
     - middle of each column
     - 4-way select over the column's slices
   * - 9
     - block winner, default field
     - middle column, below its winner
     - 3-way select between columns
   * - 10
     - final next hop and hit
     - east band
     - default and root-miss substitution
   * - 11
     - result port flops
     - east edge, middle
     - none

The key's low 24 bits, the tag and the valid bit follow the lookup in separate
stations, and the 13 default bits ride with the winners from stage 7 to stage
10. The macros are read only for a valid lookup with a root hit. A write uses
the same stations: the root entry loads as the slot marker enters stage 2, and
the macros write while it is in stage 4.


Bus plan
========

Three long buses carry the block: the read bus from the macros, the key
broadcast into the root table and the slices, and the reduction toward the
result port. The row index crosses the macro field as well and is planned with
them. Each segment runs from its start registers to its end registers, and it
occupies the cycles from the stage that launches it to the stage that captures
it. ASAP7 routes M3, M5 and M7 vertically and M4 and M6 horizontally.

The layers are set per net by a router hook at the clock-tree stage, once the
tree is built, before timing repair and again after it. ``flow/bus_layers.tcl`` lists five
segments with a layer range each. For every listed segment it picks the nets on
a logic path from the start registers to the end registers whose cells span
20 um or more (the Manhattan span of the cell origins), and the hook gives
those nets the segment's range. ``tools/README.rst`` names the hook. The
shorter nets inside a station, and both segments that the file does not list,
keep the global range of M2 to M7 from ``flow/config.mk``. Placement runs
before the hook, so it estimates every signal net with the mean values of M4
to M7.

The table holds the routed figures of run r8, as ``make check-bus`` wrote them
from the final DEF and its SPEF. Release 1.1 keeps that layout, and the check
on its ECO's database (run r10) gave the same slack for every segment, since
the ECO touched no bus net. The full build of the same RTL in run r10 has a
layout of its own, with the row index as its worst segment too (+111.7 ps). The stations are the boxes around the start
and the end registers as placed, in um. Routed wire is the sum over every net
between the start and end registers, with the short nets inside a station
included, and the longest net is the one with the most wire. The column
"Outside the plan" gives the wire on layers that the segment's range leaves
out, and in parentheses the part of it on nets that span 20 um or more. The
read slack rests on the macro's typical-only view and is an estimate.

.. Generated by checks/bus_slack.py from build/flow/final.def.

.. list-table::
   :header-rows: 1

   * - Bus
     - Segment
     - Cycle
     - Planned layers
     - Start registers (um)
     - End registers (um)
     - Routed wire (um)
     - Longest net (um)
     - Outside the plan (um)
     - Setup slack at SS (ps)
   * - read
     - macro pins to read station
     - 5 to 6
     - M2 to M7
     - 24 at (65, 17) to (232, 110)
     - 1,525 at (84, 17) to (213, 106)
     - M2 767, M3 2,242, M4 8,384, M5 2,156, M6 385, M7 21
     - 25
     - none
     - +502.9
   * - key
     - port flops to root entries
     - 1 to 2
     - M2 to M7
     - 40 at (3, 55) to (6, 72)
     - 128 at (11, 7) to (48, 121)
     - M2 2,885, M3 8,625, M4 10,480, M5 8,100, M6 8,299, M7 2,977
     - 183
     - none
     - +141.2
   * - key
     - root table to macro field
     - 2 to 5
     - M6, M7
     - 72 at (56, 49) to (100, 68)
     - 72 at (56, 63) to (150, 68)
     - M2 81, M3 177, M4 26, M5 28, M6 1,954, M7 253
     - 64
     - M2 81, M3 177, M4 26, M5 28 (long nets 15)
     - +580.6
   * - key
     - into the slices
     - 5 to 6
     - M5 to M7
     - 24 at (139, 65) to (150, 68)
     - 288 at (89, 29) to (206, 107)
     - M2 25, M3 51, M4 13, M5 2,133, M6 2,755, M7 2,829
     - 278
     - M2 25, M3 51, M4 13 (long nets 21)
     - +410.8
   * - row index
     - final select to the slices
     - 3 to 4
     - M6, M7
     - 80 at (53, 14) to (56, 112)
     - 96 at (84, 37) to (202, 110)
     - M2 245, M3 576, M4 123, M5 145, M6 1,781, M7 3,317
     - 240
     - M2 245, M3 576, M4 123, M5 145 (long nets 70)
     - +115.7
   * - reduction
     - slices to column winner
     - 7 to 8
     - M5 to M7
     - 241 at (89, 26) to (210, 95)
     - 70 at (91, 62) to (213, 65)
     - M2 457, M3 886, M4 364, M5 2,548, M6 600, M7 1,435
     - 84
     - M2 457, M3 886, M4 364 (long nets 36)
     - +145.1
   * - reduction
     - columns to east edge
     - 8 to 11
     - M6, M7
     - 109 at (91, 60) to (241, 67)
     - 52 at (235, 58) to (246, 68)
     - M2 193, M3 214, M4 94, M5 36, M6 6,832, M7 1,224
     - 161
     - M2 193, M3 214, M4 94, M5 36 (long nets 38)
     - +236.2

The key copies of stages 2 to 5 have no region. In run r8 they stand along
the middle line from the lane (x = 56 um) to column 1 (x = 150 um), so the
last key segment starts beside column 1 and reaches the slices of all three
columns from there. The other stations stay in the regions of the floorplan,
and ``checks/placement_check.py`` holds the placed design to them.

Wire outside the plan
---------------------

Every segment that the hook lists has some wire outside its range. Most of it
lies on the short nets that the hook leaves on the global range. These nets
join cells of one station, with a median span of 1.4 to 4.5 um, for example
the compare logic of a column winner or the final select of the root encoder.
In run r8 they carry 1,671 um outside the range in the segment from the slices
to the column winners, 1,019 um in the row index, 498 um from the columns to
the east edge, 296 um in the key copies of stages 2 to 5 and 69 um into the
slices.

The nets that the hook picked carry 15 to 70 um outside their range in each
segment, at most 2.7 um on any one net. This is pin access, because the cell
pins are on M1 and every net climbs through M2 to M4 (and M5 for an M6 to M7
range) at each of its ends.

The check also runs on the placed design, before the clock tree and timing
repair, with ideal clocks. It estimates the wires with the platform's mean
values, which carry about twice the resistance of M4 to M7, so it reads the
placed design somewhat more harshly than the placer does. In run r9's build
the segment from the columns to the east edge read -13.7 ps there. Timing-driven
global placement had buffered two nets of the block select inside the east
band but put both buffers in the group of column 0, so the region held them
134 um from every pin they serve and the path crossed the macro field three
times. After global placement, ``flow/buffer_groups.tcl`` now takes a buffer
out of a group that holds none of the cells on its nets and moves it among
those cells. The segment then reads +212.7 ps placed, and every segment passes
on the placed design as well as on the routed one.

In run r6 the hook ran only before repair, and two nets that repair and
the following detailed placement stretched past 20 um kept the global range. A
key net into the slices then ran 18.5 um outside its range and a row index
net 22.9 um (runs/r7.rst). Nets that repair creates at the global-route stage
still keep the global range.

Timing budgets
==============

Targets are at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF. The setup
uncertainty is 27 ps and the hold uncertainty 8 ps. For the scan flop (SDFHx1)
at SS we take the worst clock to QN of 118 ps and the worst setup of 36 ps.
With the 5% derate on the launched path, what is left for logic and wire in a
stage is (889 ps - 27 ps - setup) / 1.05 - launch delay, which is 669 ps
between two flops. Port budgets are counted from the mean clock arrival at the
port registers.

.. list-table::
   :header-rows: 1
   :widths: 24 26 14 36

   * - Path
     - Fixed costs
     - Logic and wire
     - Work
   * - request pins to stage 1
     - 578 ps input delay, setup
     - 236 ps
     - pin buffer and wire, so the flops stand within 20 um of the pins
   * - 1 to 2
     - flop to flop
     - 669 ps
     - key buffer tree (128 loads a bit), 24-bit ternary compare
   * - 2 to 3
     - flop to flop
     - 669 ps
     - 16-way longest-pivot select
   * - 3 to 4
     - flop to flop
     - 669 ps
     - 8-way select, row index to twelve slices over about 190 um
   * - 4 to 5
     - 50 ps macro setup
     - 655 ps
     - address and enables to the macro pins in the channel
   * - 5 to 6
     - 240 ps macro access
     - 547 ps
     - read bus in the channel
   * - 6 to 7
     - flop to flop
     - 669 ps
     - three 24-bit masked compares, 3-way select
   * - 7 to 8
     - flop to flop
     - 669 ps
     - 4-way select, up to 35 um
   * - 8 to 9
     - flop to flop
     - 669 ps
     - up to 65 um of M6 to the middle column, 3-way select
   * - 9 to 10, 10 to 11
     - flop to flop
     - 669 ps
     - default and miss substitution, east band
   * - stage 11 to result pins
     - 400 ps output delay
     - 322 ps
     - buffer and wire to the east edge
   * - hold flop to ``req_hold``
     - 578 ps output delay
     - 152 ps
     - the flop stands next to its pin
   * - ``ring_in_*`` to node flops
     - 2 ns input delay, 4 ns period
     - 1,845 ps
     - hop and address decode
   * - node flops to ``ring_out_*``
     - 2 ns output delay
     - 1,761 ps
     - buffer and wire to the north edge
   * - staging to core
     - one core period (889 ps) as a bounded delay
     - 889 ps
     - row staging to the macros' write data, root fields to 128 entries

The tight ones are the two parser-side ports and the read bus. In run r8 the
stage 1 flops and the ``req_hold`` flop stand within 5.2 um of the west edge.
At FF the macro's 50 ps hold on its inputs needs hold buffers after the stage 4
flops. The macros' write data is bounded to one core period by the staging
exception rather than timed as a single-cycle path, because the staging is
held stable while a commit is open. SLVT cells may make up at most 25% of the
cells, and run r8 used 5.9%.

The sign-off of run r8 measured a worst setup slack of +65.6 ps at SS and a
worst hold slack of +10.5 ps at FF, with extracted parasitics and 5% OCV. The
worst setup path is a request input, and the worst hold paths run between root
table flops along a scan chain. Paths into and out of the macros are timed with the typical-only view,
so their share of these figures is an estimate. Each macro's clock pin has a
BUFx12f of its own beside it, hung on the leaf of its slice's stage 4 read
enable flop, and that leaf's driver is sized to at least x11, because a BUFx2
leaf driving two macros had 0.48 ns of slew at SS in the first routed run
(runs/r1.rst). The worst paths of each path group are in runs/r8.rst.


Channel and band density
========================

A slice channel has 18.05 x 21.6 = 390 um\ :sup:`2` of rows. It holds about 310
flops (126 read station bits and up to 2 spare bits, 24 key copy, 11 at stages
4 to 6, 21 at stage 7 and 128 row staging). After synthesis a slice has about
790 cells of 154 um\ :sup:`2`, so the generator estimates 39.7% before repair
for the fullest channel. It sets the placement check's limit 15 points above,
at 54.7%. The middle channels also hold the column station, which the column
region cuts out of them. On a placed 36-entry design the placement check found
41 to 42% in the channels.

The routing in the channel is light. Each macro's 138 signal pins sit on one M4
track in three along its pin edge, and a read bus wire runs under 20 um to its
station. The channel has about 500 M3 and 375 M5 vertical tracks across its
18 um of rows. Over a macro there are about 260 M7 tracks, and the key and row
index take 33 wires to each slice. In run r8 global routing ended with no
overflow and the router left no violations.

The west band is the densest region. The root table holds 6,912 flops (128
entries of 54 bits) and its compares, 3,270 um\ :sup:`2` in all, and the band's
stations are placed at 55%. The east band holds 37 um\ :sup:`2` of stations in
its two regions, so it is mostly empty rows.


Power grid and IR drop
======================

The grid has follow-pin rails on M1 and M2, straps on M5 and M6 at a pitch of
5.4 um, and a mesh of M7, M8 and M9 at a pitch of 10.8 um, fed from the M9
pins. M8 and M9 carry no signals, and M7 keeps about 85% of its tracks for
the buses. The macros' supplies are horizontal M4 stripes, and M6 runs the
same way, so vertical M5 straps at a pitch of 2.16 um cross each macro, with
V4 down to its stripes.

The block's share of the static IR drop is 3% of the supply on each rail (VDD
and VSS), fed from its M9 pins. The drop in the chip's grid adds to this and is
budgeted at the chip level. For the analysis each macro is taken as read every
cycle at 2.5 mW, which gives 60 mW for the 24 macros (about 86 mA at 0.7 V,
3.6 mA a macro, so under 2 mA per strap). The logic's power comes from the
workload run of the testbench.

In run r8 the sign-off measured 144.3 mW at TT on the workload, about 136 mW
of it in the macros. The macro figure comes from the typical-only view and is
an estimate. The static IR drop is 1.21% on VDD and 1.21% on VSS, within
the 3% share. The first routed run had a grid at twice these pitches and
dropped 3.84% on VDD (runs/r1.rst).


Spare cells
===========

From release 1.3 the base of both grades carries spare cells that the
function does not use today. A logic fix after tape-out can then be made by
connecting spares with new metal and vias, and the base masks stay as they
are. The spares cost about 75 um\ :sup:`2` of cell area (1.1 to 1.2% of the
standard cells), under 0.1 uW of leakage at TT and 80 flop clock pins
(38 fF) on the two trees.

What a cluster holds
--------------------

A cluster is a fixed set of 16 cells, all RVT and in sizes that the flow's
dont-use list allows. We chose the mix from the cells that synthesis used for
the control and datapath logic, counted by ``floorplan/spare_mix.py`` over
the registers of the valid chain, the slot marker, the writer, the ring node,
the reduction and the result stage and the logic in their fan-in cones.

.. include:: spare_mix.rst

Flops and inverters make up over half of these cells. The kit's scan flop has
only an inverted output, which is why nearly every flop has an inverter, so a
cluster carries four inverters for two flops. AND2 is the most frequent
two-input gate and AO32 the most frequent complex gate, so each gets a place
beside the NAND2, NOR2, AOI21, OAI21 and XOR2 that any fix may need. The
buffer (BUFx4) drives about 30 um of M4 to M7 at SS within the slew limit.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Cells
     - Master
     - Connection in the base
   * - ``flop_0``, ``flop_1``
     - SDFHx1
     - D on the low tie, on a scan chain, clock on a leaf of its domain
   * - ``inv_0`` to ``inv_3``
     - INVx1
     - input on the low tie
   * - ``buf``
     - BUFx4
     - input on the low tie
   * - ``nand``, ``and``, ``aoi``
     - NAND2x1, AND2x2, AOI21x1
     - inputs on the high tie
   * - ``nor``, ``oai``, ``xor``, ``ao``
     - NOR2x1, OAI21x1, XOR2x2, AO32x1
     - inputs on the low tie
   * - ``tiehi``, ``tielo``
     - TIEHIx1, TIELOx1
     - drive the cluster's own ``high`` and ``low`` nets

Every gate output is left open. Each cluster has its own two tie cells, and
no spare input is tied straight to a rail, so an ECO frees an input by cutting
one via or wire and connects it on the same layers.

How much and where
------------------

Every logic cell of the core domain must lie within 30 um (Manhattan, from the
cell's origin to the centre of the cluster) of a complete core cluster. Logic
cells are the synthesized netlist's cells and the scan and repair cells added
to it. Clock-tree cells, fill, taps, tie cells and the spares themselves are
left out. The floorplan generator places 40 clusters by the data flow and
checks that every row of the core lies within 28 um of a core cluster's
target, which leaves 2 um for legalization.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Place
     - Clusters
     - Position
   * - root table
     - 8
     - two columns at a quarter and three quarters of its width, four rows at
       the odd eighths of the core height
   * - root encoder strip
     - 4
     - the middle of the strip at the same heights, reaching across the lane
   * - request port, writer
     - 2
     - below the port region and below the writer
   * - slice channels
     - 12
     - the channel's middle, between the read station and the row index
       registers
   * - block winner, reduction, result port
     - 3
     - below each region
   * - field rows south and north of the stacks
     - 8
     - where the clusters above leave rows out of reach, walked west to east
   * - east band rows
     - 2
     - the same, walked south to north
   * - ring node
     - 1
     - the middle of its region, flops on ``ring_clk``

The rows south and north of the stacks and in the east band carry the
repeaters of long nets and the buffers of the ring and scan ports, so they
get clusters of their own. A column winner lies between the address rows of
the slice below it and the read rows of the slice above, so the clusters of
those two slices, 7 and 16 um away, serve it.

A cluster stays clear of the rows that the bus plan's stations take. These
are the port, reduction, column, key and block winner regions grown by two
rows, and in each channel the rows beside the macros' read data pins (9.1 um
from the slice's base) and address pins (from 19.5 um), each with 1 um more.
The station boxes of the bus plan cover the whole of every channel, so they
cannot serve as the keep-out. Inside the keep-out lines each cluster stands
in the free rows of the region that it serves and counts in that region's
density.

The ring node has the only ring-domain cluster. The row staging flops in the
slice channels are ring-domain registers too, and the farthest of them, a
staging flop of slice 0, lies 158 to 159 um from it (run r20). A fix to the
row staging far from the ring node would use spare gates of the core clusters
nearby and a spare flop of the ring node's cluster.

Scan and clocks
---------------

Every scan flop of this flow is on a chain with its scan enable on
``scan_en``, and the placement check, the scan-enable tree and the scan-shift
check all count on it. The spare flops are therefore ordinary scan flops:
only their D input is tied. They are inserted before global placement with
their scan enable on ``scan_en`` and their clock pin on ``clk`` or
``ring_clk``, so the stitch threads them into the chains of their domain
(core spares on chains 0 to 6, the ring spares on chain 7), the scan-enable
tree reaches them, and the tree builder puts them on a leaf of their domain.
An ECO that uses a spare flop needs no change to the clock tree.

Protection
----------

``flow/spare_cells.tcl`` inserts the clusters once the taps stand
(``POST_TAPCELL_TCL``), legalizes them on free sites outside the keep-out,
and places them as fixed. Every spare is found by its name prefix,
``spare_``. The gates, the tie cells and the two tie nets of each cluster are
marked dont-touch at once, so no repair, resizing, buffering, Vt swap or fill
step can move, remove or change them. The flops are marked only after the
clock tree is built (``flow/cts_repair.tcl``), since the scan stitch, the
scan-enable tree and the tree builder all connect them before then. The
constraints carry no spare marking, because release 1.1's configuration reads
them as well. The insertion writes a record of every spare's master, position
and orientation.

``checks/spare_check.py`` holds both grades to this plan, in CI on the placed
design and in ``make signoff`` on the routed one. It checks that every
cluster is complete and that every spare gate input is on a tie of its own
cluster. Every spare flop must have D on a tie, lie on a chain with its scan
enable from ``scan_en``, and have its clock traced to its domain's port,
through a leaf once the tree is built. No spare gate output may have a load,
and no spare flop output a load beyond the next scan input. The check also
holds the reach rule for every core-domain logic cell, the area share of 1 to
2%, and the insertion record against the layout, so that any step that moved
or resized a spare fails it. From release 1.4 it also holds each cluster's tie
nets to that cluster's unused spare inputs. On a database that a metal-only
change used, it reads the change's record: the used spares must be wired as
the record says, every other spare keeps the rules above, and the reach to the
clusters that are still complete is reported but not required.


RTL freeze
==========

The RTL is frozen at ``ENTRIES`` = 36 and a latency of 11 cycles, with the
outline above: a die of 250.128 x 127.44 um and a core of 245.808 x
123.12 um, 48.0% full at the start. The core's size is kept in
``floorplan/outline.json``, and the floorplan generator takes it from there
rather than from the netlist. It still derives the outline from the netlist
and fails when the netlist would fill the frozen core to more than a point
away from 48%. A later change to the RTL needs a reason from a run report, a
review or a failing test, and its commit names that reason.


Changes after the freeze
========================

A change after the RTL freeze keeps the released layout. It is made as an ECO
on the routed database of the release before it, and every cell of that
release stays where it was. The next full build from the RTL then carries the
change as well.

.. list-table::
   :header-rows: 1
   :widths: 10 35 30 25

   * - Release
     - Change
     - Reason
     - Made as
   * - 1.1
     - A lookup in a write slot returns next hop 0xFFF with ``res_hit`` 0.
       Root misses and invalid defaults keep next hop 0, and hits are
       unchanged.
     - A collision came back exactly like a root miss, so the adjacency
       block could not tell a lookup that was never made from an address
       with no route.
     - ECO on the routed database of release 1.0 (``make eco``)
   * - 1.4
     - A bucket default with ``D[13]`` = 1 is a discard route: the lookup
       returns ``res_hit`` 0 with the default's next hop.
     - The adjacency block had no way to drop and count packets of a
       discard route, which had to be stored as a hit to a drop entry.
     - Metal-only ECO with spare cells on the routed database of release
       1.3, in both grades (``make metal-eco``)

For release 1.1 a collision mark follows the lookup from stage 4 to stage 9,
next to the root hit, which a collision has already cleared. In stage 10 the
mark is ORed into all twelve next-hop bits, and since a collision always meets
a next hop of zero there, it gives 0xFFF. In the layout each mark flop stands
beside the root hit flop of its stage, on the same clock leaf and scan enable,
and is threaded into the scan chain just ahead of it. The kit's scan flop has
only an inverted output, so an inverter in front of each mark flop keeps the
register's polarity, and one INVx3 drives the mark from stage 9 to the twelve
OR gates by the stage 10 flops at the east edge. That is 25 cells in all, six
of them flops.

Release 1.4 lets bit ``D[13]`` of the default field mark a discard route
(doc/interface.rst, Result). A lookup that falls to a discard default returns
``res_hit`` 0 with the default's next hop. ``D[13]`` is row bit 127, bit 63 of
slice 6's right macro. Every lookup with a root hit already reads it, but
nothing registers it today. Four registers carry it from stage 6 to stage 9,
two in slice 6's channel and two between column 1's winner and the block
winner, and in stage 10 the hit takes ``D[12] & ~D[13]`` in place of
``D[12]``. The next-hop path still reads ``D[12]`` alone, so a discard
returns ``D[11:0]`` unchanged.

The four registers are clocked in every cycle. The gated default bits load
only when a lookup arrives and hold otherwise, while these load whatever the
macro shows in every cycle. Both move one stage a cycle, so in the cycle in
which a lookup's default bits reach stage 9, the fourth register holds the
``D[13]`` that the same lookup read. Only a lookup with a root hit uses it,
and such a lookup always reads the macro. The registers have no reset, since
a lookup in flight across a core reset is dropped and the first one after it
fills them again.

The change fits a metal-only ECO because it needs no new macro, port, pin or
pipeline stage, and the bit is already on a macro pin beside the slice's
channel. All it needs are flops on free leaves of the core clock and a few
gates, which the spare clusters hold. The kit's scan flop has only an
inverted output, so an inverter after each of the first three flops keeps
every register's polarity. The hit gate in stage 10 reads ``D[12]`` from a
net that crosses the macro field on M6 and M7 and also feeds the next-hop
select beside it, so cutting that net would move wires on those layers. We
therefore form the discard condition beside the stage 9 registers from their
own outputs (a NOR2 of ``~D[13]`` and ``~D[12]``, then a NAND2 with the
inverted hit of the entries) and apply it with an AND2 at the stage 10 hit
register's D. The next-hop path is not touched. That is 4 flops, 3
inverters, a NOR2, a NAND2 and an AND2, 10 of the 640 spares (4 of the 80
spare flops). The script on the routed database takes each from the nearest
cluster that still has one (section "Metal-only change of release 1.4").


Metal-only change of release 1.4
================================

Release 1.4 is made on each grade's routed release 1.3 database in metal and
vias alone, with spare cells of that base, so that the base masks of both
grades stand. ``make metal-eco`` builds it for a grade in
``build/metal/gGRADE/``, and both grades take the same spares, make the same
clock choice and change the same nets.

The start is release 1.3 rebuilt from its commit (069059e) by its own scripts
at four threads. Its routed DEF must match the checksum that runs/r22.rst took
from the build of run r21, the release run of 1.3, so the change starts from
the masks that were released and not merely from a layout of the same
scripts.

``flow/metal_eco_edit.tcl`` finds the registers that the new ones stand beside
by name, and the spares by query. A cluster serves the change only if its
flops hang on a free leaf of ``clk``, traced back to the port with no clock
gate on the way. Each function takes the nearest cluster that still has a
cell of its kind, counting what each cluster has left, and a pair of stages
takes two flops of one cluster where one has them:

.. list-table::
   :header-rows: 1
   :widths: 28 22 10 40

   * - Function
     - Spare
     - Cluster
     - Joins
   * - ``D[13]`` at stage 6 and 7
     - ``flop_0``, ``flop_1``
     - ``c20``
     - slice 6's right macro pin ``rd_out[63]`` and slice 6's stage 7
       default register
   * - ``D[13]`` at stage 8 and 9
     - ``flop_0``, ``flop_1``
     - ``c26``
     - column 1's stage 8 and the stage 9 default registers
   * - polarity before stages 7, 8 and 9
     - ``inv_0`` of ``c20``, ``inv_0`` and ``inv_1`` of ``c26``
     - ``c20``, ``c26``
     - each flop's QN to the next one's D
   * - ``D[13] & D[12]``
     - ``nor``
     - ``c26``
     - ``~D[13]`` of the stage 9 spare flop, ``~D[12]`` of the stage 9 default
       register
   * - ``~(D[13] & D[12] & ~hit)``
     - ``nand``
     - ``c26``
     - the NOR2, ``~hit`` of the stage 9 hit register
   * - hit mask
     - ``and``
     - ``c27``
     - the old D of the stage 10 hit register and the NAND2, driving that D

The edit cuts each used input from its cluster's tie net and connects it, and
moves the stage 10 hit register's D to the AND2. A used spare flop keeps its
clock leaf, its scan enable on ``scan_en`` and its place on its chain, and
its QN drives the next scan input as before. No cell is added, removed,
moved, resized or swapped. The edit writes a record of every spare it used
(name, cluster, function and the net on each pin), the one cut pin and the 18
nets whose pins changed, and ``checks/spare_check.py`` reads that record on
the changed database.

The stock incremental detailed route may move wires of nets that it was not
asked to route, clock trunks included, to make way for the new ones. The
changed nets are therefore routed in a scratch session read from the edited DEF, in
which every other net is made special and its wire copied box for box into
special wires (``flow/metal_eco_route.tcl``). The router then sees those nets
as obstructions and routes only the changed nets, on M2 to M5.
``flow/metal_eco_splice.py`` copies their wiring into the edited DEF and
leaves every other line as it was, once it has checked that each changed net
has the same pins in both. The final report and the GDS merge of release
1.3's own flow settings follow, as a variant of its layout. The route takes
about 5 s and the whole change about 30 s a grade.

The mask list comes from ``checks/layer_compare.py``, which compares release
1.3's GDS with the changed one layer by layer (the top cell's shapes and its
cell instances), and from the ``[frozen]`` check of the sign-off
configurations ``leveret-metal`` and ``leveret-1333-metal``, which holds
ports, pins, pin order, outline, every base cell in its place
(``base_layers``), the clock tree and the shapes on M6 to M9 and V5 to V9.
Their goals hold cells added, removed, moved and resized at 0, and their
``files.synth`` is the copy of release 1.3 with ``eco/discard_default.patch``
applied, synthesized by release 1.3's own scripts, so ``equiv`` proves the
changed netlist against the resynthesized RTL. Run r22 gives the figures.

The 1.333 GHz grade
===================

A second grade of the block runs the core clock at 750 ps (1.333 GHz) for the
switch's faster model. It is built from the same RTL and drops into the same
slot: the same outline, the same pins at the same places and in the same
order, the same function and the same 11-cycle latency. ``make GRADE=1333``
builds it in ``build/g1333/`` with the same scripts, and its sign-off
configuration is ``signoff/leveret_1333.toml`` (``leveret-1333``) with the
specification's limits for this grade.

Budgets
-------

Every one-cycle path has 139 ps less at 750 ps. The table compares what the
released 1.125 GHz figures predicted with what we measured. Placed figures
come from ``make check-bus`` on the placed design (the platform's mean wire
values, ideal clocks), routed ones from the same check on the routed design,
and the register and port rows from sign-off at SS. Run r12 used the 1.125
GHz scripts unchanged, and run r16 carries the changes below. Slack in ps.

.. list-table::
   :header-rows: 1

   * - Path
     - Predicted from 1.1
     - r12 placed
     - r12 routed
     - r16 placed
     - r16 routed
   * - Key, port flops to root entries
     - -105 placed, +2 routed
     - +21.5
     - +122.7
     - +92.0
     - +106.1
   * - Row index, final select to the slices
     - -23 routed
     - +3.0
     - +93.5
     - +86.9
     - +87.1
   * - Register to register, worst
     - -24 (slice compare)
     - +13.5 (flow's estimate)
     - +83.8
     - +38.2 (flow's estimate)
     - +59.0 (root table to encoder)
   * - Request inputs, setup and hold
     - +17
     - not timed
     - +77.8, hold -27.8
     - not timed
     - +27.8, hold +4.0
   * - ``req_hold``
     - +62
     - not timed
     - over +88
     - not timed
     - +95.8
   * - Slices to column winner
     - not given
     - +75.6
     - +145.4
     - +180.9
     - +100.4
   * - Columns to the east edge
     - not given
     - -18.0
     - +158.8
     - +183.4
     - +101.3

The prediction was far too dark, because synthesis and repair at 750 ps build
faster logic than the 1.125 GHz netlist holds. Synthesis maps the compares
with more LVT and SLVT cells, and the block's registers and stations did not
have to move. What did not hold at 750 ps were the estimates and margins
around them, and each change below came from a failing report.

Changes for the grade
---------------------

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Change
     - Reason
   * - Block winner (stage 9)
     - Its own region below the middle column's winner, in both grades,
       and stage 10 takes the way east
     - From the east band the first column's winner and the select after
       it read -18.0 ps placed (run r12)
   * - Placement repair
     - After repair_design, setup repair on the platform's mean wire values
       that the bus check uses, sizing and buffering with no change of
       threshold voltage, in both grades
     - Placement's own buffering built the key and row index trees of
       INVx1 to BUFx5, which missed the check by up to 35 ps (run r14)
   * - Pins
     - Each pin at release 1.0's place, layer and size
       (``floorplan/release_pins.tcl``), in both grades
     - The pin placer chose 216 of 239 pins afresh (run r13)
   * - Setup margin of repair
     - 25 ps at 750 ps, 60 ps at 889 ps
     - Hold buffering at the request inputs was given back at 60 ps (run
       r12)
   * - Hold margin of repair
     - 20 ps at 750 ps, 10 ps at 889 ps
     - Request inputs that met 10 ps at global route missed after routing
       (runs r13 and r14)
   * - Repair on the routed database
     - Extraction, the constraints read again after it, and repair only
       where an end misses, in both grades
     - The port budgets' reference register is chosen again on the routed
       tree, and the inputs' hold moved by up to 19 ps (run r15)

The request inputs are the tightest ends of the grade. Their budget counts
from the register nearest the mean clock arrival, so a hold check at the
port flop compares its late clock with that register's early clock, and the
5% derate on the whole clock latency (about 190 ps at FF and 330 ps at SS)
falls on both sides with no common path to credit. The window between setup
and hold at the port flops is therefore about 30 ps wide at 750 ps, and
repair on the routed design places the hold buffers once the reference
register is known.

SLVT
----

Repair after the clock tree swaps cells to SLVT only on the paths that miss
its setup margin, and the repairs at placement and on the routed design swap
no threshold voltage. In run r16, 7.5% of the cells are SLVT. By placement
region, 64% of them sit in the root encoder's strip (the 16-way
longest-pivot select and the final select of the row index), 19% in the
slice channels (the masked compares), 10% among the root table's compares in
the west band and the rest near the request flops. At the 60 ps margin of
run r12 repair had swapped 14,156 cells and reached 23.4%.

Bus plan
--------

Layers and cycles are those of the 1.125 GHz grade, and both grades share the
stations. The block winner stands below the middle column's winner at
x = 139 to 157 um, near the middle line. The routed figures of run r16:

.. Generated by checks/bus_slack.py from build/g1333/flow/final.def of run r16.

.. list-table::
   :header-rows: 1

   * - Bus
     - Segment
     - Cycle
     - Planned layers
     - Start registers (um)
     - End registers (um)
     - Routed wire (um)
     - Longest net (um)
     - Outside the plan (um)
     - Setup slack at SS (ps)
   * - read
     - macro pins to read station
     - 5 to 6
     - M2 to M7
     - 24 at (65, 17) to (232, 110)
     - 1,525 at (84, 17) to (213, 109)
     - M2 650, M3 2,265, M4 7,957, M5 2,076, M6 360, M7 35
     - 26
     - none
     - +343.1
   * - key
     - port flops to root entries
     - 1 to 2
     - M2 to M7
     - 40 at (3, 55) to (6, 72)
     - 128 at (14, 10) to (48, 119)
     - M2 2,886, M3 8,532, M4 11,552, M5 7,720, M6 8,539, M7 4,145
     - 221
     - none
     - +106.1
   * - key
     - root table to macro field
     - 2 to 5
     - M6, M7
     - 72 at (56, 42) to (101, 67)
     - 72 at (56, 63) to (154, 68)
     - M2 137, M3 203, M4 133, M5 17, M6 1,875, M7 438
     - 74
     - M2 137, M3 203, M4 133, M5 17 (long nets 16)
     - +441.0
   * - key
     - into the slices
     - 5 to 6
     - M5 to M7
     - 24 at (140, 66) to (154, 68)
     - 288 at (88, 19) to (207, 109)
     - M2 19, M3 53, M4 11, M5 2,573, M6 2,779, M7 2,300
     - 322
     - M2 19, M3 53, M4 11 (long nets 20)
     - +210.2
   * - row index
     - final select to the slices
     - 3 to 4
     - M6, M7
     - 80 at (54, 14) to (56, 114)
     - 96 at (84, 37) to (203, 109)
     - M2 256, M3 654, M4 122, M5 246, M6 2,071, M7 4,195
     - 208
     - M2 256, M3 654, M4 122, M5 246 (long nets 117)
     - +87.1
   * - reduction
     - slices to column winner
     - 7 to 8
     - M5 to M7
     - 241 at (90, 26) to (212, 96)
     - 70 at (85, 62) to (203, 65)
     - M2 487, M3 846, M4 307, M5 2,477, M6 454, M7 1,174
     - 131
     - M2 487, M3 846, M4 307 (long nets 34)
     - +100.4
   * - reduction
     - columns to east edge
     - 8 to 11
     - M6, M7
     - 109 at (85, 60) to (244, 65)
     - 52 at (140, 56) to (246, 71)
     - M2 268, M3 198, M4 137, M5 17, M6 4,473, M7 894
     - 103
     - M2 268, M3 198, M4 137, M5 17 (long nets 41)
     - +101.3

Every segment keeps positive slack placed and routed at 750 ps. The read
slack rests on the macro's typical-only view and is an estimate.

Power and IR drop
-----------------

For the grade's IR analysis each macro is taken as read every cycle at 2.97
mW, the 2.22 pJ a read that 2.5 mW gives at 1.125 GHz, scaled to 1.333 GHz
and rounded up. Run r16 drew 170.7 mW at TT on the workload (160.6 mW of it
in the macros) against 144.1 mW at 889 ps, and the static drop was 1.31% on
VDD and 1.30% on VSS against the 3% share. Both figures rest on the assumed macro power
and are estimates.


Area-reduced derivative
=======================

The derivative is the 1.125 GHz grade of release 1.4, with the same RTL,
function, ports, pin edges and pin order, limits and 11-cycle latency, in a
2:1 outline of at most 25,500 um\ :sup:`2`, which is 80% of release 1.0's die.
``make VARIANT=compact`` builds it in ``build/compact/`` with the same scripts,
and its sign-off configuration is ``signoff/leveret_compact.toml``
(``leveret-compact``). The 1.333 GHz grade keeps release 1.0's outline. The
outline file ``floorplan/compact.json`` holds every setting that differs from
release 1.0's floorplan, and the floorplan generator reads it in place of
``floorplan/outline.json``. Release 1.0's values stay in the generator and in
``flow/config.mk``, so release 1.4 is rebuilt unchanged (``make signoff``
compares its four routed DEFs with the checksums in runs/r24.rst).

Outline
-------

The core is 2:1 and stands 2.16 um in from each die edge. The largest such
core under the target is 4,060 sites by 406 rows, 219.24 x 109.62 um, and the
die is then 223.56 x 113.94 um (25,472 um\ :sup:`2`). One row more (109.89 um)
and twice that width (219.78 um) would give a die of 224.10 x 114.21 um, or
25,594 um\ :sup:`2`. The cells after the scan swap
(5,857 um\ :sup:`2`) and the macros (8,668 um\ :sup:`2`) fill the core to
60.4%, the derivative's starting utilization, against 48% in release 1.0.

Release 1.0's arrangement does not fit. Its west band holds 3,638 um\ :sup:`2`
of stations at 55%, which over 109.62 um of height takes 60.3 um, and with the
8.64 um lane, the 167.18 um macro field and the 15.98 um east band it needs
252.1 um of width, 32.9 um more than the core has. We take the width from four
places, each chosen by its own figures:

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 44

   * - Band
     - Release 1.0 (um)
     - Derivative (um)
     - Basis
   * - West band stations
     - 54.00
     - 53.57
     - 3,638 um\ :sup:`2` at 62% over 109.62 um (48.38 um of root table and
       a 5.18 um encoder strip)
   * - Lane
     - 8.64
     - 4.32
     - its stage 3 key station is sized from the 2.32 um of rows that stop
       2 um short of the first column
   * - Macro field
     - 167.18
     - 155.03
     - three columns on a 51.678 um pitch, each channel 18.0 um
   * - East band
     - 15.98
     - 6.32
     - the result flops in a 4.32 um strip at the edge and stage 10 north of
       them in the same strip
   * - Core
     - 245.81
     - 219.24
     -

The root band is the densest region in both outlines. Its root table holds
6,912 flops and their compares, regular and without long nets of their own
apart from the key, so it takes 62% where release 1.0 placed 55%. The
placement density of the derivative is 0.68 against 0.60, set in its outline
file, because the global placer spreads every region to that density and a
band at 62% needs room above it for the tree and repair.

A channel between two macros is 18.0 um, so its rows are 14.0 um wide, 302
um\ :sup:`2` over the macro's height. A slice has 155 um\ :sup:`2` after
synthesis, so the generator estimates 51.3% before repair for the fullest
channel (39.7% in release 1.0, where the placed channels read 42 to 49%). The
placement check's channel limit stays 15 points above the estimate, capped at
65%. Below 18 um the estimate passes 55% at 17 um and is about 60% at 16 um, which
the first review of the plan (R7) found too full for the stations.

The lane carries the encoders' nets into the first column. In release 1.0 it
was 8.64 um, because without it global routing overflowed at the corners of
the first column. The derivative's lane is 4.32 um and the placed run is
judged on the overflow there first.

The east band in release 1.0 held stages 10 and 11 side by side in 12.96 um
and was otherwise empty rows. In the derivative stage 10 (8.1 um\ :sup:`2`)
stands in a box of 4.32 x 8.64 um north of the result flops, and the band's
rows are 4.53 um wide.

Heights
-------

Four slices take 92.88 um, which leaves 16.74 um of core height. The stacks
stand 8.64 um above the south edge of the core and 8.10 um below the north
edge. Their origin lies a whole number of 2.16 um steps from the south edge of
the core, as the M4 tracks of the macros' pins require. With the 2 um that rows keep from the
macros, 6.64 um of rows run south of the stacks and 6.10 um north, against
13.12 um on both sides in release 1.0. The north rows hold the ring node
(112 um\ :sup:`2` in a box of 33.7 x 6.1 um at 54%, above column 1), and both
hold the repeaters of the long nets, the buffers of the south edge's ports
and spare clusters.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Region
     - Box (x0, y0 to x1, y1)
     - Contents and density
   * - request port
     - 2.16, 48.33 to 6.48, 65.61
     - 21.5 um\ :sup:`2`, 29%
   * - root table
     - x 2.16 to 50.54, full height, less the port and writer boxes
     - 3,270 um\ :sup:`2`, 63%
   * - writer
     - 41.90, 109.62 to 50.54, 111.78
     - 3.3 um\ :sup:`2`
   * - root encoder
     - x 50.54 to 55.73, full height
     - 343 um\ :sup:`2`, 60%
   * - key stage 3
     - 55.73, 52.65 to 60.05, 61.29 (rows to 58.05)
     - 9.8 um\ :sup:`2`, 49% of its rows
   * - slice ``s``
     - the channel of slice ``s``, less the column stations
     - 153 to 155 um\ :sup:`2`, 51 to 59%
   * - column ``c``
     - the channel of column ``c`` at y 55.62 to 58.86
     - 19 to 23 um\ :sup:`2`, 43 to 50%
   * - key stages 4 and 5
     - above the winners of columns 0 and 1, y 58.86 to 61.02
     - 9.8 um\ :sup:`2` each
   * - block winner
     - below column 1's winner, y 53.46 to 55.62
     - 16.6 um\ :sup:`2`, 55%
   * - ring node
     - 120.72, 105.68 to 154.41, 111.78
     - 112 um\ :sup:`2`, 54%
   * - stage 10
     - 217.08, 65.61 to 221.40, 74.25
     - 8.1 um\ :sup:`2`
   * - result port
     - 217.08, 48.33 to 221.40, 65.61
     - 13.6 um\ :sup:`2`

The left macro of slice ``s`` (column ``c = s / 4``, row ``r = s % 4``) has its
lower-left corner at x = 60.048 + 51.678c, y = 10.80 + 23.76r, mirrored, and
the right one is at x + 34.722 in R0, so both pin edges face the channel. The
channels are centred at x = 85.8, 137.4 and 189.1 um, and the middle of each
stack lies at y = 57.24 um, 0.27 um above the core's middle line.

Tracks
------

A channel's 14.0 um of rows carry about 388 vertical M3 tracks and 291 M5
tracks, less about 24 M5 tracks for the three strap pairs that cross it. The
read bus leaves each macro on M4, one pin on every third track of the
21.6 um pin edge, and runs under 30 um to its station, mostly on M4. In run
r25 its 1,525 nets took 6,424 um of M4, 2,353 um of M3 and 1,948 um of M5 in
all 12 channels, about 1.5 um of vertical wire a net. The key (24 bits)
and the row index with its enables (9 bits) enter each slice over the macros
on M7, which has about 260 tracks across a macro less about 17 for a power
strap pair. The reduction leaves each slice with 32 bits (the winner and the
default) on M5 and M7. The wires per slice are the same as in release 1.0,
while the channel has a fifth fewer M3 and M5 tracks.

The placement check holds the derivative to a channel density of at most
65%, to a placed utilization at most ten points over its 60% target, and to
release 1.4's keep-outs, pin edges and pin order. It reports the density of
the west band, the rows south and north of the stacks and the east band,
without a limit.

Pins
----

Each edge keeps release 1.0's pins in the same order and with the same
spacing, and the whole group moves along its edge by a whole number of
0.096 um pin tracks to the middle of its window in the new floorplan. The
floorplan generator reads ``floorplan/release_pins.tcl`` and writes the
derivative's ``pin_places.tcl``. The request pins lie on the west edge and the
result pins on the east edge within y = 48.35 to 65.63, the ring pins on the
north edge within x = 127.26 to 147.90, and ``clk``, ``rst_n`` and the scan
ports on the south edge within x = 24.06 to 62.27 (the pins' own span is
0.05 um inside each). The placement check compares
each edge's order with that file.

Spare cells
-----------

The core clusters follow release 1.3's rules over the new floorplan: a
lattice over the root band, one cluster in each channel's free rows, one at
each station, and as many in the rows south and north of the stacks and in the
east band as the 28 um design reach needs. That gives 37 core clusters, whose
farthest row lies 27.7 um from one. The derivative adds ring-domain clusters,
because its ring-domain cells must lie within 60 um of one: two in each
column, in slices 1 and 2, eight rows above the slice's own cluster, the ring
node's own, and one in the encoder strip beside the writer. The last serves
the ring-to-core crossings, whose repeaters and the acknowledge's inverter
stand at the writer, up to 72 um from the nearest ring-domain cluster (run
r25). The farthest
channel row then lies under 56 um from a ring cluster. The 45 clusters take
84.0 um\ :sup:`2`, 1.43% of the synthesized cell area and 1.28% of the
routed one.

Power grid
----------

The grid script is release 1.0's, since it places every strap by pitch from
the core's edge and finds the macros by query, and the derivative keeps its
pitches: rails, M5 and M6 at 5.4 um, M7 to M9 at 10.8 um, and M5 over the
macros at 2.16 um. M7 keeps about 85% of its tracks for the buses.

The macro pitch follows from the load that sign-off's IR analysis applies
(see "Large-table derivative", "Power grid"). Each macro draws its Liberty
power plus the specification's 2.5 mW, about 5.66 mW, which is 8.09 mA on
each rail at 0.7 V. A fakeram7_128x64 is 16.72 um wide, and at a pitch of
2.16 um the floorplan generator finds at least seven M5 strap pairs over every
macro of this outline, so the worst macro carries 8.09 / 7 = 1.16 mA a strap,
or 0.054 mA per um of its 21.6 um straps. That is below the large-table
derivative's 2.7 mA a strap over 42 um (0.064 mA per um), which routed at
0.80%, so the derivation holds the pitch and it stays. Run r25's sign-off
measured 1.08% on both rails, worst at slice 5's left macro, against the 3%
share (an estimate, since the macro power rests on the typical-only view).

Bus plan
--------

The cycles are release 1.4's, since the RTL is the same, and so are the
layers. The stations move with the floorplan: the key copies of stages 3 to 5
stand in the lane and above the winners of columns 0 and 1, the column winners
at the middle of each channel at y = 57.24 um, the block winner below column
1's, and stage 10 north of the result flops at the east edge. The block
winner stands about 80 um from stage 10 (x = 137 to 217 um), against about 95
um in release 1.0. The longest routed nets are the row index's (165 um) and
the reduction's last segment's (151 um).

The layers are those of ``flow/bus_layers.tcl``, which the derivative reads
as release 1.4 does, and the station boxes are those of the start and end
registers in run r25's routed layout (um). The read slack rests on the macro's typical-only view
and is an estimate.

.. list-table::
   :header-rows: 1

   * - Bus
     - Segment
     - Cycle
     - Layers
     - Start registers
     - End registers
     - Routed slack at SS (run r25)
   * - read
     - macro pins to read station
     - 5 to 6
     - M2 to M7, M4 out of the macro
     - 24 macros, (60, 11) to (215, 104)
     - 1,525 read station bits, (79, 11) to (196, 103)
     - +530.2 ps
   * - key
     - port flops to root entries
     - 1 to 2
     - M2 to M7
     - 40 port flops, (3, 48) to (6, 66)
     - 128 match bits, (25, 5) to (48, 109)
     - +151.2 ps
   * - key
     - root table to macro field
     - 2 to 5
     - M6, M7
     - stage 2 to 4 copies, (56, 5) to (92, 61)
     - stage 3 to 5 copies, (56, 53) to (143, 61)
     - +606.8 ps
   * - key
     - into the slices
     - 5 to 6
     - M5 to M7
     - stage 5 copies above column 1's winner, (131, 59) to (143, 61)
     - 288 slice copies, (81, 11) to (192, 103)
     - +363.7 ps
   * - row index
     - final select to the slices
     - 3 to 4
     - M6, M7
     - encoder strip, (53, 6) to (56, 106)
     - 96 stage 4 address and enable flops, (81, 31) to (190, 104)
     - +107.6 ps
   * - reduction
     - slices to column winner
     - 7 to 8
     - M5 to M7
     - 241 slice winner bits, (84, 21) to (195, 90)
     - column winners at y = 56 to 59
     - +156.9 ps
   * - reduction
     - columns to east edge
     - 8 to 11
     - M6, M7
     - column and block winners, (79, 53) to (220, 70)
     - block winner, stage 10 and result flops, (133, 53) to (221, 70)
     - +191.3 ps

As built
--------

The placed and routed derivative (run r25) confirmed the sums with three
corrections. The stage 3 key region in the lane is sized from the 2.32 um of
rows that the lane has, not from its 4.32 um width. The port buffers are kept
out of repair, because repair removed the one at ``rst_n``. The ring-to-core
crossings end at the writer, where their repeaters stood 72 um from the ring
node, so a ring-domain cluster stands beside the writer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Placed (run r25)
   * - Utilization
     - 60.4% at the start
     - 62.3% placed, 63.9% routed
   * - West band density
     - 62%
     - 65.0%
   * - Channel density, fullest
     - 51.3% before repair
     - 53.8 to 63.3%, limit 65%
   * - Rows south and north of the stacks
     - repeaters, port buffers, ring node
     - 8.0% and 17.4% full
   * - East band
     - result flops and stage 10
     - 10.4% full
   * - IR drop
     - near 1.4%
     - 1.08% on both rails (estimate)

The channels filled about 10 points more than the estimate, as in release 1.0,
and the fullest (slice 5, which the middle column's stations cut) stays 1.7
points under its limit. The drop stayed at release 1.4's figure, because the
current per macro strap did not change and the worst points sit at the macros.


Select region
-------------

Release 1.5 left the row index's final select free, and the timing-driven
global placement pulled its 206 gates out of the lane to the rows at both
ends of column 0's stack, which doubled the segment's wire (run r31). Since
release 1.8 the outline file sets ``select_region``, and the select has a
region of its own in the lane.

- The generator traces the select cone in the netlist the way the bus check
  traces the segment: the logic between the stage 3 group winners and the
  slices' stage 4 address and read-enable flops, without the repeater trees
  after the last gate, which must stay free to reach the slices. That is 258
  cells and 28.5 um\ :sup:`2`.
- At the region density of 55% in the lane's 2.32 um of rows the cone needs
  51.8 um\ :sup:`2`, so the region has two boxes 11.88 um high, north and
  south of the stage 3 key station (y = 40.77 to 52.65 and 61.29 to 73.17 um).
  Spare clusters keep out of it, as out of a station.
- Repair and global placement make new cells in the cone. After global
  placement, before every detailed placement and in route repair, the flow
  finds the cone again from the nets, and a cell outside the region joins it
  at the region's nearest point.
- The placement check traces the cone in the placed and the routed DEF and
  requires every cell of it inside the boxes, whatever its group.

In run r33 all 287 cone cells stood in the region after placement and all
291 after routing, at 47.5 to 48.7% of its rows. The segment routes 6,726 um
(13,432 um in release 1.5) and the select itself 3,628 um. Its routed slack
is +93.9 ps against +107.6 ps, because the bit now leaves the lane at
mid-height and reaches the far slices of the top row over longer repeater
trees, which no repair touches above its 60 ps margin.


Clock tree
----------

The macros' clock pins (25 fF each) are taken off the net while the tree is
built, and each is then joined through its own BUFx12f driver to the leaf
that clocks its slice's stage 4 read-enable flop (section "Clocks and
resets"). In the area-reduced derivative the builder had put the read-enable
flops of slices 0, 4 and 5 on one leaf, a BUFx16f with 15 registers, so that
leaf took six drivers after the build, a load of 32.0 fF against the 18.4 fF
that it was sized for. Its registers saw 61.4 ps of slew at SS on the flow's
parasitics, and sign-off read 56.6 ps at TT at ``spare_c15_flop_1`` (run
r33), against the limit of 60 ps. Feeding the drivers from the net above the
leaves, also after the build, gave 69 ps at TT, because ten drivers then
hung on one net across two columns that the builder had sized without them.

Since this release the outline file sets ``macro_drivers`` to ``tree``, and
each macro's driver is made before the tree is built: a BUFx12f in the first
row past the macro's halo, on its clock pin's side, with its input on
``clk``. The builder then counts every driver's input as a load when it sizes
and places the net that takes it, and balances the time behind the driver
like that behind a clock gate. That time (the driver into its 25 fF pin) is
why the builder hangs each driver one level above the register leaves,
beside the slice's clock gates, so the feed is the net above the leaves, but
one that the builder built for the drivers it carries. No register is on a
net that feeds drivers, so none shares its edge with the macros' load. In run
r35 the 20 nets that feed drivers carry one or two drivers each, 2.3 to 15.5
fF in all, at 13.5 to 35.2 ps of slew at SS, and the worst register clock
slew of the tree is 45.7 ps at SS. The macros' clock now arrives with the
flops (270 to 295 ps at SS, on the flow's parasitics) instead of one buffer after them (290 to 316 ps).

The placement check holds what the flow places: every driver drives its
macro's clock pin alone and stands within 8 um of it (the halo, the cell's
width and 5 um for legalization), and a net that feeds drivers drives only
drivers, buffers and clock gates. The large-table derivative sets
``macro_drivers`` too.

The macros' earlier clock moves the window of the request inputs, whose
budgets count from a register at the mean arrival. Route repair aims hold at
15 ps (``route_hold_margin_ps``), since the routed tree put the request
registers up to 10 ps later at FF, against the reference register, than the
clock tree stage's estimate did.


Large-table derivative
======================

The large-table derivative is the 1.125 GHz grade with twice the buckets: 256
buckets of 36 entries (9,216 entries) behind a root table of 256 entries, in
24 ``fakeram_256x64``. Its ports, pin edges and pin order, entry and default
formats, latency of exactly 11 cycles, clocks, modes and port budgets are
release 1.4's. ``make VARIANT=large`` builds it in ``build/large/`` with the
same scripts, and its sign-off configuration is ``signoff/leveret_large.toml``
(``leveret-large``), with the design file ``designs/leveret_large.json``.
doc/interface.rst gives what differs at the ports: the 8-bit ``COMMAND`` index
and the bucket count. The base part and the area-reduced derivative stay as
released in 1.5, and ``make signoff`` compares their five routed DEFs with the
checksums in runs/r27.rst.

Memory
------

The derivative keeps the slice of three entries in two macros of 64 bits,
and only the macro's depth changes. ``fakeram_256x64`` is 16.72 x 42 um, has
the pin names of ``fakeram7_128x64`` with an 8-bit address and all 141 signal
pins on its west edge on M4, and has the same typical-only view, so all
figures that rest on it are estimates.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 14 32

   * - Memory
     - Macros, read a lookup
     - Read-bus wires to the stations
     - Macro area (um\ :sup:`2`)
     - Against it
   * - 24 ``fakeram_256x64``, two a slice (chosen)
     - 24, 24
     - 1,536
     - 16,853
     - 42 um tall, so the slices stand in three rows
   * - 48 ``fakeram7_256x32``, four a slice
     - 48, 48
     - 1,536
     - 16,853
     - a slice of four is 85.2 um tall, two rows need about 172 um of a
       166 um core, and twice the macro clock pins
   * - 48 ``fakeram7_128x64`` in two banks
     - 48, 24
     - 3,072, muxed 2:1
     - 17,335
     - doubles the read bus and its pins
   * - 6 ``fakeram7_256x256``
     - 6, 6
     - 1,536
     - 16,758
     - 84 um tall, 525 pins on one edge, no slice

Function
--------

The RTL selects the derivative with the define ``LEVERET_LARGE``, which the
design file passes to synthesis, the simulator and the equivalence check, and
with ``rtl/lpm_sram_large.sv`` in place of ``rtl/lpm_sram.sv``. Every index
is ``INDEX_BITS`` wide (7 in the base, 8 in the derivative). The base's
synthesized netlists at 889 and 750 ps are byte-identical to release 1.5's,
which was checked before any layout.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Name
     - Base
     - Derivative
     - Note
   * - ``ROOT_ENTRIES``
     - 128
     - 256
     - bucket rows and macro words
   * - ``ROOT_GROUPS``, ``GROUP_ENTRIES``
     - 8, 16
     - 8, 32
     - stage 3 holds one winner a group
   * - ``INDEX_BITS``
     - 7
     - 8
     - ``COMMAND[7:0]`` in the derivative
   * - ``COLUMNS``, ``COLUMN_SLICES``
     - 3, 4
     - 4, 3
     - reduction columns of the macro field
   * - ``ENTRIES``, ``MACROS``, ``ROW_BITS``, ``ROW_WORDS``
     - 36, 24, 1,536, 48
     - the same
     -

We synthesized both splits of the 256 entries. With 16 groups of 16 the final
select over 16 group winners comes ahead of the row index's run across the
field, and that path was the slowest of the synthesis timing report, at
-52.2 ps with its longer wires. With 8 groups of 32 the final select stays
eight-way as in release 1.4, and the extra level of the group select lies
inside the root band, where the worst path read -30.8 ps. We took 8 groups of
32, since the root band's path is short and the row index is the bus of the
plan with the least slack in every release. Both netlists hold about 48,200
cells (47,306 and 48,203).

The commit path was the second decision. In the base the writer uses the ring
node's command fields in place, as a qualified crossing bounded to one core
period. In the derivative the index drives 256 root entries' write decode in
the west band and the row address of the farthest column, from a ring node at
the north edge above the field. The first placement missed that bound by
80.9 ps (``u_ring_node.command_index_q[7]`` to
``u_root_table.entry_valid_q[90]``). The derivative's writer therefore copies
the command's type and index into core flops at the edge that takes the
commit, when the staging already stands still, and drives the writes from
them. The copy adds ten flops beside the writer, changes no cycle at the
ports, and exists only under the define.

Outline
-------

The outline follows the count that fixed release 1.0's: the cells after the
scan swap and the macros, at 48%, in a 2:1 core. The plan's first estimate was
41,700 cells and 9,466 um\ :sup:`2`. The synthesized netlist has 48,120
cells (18,632 registers) by the synthesis report and 48,096 by sign-off's
count, because the root table's flops and compares and their encoder double,
and the generator counts 9,605 um\ :sup:`2` after the scan swap (18,624 scan
flops). The placed design holds about 62,000 cells, under
the specification's ceiling of 102,000.

.. list-table::
   :header-rows: 1
   :widths: 28 26 46

   * - Item
     - Figure
     - Basis
   * - Cells
     - 9,605 um\ :sup:`2`
     - after the scan swap
   * - Macros
     - 16,854 um\ :sup:`2`
     - 24 x 16.72 x 42 um
   * - Core area at 48%
     - 55,121 um\ :sup:`2`
     - (9,605 + 16,854) / 0.48
   * - Core outline, 2:1
     - 332.208 x 166.32 um
     - the square root of 2 x 55,121 rounded to 8 sites, and half of it
       rounded to 8 rows
   * - Starting utilization
     - 47.9%
     - 26,459 / 55,253 um\ :sup:`2`
   * - Die
     - 336.528 x 170.64 um (57,426 um\ :sup:`2`)
     - a margin of 2.16 um on each side

Four rows of slices would need 4 x 45.36 = 181.4 um of a 166.32 um core, so
the twelve slices stand in four columns of three. The bands from west to east
are these.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Band
     - Width (um)
     - Basis
   * - West band
     - 89.42
     - 7,370 um\ :sup:`2` of request port, root table, encoder and writer at
       55% over the core height: 71.71 um of root table and a 9.07 um
       encoder strip, then the 8.64 um lane
   * - Macro field
     - 206.71
     - four columns on release 1.0's 51.678 um pitch, each channel 18.0 um
   * - East band
     - 36.07
     - the rest: stages 10 and 11 against the east edge, repeaters and spare
       clusters
   * - Core
     - 332.21
     -

The 20 um left over goes to the east band and not to the west band, the lane
or the channels, because each of those would lengthen the key broadcast or
the row index. A channel of 18 um has 14 um of rows beside a 42 um macro, 588
um\ :sup:`2`, against 155 um\ :sup:`2` of slice logic, so the generator
estimates 26.5% before repair and the placement check's limit is 41.5%.

Slices stack on a pitch of 45.36 um, the macro's 42 um rounded up to the
2.16 um grid, so that the macros' pins stay on M4 tracks (a pitch of 44.16 um
put them off the rows and failed the place check). The three slices take
133.92 um, centred with 17.28 um of rows south and 16.32 um north.

Stations
--------

The generator places each station from the netlist's groups, as in release
1.0, with these changes for four columns.

- The key copies of stages 3 to 5 stand in the lane, above column 0's winner
  and above column 2's winner, all on the middle line (y = 84 to 89 um).
- The block winner has a box in each central channel (columns 1 and 2). With
  one box in column 2, column 0's winner stood 103 um away and its path missed
  at placement.
- The ring node stands over column 0 on the north edge, 20 um from the writer.
  In the middle of the field the staging crossing to the 256 root entries
  missed its one-period bound by 542.9 ps at placement. The ring pins move
  with it, in their order, to x = 88.6 to 109.2 um.
- Stage 10 and the result flops stand against the east edge as in release
  1.0.

Budgets
-------

Three paths grow with the table, each checked against its cycle at placement
(run r28).

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 40

   * - Path
     - Length (um)
     - Placed slack
     - Basis
   * - Key, port flops to the farthest root entry (stage 1 to 2)
     - about 160
     - +101.0 ps
     - 24 bits, each into 256 compares across a 72 x 166 um band; the
       compare and its AND tree take about 200 ps of the 670 ps of logic
       and wire in a stage
   * - Row index, final select to the farthest slice (stage 3 to 4)
     - about 280
     - +98.0 ps
     - release 1.4's eight-way select, then the run across the four columns
       to their stage 4 address flops
   * - Commit, core command copy to the root entries and slices
     - about 280
     - met (+162.1 ps routed)
     - a core path of one period from the writer's corner, after the copy
       described under Function; the crossing now ends 20 um from the ring
       node

Power grid
----------

Sign-off's IR analysis adds the specification's 2.5 mW to each macro's
Liberty power, about 5.66 mW a macro, so the macros draw 136 mW, 8.09 mA a
macro on each rail at 0.7 V. The logic adds about 13 mW, scaled from release
1.5's power per um\ :sup:`2` of cells, so the block draws about 149 mW, 213 mA
a rail. A 42 um macro draws the same current as a 21.6 um one over twice the
area, so its M5 straps can stand twice as far apart for the same current per
um of strap. The macro grid's pitch is 4.32 um in the derivative (2.16 um in
the base), set in its outline file. Four strap pairs cross most macros and
three cross the right macros of columns 0 to 2, where the next column's halo
takes the last pair, so the worst macro carries 8.09 / 3 = 2.7 mA a strap.
The core grid keeps release 1.0's pitches (rails, M5 and M6 at 5.4 um, M7 to
M9 at 10.8 um). Only this pitch was routed. Run r28's sign-off measured 0.80%
on VDD and 0.78% on VSS against the 3% share (estimates, since the macro power
rests on the typical-only view).

Spare cells
-----------

The rules are release 1.5's. A 3 x 6 lattice covers the root table, because
release 1.0's 2 x 4 left rows 38 um from a cluster in the wider band, and a
cluster stands below each slice as well as in it, because the 45.36 um slice
pitch leaves the channels' free rows too far apart. Each slice has a
ring-domain cluster for its staging, and one stands in the encoder strip
beside the writer for the crossings. That gives 85 clusters (71 core, 14
ring), 158.6 um\ :sup:`2`, 1.65% of the synthesized cells. The farthest row
lies 27.9 um from a core cluster and 37.3 um from a ring cluster.

Bus plan
--------

The cycles and layers are release 1.4's, since only the table's depth
changes. The stations move with the floorplan: the key copies of stages 3 to
5 stand in the lane and above the winners of columns 0 and 2 on the middle
line, the column winners at the middle of each channel, the block winner in
boxes above the winners of columns 1 and 2, and stage 10 against the east
edge beside the result flops. The station boxes below are those of the start
and end registers in run r28's routed layout (um). The read slack rests on
the macro's typical-only view and is an estimate.

.. list-table::
   :header-rows: 1

   * - Bus
     - Segment
     - Cycle
     - Layers
     - Start registers
     - End registers
     - Routed slack at SS (run r28)
   * - read
     - macro pins to read station
     - 5 to 6
     - M2 to M7, M4 out of the macro
     - 24 macros, (92, 19) to (298, 152)
     - 1,525 read station bits, (110, 19) to (279, 131)
     - +517.1 ps
   * - key
     - port flops to root entries
     - 1 to 2
     - M2 to M7
     - 40 port flops, (2, 77) to (6, 94)
     - 256 match bits, (14, 6) to (70, 165)
     - +83.3 ps
   * - key
     - root table to macro field
     - 2 to 5
     - M6, M7
     - stage 2 to 4 copies, (83, 49) to (124, 89)
     - stage 3 to 5 copies, (83, 84) to (227, 89)
     - +539.6 ps
   * - key
     - into the slices
     - 5 to 6
     - M5 to M7
     - stage 5 copies above column 2's winner, (214, 87) to (227, 89)
     - 288 slice copies, (115, 21) to (274, 130)
     - +398.9 ps
   * - row index
     - final select to the slices
     - 3 to 4
     - M6, M7
     - encoder strip, (78, 14) to (83, 154)
     - 108 stage 4 address and enable flops, (115, 58) to (269, 152)
     - +62.3 ps
   * - reduction
     - slices to column winner
     - 7 to 8
     - M5 to M7
     - 241 slice winner bits, (116, 31) to (278, 119)
     - column winners at y = 84 to 87
     - +130.4 ps
   * - reduction
     - columns to east edge
     - 8 to 11
     - M6, M7
     - column and block winners, (112, 84) to (325, 91)
     - block winner, stage 10 and result flops, (163, 84) to (332, 93)
     - +139.1 ps

As built
--------

The routed derivative (run r28) confirmed the sums with two changes found on
the way: the writer's command copy (above, "Function") and a setup margin of
25 ps in the flow's repair, as in the 1.333 GHz grade, because with 60 ps the
request inputs kept only +1.4 ps of hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Routed (run r28)
   * - Utilization
     - 47.9% at the start
     - 50.0% placed, 50.9% routed
   * - Cells
     - 48,120 synthesized
     - 48,096 synthesized, 61,040 placed
   * - West band density
     - 55%
     - 56.0%
   * - Channel density, fullest
     - 26.5% before repair
     - 28.6 to 36.1%, limit 41.5%
   * - Key into the root table
     - about 200 ps of logic in 670 ps
     - +83.3 ps
   * - Row index
     - eight-way select and 280 um
     - +62.3 ps
   * - Commit path from the writer's copy
     - one core period
     - +162.1 ps to the root valid bits, +218.6 ps to the slices
   * - IR drop
     - 2.7 mA a strap at the worst macro, within 3%
     - 0.80% on VDD, 0.78% on VSS (estimate)
   * - Spare reach, core and ring
     - 27.9 and 37.3 um
     - 26.4 and 44.4 um


Repeaters of the root table
---------------------------

In release 1.6 the trees of the table writes, the key broadcast and scan
enable stood in the lane and drove back into the root table. Their crossings
of the root table's last GCell column left 89 edges one track over global
route's capacity (run r31). Since release 1.8 the outline file names
``root_table`` in ``load_regions``.

- A buffer or inverter whose loads all lie in the root table moves to the
  median of its loads, clamped into the region, and joins it. The pass
  repeats until nothing moves, so a tree moves in level by level rather than
  only its last level. Joining alone would leave each repeater at the
  region's east edge, the column that overflowed.
- A repeater counts as free where its group holds none of its loads, because
  repair gives a new buffer its driver's group, such as the request port's
  station inside the root table.
- Clock nets are left to the clock tree. The rule runs after global
  placement, before every detailed placement and in route repair for the new
  cells, and names its regions, so the channels, the port stations and the
  base part are not touched.
- The placement check decides it from the loads' positions: no repeater
  whose loads all stand in the root table may stand outside it.

In run r33 the flow moved 2,868 repeaters after global placement and 175
more in the later stages. Global route left no edge over capacity, and the
crossings of release 1.6's 72 overflowed GCells by top-level repeaters from
the east fell from 787 to 78. The root table region fills to 58.4% placed
(56.2% before), and the fullest channel stays at 36.1% against its limit of
41.5%. With the lane clear, the clock tree builder reached its slew aim,
built a tree one level deeper and a mean arrival 68 ps later, and the request
inputs' setup fell to +33.1 ps (run r33, "Figures against release 1.6").


Clock tree
----------

The ``clk`` tree of the large-table derivative reaches 17,016 registers and
the 24 macros' clock pins. The root table holds 13,568 of those registers in
its 256 entries, each entry's 53 value, mask and length bits behind the
entry's own write gate. The other gated branches are the eight group match
gates (32 registers each), the slices' station, winner and address gates, the
four column gates and the stage gates of the pipeline. The free branches
reach the port registers at the west and east edges, the root valid bits, the
writer and the spare flops.

``make trace-clock`` reports a built tree level by level, with the arrival of
every sink group at SS. Release 1.6's layout (run r28) and release 1.8's
(run r33) share the first three levels. In release 1.8 every root table
write gate stands one level deeper, with a buffer under it that drives three
or four leaves of about 16 registers, where release 1.6 has one leaf of 53
registers under each gate. That adds 924 buffers and one level, and the mean
register arrival grew from 296.0 to 365.0 ps on the flow's parasitics. The
tree builder sizes its leaves for a slew aim at the registers, 37.5 ps at SS
from the libraries, and eases the aim where the rows lack room. Release 1.6's
lane was full, and its tree settled at 45 ps. One leaf over an entry drives
27 to 31 fF (53 clock pins and 10 to 13 um of wire), which a BUFx12f drives
at 41 to 46 ps, so with release 1.8's room the builder split every entry
into three or four leaves, put a buffer under each gate to drive them, and
padded the free branches to the same depth. Most of the
extra buffers stand at levels 8 and 9, below the gates, and 64 at level 6,
which drives the gates (run r35).

The tree is therefore built with a leaf aim that one leaf per entry meets:

- The tree style ``entry_leaves`` sets the aim at the registers to 46.9 ps
  at SS, 0.75 of the libraries' pace, above the 41 to 46 ps of a leaf over
  one entry. The aim stays under the 45 ps
  that the integration limit allows at TT, since sign-off reads about 0.75
  of the builder's SS figure at TT (34.7 ps for 46.8 ps).
- An aim of 45.0 ps (0.72 of the pace) still splits the entries and
  gave 1,476 buffers. Filling clusters to a count of 53 registers instead
  drove every leaf to the builder's slew
  limit, and its latency at the clock tree stage was 359 to 371 ps against
  287 to 302 ps.
- The macro clock drivers join the tree before it is built (section "Clock
  tree" of the area-reduced derivative), so the leaves that the drivers would
  have loaded after the build stay as the builder sized them.

The flow places no buffer of the upper levels. The builder balances the
gated branches against the free ones, and a level costs 30 to 55 ps at SS,
so a root or trunk placed by the flow would leave the 316 gated branches
under it unbalanced. The builder puts the root beside the ``clk`` pin on the
south edge (x = 45.66 to 83.87 um), runs the trunk north to a BUFx16f at
(113, 88 um), west of the core's middle, and branches from there west over
the root table and east over the four slice columns, as in release 1.6. The flow's own cells in the
tree are the macro clock drivers beside each macro's clock pin, and the
delay buffers (``port_clock_delay_*``) that ``flow/cts_ports.tcl`` may put
ahead of a port register or its gate after the build. The placement check
reads both in the routed DEF.

The style reaches the builder from the outline file. ``clock_tree_style``
in floorplan/large.json is written to the floorplan's settings as
``LEVERET_CLOCK_TREE_STYLE``, and the flow's rule reads it when the recipe
runs and appends the style's options, which tools/tools.mk keeps with the
skew bound of 20 ps and the LVT buffer list, to the tree builder's command.
The flow's command line would override an export of the floorplan's
settings, which is why the value is read in the recipe, and a style that
tools/tools.mk does not list stops the stage. The clock tree stage depends
on both files, so a changed style or option builds the tree again. The
builder's call as the build's log shows it is quoted in tools/README.rst.

The builder takes one leaf aim for every clock of a call, and a clock-path
transition limit on any one clock becomes the aim of all of them (run r38),
so the style's aim cannot be given to ``clk`` alone. At that aim
``ring_clk``'s tree grew from 109 to 169 buffers and three levels: the
builder chained the trunk from the north edge and put a buffer in front of 37
of the 48 staging gates to balance the gates' slower leaves against the ring
node's registers, and every ring register arrived 43 ps later. Nothing in the
ring domain asks for the entry leaves' aim, and a chip balances the ring
against its neighbours on this insertion delay. ``ring_clk`` is therefore
built a second time after the shared build, alone (``own_clock_trees`` in
floorplan/large.json, ``flow/own_clock_trees.tcl``):

- Every other clock's nets are left out of the build and their cells held,
  so ``clk``'s tree stands as built; without the hold the builder resized it
  for its loads, to SLVT cells.
- The build takes the builder's own aim for ``ring_clk`` alone, 33.1 ps.
  Tighter leaves need fewer levels here: 104 buffers and seven levels,
  against 118 at 37.5 ps and 159 at 42 ps, and an insertion delay within
  5.2 ps of release 1.6's.
- Region members come back before legalization, less the old tree's
  buffers, whose names the build gives to new ones.

With the new ring trunk, global route gave ``clk``'s second-level trunk a
14 um detour around the middle line, and every ``clk`` register arrived 2 to
7 ps later. ``clock_trunk_levels`` gives the nets of ``clk``'s first three
levels a length bound of their pins' span plus 10 um before global route
(``flow/global_route_setup.tcl``), so that they are routed first and run
straight.

Three later steps hold the gains that the trees give:

- Two bus segments are repaired after global route to margins of their own
  (``flow/segment_repair.tcl``), each with every other cell held and its own
  cells held through route repair. The design's repair stops at its margin
  of 25 ps and at global route gives the slack above it back for area.

  - The row index, from the stage 3 group winners to the slices' stage 4
    flops, at ``row_index_margin_ps`` = 110 ps, first. Its repair also holds
    every net outside the segment, since the repair otherwise buffers nets
    between held cells across the design (1,773 buffers). Routed, +91.5 ps
    (run r38), against +72.6 ps without it.
  - The reduction's last segment, from the column winners to the block
    winner, at ``reduction_margin_ps`` = 150 ps. In release 1.9 it removed a
    BUFx4 with 26 fF of wire at 115 ps of slew (+182.8 ps routed); in
    release 1.10 it closed no end and the segment routes at +155.1 ps.
- Route repair aims hold at 18 ps (``route_hold_margin_ps``) instead of 3
  ps. The routed tree puts a port register's FF arrival up to 10 ps later
  against the budgets' reference register than the clock tree stage's
  estimate did, and sign-off read a spare scan pair 5 ps shorter than the
  flow's extraction (+11.7 against +16.8 ps at 15 ps, run r38).
