Run r10: release 1.1 as an ECO, and the full build of its RTL
=============================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit bdad823,
with an empty build folder, four threads, 30 minutes. The run built the
changed RTL from scratch (the full build), then ``make eco``: release 1.0
rebuilt from commit a228255 with its own scripts, the ECO on its routed
database, and the ECO's sign-off and own checks.

Release 1.0 came back exactly as released::

    release 1.0 routed DEF: record 6b662045d3d95c92a2c2db671ca68a74056e8f8ae8084425a0867298675fd861, rebuilt 6b662045d3d95c92a2c2db671ca68a74056e8f8ae8084425a0867298675fd861

The full build passed::

    SIGNOFF PASS leveret: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and its own checks passed (scan shift through 8 chains of 11,530 scan flops,
reset, bus plan, cell mix, exceptions, four mutant cases).

The ECO's sign-off failed on three checks that read the ECO's reference
netlist::

    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/eco/release_1.1/build/synth/leveret.v
    ERROR equiv        0 of 1 items passed, 66 s
    ERROR gatesim      10 of 11 items passed, 394 s
    SIGNOFF FAIL leveret-eco (not signed off): 26 passed; failed: gatesim, size, equiv

The patched copy of release 1.0 gets its files from the archive with the
commit's dates, so it always looked older than the patch. ``make signoff``
made it and synthesized it, and the sign-off target's own call to ``make eco``
then extracted it again, which removed the netlist, while make still took the
netlist for current. Commit 2b0bf0d keeps the patch inside the copy and makes
the copy again only for a patch of other content. After it, ``make
eco-signoff SIGNOFF_ARGS=--record`` in the same clone (r10b) rebuilt the copy
and its netlist and left the ECO's layout as it was, since none of its inputs
had changed::

    PASS  frozen       7 of 7 items passed, 210 s
    PASS  equiv        6 of 6 items passed, 211 s
    PASS  rtl          6 of 6 items passed, 253 s
    PASS  mutants      2 of 2 items passed, 308 s
    SIGNOFF PASS leveret-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks passed on the ECO's database as well: scan shift through the
three lengthened chains and the other five, reset, bus plan, cell mix,
exceptions and the mutant cases, among them the 1.0 behaviour.

The bench of this tree was run once on the RTL of release 1.0 (the RTL change
taken back through ``checks/mutant_cases.py``) and stopped at its first
collision::

    BENCH FAIL: result tag 05c0 hit 0 next hop 000, expected tag 05c0 hit 0 next hop fff (1594.722 ns, core cycle 1794, ring cycle 398)

On the 1.1 RTL both sign-offs read 100% of lines and branches covered and
caught 30 of 30 and 20 of 20 mutants of their draws.

What the ECO changed
--------------------

``build/eco/work/changes_edit.txt`` and ``changes_repair.txt`` (excerpt)::

    cell added stage4_collision_q$_DFF_P_ SDFHx1_ASAP7_75t_R at 61.965 67.905
    cell added eco_stage4_collision_d_inv INVx1_ASAP7_75t_R at 58.347 121.365
    cell added stage9_collision_q$_DFF_P_ SDFHx1_ASAP7_75t_R at 151.929 40.095
    cell added eco_collision_mark_inv INVx3_ASAP7_75t_R at 151.929 40.635
    cell added eco_next_hop_collision_or_0 OR2x2_ASAP7_75t_R at 239.598 59.535
    fill cells removed around the new cells 326
    chain 2 lengthened from 1396 to 1398 flops
    chain 3 lengthened from 1396 to 1399 flops
    chain 4 lengthened from 1396 to 1397 flops
    cells added 25, nets rerouted 54
    repair: not run, routed timing met (setup 77.0 ps, hold 4.6 ps, on the flow's extraction)
    fill cells added 341

The sign-off's frozen figures agree: 25 cells added, none removed, resized or
moved, 54 nets rerouted. The six added flops are the only clock tree changes,
and ``frozen.except`` lists exactly them. The new cells stood on average
0.6 um from where the script put them, and at most 2.5 um. The rerouted nets
are the new ones, the clock leaves and scan enables that gained a flop, the
scan nets cut for the new flops, the stage 3 slot marker's output and the
twelve stage 10 next-hop inputs.

The repair step did not run, since the routed timing met. To see it work, it
was run once by hand on the routed ECO with the core clock cut to 789 ps
(setup -23.0 ps on the flow's extraction). It stopped twice, first with no
free site for 33 hold buffers and then with no fill master to refill with, and
commit bb26f2c mended both. It then ran through::

    repair: run (setup -23.0 ps, hold 4.6 ps before, on the flow's extraction; setup -3.4 ps, hold 2.1 ps after, on the flow's extraction), 6 cells added, 133 resized, 214 nets rerouted, 68015 fill cells removed

Worst paths before and after
----------------------------

``make eco-path-groups`` on the ECO's sign-off parasitics, against run r8's
``make path-groups`` on release 1.0 (slack in ps, worst of each group):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0, SS setup
     - ECO, SS setup
     - Release 1.0, FF hold
     - ECO, FF hold
   * - input to register
     - 65.7 (req_tag[4])
     - 67.2 (req_tag[4])
     - 10.9 (req_addr[13])
     - 11.0 (req_addr[13])
   * - register to register
     - 115.1 (slice 5 compare)
     - 115.1 (slice 5 compare)
     - 10.6 (root table scan)
     - 10.0 (stage 5 to stage 6 collision mark)
   * - register to output
     - 118.4 (req_hold)
     - 110.5 (req_hold)
     - 34.1 (res_tag[0])
     - 34.3 (res_tag[0])

The ECO's own worst hold path runs from ``stage5_collision_q`` through its
inverter to ``stage6_collision_q``, two flops on the leaves of neighbouring
stage gates, at +10.0 ps. The ``req_hold`` output lost 7.9 ps of setup. Its
launch is the same to 0.01 ps, but the clock pin that its output budget is
counted from is another one in the ECO (a root entry's length flop in place of
a mask flop), whose clock path shares less with that of ``req_hold_q``, so
the reconvergence credit fell from 18.5 to 9.1 ps. Why that pin became the
binding one was not traced further.

The full build against the ECO
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (ECO)
     - Full build
   * - Setup slack at SS
     - +66.8 ps
     - +75.8 ps
   * - Hold slack at FF
     - +10.0 ps
     - +8.3 ps
   * - Placed cells
     - 35,572
     - 35,192
   * - Cell area
     - 6,547.1 um²
     - 6,506.7 um²
   * - SLVT share
     - 5.8%
     - 4.1%
   * - Power at TT (estimate)
     - 144.29 mW
     - 144.31 mW
   * - Static IR drop (estimate)
     - 1.21%
     - 1.11%
   * - Worst routed bus segment
     - +115.7 ps (row index)
     - +111.7 ps (row index)

The full build carries the placement fix of commit 8a09c35 and a setup margin
of 60 ps for repair (e040a77), which release 1.0 did not have, so the two
layouts differ in more than the change. The full build's worst hold path is a
request input (req_addr[24], +8.3 ps).

Not run: the DRC deck saw 68 of 338 windows in each run, and the figures
that involve the macros are estimates.
