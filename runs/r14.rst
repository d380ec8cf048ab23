Run r14: the 1.333 GHz grade with release 1.0's pins
====================================================

``make GRADE=1333 final`` at commit 02ed89e in a clone, six threads. The pins
now stand at release 1.0's places, and placement repaired the paths that
missed on the bus check's wire values, but only by changing the cells of the
failing paths (the router's option for that, in a hook of commit cba2eda). No
sign-off was run, because two things failed first.

The bus check on the placed design failed on the key and the row index::

    key        port flops to root entries   1-2   40  128  128  -23.7  NEGATIVE SLACK stage1_addr_q[24]$_DFF_P_/QN -> ...
    row index  final select to the slices   3-4   80   96   96  -28.6  NEGATIVE SLACK u_root_encoder.g_group[1]. ...

The repair at placement had found 47 ends below its 10 ps margin and left
the worst at -35.0 ps. On the key, the stage 1 flop drove its 128 root
entries through an INVx1 (169 ps), a BUFx5 with 23 loads (104 ps) and a BUFx3
with 20 (132 ps), a tree that placement's buffering built on its own wire
values, about half the resistance that the check takes. On the row index a
BUFx6f drove eight stage 4 flops across two columns with 236 ps of slew, and
the flops' setup took 77 ps of it.

On the same placement, repair without the limit to failing paths but with no
change of threshold voltage resized 1,763 cells (1,604 of them up) and
rebuilt 29 small cones. It left every segment well clear:

.. list-table::
   :header-rows: 1

   * - Segment, placed
     - r14
     - r14 with the new repair
   * - Key, port flops to root entries
     - -23.7 ps
     - +105.5 ps
   * - Row index
     - -28.6 ps
     - +86.4 ps
   * - Columns to the east edge
     - +152.8 ps
     - +183.2 ps
   * - SLVT at placement
     - 5.5%
     - 5.5%

Repair that may also swap threshold voltages reached about the same slack
but swapped 4,678 cells, so the flow uses the other (commit 2af1742). The
tool hook that held the limited repair is gone.

The routed design still missed hold at req_addr[25] by 2.9 ps at FF in the
flow's final report, as in run r13. The request inputs met the 10 ps hold
margin at global route and lost it in routing, so the grade now aims hold
repair 20 ps past each end. Setup was +30.7 ps at SS in the same report.
