=================
Leveret-LPM plan
=================

Leveret-LPM finds the longest matching IPv4 prefix for one lookup per clock
cycle. A root table of 128 ternary entries in flops matches the VRF and the top
16 address bits and picks a bucket row. The row is read from all the SRAMs at
the same address, its entries are compared with the low 24 address bits, and
the longest match, or the bucket's default, gives the next hop. The block is
flat, in ASAP7, runs at 1.125 GHz (889 ps) and returns each result exactly 11
cycles after its request. Table writes arrive over a register ring on a separate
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

All sizes follow one parameter, ``ENTRIES`` in ``lpm_pkg``. It is 30 for the
first floorplan and may be set to 24 to 36 in steps of 3 after the first
synthesis.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12

   * - Name
     - Value
     - At 30
   * - ``SLICES``
     - ``ENTRIES / 3``
     - 10
   * - ``MACROS``
     - ``2 * SLICES``
     - 20
   * - ``ROW_BITS``
     - ``64 * MACROS``
     - 1,280
   * - ``ROW_WORDS``
     - ``2 * MACROS`` (32-bit staging words)
     - 40
   * - ``ROOT_ENTRIES``
     - 128
     - 128
   * - ``COLUMNS``
     - 3 if ``SLICES > 10``, else 2
     - 2
   * - ``COLUMN_SLICES``
     - ``(SLICES + COLUMNS - 1) / COLUMNS``
     - 5

Slice ``s`` belongs to column ``s / COLUMN_SLICES``. Where the last column is
short, the missing slice positions give no hit.

The memory is ``fakeram7_128x64`` (128 words of 64 bits), 16.72 x 21.6 um, with
all its signal pins on its left edge on M4 and its supplies as horizontal M4
stripes. Its only timing view is typical, with a 218 ps access and 50 ps setup
and hold. We derate it by 10% for the slow corner, to 240 ps. All figures below
that rest on this view are estimates.


Area and outline
================

The figures in this section are the plan's estimates for 30 entries. The
floorplan script recomputes the outline from the first synthesis, and the
outline is fixed at RTL freeze. The synthesized figures replace these then.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Estimate
     - Basis
   * - Scan flops
     - 10,800
     - 0.36 um\ :sup:`2` each (SDFHx1), 3,900 um\ :sup:`2`
   * - Other cells
     - 15,000
     - about 1,800 um\ :sup:`2`
   * - Cells in all
     - 26,000
     - 5,700 um\ :sup:`2`
   * - Macros
     - 20
     - 20 x 16.72 x 21.6 = 7,223 um\ :sup:`2`
   * - Core at 48% utilization
     - 26,900 um\ :sup:`2`
     - (5,700 + 7,223) / 0.48
   * - Core outline, 2:1
     - 232 x 116 um
     - the long side runs west to east

Utilization counts cells and macros together. Outside the macros the rows
are filled to about 29% on average, but the load is uneven, as the next
section shows. At 36 entries there are 24 macros and twelve slices in three
columns of four, and the same script lays them out.


Floorplan
=========

Positions are given from the core's south-west corner. The floorplan script
finds each object by its instance name (``g_slice[s].u_slice``,
``u_sram_left``, ``u_sram_right``, ``u_macro``, ``u_root_table``,
``u_root_encoder``, ``u_reduce``, ``u_writer``, ``u_ring_node``).

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Region
     - x (um)
     - Contents
   * - West band
     - 0 to 50
     - Request and hold flops against the middle of the west edge, the root
       table behind them, the first-layer encoders along the band's east side,
       the writer at its north end.
   * - Macro field
     - 50 to 170
     - Two columns of five slices. Column 0 (slices 0 to 4) is the west one,
       and slices are counted from the south.
   * - East band
     - 170 to 232
     - Stages 9 and 10, and the result flops against the middle of the east
       edge.

The ring node sits at the north edge above the east side of the west band,
next to the writer, with the ring pins above it. ``clk``, ``rst_n`` and the
scan ports are on the south edge.

A slice is 55.44 um wide: the left macro mirrored (MY), a 22 um channel, and
the right macro in R0, so that both pin edges face the channel. Slices stand on
a pitch of about 23.2 um, which puts the middle slice of each column on the
die's middle line (y = 58 um). The channels of a column line up into one
vertical corridor, with its centre near x = 80 um for column 0 and x = 140 um
for column 1. Rows stop 2 um short of each macro.

