Run r12: first trial of the 1.333 GHz grade
===========================================

The scripts of release 1.1 with the core period at 750 ps, through placement
and then to GDS, eight threads. The run was made in a clone of commit
06bc4a2 with the 750 ps figures written into both constraint files, which is
what commit 74e1446 gives at ``GRADE=1333`` (the synthesized netlists of the
two are byte for byte equal). Nothing else changed: the block winner stood
in the east band and the setup margin of repair was 60 ps. We timed the
result with ``signoff run --only slack,clocks,electrical`` and with
``make check-bus`` on the placed and on the routed design, and read the worst
paths by group with ``make path-groups``.

Synthesis at 750 ps gave 29,217 cells (29,199 at 889 ps) and estimated the
clock as met within 4 ps. It maps the request and compare logic with more LVT
and SLVT cells, 3.7% SLVT against 0.9%.

Budgets at 750 ps
-----------------

The plan for the grade took every one-cycle path of release 1.1 and
subtracted the 139 ps that the shorter period costs. The measured figures
are far better, because synthesis and repair at 750 ps build faster logic
than the 889 ps netlist had. Placed figures are from the bus check on the
placed design (the platform's mean wire values, ideal clocks), routed ones
from sign-off's parasitics at SS. Slack in ps.

.. list-table::
   :header-rows: 1

   * - Path
     - Expected from 1.1
     - Placed
     - Routed
   * - Key, port flops to root entries
     - -105 placed, +2 routed
     - +21.5
     - +122.7
   * - Row index, final select to the slices
     - -23 routed
     - +3.0
     - +93.5
   * - Register to register (worst)
     - -24 (slice compare)
     - +13.5 (flow's estimate)
     - +83.8 (root table to encoder)
   * - Request inputs, 65%
     - +17
     - not timed
     - +77.2
   * - ``req_hold``, 65%
     - +62
     - not timed
     - over +88
   * - Columns to the east edge
     - not given
     - -18.0
     - +158.8
   * - Slices to column winner
     - not given
     - +75.6
     - +145.4

Two things failed.

The bus check on the placed design read -18.0 ps on the columns-to-east
segment::

    reduction  columns to east edge  8-11  109  52  52  -18.0  NEGATIVE SLACK u_reduce.g_column[0].stage8_next_hop_q[6]$_DFF_P_/QN -> u_reduce.stage9_next_hop_q[6]$_DFF_P_/D

The path runs 151 um from the first column's winner (x = 84 um) to the block
winner in the east band (x = 235 um), through two INVx1 that placement's
buffering left on the wire. With the platform's wire values they switch with
389 ps of slew, and the select at the end adds 129 ps. The placer's own
estimate put the same end at +13.5 ps.

Hold at the request inputs missed at every corner::

    fail hold/func/SS: -0.027801 ns (at least 0), req_tag[11] to stage1_tag_q[11]$_DFF_P_/D; 32 of 16730 endpoints miss
    fail hold/func/FF: -0.022143 ns (at least 0), req_tag[11] to stage1_tag_q[11]$_DFF_P_/D; 57 of 16730 endpoints miss

The input budget counts from a reference register at the mean clock
arrival, so the input path's hold check compares the port flop's late clock
with the reference's early clock, with no common path to credit. The port
flops are 12 ps from the mean (sign-off's port skew), and the 5% derate on
about 340 ps of clock latency adds about 34 ps, so the path needs about 60 ps
of delay where the input buffer gives 34. Repair saw the misses and added
buffers, but gave them back::

    [INFO RSZ-9488] 52 endpoints that miss hold take setup slack, which setup repair has to win back.
    [WARNING RSZ-9487] That is taken back: setup repair did not win the slack back.

The inputs have about 78 ps of setup slack, and the setup margin of 60 ps let
hold buffering take only about 18 of it.

Everything else passed: setup +77.8 ps at SS (the request inputs), clock skew
64.3 ps, port skew 11.9 ps, clock pin slew 46.2 ps at TT, and the electrical
checks. The SLVT share after repair was 23.4% of the cells, close to the 25%
limit, since repair at the 60 ps margin swapped the flavour of 14,156 cells
after the clock tree.

What follows
------------

The block winner (stage 9) moves from the east band to a region just below
the middle column's winner, 64 um from the first and the last column, and
stage 10 takes the way east, where its logic is one select. For this grade
the setup margin of repair is 25 ps, so that hold buffering can take the 40
ps that the request inputs need and repair swaps fewer cells to SLVT.
