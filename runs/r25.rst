=====================================================
Run r25: the area-reduced derivative at 1.125 GHz
=====================================================

This run laid out release 1.4's RTL at 1.125 GHz in the derivative's outline,
a die of 223.56 x 113.94 um (25,472 um²) against release 1.0's 250.128 x
127.44 um, and renewed the record of ``leveret-compact``. It is ``make
VARIANT=compact final`` at four threads with the tree of commit 3d3256b, then ``signoff
run signoff/leveret_compact.toml --record``, the own checks, the spare check,
the worst paths by group, ``check-cases`` and the hand-off views. The floorplan
is the one that doc/plan.rst, "Area-reduced derivative", derived before the
first layout, with the changes below::

    SIGNOFF PASS leveret-compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Three layouts came before the final one, each stopped by one finding:

.. list-table::
   :header-rows: 1

   * - Layout
     - What failed
     - Cause
     - Fix
   * - first placement (the working tree before commit 83f0a0b)
     - global placement stopped (GPL-0301), with the stage 3 key region 105%
       full
     - rows stop 2 um short of the first column, so a 4.32 um lane has rows
       over 2.32 um of its width, and the region was sized from the whole
       width
     - the outline file sizes the lane's region from its rows
       (``lane_rows_only``)
   * - first route
     - sign-off's port buffer item, because ``rst_n`` met the reset
       synchronizer with no buffer
     - repair before placement removed the port buffer, and the setup repair
       after it removed the slew buffer that had taken its place
     - port buffers are marked do-not-touch before the first repair where the
       outline file asks (``keep_port_buffers``, commit 702a802), which passed
       sign-off at +88.3 and +9.7 ps
   * - second route
     - the spare check's new ring-reach item, with five ring-domain cells
       66.7 to 71.9 um from a ring cluster
     - the ring-to-core crossings end at the writer, so the acknowledge's
       inverter and the repeaters of ``root_value_q`` and ``command_index_q``
       stand at (50, 106 to 111), far from the ring node
     - a ring-domain cluster (c44) in the encoder strip beside the writer
       (``ring_cluster_at_writer``)

The final layout met every other item of the plan, with no global-route
overflow and every group's timing and every bus segment positive from
placement on.

Against release 1.4
===================

The reference is release 1.4's full build of the same grade (run r22). Both
columns come from sign-off unless the row names another source. Power and IR
figures rest on the macro's typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4, 1.125 GHz (r22)
     - Derivative (r25)
   * - Die
     - 250.128 x 127.44 um, 31,876 um²
     - 223.56 x 113.94 um, 25,472 um²
   * - Core
     - 245.808 x 123.12 um
     - 219.24 x 109.62 um
   * - Utilization, starting (floorplan) and routed (sign-off)
     - 48.0%, 50.8%
     - 60.4%, 63.9%
   * - Cells, synthesized and placed
     - 29,226 and 36,266
     - 29,226 and 36,459
   * - Cell area
     - 6,583.4 um²
     - 6,566.8 um²
   * - Total wire
     - 278,180 um
     - 272,501 um
   * - Wire on M6, M7
     - 40,597 and 20,579 um
     - 40,602 and 25,434 um
   * - Global route: overflow, fullest GCell
     - 0, 88% at (104, 65)
     - 0, 82% at (100, 54)
   * - Setup at SS
     - +72.5 ps, ``req_tag[6]`` to ``stage1_tag_q[6]``
     - +72.8 ps, the same path
   * - Hold at FF
     - +16.9 ps, ``stage7_tag_q[2]`` to ``stage8_tag_q[2]`` SI
     - +6.7 ps, ``req_addr[29]`` to ``stage1_addr_q[29]``
   * - Power at TT, workload
     - 143.93 mW (switching 3.74, clock 2.79)
     - 143.81 mW (switching 3.73, clock 2.60)
   * - Static IR drop, VDD and VSS
     - 1.11%, 1.10%
     - 1.08%, 1.08%
   * - SLVT share (``checks/cell_mix.py``)
     - 2.7%
     - 5.3%
   * - Clock skew, port-register skew (worst corner)
     - 22.2, 6.0 ps
     - 24.8, 8.4 ps
   * - Clock-pin slew at TT
     - 36.8 ps
     - 37.4 ps
   * - Mean clock arrival at SS
     - 222.5 ps
     - 249.5 ps
   * - Spare cells: clusters, share, core reach, ring reach
     - 40, 1.13%, 27.4 um, 159.6 um (not required)
     - 45, 1.28%, 27.1 um, 44.1 um (60 um required)
   * - Band density placed: west, field south, field north, east
       (``checks/placement_check.py``)
     - 57.6%, 1.0%, 7.2%, 3.2%
     - 65.0%, 8.0%, 17.4%, 10.4%
   * - Channel density placed (limit)
     - 41.9 to 48.7% (54.8%)
     - 53.8 to 63.3% (65%)
   * - Pin order, west, east, north, south
     - 58, 30, 132, 19 pins in release 1.0's order
     - the same

