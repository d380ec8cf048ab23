===============================================================
Run r35: the derivatives' clock trees at their cause
===============================================================

Release 1.8 (run r33) cleared the large-table derivative's lane and moved the
area-reduced derivative's row select into the lane, and both clock trees paid
for it. The large-table tree grew from 718 to 1,642 buffers and one level,
with the mean ``clk`` arrival at SS 68 ps later, and one leaf of the
area-reduced tree took six macro clock drivers that the builder never saw, at
56.6 ps of clock-pin slew at TT. This run traces both trees, builds them
again from the data flow as settings of the outline files, and signs both
derivatives off. No netlist, RTL, synthesis script or constraint changed, and
the base part's layouts are the same.

Builds
======

The development tree built both derivatives at four threads and signed them
off with ``make VARIANT=... signoff-variant SIGNOFF_ARGS=--record``, which
renewed their rows of ``runs/signoff.csv``. A fresh clone of dd776f0, the
commit of the flow changes, built the same two routed DEFs at four threads:

.. list-table::
   :header-rows: 1

   * - Layout
     - Routed DEF (fresh clone of dd776f0, four threads)
   * - area-reduced derivative
     - release 1.9 compact routed DEF sha256 a64ef60e28130e509a71031398727d833113fd9a24fe1c4814401e5b6b34b33d
   * - large-table derivative
     - release 1.9 large routed DEF sha256 0a229d0ca319e193bb975df39b1af5cea677b41fc69e46b6a16e0dca9409c648

All four netlists equal release 1.6's checksums, and the clone of the flow
changes built the base part's 1.125 GHz full DEF equal to release 1.5's::

    release 1.5 full 1125 routed DEF, /work/b19/build/flow/final.def: record 8d2508a6...a424f, rebuilt 8d2508a6...a424f

Trace of the trees
==================

``make trace-clock`` (new) reads a finished build and reports each clock tree
level by level. The large-table derivative's trees of release 1.6 (rebuilt
from 68e9a45, as run r33 did) and release 1.8 on the flow's parasitics at SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.8
   * - ``clk`` buffers
     - 718
     - 1,642
   * - Deepest net level
     - 8
     - 10
   * - Leaves, registers per leaf (mean, most)
     - 633 (26.9, 54)
     - 1,042 (16.3, 42)
   * - Level of the root table's 256 write gates
     - 6
     - 7
   * - Tree cells between a write gate and its registers
     - 1
     - 1 or 2
   * - Mean register arrival, skew
     - 296.0, 34.7 ps
     - 365.0, 31.4 ps
   * - Buffers by level, release 1.8 less release 1.6
     -
     - level 4: -5, 5: -30, 6: +64, 7: -460, 8: +368, 9: +987

The first three levels are the same in both. Every sink group arrives 55 to
77 ps later in release 1.8 (root table 366.9 against 297.7 ps, request port
364.6 against 292.9, macro clock pins 390.9 against 315.7). The extra 924
buffers serve the root table: each write gate, which clocks its entry's 53
value, mask and length bits, got a buffer under it that drives three or
four leaves of about 16 registers, where release 1.6 has one leaf of 53. The
builder's own report names the rule (quoted in tools/README.rst, "Clock tree
styles"): where the rows have room, the leaves aim at a slew of 37.5 ps at the
registers, 0.6 of the libraries' pace of 62.5 ps at SS, and drive 64 pins at
most.

Release 1.6's tree reports the largest slew at a register as 45.0 ps, the eased
aim of full rows, and release 1.8's as 37.5 ps. One leaf over an entry drives
27 to 31 fF (53 clock pins and 10 to 13 um of wire), which a BUFx12f drives at
41 to 46 ps at SS, so at 37.5 ps every entry was split.

In the area-reduced derivative (release 1.8) the leaf ``clknet_leaf_93_clk``, a
BUFx16f, clocks 15 registers: the stage 4 read-enable flops of slices 0, 4
and 5, five spare flops and the stage 8 and 9 valid flops. The flow hung the
six macro drivers of those slices on it after the build, 32.0 fF against the
18.4 fF it was built for, and its registers saw 61.4 ps at SS.

Large-table derivative
======================

Tree options
------------

Each trial built the tree alone with the flow's clock tree step on a copy of
run r33's placed database, with options appended to those of tools/tools.mk.
Each trial is named here by its leaf rule; the builder's options and its call
as quoted from the logs are in tools/README.rst, "Clock tree styles". Figures
are the builder's own, on placement estimates.

