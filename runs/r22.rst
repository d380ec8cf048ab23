================================================================
Run r22: release 1.4, the discard default as a metal-only change
================================================================

This run made release 1.4 in both grades and renewed the sign-off record of
all four configurations: ``make signoff SIGNOFF_ARGS=--record`` in the
working tree at four threads, started at commit 2d50dde. Commits d475310 and
f29e1ab landed while it ran and changed comments only, among them one in
``flow/metal_eco_route.tcl``, so both grades' changes were routed again from
that file. Their changed DEFs equal those of the trial runs before, byte for
byte. It took 52 minutes::

    SIGNOFF PASS leveret: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS leveret-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS leveret-1333: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS leveret-1333-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks passed on all four databases (scan shift through the eight
chains, the four-state reset check, the bus plan, the cell mix, the
exceptions and the 12 recorded mutants), the spare check passed on all four,
and the layer compare on both changed grades.

Base check
==========

The metal-only change starts from each grade's routed DEF of release 1.3. The
reference checksums below were read from the build of run r21, the release run
of 1.3 (a fresh clone of 069059e, four threads), which still existed. Rebuilds
of 069059e from its own scripts at four threads gave the same files byte for
byte in this run.

.. list-table::
   :header-rows: 1

   * - Grade
     - Routed DEF of release 1.3 (run r21's build)
   * - 1.125 GHz
     - grade 1125 routed DEF sha256 1674e6d7a123dfa97d9883d79de5fcc2a42605b9a1970b9752852f4eb5252215
   * - 1.333 GHz
     - grade 1333 routed DEF sha256 b54f41f03425e348abee60ecfe28f348c771e7d6e5c31cd79c07a9dadd09a17e

The metal-only change
=====================

Both grades took the same spares and changed the same 18 nets (their record
is ``build/metal/gGRADE/record.txt``). The router reported no violation in
either grade, and the splice found every changed net with the same pins in
the edited and the routed DEF.

.. list-table::
   :header-rows: 1

   * - Spare
     - Cluster
     - Function
   * - ``spare_c20_flop_0``, ``spare_c20_flop_1``
     - c20 (slice 6)
     - ``D[13]`` at stages 6 and 7
   * - ``spare_c26_flop_0``, ``spare_c26_flop_1``
     - c26 (block winner)
     - ``D[13]`` at stages 8 and 9
   * - ``spare_c20_inv_0``, ``spare_c26_inv_0``, ``spare_c26_inv_1``
     - c20, c26
     - polarity in front of stages 7, 8 and 9
   * - ``spare_c26_nor``, ``spare_c26_nand``
     - c26
     - ``~(D[13] & D[12] & ~hit)`` beside the stage 9 registers
   * - ``spare_c27_and``
     - c27 (reduction)
     - the mask at the stage 10 hit register's D

Left: 630 spares, of which 76 flops. Clusters c20, c26 and c27 are no longer
complete, and 37 clusters are as release 1.3 left them.

Every changed net with its routed wire by layer and the worst slack through
it, setup at SS and hold at FF, on sign-off's parasitics (``make
metal-nets``). The bus-plan scripts do not name these nets, so they are
listed here by name. Tie nets carry no timed path. The scan links lead
from a used spare flop to the next scan input, so their setup figure is the
scan path's.

