=========================
Leveret-LPM design review
=========================

The plan was reviewed against the requirements before design work started,
and each fault was shown on a concrete case. A second review of the fixed plan
found three more (S1 to S3). One more case (P1) came from gate-level
simulation from a random start in run r1, and C1 is the change of release 1.1.
G1 to G10 come from the review of the plan for the 1.333 GHz grade, SP1 to
SP5 from the review of the spare cell plan of release 1.3, E1 to E6 from
the review of the metal-only change of release 1.4, D1 to D6 from the
review of the area-reduced derivative of release 1.5, L1 to L6 from the
review of the large-table derivative of release 1.6, H1 to H5 from the
review of the hand-off clean-up of release 1.7, Q1 to Q6 from the review
of release 1.8's placement rules for the derivatives, K1 to K4 from the
review of release 1.9's clock trees for the derivatives, and T1 to T5 from
the review of release 1.10's clean-up of the large-table derivative. Each finding below
was fixed in the plan, and the last column names the testbench run (``+test=NAME`` of
tb/leveret_tb.sv and tb/leveret_tb_tests.svh), the project's own check or the
sign-off check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the lowest root index winning and the index used as the row, a
       new /16 pivot under a /8 pivot at index 0 needed an index below 0. The
       split took four writes, and three even with a free lower index, since
       root writes took separate slots.
     - serious
     - Each root entry carries a pivot length and the longest matching pivot
       wins, so any free index serves. A row-and-root commit writes a bucket
       and its pivot in one slot. An insert is one commit, a split two.
     - ``+test=updates`` checks the lookups between the writes and counts one
       hold cycle per commit
   * - R2
     - After a single lookup, a stage 11 gated by the stage 10 valid kept the
       old tag and next hop while ``res_valid`` was low. Gating the valid bits
       as well would repeat or drop results.
     - serious
     - The valid chain is ungated, each data station is gated by the valid of
       the stage feeding it, and the stage 11 flops load zeros when stage 10
       is empty.
     - all runs check the result fields in each cycle with ``res_valid``
       low, in particular ``+test=idle``, ``+test=slots`` and
       ``+test=core_reset``
   * - R3
     - A root write timed as the slot passed stage 2 took effect from cycle
       s+3. The lookup from s+1 matched in s+2 against the old entry, and a
       row-and-root commit mixed the old root with the new row.
     - serious
     - The root entry loads at the end of s+1 and the row is written in s+4,
       so s-1 sees the old table and s+1 the new.
     - ``+test=slots``, lookups to the written entry just before and after
       each slot
   * - R4
     - A core reset cleared a raised acknowledge after one cycle. The ring had
       already released the staging, and the core wrote the row again from
       staging that software was refilling.
     - serious
     - The request synchronizer and the acknowledge ignore the core reset.
       Staging is released only after the acknowledge falls, and an unfinished
       commit is redone once after the reset.
     - ``+test=core_reset`` pulses the reset in each cycle around a write and
       its acknowledge, then refills staging at once
   * - R5
     - A ring reset one edge after the core took a row commit to index 37
       cleared the command, and the write went to row 0 or root entry 0.
     - serious
     - The command's type and index have no reset and are held with the
       staging. The node reads busy until the acknowledge falls.
     - ``+test=ring_reset`` resets the ring just after each kind of commit
       starts and checks index and data
   * - R6
     - The root valid bits sat behind the per-entry write clock gates, which
       stay closed in reset, so they stayed unknown and the first lookup could
       hit a stale entry.
     - serious
     - The 128 valid bits are on the ungated clock and are cleared by the core
       reset.
     - ``checks/reset_xcheck``, and ``+test=core_reset`` checks that
       lookups miss until the root is written
   * - R7
     - A 14 um slice channel gave 216 um\ :sup:`2` of rows for about 307 flops
       and their logic, 66 to 75% full before repair, while the east band held
       a third of the core for about 100 flops.
     - serious
     - The channel is 22 um wide (about 45% before repair) and the east band
       narrows to about 60 um.
     - ``checks/placement_check.py``, density of each slice channel
   * - R8
     - The budgets took 60 ps of flop overhead, but SDFHx1 at SS has 100 to
       118 ps clock to QN and 20 to 36 ps setup, so each stage was about
       90 ps short.
     - minor
     - Budgets recomputed: about 670 ps a stage, with the port budgets
       derived the same way.
     - signoff ``slack`` at SS
   * - R9
     - The row index reaches a stage 4 copy in each slice channel, more than
       100 um from the encoders and off the middle line, which the bus plan
       did not cover and M6 alone cannot reach.
     - minor
     - A separate bus plan row, cycle 3 to 4, M6 then M7 into the channels.
     - ``checks/placement_check.py`` and ``checks/bus_slack.py``
   * - R10
     - The default next hop was not registered after stage 6. Only the 19-bit
       slice winners travelled on, so the default was lost.
     - minor
     - The 13 default bits ride with the winners from stage 7 to stage 10.
     - ``+test=select`` and ``+test=cases``, root hits with no matching entry
       and the default valid or not
   * - R11
     - The macros' supplies are horizontal M4 stripes and M6 is horizontal
       too, so M6 straps could not reach them.
     - minor
     - At least two vertical M5 straps over each macro, with V4 down to the
       stripes.
     - signoff ``grid`` and ``macros``
   * - S1
     - Row 0 has pivot 10.0.0.0/8, and row 1 has pivot 10.1.0.0/16 with
       default A from 10.0.0.0/8. Inserting 10.0.0.0/12 to B with one commit to
       row 0 left 10.1.9.9 returning A.
     - serious
     - Adding, changing or deleting a route also takes one row commit for
       each longer pivot whose default it determines.
     - ``+test=updates`` checks against a flat route list
   * - S2
     - An asynchronous reset assertion into synchronously reset flops could
       tear an acknowledged write. The write enable flop was reset at an edge
       at which the acknowledge flop was set.
     - serious
     - Each reset synchronizer output passes two plain flops, so assertion
       also follows the clock and the reset net is an ordinary single-cycle
       path. The acknowledge rises from the same registered slot marker that
       drives the write enables.
     - signoff ``slack`` on the reset nets, ``+test=core_reset``
   * - S3
     - After a short ring reset the node could not tell that the core was
       still writing from the staging, and a one-cycle acknowledge could pass
       unseen, so software could refill the staging mid-write.
     - serious
     - The node reads busy and refuses staging and command writes for 8 ring
       cycles after a ring reset and until the synchronized acknowledge is
       low. It does not wait for the acknowledge to rise.
     - ``+test=ring_reset``
   * - P1
     - At power-up the ring's commit request flop starts at a random value and
       is cleared only once the ring reset has acted. A core that left reset
       first took a random 1 as a commit and raised ``req_hold`` with no
       commit open.
     - serious
     - Both resets are asserted at power-up, and ``rst_n`` stays low until
       ``ring_rst_n`` has been low for at least four rising ``ring_clk``
       edges.
     - signoff ``gatesim``, the testbench runs on the netlists from random
       start states
   * - C1
     - Up to release 1.0 a lookup in a write slot returned ``res_hit`` 0 and
       next hop 0, exactly as a root miss does, so the adjacency block could
       not tell a lookup that was never made from an address with no route.
     - serious
     - From release 1.1 a collision returns next hop 0xFFF with ``res_hit``
       0. A collision mark follows the lookup from stage 4 and sets the next
       hop in stage 10. It was made as an ECO on the routed database of
       release 1.0 (the plan, "Changes after the freeze").
     - ``+test=slots`` checks each result around and in a write slot, and
       ``make mutant-cases`` shows it failing on the 1.0 behaviour
   * - G1
     - A configuration of the 750 ps grade that included the 1.125 GHz limits
       was held to 578 ps on the parser ports and 2.5 mW a macro, and included
       files cannot override each other. One with only a limits file of its own
       failed the lock.
     - serious
     - The grade has its own limits, ``signoff/leveret_1333.limits.toml``,
       beside the 1.125 GHz file.
     - ``signoff lock``, and the sign-off run of ``leveret-1333``
   * - G2
     - Sign-off runs the bench, gate simulation and power at the design file's
       clock, 0.889 ns, so power at 889 ps would have been 18.5% off the
       grade's constraints.
     - serious
     - ``designs/leveret_1333.json`` holds the same sources, bench and tests
       with ``clk`` at 0.75 ns, named by the grade's configuration.
     - ``bench``, ``gatesim`` and ``power`` of ``leveret-1333``, run with
       ``+period_ns=0.75``
   * - G3
     - Scaling the result budget with the period (45% of 750 ps, 337.5 ps)
       would have given the block 62.5 ps that no one granted, since the
       requirements state 400 ps with no share of the cycle.
     - serious
     - The result budget stays 400 ps in both grades.
     - the grade's limits (``sdc``) and its output slack
   * - G4
     - A ``[frozen]`` table against the full build of the same tree proves
       nothing about the released slot, since the full build's pins move
       with the pin and floorplan scripts.
     - serious
     - Both grades' ``[frozen]`` tables start from release 1.0's routed DEF,
       which ``make eco`` rebuilds and checks by checksum, and keep ports,
       pins, pin order and outline.
     - ``frozen`` of ``leveret`` and ``leveret-1333``
   * - G5
     - Every one-cycle path loses 139 ps at 750 ps. Taken from release 1.1's
       figures, the slice compare came to about -24 ps, the row index -23 ps
       routed and the key into the root table -105 ps placed.
     - serious
     - The grade's plan opens with the budget table as measured, and the key,
       the row index and the compares were read first at placement.
     - the plan's table ("The 1.333 GHz grade"), from ``make check-bus`` and
       ``make path-groups`` at placement and routed in runs r12 and r16
   * - G6 to G10
     - The crossing and reset bounds were written as 889 ps in both modes
       (G6). 0.65 x 889 ps is 577.85 ps, under the 578 ps limit (G7). 2.5 mW x
       889 / 750 is 2.963 mW (G8). The abstracts of two layouts differ in
       their obstructions (G9). Sign-off modes whose variables differ by grade
       cannot sit in a file that both grades include (G10).
     - minor
     - Both modes take the core period from ``CORE_PERIOD``, and every budget
       in core periods is rounded up to whole ps. The grade's limit is 2.97 mW
       a macro. The integration notes say what the grades share and what
       differs. Each configuration names its own modes.
     - ``sdc``, ``exceptions`` and ``ir`` of both grades, and
       doc/integration.rst
   * - SP1
     - Spare flops off the scan chains fail the placement check, the
       scan-enable tree and the scan-shift check, which take every scan flop
       to be on a chain with its enable on ``scan_en``. Spare flops on the
       chains with their scan enable tied would capture a constant in shift.
     - serious
     - The spare flops are ordinary scan flops with only D tied, inserted
       before global placement, so that the stitch threads them and the
       scan-enable tree reaches them.
     - ``make check-scan`` through every chain with the spares in, and the
       chain item of ``checks/spare_check.py``
   * - SP2
     - The bus plan's station boxes cover every slice channel and the
       reduction and result regions. Clusters kept out of them would stand
       no nearer than about 48 um to the column winners, in the rows north or
       south of the macros.
     - serious
     - The keep-out is the rows that the stations take: the station regions
       grown by two rows, and the read and address pin rows in each channel.
     - the reach item of ``checks/spare_check.py`` and the channel density of
       ``checks/placement_check.py`` at placement
   * - SP3
     - A spare flop marked dont-touch before the tree stops the tree builder,
       and flops added after the tree miss the stitch and the placement check.
     - serious
     - The flops are inserted with the gates before global placement and
       marked only once the tree is built.
     - ``checks/spare_check.py`` at placement (clock on its domain's net) and
       on the routed database (on a leaf), and ``make check-scan``
   * - SP4
     - A spare check in the list of own checks that the release 1.1 ECO
       shares fails on release 1.1's database, which has no spares.
     - serious
     - The spare check runs on its own, for each grade with that grade's
       files, and not among the ECO's checks.
     - ``make signoff``'s ECO leg (``make eco-signoff``) passing, and
       ``make check-spares`` for each grade
   * - SP5
     - The 1.125 GHz hand-off views came from release 1.1's ECO database,
       which has no spares.
     - serious
     - Both grades' views come from their own full build.
     - the hand-off netlist holding the 640 spare cells of each grade, and
       the insertion delays in doc/integration.rst from the full builds
   * - E1
     - ``make signoff`` ran release 1.1's ECO, whose patch check compares the
       tree with release 1.0 plus the collision patch and whose configuration
       runs the tree's bench on the 1.1 netlist. With the discard change in
       the tree both fail, and the release run stops.
     - serious
     - Release 1.1 left ``make signoff``. It is reproduced from a clean clone
       of its own commit, 6edae93.
     - the release run of 1.4 from a clean clone (run r23)
   * - E2
     - The full builds' ``[frozen]`` start was release 1.0's rebuilt DEF.
       Without that rebuild the start file is missing, and the frozen check
       fails.
     - serious
     - The full builds start from their grade's checked release 1.3 DEF,
       whose pins release 1.3 held to release 1.0's.
     - ``frozen`` of ``leveret`` and ``leveret-1333`` in the release run
   * - E3
     - No record held a checksum of a release 1.3 routed DEF. One taken from
       a fresh rebuild would pass against itself even if the rebuild differed
       from the layout released.
     - serious
     - The reference checksums were read from run r21's build, the release
       run of 1.3, which still existed. runs/r22.rst says so.
     - the base check of each grade in ``make signoff``
       (``build/metal/gGRADE/base.checked``)
   * - E4
     - runs/signoff.csv held release 1.3's figures for ``leveret`` and
       ``leveret-1333``. The changed RTL moves slack and wire length by more
       than the record's bars, so ``--release`` would fail.
     - serious
     - The record of all four configurations is renewed before the release
       run.
     - the record check of the release run
   * - E5
     - The RTL change was not a patch in eco/, so nothing showed that release
       1.4 differs from 1.3 by this change alone, and the equivalence
       reference would have come from the tree's scripts.
     - serious
     - eco/discard_default.patch against 069059e, applied to a copy of
       release 1.3 that must equal the tree's RTL, bench, model and test
       cases. That copy, synthesized by its own scripts, is the ECO's
       ``files.synth``.
     - the patch check in ``make signoff`` and ``equiv`` of
       ``leveret-metal`` and ``leveret-1333-metal``
   * - E6
     - The design file already held 10 of the 12 bench runs allowed. Both
       grades share one RTL, so the ECOs must make the same clock choice for
       the new registers. The frozen check compares only the layers it lists,
       and the stock incremental route moves neighbouring wires. Software was
       never told to write ``D[13]`` as 0. The new nets match no bus-plan
       pattern. The edit takes the nearest cluster with the cells left.
     - minor
     - The new cases join existing runs. Both grades use free leaves of
       ``clk``. The mask list comes from the project's own per-layer compare,
       and the change is routed with every other net held. The integration
       notes tell software to clear ``D[13]``. The new nets' slack is reported
       by name.
     - ``equiv`` of both ECOs, ``frozen`` with its ``layers``,
       ``checks/layer_compare.py``, ``make metal-nets``

   * - D1
     - Release 1.4's metal-only sign-off runs this tree's spare check on
       release 1.3's own floorplan output (one ring cluster, its keys of
       today) and this tree's bus check. A new required key, a ring-reach rule
       applied to every floorplan or a changed layer file would fail both
       grades there, and CI never runs that leg.
     - serious
     - New floorplan keys are optional, the ring-reach item applies only
       where the floorplan states a ring reach. The derivative keeps the bus
       layers of release 1.4, so it reads the same layer file and needs none
       of its own. Both grades' metal-only sign-off passed before the changed
       checks landed.
     - ``make metal-signoff`` of both grades (runs/r25.rst) and the release
       run
   * - D2
     - The run records held checksums of release 1.3's DEFs only. The
       derivative's levers (channel, lane, west density, region minimums,
       spare layout, placement density) are settings that release 1.4's
       builds read too. Moving one would still pass the 1.125 GHz full build
       within its record and frozen pins, and the derivative's frozen start
       would silently stop being release 1.4's layout.
     - serious
     - The sha256 of release 1.4's four routed DEFs were recorded first
       (runs/r24.rst, from the builds of runs r22 and r23), every changed
       setting comes from the derivative's outline file, and ``make
       signoff`` compares each rebuilt DEF with its checksum.
     - ``release-full-checksum`` and ``release-metal-checksum`` in ``make
       signoff``
   * - D3
     - A target left in a pending row makes the verdict SIGNOFF OPEN, which
       ``--release`` refuses, so a fallback outline could only be released by
       relaxing the goal.
     - serious
     - If three recorded attempts had missed the area, the derivative would
       not have been signed off. The goal stays, and the release run records
       the verdict as it is.
     - the verdict of ``leveret-compact`` in the release run
   * - D4
     - Release 1.0's pins stand at absolute places outside the smaller die,
       its order is neither bit order nor one port per stretch, and a pin
       placer left to the edge changes it. Only the frozen check of the full
       build would have compared the order.
     - serious
     - The floorplan generator keeps each edge's order and spacing from
       ``floorplan/release_pins.tcl`` at the new floorplan's windows, and the
       placement check compares each edge's order with that file.
     - ``make VARIANT=compact placement-check`` in CI, and ``frozen``
       (``pin_order``) of ``leveret-compact``
   * - D5
     - The lock item needs every locked file in the project, so a clean clone
       of release 1.4 or earlier fails it once the derivative's limits are
       locked.
     - serious
     - The README says that a clone of an older release takes
       ``signoff/leveret_compact.limits.toml`` from the current tree before
       its ``make signoff``, with its DEFs compared against runs/r24.rst.
     - the README's reproduction steps
   * - D6
     - The floorplan generator fails a core more than a point from its
       utilization target and the placement check caps placed utilization
       ten points above it, so 48% would have failed the derivative. The 2:1
       ratio is the core's. Raising the shared placement density would move
       release 1.4.
     - minor
     - The derivative's target (60%) and its placement density (0.68) stand
       in its outline file.
     - the floorplan generator and ``checks/placement_check.py`` on the
       derivative
   * - L1
     - A memory of 32-bit words splits the slice. With 48 ``fakeram7_256x32``
       a slice of four 42 um macros is 85.2 um tall, two rows need about
       172 um of a 166 um core, and three macro levels put four slices on two
       channels.
     - serious
     - The derivative takes 24 ``fakeram_256x64``, two a slice as in the base,
       in four columns of three slices (doc/plan.rst, "Large-table
       derivative").
     - the plan's band sums and the placed channel densities
       (``make VARIANT=large placement-check``)
   * - L2
     - The grid was to be sized for 2.5 mW a macro, while sign-off's IR adds
       that to each macro's Liberty power, about 5.7 mW a macro (136 mW of
       macros).
     - serious
     - The macro grid is derived from 5.66 mW a macro: a 4.32 um M5 pitch over
       the 42 um macro keeps the base's current per um of strap, and the worst
       macro carries 2.7 mA a strap.
     - ``ir`` of ``leveret-large`` and the plan's current per strap
   * - L3
     - CI would run past its 20 minutes. The compact leg took CI from 11.6 to
       18.4 minutes, and a larger leg with a second bench and its mutants
       would take it to 30 to 40.
     - serious
     - CI runs the four layouts as groups side by side, each at four pinned
       threads, with a log for each.
     - CI's measured time in the release record
   * - L4
     - The commit path was not budgeted. The writer's index drives every root
       entry's write decode and every slice's address under one core period,
       across a band of 256 entries far from the ring node.
     - serious
     - Budgeted in the plan. The first placement missed by 80.9 ps, so the
       derivative's writer copies the command into core flops when it takes a
       commit, and the ring node stands over column 0 beside the writer.
     - the placed and routed slack of those paths (``slack`` of
       ``leveret-large``), the exceptions check, ``+test=large``
   * - L5
     - The derivative's outline is not locked. A die goal in the project's
       own configuration can move with the layout unnoticed.
     - minor
     - The compact's outline is in its locked limits. The large derivative's
       configuration holds its die within 5 um\ :sup:`2`, until the lock
       takes it.
     - ``goals`` of ``leveret-large``, ``lock``
   * - L6
     - Routed with release 1.4's setup margin of 60 ps, the derivative's hold
       at the request inputs was +1.4 ps at sign-off, because the hold buffers
       that they needed would have taken their setup below that margin.
     - minor
     - The derivative's outline file sets a margin of 25 ps, as the 1.333 GHz
       grade has, and the derivative's hold rose to +13.4 ps in the flow.
     - ``slack`` of ``leveret-large`` at FF
   * - H1
     - The large-table derivative's routed DEF had no recorded checksum. Its
       release run printed it shortened and ``make signoff`` compared only
       five DEFs, while release 1.7 touches its wrapper and pin inputs.
     - serious
     - Its full sha256 was taken from release 1.6's build and checked
       against the shortened digits before any change (runs/r30.rst), and its
       leg of ``make signoff`` compares it.
     - ``release-large-checksum`` in the release run
   * - H2
     - The netlist identity had no reference and named builds that don't
       exist, since no run recorded a netlist hash and the derivatives are
       built at 889 ps only.
     - serious
     - The four netlists that exist were synthesized from a clean archive of
       release 1.6 and hashed (runs/r30.rst), and every full leg compares its
       netlist.
     - ``netlist-checksum`` before the wrapper change and in the release run
   * - H3
     - A base-only mutant that decodes ``COMMAND`` bit 7 would survive the
       large-table derivative's bench, which decodes the bit by
       specification, and fail that configuration's own checks.
     - serious
     - Base-only mutants sit in ``tests/cases/mutants_base`` and run only
       where ``LEVERET_LARGE`` is unset.
     - ``mutant-cases`` in the own checks of all six configurations
   * - H4
     - The plan's IR estimates at three macro strap pitches came from placed
       layouts and a script never committed, and two pitches were never
       routed, so no run could reproduce them.
     - minor
     - The estimates are removed, and the plan keeps the current per strap
       and cites run r28's routed drop.
     - doc/plan.rst, "Large-table derivative"
   * - H5
     - One pin reader used by both the floorplan generator and the placement check
       would move the pins and their reference together, and the pin-swap
       case would pass.
     - minor
     - The check keeps its own reader.
     - the pin-swap case of ``check-cases``
   * - Q1
     - A repeater that only joins the root table's region is pulled by the
       legalizer to the region's nearest site, the east edge, which is the
       GCell column that overflowed, and the upper levels of its tree stay
       in the lane.
     - serious
     - Each repeater moves to the median of its loads, clamped into the
       region, and the pass repeats until nothing moves.
     - ``make trace-crossings`` and the last congestion report (run r33: 78
       crossings against 787, no edge over capacity)
   * - Q2
     - A design-wide rule would put buffers into regions that were never
       budgeted for them, the slice channels, the port stations and clock
       buffers among them, and route repair joins regions through a proc
       that the base part runs too.
     - serious
     - The rules are outline settings that name their regions, leave clock
       nets out and are read in every script that they touch. Without them
       the scripts behave as before.
     - the base's routed DEF checksums in the release run, and the densities
       of run r33
   * - Q3
     - A check on region members passes by construction, since the placement
       check already fails members outside their regions. The cells that
       escape are buffers made after membership was fixed, and the small
       base-format bad case would skip a derivative's rule.
     - serious
     - The check decides both rules from the nets and the cells' positions,
       on the placed DEF in CI and on the routed DEF in each derivative's
       sign-off leg.
     - ``check-cases``: a case made from each derivative's own placed DEF
   * - Q4
     - ``--release`` compares the main figures with the record within 2%,
       and the area-reduced derivative's wire moves by about that much. A
       checksum taken from a development tree breaks on a later change of the
       flow.
     - moderate
     - Both records are renewed with ``--record`` once the layouts are
       accepted, and both checksums come from a fresh clone of the final
       commit built with four threads.
     - run r33 and the release run
   * - Q5
     - The area-reduced derivative starts at 60.4%, not 48%, and the
       generator fails a frozen outline more than a point off its target.
     - minor
     - Each derivative keeps its own starting utilization.
     - the floorplan generator's check
   * - Q6
     - The row index trace needs a routed build, so a placement could not be
       judged by it. The region's fill changes after each stage, because
       repair adds cells to the cone, and a bit's cone can be split north and
       south of the key station.
     - minor
     - Placement is judged by the bus check and the placement check's count
       of cone cells in the region, and the region's fill is reported after
       placement, clock tree and global route.
     - run r33
   * - K1
     - An option set in an outline file never reaches the tree builder. The
       flow passes ``CTS_ARGS`` on its command line, which overrides an
       export of the floorplan's settings, and the clock tree stage did not
       depend on tools/tools.mk, so a changed option would build the old
       tree without an error, or leave a stale tree in a development build.
     - serious
     - The derivative's options are read from the floorplan's settings when
       the recipe runs and appended to the options of tools/tools.mk. The
       clock tree stage depends on both files, and each trial quotes the
       builder's command line from its log. ``ring_clk``'s figures are
       compared too, since the options build its tree as well.
     - the quoted log lines in run r35, and the base part's four DEF
       checksums in the release run
   * - K2
     - A bad case made from a routed DEF fails at the placed stage whatever
       the rule does, because fill and the channel limit already fail a
       routed DEF read as placed.
     - serious
     - The clock cases run with ``--stage routed``, the unchanged DEF must
       pass the same command, and each case must print its own MISS line.
     - ``clock-cases`` in ``check-cases`` for both derivatives
   * - K3
     - A driver sized for the macros is today's structure: every macro
       already has its own BUFx12f on the leaf, and a feed from the net
       above gave 69 ps at TT. A leaf rule of one slice alone would also fail
       the good layout, whose worst pin is a spare flop on that leaf.
     - serious
     - The drivers join the tree before it is built, so the builder counts
       them in the nets it sizes and places. It hangs them one level above
       the register leaves, and the plan names that feed and why it avoids
       the 69 ps. The check requires that a net that feeds drivers drives no
       register.
     - the area-reduced derivative's clock-pin slew at sign-off, and the
       feed case of ``clock-cases``
   * - K4
     - Levels that the flow places are not balanced by the builder, so
       gated branches under flow-placed taps become trees of different depth,
       and one level costs 30 to 55 ps at SS. ``flow/cts_ports.tcl`` also
       moves port registers and adds delay buffers after the build.
     - serious
     - The upper levels stay with the builder, and the flow places only the
       macro drivers. The check reads the routed DEF, after the port step,
       and counts the delay buffers that the step added.
     - sign-off's skew and port register skew, and the placement check
   * - T1
     - Neither a second build nor a build on chosen nets scopes an aim to one
       clock: the flow calls the builder once with one option list, a new
       build replaces the trees, and a build on chosen nets leaves the nets
       behind the 256 write gates and the 48 staging gates unbuilt.
     - serious
     - The per-clock source that the builder names was tried first, with
       the limit taken off after the build. The builder took one aim for
       every clock, the tightest limit's, which run r38 and tools/README.rst
       quote. ``ring_clk`` is instead built a second time alone after the
       shared build, with every other clock's nets left out of that build and
       their cells held, and ``clk`` was measured again against its targets.
     - the builder's quoted lines, the trial's constraint files read after
       the build, and ``clk``'s figures at sign-off (run r38)
   * - T2
     - The rule on changed files ruled out what the work needs: the floorplan
       generator stops on an unknown setting, the segment repair hook knew
       only the reduction, and a hook outside its stage's list does not
       rebuild the stage.
     - serious
     - The shared scripts change only under new settings of
       floorplan/large.json (``own_clock_trees``, ``clock_trunk_levels``,
       ``row_index_margin_ps``), and each new hook joins its stage's list.
     - the large-table derivative rebuilt with the settings off to run r35's
       DEF, the area-reduced and base 1.125 GHz DEFs equal to their records
       (run r38), and the release run
   * - T3
     - Release 1.6's 92 buffers plus 10% lay below what release 1.8's
       placement gives with the default aim (109).
     - serious
     - The trace splits the placement's 17 buffers from the aim's 60, and
       the target is 109.
     - the trace and figures of run r38 (104 buffers)
   * - T4
     - The release run's time had no baseline and no allowed way to take one.
     - serious
     - ``make stage-times`` reads the flow's stage logs, sign-off's check
       times and each tool run's files after the run; the first release
       run that it reads is the baseline.
     - the release run's record
   * - T5
     - ``ring_clk``'s tree power was not a reported figure.
     - serious
     - The trace sums sign-off's per-instance power over the tree's cells,
       gates included, on each traced build (``TRACE_POWER``).
     - the trace and figures of run r38