.. list-table::
   :header-rows: 1

   * - Leaf rule appended
     - ``clk`` buffers
     - Depth
     - Latency (ps)
     - ``ring_clk`` buffers, latency (ps)
   * - nothing (release 1.8)
     - 1,642
     - 8 to 9
     - 367.9 to 382.4
     - 109, 249.8 to 263.4
   * - a slew bound of 45 ps
     - 1,508
     - 8 to 9
     - 377.7 to 399.0
     - 140
   * - aim 0.72 of the pace (45.0 ps)
     - 1,476
     - 8 to 9
     - 362.7 to 384.8
     - 140
   * - ``-sink_clustering_size 53``
     - 833
     - 8 to 9
     - 358.8 to 371.2
     - 93
   * - aim 0.75 of the pace (46.9 ps)
     - 823
     - 7 to 8
     - 323.3 to 336.7
     - 173
   * - aim 46.9 ps, macro drivers in the tree (adopted, style ``entry_leaves``)
     - 779
     - 7 to 8
     - 287.3 to 302.4
     - 169, 293.0 to 298.0
   * - aim 0.77 of the pace (48.1 ps), macro drivers in the tree
     - 749
     - 8 to 9
     - 310.5 to 331.5
     - 202
   * - ``-sink_clustering_buffer BUFx16f_ASAP7_75t_L`` at aim 46.9 ps,
       macro drivers in the tree
     - 750
     - 6 to 7
     - 286.1 to 300.1
     - 106, 259.5 to 270.6

An aim of 45.0 ps still splits the entries, and 46.9 ps is the first of the
builder's aims above the 41 to 46 ps of a leaf over one entry. The tree was
built at that aim, and the upper levels stay with the builder (doc/plan.rst,
"Clock tree" of the large-table derivative). Filling clusters to 53 sinks
gave fewer buffers but a later tree. The last row was carried through
sign-off as an attempt at the clock power target and was not kept: clock
power 3.91 mW, setup +34.4 ps and a request window of 75.6 ps.

The adopted tree has the root table's gates at level 6 again, one leaf under
most gates, 630 leaves and a mean register arrival of 290.5 ps on the flow's
parasitics (release 1.6: 296.0 ps). ``ring_clk``'s tree is built with the same
options and came out deeper: the builder chained its trunk from the north
edge and padded 37 of its 48 staging gates with a buffer, 169 buffers and
nine levels against release 1.6's 92 and six, and a mean arrival 50 ps later.

Reduction's last segment
------------------------

The adopted tree put the segment's launch and capture back at release 1.6's
arrivals (290.8 and 1143.3 ps against 289.8 and 1139.9 ps on its worst path),
but the segment still routed at +107.8 ps against the target of +130 ps. Its
data path is 85 ps longer than release 1.6's: an SDFHx1 launch flop drives
four loads at 97 ps of slew, and the select is an OR3x2 over 13 loads at 135
ps, where release 1.6 had a BUFx3 on that net. The buffer was there after the
clock tree stage and was taken out by repair at global route, which gives
slack above the margin of 25 ps back for area.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Reason
     - Segment, routed
     - Kept
   * - The new tree alone
     - launch and capture as in release 1.6
     - +107.8 ps
     - no
   * - Setup repair of the segment alone to 150 ps after the clock tree,
       every other cell held
     - the segment's own margin, on placement estimates
     - +108.1 ps
     - no
   * - The same after global route, on its parasitics, with the segment's
       cells held through route repair
     - the long wires across the field are seen, and the later repair can
       no longer give the slack back
     - +182.8 ps
     - yes

The second attempt rebuilt the select at the clock tree stage, but the worst
path moved to a BUFx4 with 26 fF of wire at 115 ps of slew, which placement
estimates do not show. The third is ``reduction_margin_ps`` in
floorplan/large.json and ``flow/segment_repair.tcl``.

Figures against releases 1.6 and 1.8
------------------------------------