.. list-table::
   :header-rows: 1

   * - Net
     - Wire, 1.125 GHz (um)
     - Setup / hold, 1.125 GHz (ps)
     - Setup / hold, 1.333 GHz (ps)
   * - ``spare_c20_low``, ``spare_c26_low``, ``spare_c26_high``, ``spare_c27_high``
     - M2 1.0 to 3.3, M3 0.2 to 0.6 each
     - no timed path
     - no timed path
   * - macro ``rd_out[63]`` to ``spare_c20_flop_0``
     - M2 2.7, M3 0.3, M4 9.5, M5 4.8
     - +553.6 / +202.1
     - +412.6 / +206.3
   * - ``spare_c20_flop_0`` QN (scan link)
     - M2 0.5, M3 4.1, M4 1.2
     - +683.1 / +32.0
     - +546.0 / +31.2
   * - ``eco_discard_stage7_d``
     - M2 0.1, M3 0.1, M4 1.0
     - +709.0 / +32.0
     - +560.9 / +39.7
   * - ``spare_c20_flop_1`` QN (scan link)
     - M2 0.3, M3 21.3, M4 0.2, M5 6.5
     - +649.5 / +38.5
     - +523.0 / +28.2
   * - ``eco_discard_stage8_d``
     - M2 0.1, M3 0.1, M4 2.4
     - +649.9 / +38.5
     - +523.0 / +28.2
   * - ``spare_c26_flop_0`` QN (scan link)
     - M2 1.4, M3 1.8
     - +707.5 / +27.8
     - +537.6 / +27.1
   * - ``eco_discard_stage9_d``
     - M2 1.5, M3 0.3
     - +711.8 / +33.6
     - +571.9 / +33.7
   * - ``spare_c26_flop_1`` QN (scan link)
     - M2 1.7, M3 1.5
     - +486.2 / +29.8
     - +369.1 / +37.3
   * - stage 9 ``D[12]`` QN (``_00351_``)
     - M2 0.2, M3 1.6, M4 8.1
     - +397.4 / +64.0
     - +291.0 / +44.1
   * - ``eco_discard_default``
     - M2 0.6
     - +471.5 / +95.9
     - +355.7 / +84.2
   * - stage 9 hit QN (``_11164_``)
     - M2 0.8, M3 2.3
     - +412.0 / +48.0
     - +259.9 / +35.7
   * - ``eco_discard_taken_n``
     - M2 36.2, M3 0.9, M4 55.5, M5 16.9
     - +471.5 / +93.8
     - +355.7 / +84.2
   * - old D of the stage 10 hit register
     - M2 0.6, M3 6.4, M4 3.2
     - +498.9 / +94.5
     - +352.7 / +79.2
   * - ``eco_stage10_hit_d``
     - M2 1.3, M3 5.4, M4 1.4
     - +471.5 / +93.8
     - +352.7 / +79.2

The worst new path is a scan link at +27.8 ps of hold (1.125 GHz) and +27.1
ps (1.333 GHz), and the worst new functional path has +352.7 ps of setup at
750 ps. No repair, resizing, buffering or Vt swap was needed.

The layer compare (``checks/layer_compare.py``, release 1.3's GDS against the
changed one) found shapes only on M1 to M5 and V1 to V4, the same cell
instances and the same cell views. M1 and V1 change because each new via to a
cell pin brings its M1 landing. Shapes only in the start or only in the
final layout, 1.125 GHz:

.. list-table::
   :header-rows: 1

   * - Layer
     - Only in 1.3
     - Only in 1.4
   * - M1, V1
     - 17
     - 23
   * - M2
     - 85
     - 116
   * - V2
     - 25
     - 45
   * - M3
     - 43
     - 103
   * - V3, M4, V4, M5
     - 0
     - 19, 55, 16, 24
   * - V5 to V9, M6 to M9
     - 0
     - 0

The 1.333 GHz grade changed the same layers (M4: 6 shapes only in 1.3 and 67
only in 1.4). The ``[frozen]`` check of both changed configurations agreed:
cells added, removed, moved and resized 0, nets rerouted 18, and ports, pins,
pin order, outline, base layers, clock tree and the layers M6 to M9 and V5 to
V9 unchanged.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 1.125 GHz, 1.3 (r20)
     - 1.125 GHz, 1.4 change
     - 1.333 GHz, 1.3 (r20)
     - 1.333 GHz, 1.4 change
   * - Setup slack at SS
     - +82.6 ps
     - +82.5 ps (``req_valid``)
     - +29.5 ps
     - +30.3 ps (``req_addr[1]``)
   * - Hold slack at FF
     - +15.2 ps
     - +15.2 ps
     - +12.9 ps
     - +13.0 ps
   * - Power at TT, workload (estimate)
     - 144.37 mW
     - 144.37 mW
     - 170.19 mW
     - 170.20 mW
   * - Static IR drop (estimate)
     - 1.11%
     - 1.11%
     - 1.31%
     - 1.31%
   * - Clock skew, port-register skew
     - 28.7, 4.9 ps
     - 28.7, 4.9 ps
     - 22.5, 4.7 ps
     - 22.5, 4.7 ps
   * - Placed cells, cell area
     - 36,433, 6,602.9 um\ :sup:`2`
     - the same
     - 36,842, 6,636.5 um\ :sup:`2`
     - the same

