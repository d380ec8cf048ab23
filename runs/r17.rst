Run r17: both grades at four threads, block winner in the middle
================================================================

``make final`` and ``make GRADE=1333 final`` at commit b292d02, four threads
each, the thread count of ``make signoff`` and CI, then
``make signoff-grade SIGNOFF_ARGS=--record`` and
``make GRADE=1333 signoff-grade``, the placed bus check of both grades, and
the hand-off views. ``make eco-signoff`` ran on the same tree before it (the
ECO's database is release 1.1's, unchanged).

The 1.125 GHz grade now has its block winner in the middle column, as the
1.333 GHz grade had in run r16. The 1.333 GHz grade came out exactly as in
run r16 at six threads, down to the route repair's log line::

    route repair: run (setup 38.9 ps, hold -0.8 ps before; setup 28.1 ps, hold 3.4 ps after), 19 cells added, 19 resized, 76 nets routed again

and the 1.125 GHz grade needed no route repair::

    route repair: not run, routed timing met (setup 74.3 ps, hold 4.6 ps)

All three configurations passed::

    SIGNOFF PASS leveret-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS leveret: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS leveret-1333: 30 passed; not applicable: antenna, rebuilt, levels, faults

``leveret``'s record was renewed, since its layout changed with the block
winner. The own checks passed on all three databases.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 1.125 GHz, r16 (east band)
     - 1.125 GHz, r17 (middle)
     - 1.333 GHz, r17
   * - Setup slack at SS
     - +71.0 ps
     - +74.3 ps
     - +27.8 ps
   * - Hold slack at FF
     - +10.1 ps
     - +4.1 ps
     - +4.0 ps
   * - Placed bus check, worst segment
     - +2.0 ps (columns to the east edge)
     - +104.2 ps (port flops to root)
     - +86.9 ps (row index)
   * - Routed bus check, worst segment
     - +104.0 ps (row index)
     - +130.2 ps (row index)
     - +87.1 ps (row index)
   * - Columns to the east edge, placed and routed
     - +2.0 ps, +234.1 ps
     - +218.8 ps, +214.8 ps
     - +183.4 ps, +101.3 ps
   * - Placed cells, cell area
     - 34,915, 6,473.6 um²
     - 34,974, 6,480.7 um²
     - 36,914, 6,721.3 um²
   * - SLVT
     - 5.6%
     - 3.5%
     - 7.5%
   * - Clock skew, port skew, clock pin slew
     - 16.2, 5.1, 31.9 ps
     - 23.3, 7.6, 47.0 ps
     - 26.8, 8.3, 42.6 ps
   * - Power at TT, IR drop (estimates)
     - 144.1 mW, 1.11%
     - 143.9 mW, 1.11%
     - 170.7 mW, 1.31%

The worst hold paths of both grades are request inputs at FF (1.125 GHz:
``req_vrf[2]`` +4.2 ps in the worst-path report; 1.333 GHz: ``req_tag[5]``
+3.9 ps), and the worst setup of the 1.333 GHz grade is a request input too.
Not run here: a CI run and the release run, which follow on the release
commit.

.. image:: r17_1333.png
   :alt: Routed layout of the 1.333 GHz grade in run r17
