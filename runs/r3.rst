Whole sign-off from a clean tree
================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
8260f15 with an empty build folder: synthesis, floorplan, placement, clock
tree, routing, GDS and the hand-off views, then the whole sign-off run and
the project's own checks, in 17 minutes 20 seconds on eight threads. The
layout came out identical to run r2 (the same slack, area, wire length and
drop to the last digit), so the flow repeats at a fixed thread count.

Every check that applies passed, 28 in all, and so did the four own checks.
The one failure was the pending row for ``record``, which the recording run
itself made empty::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row leveret:record: remove the row
    SIGNOFF FAIL leveret (not signed off): 28 passed; failed: record
    scan_shift: PASS (8 chains, 11524 scan flops)
    reset_xcheck: PASS
    bus_slack: PASS
    cell_mix: PASS

The bench here holds the core in reset until the ring reset has acted, and
its sharper root and select cases caught 27 of 30 drawn mutants (26 in r2)
and all 20 in control logic. Gate-level runs passed from three random
starts and from all ones on the synthesized and the routed netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - r3
   * - Setup WNS at SS / hold WNS at FF
     - +22.1 ps / +10.2 ps
   * - Clock skew, clock-pin slew at TT, port-register skew
     - 20.2 ps, 31.4 ps, 8.9 ps
   * - Static IR drop VDD / VSS
     - 1.21% / 1.22% (estimate)
   * - Power at TT, bench workload
     - 144.5 mW, 135.8 mW of it in the macros (estimate)
   * - Cells synthesized / placed
     - 29,205 / 35,571
   * - Coverage, lines and branches
     - 100% / 100%
   * - Mutants, all / control
     - 27 of 30 / 20 of 20

The figures went into ``runs/signoff.csv`` and the pending row was removed.
The DRC deck ran on 68 of the die's 338 windows, as it draws them; 39,010
markers fell in 15 rules that stock blocks break too and were not judged.