Sign-off figures of the large-table derivative. Power and IR rest on the
macros' typical-only view and are estimates. The request window is the
narrowest setup plus hold of one request input on the flow's parasitics (the
flow's timing of setup at SS and hold at FF, input by input).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (run r28)
     - Release 1.8 (run r33)
     - This run
     - Target
   * - ``clk`` tree buffers
     - 718
     - 1,642
     - 779
     - at most 790, met
   * - Mean ``clk`` arrival at SS
     - 274.9 ps
     - 343.2 ps
     - 268.3 ps
     - at most 280 ps, met
   * - Setup at SS
     - +53.8 ps
     - +33.1 ps
     - +45.0 ps, ``req_tag[1]``
     - at least +50 ps, not met
   * - Hold at FF
     - +12.8 ps
     - +14.9 ps
     - +15.2 ps
     - at least +12.8 ps, met
   * - Request window, flow parasitics
     - 85.6 ps (87.1 in run r33's reading)
     - 66.9 ps
     - 77.7 ps
     - at least 85 ps, not met
   * - Clock skew, port register skew
     - 34.7, 15.4 ps
     - 28.7, 21.3 ps
     - 16.6, 5.7 ps
     - at most 34.7 and 20 ps, met
   * - Clock-pin slew at TT
     - 41.0 ps
     - 25.8 ps
     - 35.0 ps
     - at most 45 ps, met
   * - Clock power at TT, total power
     - 3.66, 148.52 mW
     - 4.43, 147.69 mW
     - 3.84, 147.32 mW
     - clock at most 3.75 mW, not met
   * - ``ring_clk`` mean register arrival at SS (flow parasitics), buffers
     - 239.1 ps, 92
     - 246.5 ps, 109
     - 289.6 ps, 169
     -
   * - Static IR drop, VDD and VSS
     - 0.80%, 0.78%
     - 0.79%, 0.78%
     - 0.79%, 0.78%
     -
   * - Spare reach, core and ring
     - 26.4, 44.4 um
     - 26.5, 39.4 um
     - 26.5, 44.3 um
     -
   * - Total wire, SLVT share, cells
     - 594,424 um, 4.2%, 61,040
     - 495,263 um, 1.9%, 61,654
     - 508,884 um, 3.1%, 61,055
     -
   * - Routed utilization, west band, fullest channel
     - 50.9%
     - 50.8%, 61.9%, 37.2%
     - 50.6%, 61.4%, 37.6%
     -

The hand-off views give these insertion delays (rising edge, 20 ps of input
transition, estimates):

.. list-table::
   :header-rows: 1

   * - Clock and model
     - Release 1.6 (ps)
     - Release 1.8 (ps)
     - This run (ps)
   * - ``clk``, SS
     - 244.6 / 309.5
     - 311.2 / 380.9
     - 252.4 / 280.5
   * - ``clk``, FF
     - 155.3 / 199.4
     - 188.7 / 231.5
     - 158.6 / 182.1
   * - ``ring_clk``, SS
     - 205.1 / 223.9
     - 207.1 / 229.2
     - 254.8 / 274.5
   * - ``ring_clk``, FF
     - 126.8 / 146.0
     - 130.1 / 147.9
     - 159.3 / 174.4

Every ``clk`` figure is within 10 ps of release 1.6's or shorter (the longest
rise, +7.8 ps, is the minimum at SS). ``ring_clk``'s are 28 to 51 ps longer
for the deeper ring tree above.

.. list-table::
   :header-rows: 1

   * - Bus segment, routed slack at SS (bus check, flow parasitics)
     - Release 1.8
     - This run
   * - macro pins to read station
     - +524.9
     - +555.4
   * - port flops to root entries
     - +93.1
     - +122.1
   * - root table to macro field
     - +540.2
     - +551.2
   * - into the slices
     - +395.1
     - +407.7
   * - row index, final select to the slices
     - +87.8
     - +72.6
   * - slices to column winner
     - +172.2
     - +156.1
   * - columns to east edge
     - +87.4
     - +182.8

Two segments lost more than 5 ps, and both were read to their paths. On the
row index's worst path the capture now comes 46.0 ps before the launch
(56.1 ps in release 1.8), but the worst end moved to slice 3's address, whose
data path is 704.5 ps against 673.7 ps. On the slices to the column winner
the skew improved from -56.6 to -35.6 ps and the data path grew from 611.0 to
659.8 ps. Both segments lie far above the repair margin of 25 ps, and the
repair at global route sized their cells for area. The row index stays above
release 1.6's +62.3 ps.

Misses
------

Setup, the request window and clock power stay under their targets after the
attempts above, and are listed as known limitations:

- Setup and the request window are set at the request inputs. On the best
  layout the port registers hang two small buffers below a BUFx12f leaf and
  arrive at FF about 8 ps later, against the budgets' reference register,
  than at SS, so hold takes a fourth buffer (a BUFx2 of 30 ps at SS) on
  ``req_tag[1]``. The tree's latency, which the derate scales, is already
  below release 1.6's. The attempts: the adopted tree (+45.0 ps, 77.7 ps),
  route repair's hold aim of 15 ps against 3 ps (+44.2 ps and 77.5 ps before,
  with hold at +10.5 ps), and BUFx16f leaves (+34.4 ps, 75.6 ps).
- Clock power is 3.84 mW: the ``clk`` tree 3.65 mW, of it 0.49 mW in the 24
  macro drivers, and the ``ring_clk`` tree 0.20 mW against 0.13 mW in release
  1.8. The attempts: the adopted tree (3.84 mW), BUFx16f leaves (3.91 mW),
  and the aims below one leaf per entry (1,476 to 1,642 buffers, 4.43 mW in
  release 1.8).

Area-reduced derivative
=======================