The macro's pins set the order of the cells in the channel. The 64 read data
pins lie in the lower 9.1 um of the macro, the write data pins from 9.8 to
18.9 um, and address, write enable, chip enable and clock in the top 2 um. Both
macros of a slice have their pins at the same heights. The read station of
each macro is therefore placed on its side of the channel in the lower
half, the row staging flops beside the write data pins, and the stage 4
address and enable flops at the top of the slice.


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

The ``clk`` tree is built from the south edge. The macros' clock pins hang on
the register tree, so that the stage 4 flops and the macro capture on balanced
edges. The ``ring_clk`` tree starts at the north edge and reaches the node and
the staging flops in each slice channel.

Each data station is clock-gated by the valid bit of the stage that feeds it,
through an explicit ``lpm_clock_gate`` (the kit's ICGx1) beside the station.
The enable is a flop output, so it settles early in the cycle. The valid chain
and the slot marker are not gated, and the stage 11 flops are clocked in each
cycle. Each root entry has a gate for value, mask and length, opened by the root
write. The 128 root valid bits stay on the ungated clock, so that a core reset
reaches them. In shift mode all gates are held open through their test enables.

Each reset enters a ``lpm_reset_sync``. Its first two flops assert
asynchronously and release on the clock. Two plain flops follow, so the
assertion also leaves on a clock edge and the distributed reset is an ordinary
single-cycle path, timed like any other net. The outputs are the active-high
synchronous resets ``core_reset`` and ``ring_reset``. All other flops reset
synchronously or have no reset, because the kit's scan flops have no
asynchronous one. The eight synchronizer flops are the only registers off the
scan chains.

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


Pipeline
========

A request at the port in cycle t is held in the stage k registers in cycle t+k,
and the result leaves the stage 11 flops in cycle t+11. Each data station is
gated by the valid of the stage before it.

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
     - root table
     - key broadcast into 128 entries, ternary match
   * - 3
     - 8 group winners (hit, 5-bit pivot length, 4-bit index)
     - east side of the root table
     - longest-pivot select over 16 entries, lowest index on a tie
   * - 4
     - row address, read enable, write enable, one copy per slice; root hit
     - top of each slice channel
     - final select, row index broadcast
   * - 5
     - macro output
     - macros
     - read, address captured at the end of stage 4
   * - 6
     - read station (128 bits) and key copy, per slice
     - lower half of each slice channel
     - macro access and read bus
   * - 7
     - slice winner (hit, length, next hop) and spare bits
     - slice channel
     - three masked compares, 3-way longest select
   * - 8
     - column winner, default bits of its slices
     - middle slice channel of each column
     - select over the column's slices
   * - 9
     - block winner, default field
     - east of the macro field
     - select between columns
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
them. Each segment below has its layers, its stations and the cycle it
occupies, given as the stage that launches it and the stage that captures it.
ASAP7 routes M3, M5 and M7 vertically and M4 and M6 horizontally. Lengths are
Manhattan estimates from the floorplan above.

.. list-table::
   :header-rows: 1
   :widths: 11 22 8 22 25 12

   * - Bus
     - Segment
     - Cycle
     - Layers
     - Stations
     - Length
   * - key
     - port flops to root entries
     - 1 to 2
     - M4, M5
     - stage 1 at the west edge (0, 58), stage 2 in the 128 entries
     - up to 100 um, fan-out 128 per bit
   * - key
     - root table to macro field
     - 2 to 5
     - M6
     - stage 3 at (45, 58), stage 4 at (80, 58), stage 5 in column 0's middle
       channel near (88, 58)
     - 45 um a cycle at most
   * - key
     - into the slices
     - 5 to 6
     - M6 across to column 1, M7 over the macros, M5 in the channels
     - stage 6 in each slice channel
     - up to 100 um
   * - row index
     - final select to the slices
     - 3 to 4
     - M6 to each column, M7 over the macros into the channels
     - stage 3 at (45, 58), stage 4 at the top of each slice
     - up to 150 um, fan-out 10
   * - read
     - macro pins to read station
     - 5 to 6
     - M4 out of the macro, M3 and M5 in the channel
     - stage 6 in each slice channel, lower half
     - under 20 um
   * - reduction
     - slices to column winner
     - 7 to 8
     - M5 in the channel corridor, M7
     - stage 8 in the middle slice channel of each column (80, 58) and (140, 58)
     - up to 47 um
   * - reduction
     - columns to east edge
     - 8 to 11
     - M6
     - stage 9 at (175, 58), stage 10 in the east band, stage 11 at (230, 58)
     - 95 um, then about 30 um a cycle

The tag, valid and root hit stations stay out of the slice channels. They sit
in the west band up to stage 7 and cross the macro field on M6 in one cycle
into the east band.

The flow estimates these nets on their planned layers, and placement regions
keep each station where the table puts it. The placement check
(checks/placement_check.py) holds the placed design to both, and
checks/bus_slack.py reports each routed segment's slack at SS.


Timing budgets
==============

Targets are at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF. The setup
uncertainty is 27 ps and the hold uncertainty 8 ps. For the scan flop (SDFHx1)
at SS we take the worst clock to QN of 118 ps and the worst setup of 36 ps.
With the 5% derate on the launched path, what is left for logic and wire in a
stage is (889 ps - 27 ps - setup) / 1.05 - launch delay, which is 669 ps
between two flops. Port budgets are counted from the mean clock arrival at the
port registers, and the uncommon part of the clock tree is taken as small.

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
     - 8-way select, row index to ten slices over 150 um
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
     - 5-way select, up to 47 um
   * - 8 to 9
     - flop to flop
     - 669 ps
     - 95 um of M6, 2-way select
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

The tight ones are the two parser-side ports and the read bus. The read bus
budget rests on the typical-only macro view and is an estimate. At FF the
macro's 50 ps hold on its inputs needs hold buffers after the stage 4 flops,
which are counted in the slice's cell estimate. The macros' write data is not
a timed path from the core's point of view, because the staging is held stable
while a commit is open. SLVT cells may make up at most 25% of the cells.


Channel and band density
========================

A slice channel has 18 x 21.6 = 389 um\ :sup:`2` of rows. It holds about 310
flops (128 read station, 24 key copy, 9 at stage 4, 21 at stage 7 and 128 row
staging), which take 113 um\ :sup:`2`, and about 400 other cells (compares,
select, clock gates, hold buffers) of about 50 um\ :sup:`2`. That is about 41%
before repair and near 45% after it. The middle slice channel of each column
also holds the column winner, and in column 0 the stage 4 and 5 key stations,
about 100 flops more, which brings it near 50%. The placement check reports
the density of each channel and fails above the floorplan's limit, which has
to allow for these two.

The routing in the channel is light. Each macro's 263 signal pins sit on one M4
track in three along its pin edge, and a read bus wire runs under 20 um to its
station. The channel has about 500 M3 and 375 M5 vertical tracks across its
18 um of rows. Over a macro there are about 260 M7 tracks. The key and row
index need about 35 wires for each slice they reach, so fewer than 70 cross any
one macro.

The west band is the densest region. The root table alone holds 6,912 flops
(128 entries of 54 bits, 2,520 um\ :sup:`2`), and its compares add about
650 um\ :sup:`2`. With the port flops, the encoders and the writer the band's
5,800 um\ :sup:`2` is filled to about 55%, against under 10% for the east band.
If the first synthesis confirms this, we move the macro field east to widen
the west band before the outline is frozen.


Power grid and IR drop
======================

The grid has follow-pin rails on M1 and M2, straps on M5 and M6, and a mesh on
M8 and M9 joined to the straps through via stacks on M7. M8 and M9 carry no
signals. The macros' supplies are horizontal M4 stripes, and M6 runs the same
way, so at least two vertical M5 straps cross each macro, with V4 down to its
stripes.

The block's share of the static IR drop is 3% of the supply on each rail (VDD
and VSS), fed from its M9 pins. The drop in the chip's grid adds to this and is
budgeted at the chip level. For the analysis each macro is taken as read every
cycle at 2.5 mW, which gives 50 mW for the 20 macros (about 71 mA at 0.7 V,
3.6 mA a macro, so under 2 mA per strap). The logic's power comes from the
workload run of the testbench.