The request input at 750 ps moved by 0.8 ps although the change touches
nothing near it. The hand-off constraints show that the port budgets'
reference register, the clock pin nearest the mean arrival, is now another
one of nearly the same arrival; why the choice moved was not traced. Every bus-plan segment kept its
routed slack within 0.1 ps (1.125 GHz: row index +114.7 ps worst; 1.333 GHz:
row index +80.8 ps worst). The reduction's last segment now counts
``eco_discard_taken_n`` among its nets, 109 um on M2 to M5 outside the M6 and
M7 of the plan, which keeps the M6 and M7 masks as they were. The clock
insertion delays of the hand-off views equal release 1.3's within 0.1 ps.

Routed slack of every bus-plan segment at SS (``make check-bus`` in the own
checks, ps). The read segment's figures rest on the macro's typical-only view
and are estimates.

.. list-table::
   :header-rows: 1

   * - Segment
     - 1.125 GHz, 1.3 (r20)
     - 1.125 GHz, 1.4 change
     - 1.125 GHz, 1.4 full
     - 1.333 GHz, 1.3 (r20)
     - 1.333 GHz, 1.4 change
     - 1.333 GHz, 1.4 full
   * - read, macro pins to read station
     - +514.3
     - +514.2
     - +523.0
     - +381.3
     - +381.2
     - +378.5
   * - key, port flops to root entries
     - +132.8
     - +132.8
     - +152.0
     - +107.3
     - +107.3
     - +115.1
   * - key, root table to macro field
     - +584.7
     - +584.7
     - +596.2
     - +455.2
     - +455.2
     - +451.9
   * - key, into the slices
     - +420.3
     - +420.3
     - +374.5
     - +196.5
     - +196.5
     - +233.2
   * - row index, final select to the slices
     - +114.7
     - +114.7
     - +146.8
     - +80.8
     - +80.8
     - +80.6
   * - reduction, slices to column winner
     - +153.9
     - +153.9
     - +195.5
     - +104.8
     - +104.8
     - +100.2
   * - reduction, columns to east edge
     - +170.4
     - +170.4
     - +178.9
     - +93.0
     - +93.0
     - +119.8

The spare check on the changed databases read the record and passed. With
three clusters incomplete, 30 core logic cells of the 1.125 GHz grade (32 at
1.333 GHz) lie beyond 30 um of a complete core cluster, at most 32.4 um; the
check reports this on a changed database and does not require it.

Pictures with the clusters (red), the used spares (yellow) and the changed
nets' wires (cyan): r22_metal_1125.png and r22_metal_1333.png.

The next base: full builds of the 1.4 RTL
=========================================

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 1.125 GHz
     - 1.333 GHz
   * - Setup slack at SS
     - +72.5 ps
     - +34.3 ps
   * - Hold slack at FF
     - +16.9 ps
     - +11.8 ps
   * - Cells, synthesized and placed
     - 29,226, 36,266
     - 29,346, 37,086
   * - Cell area, utilization
     - 6,583.4 um\ :sup:`2`, 50.8%
     - 6,672.1 um\ :sup:`2`, 51.1%
   * - SLVT share
     - 2.7%
     - 7.0%
   * - Power at TT, IR drop (estimates)
     - 143.93 mW, 1.11%
     - 170.66 mW, 1.37%
   * - Clock skew, port-register skew, clock slew
     - 22.2, 6.0, 36.8 ps
     - 17.6, 4.0, 35.3 ps
   * - Worst bus-plan segment, routed
     - +146.8 ps (row index)
     - +80.6 ps (row index)
   * - Spare share, worst reach
     - 1.13%, 27.4 um
     - 1.12%, 27.3 um

Both hold their pins, pin order and outline to their grade's checked release
1.3 DEF. The scan chains hold 11,614 flops, four more than release 1.3: the
discard registers.

Not run here: ``make check-cases`` on the routed databases, and the release
run from a clean clone.