The outline sets ``macro_drivers`` to ``tree``: each macro's BUFx12f is made
before the tree is built, beside its clock pin, with its input on ``clk``.
The builder counts the drivers in the nets it sizes and balances the time
behind them, and hangs every driver one level above the register leaves. The
20 nets that feed drivers carry one or two drivers each and no register,
2.3 to 15.5 fF in all at 13.5 to 35.2 ps of slew at SS. The tree built 409
buffers (403 before) and one level more, and the macros' clock pins now
arrive with the registers (270 to 295 ps at SS on the flow's parasitics)
instead of one buffer after them (290 to 316 ps). Route repair aims hold at
15 ps, since the routed tree left the request inputs at +3.6 ps of hold on
the flow's extraction (+15.0 ps after the repair).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.8 (run r33)
     - This run
     - Target
   * - Clock-pin slew at TT
     - 56.6 ps, ``spare_c15_flop_1``
     - 33.8 ps
     - at most 45 ps, met
   * - Setup at SS
     - +64.2 ps
     - +63.3 ps, ``req_addr[25]``
     - no worse than 5 ps, met
   * - Hold at FF
     - +17.1 ps
     - +14.8 ps, ``scan_in[4]``
     - no worse than 5 ps, met
   * - Clock skew, port register skew
     - 28.4, 5.7 ps
     - 22.9, 4.9 ps
     - no worse than 5 ps, met
   * - Row index, routed
     - +93.9 ps
     - +104.3 ps
     - no worse than 5 ps, met
   * - Mean ``clk`` arrival at SS
     - 249.0 ps
     - 268.1 ps
     -
   * - Clock power, total power at TT
     - 2.63, 143.81 mW
     - 2.61, 143.84 mW
     -
   * - Static IR drop, VDD and VSS
     - 1.08%, 1.08%
     - 1.08%, 1.08%
     -
   * - Spare reach, core and ring
     - 27.5, 41.6 um
     - 27.5, 41.6 um
     -
   * - Total wire
     - 270,114 um
     - 269,015 um
     -
   * - SLVT share, cells placed, routed utilization
     - 1.9%, 36,741, 64.0%
     - 6.2%, 37,082, 64.2%
     -

The mean arrival is 19 ps later, because the builder balances the registers
against the macros' branch behind their drivers, and the ``clk`` insertion
delays of the hand-off views moved with it (SS 221.7 / 256.4 ps against
206.6 / 275.8 ps, FF 136.0 / 159.3 ps against 124.4 / 170.5 ps). Among the
bus segments only two moved by more than 5 ps downward: the key into the
slices from +399.7 to +368.4 ps and the columns to the east edge from +207.0
to +201.3 ps, both far above any margin. The row index gained 10.4 ps and the
slices to the column winner 36.7 ps.

The SLVT share rose from 1.9% to 6.2%, read stage by stage in the build's
reports: 792 SLVT cells after placement, 2,664 after the clock tree stage's
repair (833 in run r33), whose margins are unchanged but which now repairs the
new tree, 2,304 after global route's repair and 4,710 after route repair
(1,640 in run r33), which now aims hold at 15 ps instead of 3 ps. The share
stays far under the 25% limit; the swaps were not read cell by cell.

Release 1.8's targets
=====================

Placement is release 1.8's in both derivatives, and its rules still hold on
the routed layouts. In the area-reduced derivative every select cone cell is
in its region (placement check) and the row index routes 6,766 um (6,726 um
in run r33, target at most 8,500 um). In the large-table derivative global
route ends with no edge over capacity, and ``make trace-crossings`` against
release 1.6's 72 overflowed GCells counts 100 crossings by top-level
repeaters of 464 (78 in run r33, target at most 197).

Checks
======

Both derivatives signed off with ``--record``. The placement check passed on
both routed DEFs with the new rules: every macro driver within 8 um of its
pin (worst 3.09 um in the large-table derivative, 5.92 um in the area-reduced
one) and no register on a net that feeds drivers. ``clock-cases`` runs the
check on the unchanged routed DEF, which passes, and on each case, which
fails with its own line::

    MISS macro clock driver macro_clock_driver_0 stands 42.9 um from g_slice[0].u_slice.u_sram_left.u_macro/clk, over the 8.0 um the plan allows
    MISS clock net clknet_leaf_87_clk feeds macro drivers of slice 0 and also drives g_slice[1].u_slice.stage4_read_q$_SDFF_PP0_/CLK

Release 1.8's routed DEFs still pass their own checks, which carry no
``macro_drivers`` setting. ``make trace-clock`` fails on a trace without its
last line, on an unreadable line and on a missing input, each seen once.

Not run here: the three base configurations other than the 1.125 GHz full
build, which the release run rebuilds.

.. figure:: r35_compact.png
   :width: 100%

   The area-reduced derivative as routed in this run.

.. figure:: r35_large.png
   :width: 100%

   The large-table derivative as routed in this run.
