======================================================
Run r28: the large-table derivative at 1.125 GHz
======================================================

This run laid out the large-table derivative, 256 buckets behind a 256-entry
root table in 24 ``fakeram_256x64``, in its own outline of 336.528 x 170.64 um,
and recorded ``leveret-large``. It is ``make VARIANT=large final`` at four
threads with the tree of commit 0570a9d, then ``make VARIANT=large
signoff-variant SIGNOFF_ARGS=--record``: the sign-off, the own checks, the
spare check, the worst paths by group and ``check-cases``. The floorplan is
the one that doc/plan.rst, "Large-table derivative", derived from the first
synthesis::

    SIGNOFF PASS leveret-large: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Layouts before the final one
============================

.. list-table::
   :header-rows: 1

   * - Layout
     - What failed
     - Cause
     - Fix
   * - first placement, one block winner box in column 2, ring node over
       the middle of the field
     - core clock -0.9 ps, columns to east edge -6.9 ps at placement
     - the legalizer pulled the inverter after column 0's winner 100 um into
       the block winner's box, so an x1 flop drove the wire (324 ps of slew)
     - a block winner box in each central channel (``block_column``)
   * - second placement
     - the commit crossing, -80.9 ps, ``u_ring_node.command_index_q[7]`` to
       ``u_root_table.entry_valid_q[90]``
     - the index ran from the ring node over the field's middle to 256 root
       entries and to the farthest column within one core period
     - the writer copies the command into core flops (commit 3fa60ca), and
       the ring node stands over column 0, 20 um from the writer
       (``ring_node_at``); with the node in the middle the staging crossing
       read -542.9 ps on the new netlist
   * - slice pitch of 44.16 um
     - place check: 16 macros off the row grid
     - the pitch was not a whole number of 2.16 um steps
     - a pitch of 45.36 um
   * - first route (tree of commit 0570a9d's parent)
     - none, but hold at FF was +1.4 ps at sign-off, ``req_addr[4]`` to
       ``stage1_addr_q[4]`` (setup +67.4 ps)
     - hold repair after the tree stopped short (RSZ-0064, +3.1 ps), because
       the request inputs' hold buffers would have taken their setup below
       the 60 ps margin
     - a setup margin of 25 ps from the outline file, as in the 1.333 GHz
       grade (commit 0570a9d)

The first route is kept here because it decided the margin. Its other
figures were close to the final ones: 147.3 mW, IR drop 0.80%, 61,497 cells,
478,458 um of wire, no DRC or router violation.

Against release 1.4
===================

The reference is release 1.4's full build of the same grade (run r22). Both
columns come from sign-off unless the row names another source. Power and IR
figures rest on the macro's typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4, 1.125 GHz (r22)
     - Large-table derivative (r28)
   * - Die
     - 250.128 x 127.44 um, 31,876 um²
     - 336.528 x 170.64 um, 57,425 um²
   * - Core
     - 245.808 x 123.12 um
     - 332.208 x 166.32 um
   * - Utilization, starting (floorplan) and routed (sign-off)
     - 48.0%, 50.8%
     - 47.9%, 50.9%
   * - Cells, synthesized and placed
     - 29,226 and 36,266
     - 48,096 and 61,040
   * - Cell area
     - 6,583.4 um²
     - 11,057.8 um²
   * - Total wire
     - 278,180 um
     - 594,424 um
   * - Wire on M6, M7
     - 40,597 and 20,579 um
     - 146,475 and 54,192 um
   * - Global route: overflow, fullest area
     - 0, 88% at (104, 65)
     - 89 GCell edges over the adjusted capacity by one track, each with
       free tracks; fullest 96% at (84, 83), the lane's key station
   * - Setup at SS
     - +72.5 ps, ``req_tag[6]`` to ``stage1_tag_q[6]``
     - +53.8 ps, ``u_root_table.g_entry[62].length_q[0]`` to
       ``u_root_encoder.g_group[1].stage3_index_q[0]``
   * - Hold at FF
     - +16.9 ps, ``stage7_tag_q[2]`` to ``stage8_tag_q[2]`` SI
     - +12.8 ps, a scan path in the root table; request inputs from
       +14.7 ps (``req_addr[26]``)
   * - Commit path at SS
     - ring node's ``command_index_q`` used in place
     - +162.1 ps from the writer's copy to the root valid bits, +218.6 ps to
       the slices' write enable, +623.6 ps on the crossing into the copy
   * - Power at TT, workload
     - 143.93 mW (switching 3.74, clock 2.79)
     - 148.52 mW (switching 6.91, clock 3.66), 135.8 mW in the macros
   * - Static IR drop, VDD and VSS
     - 1.11%, 1.10%
     - 0.80%, 0.78%
   * - SLVT share (``checks/cell_mix.py``)
     - 2.7%
     - 4.2%
   * - Clock skew, port-register skew
     - 22.2, 6.0 ps
     - 34.7, 15.4 ps
   * - Clock-pin slew at TT
     - 36.8 ps
     - 41.0 ps
   * - Mean clock arrival at SS
     - 222.5 ps
     - 274.9 ps
   * - Spare cells: clusters, share, core reach, ring reach
     - 40, 1.13%, 27.4 um, 159.6 um (not required)
     - 85, 1.43%, 26.4 um, 44.4 um (60 um required)
   * - Band density placed: west, field south, field north, east
       (``checks/placement_check.py``)
     - 57.6%, 1.0%, 7.2%, 3.2%
     - 56.0%, 1.2%, 6.6%, 1.6%
   * - Channel density placed (limit)
     - 41.9 to 48.7% (54.8%)
     - 28.6 to 36.1% (41.5%)
   * - Pin order, west, east, north, south
     - 58, 30, 132, 19 pins in release 1.0's order
     - the same

The macros draw almost all of the power, as in the base, and the logic adds
about 4.6 mW with twice the root table. The drop is lower than the base's
although the macros draw the same, because each 42 um macro spreads its
current over twice the area and four M5 straps cross most of them.

The worst setup path is the 32-entry group select of stage 3, which the plan
put inside the root band. The worst hold path is a scan path between two root
entries, and the request inputs follow at +14.7 ps: the mean clock arrival is
52 ps later than the base's, because the tree spans a die 1.35 times as wide,
and the budget counts from it.

Placement and global route
==========================

At placement every group met timing: +60.2 ps in the core domain
(``u_reduce.g_column[2].stage8_length_q[0]`` to ``stage9_next_hop_q[1]``),
+211.5 ps on the staging crossing and over 1 ns on the ring clock, with hold
+17.3 ps at the request inputs. Global placement ended at an overflow of
0.093. After the tree the repair gave +39.1 and +20.0 ps. Global routing left
89 GCell edges over the capacity that it keeps for detailed routing, each by
one track and each with free tracks, and the fullest area, at the lane's key
station, took 96% of what detailed routing can fill. The router left no
violation, and the routed timing needed no repair (+42.7 and +13.4 ps as the
route repair step read them).

Bus plan
========

Routed slack of every segment at SS (``make check-bus`` in the own checks) and
its wire over all layers. The read figures rest on the macro's typical-only
view and are estimates.

.. list-table::
   :header-rows: 1

   * - Segment
     - Release 1.4 slack (ps)
     - Derivative slack (ps)
     - Release 1.4 wire (um)
     - Derivative wire (um)
   * - read, macro pins to read station
     - +523.0
     - +517.1
     - 12,872
     - 10,698
   * - key, port flops to root entries
     - +152.0
     - +83.3
     - 37,420
     - 114,397
   * - key, root table to macro field
     - +596.2
     - +539.6
     - 2,799
     - 4,062
   * - key, into the slices
     - +374.5
     - +398.9
     - 7,551
     - 12,575
   * - row index, final select to the slices
     - +146.8
     - +62.3
     - 7,346
     - 11,124
   * - reduction, slices to column winner
     - +195.5
     - +130.4
     - 5,786
     - 8,176
   * - reduction, columns to east edge
     - +178.9
     - +139.1
     - 5,600
     - 11,866

The row index is the worst segment, as in every release. Its longest net is
230 um, from the encoder strip to the fourth column. The key into the root
table has three times the wire, with 256 entries in a band of 72 x 166 um,
and keeps +83.3 ps.

Pictures at one scale (2.4 pixels a micron): release 1.4's 1.125 GHz full
build and the large-table derivative.

.. figure:: r25_release14_1125.png

   Release 1.4, 1.125 GHz full build, 250.128 x 127.44 um

.. figure:: r28_large.png

   The large-table derivative, 336.528 x 170.64 um, at the same scale

Not checked
===========

- Only one set of floorplan settings was routed after the placement trials,
  since it met the targets.
- Global routing kept 89 GCell edges one track over its adjusted capacity,
  which the router cleared. A wider lane was not tried.
- Detailed routing was judged by its violations and the sign-off only;
  the router's own timing needed no repair, so no ECO stage ran.
