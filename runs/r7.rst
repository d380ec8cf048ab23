Record run at the updated limits, bus layers set after repair
==============================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 40308e0
with an empty build folder, 16 minutes on the flow's default of four
threads. The commit holds the specification's updated limits (the die area
goal of the frozen outline and a cell ceiling of 72,000), the bench's
encoder corner cases, the exceptions check, the bus check's full table, the
hand-off views of both modes and the bus layer hook run a second time after
the clock-tree stage's timing repair. The RTL is unchanged since run r6.

Report lines (excerpt)::

    PASS  size         2 of 2 items passed, 38 s
    PASS  slack        42 of 42 items passed, 176 s
    PASS  clocks       16 of 16 items passed, 387 s
    PASS  power        4 of 4 items passed, 459 s
    PASS  mutants      2 of 2 items passed, 490 s
    PASS  ir           2 of 2 items passed, 561 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS leveret: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed on the routed design (scan shift through all eight
chains, four-state reset on the RTL and the netlist, bus slack, cell mix,
exceptions and the three recorded mutants).

Setup slack rose from +22.1 to +65.6 ps. The worst path is still a request
input into its stage 1 flop. In r6 the worst of them, from ``req_addr[7]``,
carried five buffers that hold repair added, three at the clock-tree stage and
two more at global route (``hold7618``, ``hold8747``). In r7 the same path
carries only the first three, and global route's hold repair added none on it,
so it gained about 58 ps. What made that repair choose differently was not
traced further. The one change in the layout steps is that the bus layer hook
now runs again after the clock-tree stage's repair, so more bus nets enter
global route with their planned layers. It picked one more net than before
repair (79 into the slices, against 78), and two nets that routed partly
outside their range in r6 now follow it:

.. list-table::
   :header-rows: 1

   * - Net (r6)
     - Segment
     - Outside the range in r6
     - Cause
   * - ``net1141``
     - key into the slices
     - 18.5 um, 8.2 um of it on M3
     - a repair buffer net, 17.6 um after placement and 24.8 um after the
       clock-tree stage
   * - ``_11196_``
     - row index
     - 22.9 um, 15.6 um of it on M5
     - the output of ``stage3_hit_q`` of encoder group 6, 3.9 um after
       placement and 23.4 um after the clock-tree stage

In r7 no net of 20 um or more runs more than 2.7 um outside its range.

.. list-table::
   :header-rows: 1

   * - Figure
     - r6
     - r7
   * - Setup slack at SS
     - +22.1 ps
     - +65.6 ps
   * - Hold slack at FF
     - +10.2 ps
     - +10.5 ps
   * - Row index slack at SS (bus check)
     - +53.7 ps
     - +115.7 ps
   * - Cell area
     - 6,535.1 um²
     - 6,543.5 um²
   * - Wire length
     - 322,502 um
     - 322,704 um
   * - Power at TT (estimate)
     - 144.26 mW
     - 144.28 mW

The new figures went into ``runs/signoff.csv``, and run r8 judged the record
against them.
