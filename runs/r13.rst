Run r13: first full build and sign-off of the 1.333 GHz grade
=============================================================

``make GRADE=1333 final`` and ``make GRADE=1333 signoff-grade`` at commit
74e1446 plus the changes that run r12 called for (block winner in the middle
column, setup margin 25 ps), eight threads for the layout. These changes
landed as commit 22889c9, together with a placement repair that this run did
not have.

The grade reached GDS with SLVT at 8.1% (against 23.4% in run r12), and
sign-off passed 27 checks. It failed three::

    FAIL  slack        38 of 42 items passed
            fail hold/func/FF: -0.003091 ns (at least 0), req_addr[25] to stage1_addr_q[25]$_DFF_P_/D; 2 of 16730 endpoints miss
    FAIL  frozen       2 of 4 items passed
            fail pins: 216 changes: req_addr[0] (was M4 0.0 66.336 0.084 66.36, is M4 0.0 61.824 0.084 61.848), ...
            fail pin_order: 211 changes: clk (was bottom edge after rst_n, is bottom edge after scan_out[6]), ...
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL leveret-1333 (not signed off): 27 passed; failed: frozen, slack, record

Pins. The pin placer puts each port within its edge's range afresh in every
build, so only 23 of the 239 signal pins stood where release 1.0 has them.
The outline and the ports passed. Since commit 02ed89e every pin is placed
at release 1.0's position, layer and size from ``floorplan/release_pins.tcl``,
which ``floorplan/release_pins.py`` wrote from release 1.0's routed DEF. A
trial on this floorplan gave all 239 pins exactly as in release 1.0, and the
pin placer then placed none.

Hold. Two request inputs missed hold at FF by up to 3.1 ps. Repair after the
clock tree and at global route had aimed them 10 ps past the limit on its
own estimate, and routing took 13 ps of that. The input window is narrow at
750 ps: the port flop's late clock is compared with the reference register's
early clock with no common path to credit, so the 5% derate on about 190 ps
of latency at FF and 330 ps at SS costs each side 17 to 33 ps.

Record. No row for ``leveret-1333`` stood in runs/signoff.csv yet.

Figures, with the 1.125 GHz full build of run r10 for comparison (sign-off,
estimates where the macros are involved):

.. list-table::
   :header-rows: 1

   * - Figure
     - r13, 750 ps
     - r10, 889 ps
   * - Setup slack at SS
     - +26.3 ps
     - +75.8 ps
   * - Hold slack at FF
     - -3.1 ps
     - +8.3 ps
   * - Clock skew, port skew
     - 31.6 ps, 9.0 ps
     - 19.8 ps, 9.4 ps
   * - Clock pin slew at TT
     - 41.3 ps
     - 29.5 ps
   * - Placed cells, cell area
     - 35,407, 6,552.6 um²
     - 35,192, 6,506.7 um²
   * - SLVT
     - 8.1%
     - 4.1%
   * - Power at TT, IR drop
     - 170.5 mW, 1.31% (estimates)
     - 144.3 mW, 1.11% (estimates)

Power rises with the clock and with the 2.97 mW a macro of the grade's
limits. The own checks passed on this database, among them the bus check on
the routed design (worst segment the columns to the east edge at +121.7 ps,
among those that routed above it).

The request to trace ``req_hold``'s 7.9 ps from release 1.1 was settled
alongside this run. Sign-off moved ``req_hold`` by 1.26 ps only (150.7 to
149.4 ps), because the ECO's six flops shifted the mean clock arrival by
0.003 ps and that swapped the register nearest the mean, which the output
budget counts from. The 7.9 ps came from ``make path-groups``, whose timer
counts the budget from the reference register's early arrival and credits
the clock path it shares with ``req_hold_q``. One session of that script on
the ECO picked ``u_root_table.g_entry[71].length_q[1]`` with 9.1 ps of credit
and gave 110.5 ps. Sign-off counts from the late arrival with no credit. The
worst-path reports therefore read the port budgets lower than sign-off does.