The T review's minor notes were taken as they stood: the large-table
derivative's checksum has a record variable of its own, the per-clock limit
of the trial was shown absent from ``4_cts.sdc`` and ``6_final.sdc``, and the
request window keeps run r35's method.

The K review's minor notes were taken as they stood. The clock power target of
3.75 mW is set so that it does not bind before the buffer count does, the
insertion delays are compared at SS and FF with release 1.6's table, and the
port register skew target is the 20 ps aim of ``flow/cts_ports.tcl``. The
clock buffers that the hooks make are on clock nets, which the repeater rule
of release 1.8 leaves alone.

R7 and R9 rest on the floorplan, so they were checked again on the layout as
built at 36 entries.

.. list-table::
   :header-rows: 1
   :widths: 5 55 40

   * - ID
     - As built
     - Checked by
   * - R7
     - The channel is 22.05 um wide, with 18.05 x 21.6 um of rows. The fullest
       slice has 154.8 um\ :sup:`2` of cells, a density estimate of 40%
       before repair against the placement check's limit of 54.7%, and the
       check found 41 to 42% on a placed 36-entry design. The east band is
       15.98 um wide.
     - ``checks/placement_check.py``, density of each slice channel
   * - R9
     - The row index runs from the encoder strip up to about 190 um to the
       third column, on M6 and M7 (3,317 um on M7 and 1,781 um on M6 over all
       its nets in run r8). Its routed slack at SS is +115.7 ps in run r8.
     - ``checks/bus_slack.py``, row index segment

Release 1.6 moved lines of the RTL, so the recorded mutants whose patched line
moved were rebased to the same mutation at the new line. Each still fails the
bench at both selections (``make mutant-cases``, 12 caught, and with
``VARIANT=large``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Recorded mutant
     - Rebased because
   * - ``20_group4_quad1_win``, ``29_root67_quad_hit``
     - lines above them in ``rtl/lpm_root_encoder.sv`` moved, and the second
       one's context line now takes the group index's width from the package
   * - ``discard_row_bit62``, ``discard_slice7``, ``discard_stage_short``
     - lines above them in ``rtl/lpm_slice.sv`` and ``rtl/lpm_pkg.sv`` moved
   * - ``release_1v0_collision``
     - it applied 11 lines off already at release 1.5, and now applies exactly
   * - ``comment_only`` (the bad mutant of ``check-cases``)
     - the comment it changes moved