The power moved by 0.1 mW. The wire is 2% shorter and its capacitance 1%
higher, since more of it runs on M7, and the switching power moved by 0.01 mW,
so almost nothing of the change is wire. The mean clock arrival at SS is 27
ps later than release 1.4's, and the tree draws 0.19 mW less. The drop stayed the same because the grid, whose
pitches are release 1.0's, still feeds every macro through at least two M5
straps, and the worst points sit at the macros in both layouts.

The worst hold path is a request input, as in the 1.333 GHz grade. The
budget counts from the mean clock arrival at the port registers, and the
derivative's tree is longer, so the 5% derate falls on more latency. It has
+6.7 ps. The densest channel (slice 5, which the middle column's winner and
the block winner cut) is 1.7 points under its limit.

Placement and global route
==========================

At placement every group met timing: +54.3 ps in the core domain (a slice
6 stage 7 next-hop bit), against +78.8 ps in release 1.4, +124.7 ps on the
commit crossing and over 800 ps on the other bounds. The second route's
placement had read -65.6 ps on that crossing, where the placement buffers of
``command_index_q`` ran from the ring node to the writer and back to the north
rows, a detour of about 170 um, and the repair after the tree had mended it.
The repair after the tree gave +62.1 ps, and global routing +61.9 ps with no
overflow. The fullest GCell, near the middle line over the first column,
took 82% of what detailed routing can fill. The router left no violation, and
the routed timing needed no repair (+75.3 and +6.8 ps as the route repair
step read them, +77.4 and +5.8 ps in the flow's final report).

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
     - +530.2
     - 12,872
     - 11,601
   * - key, port flops to root entries
     - +152.0
     - +151.2
     - 37,420
     - 34,013
   * - key, root table to macro field
     - +596.2
     - +606.8
     - 2,799
     - 3,985
   * - key, into the slices
     - +374.5
     - +363.7
     - 7,551
     - 7,629
   * - row index, final select to the slices
     - +146.8
     - +107.6
     - 7,346
     - 13,432
   * - reduction, slices to column winner
     - +195.5
     - +156.9
     - 5,786
     - 5,850
   * - reduction, columns to east edge
     - +178.9
     - +191.3
     - 5,600
     - 5,732

The row index is the worst segment in both layouts. Its wire nearly doubled,
and its longest net is 165 um against 122 um. The encoder strip and the
slices stand where release 1.4 had them relative to each other, so the extra
wire is in the placement of the select and its repeaters, which was not
traced further. Every segment's layers are release 1.4's.

Release 1.4's layouts
=====================

The floorplan generator, the flow's settings and two hooks changed for the
derivative. A fresh clone of commit 702a802 with an empty build folder built
both grades' full builds again, and both routed DEFs equal the checksums in
runs/r24.rst. With the changed checks in the tree, ``make metal-signoff`` of
both grades passed (``leveret-metal`` and ``leveret-1333-metal`` SIGNOFF PASS
with the record compared, own checks, layer compare, spare check), and both
rebuilt ECO DEFs equal their checksums. The patch check of the metal-only
change now leaves out the own checks' bad-input generators
(``tests/cases/check_*.py``), since those follow this tree's checks.

.. list-table::
   :header-rows: 1

   * - Layout of release 1.4
     - Checksum (runs/r24.rst)
     - Rebuilt in this run
   * - 1.125 GHz full build
     - 8d2508a6ceaa73a2f13008e0a71d182d123aa8ffccb78f26479403f04a5a424f
     - equal (fresh clone of 702a802)
   * - 1.333 GHz full build
     - fe824e6733120b589bf44745e2adc94d563f7eb32cbbc714eeb704e8d4fa239e
     - equal (fresh clone of 702a802)
   * - 1.125 GHz metal-only change
     - 91fde0b9a5a14d80c9db573efec2b5064efcc86b1e9ad859f72013ad13bfcd37
     - equal (``make metal-signoff``)
   * - 1.333 GHz metal-only change
     - 2d302da1f78e8045ab76c20f27179077555c5ae24eec65acb496cbb635ed3856
     - equal (``make metal-signoff``)

Pictures at one scale: release 1.4's 1.125 GHz full build and the derivative.

.. figure:: r25_release14_1125.png

   Release 1.4, 1.125 GHz full build, 250.128 x 127.44 um

.. figure:: r25_compact.png

   The derivative, 223.56 x 113.94 um, at the same scale

Not checked
===========

- The cause of the row index's extra wire, and of the detour at placement,
  was not traced.
- The power grid was not derived anew in the script: its pitches are release
  1.0's, and only its drop was checked.
- Only one set of floorplan settings was laid out, since it met the targets.
- Release 1.4's full builds were rebuilt from 702a802. Commit 3d3256b changed
  the floorplan generator again, with a setting that is off for release 1.4,
  and its full builds were not rebuilt from it before the release run, whose
  checksum compare covers it.
