Runs
====

Every run that decided something, newest last. Slack is in ps at the slow
corner (setup) and the fast corner (hold); "flow" figures come from the
flow's own final report, "signoff" figures from the sign-off command on
the same database. Figures that involve the macros rest on their
typical-only timing view and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Entries
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `sizes <sizes.rst>`_
     - 152056f
     - 24 to 36
     - synthesis
     - +1 to +5 (estimate)
     - 0
     - not timed
     - not run
     - not run
     - 9,957 to 13,273 um² cells and macros
   * - `trial30 <trial30.rst>`_
     - f7200fc
     - 30
     - placement
     - -0.49 (ideal clocks)
     - -0.49
     - +20.5 (ideal clocks)
     - 9 edges (estimate)
     - not run
     - 13,100 um², 49.6%
   * - `r1 <r1.rst>`_
     - bf068ba
     - 36
     - GDS, whole sign-off
     - +30.4 (signoff)
     - 0
     - +4.7 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,635 um² cells, 51.0%
   * - `r2 <r2.rst>`_
     - 32b0d9c
     - 36
     - GDS, whole sign-off
     - +22.1 (signoff)
     - 0
     - +10.2 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,535 um² cells, 50.7%
   * - `r3 <r3.rst>`_
     - 8260f15
     - 36
     - GDS, whole sign-off from a clean tree
     - +22.1 (signoff)
     - 0
     - +10.2 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,535 um² cells, 50.7%
   * - `r4 <r4.rst>`_
     - 3ffc1d9
     - 36
     - SIGNOFF PASS
     - +22.1 (signoff)
     - 0
     - +10.2 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,535 um² cells, 50.7%
   * - `r5 <r5.rst>`_
     - bed6379
     - 36
     - SIGNOFF PASS, figures recorded
     - +22.1 (signoff)
     - 0
     - +10.2 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,535 um² cells, 50.7%
   * - `r6 <r6.rst>`_
     - 0bcdb39
     - 36
     - SIGNOFF PASS
     - +22.1 (signoff)
     - 0
     - +10.2 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,535 um² cells, 50.7%
   * - `r7 <r7.rst>`_
     - 40308e0
     - 36
     - SIGNOFF PASS from a clean clone, figures recorded
     - +65.6 (signoff)
     - 0
     - +10.5 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,544 um² cells, 50.7%
   * - `r8 <r8.rst>`_
     - 40308e0
     - 36
     - SIGNOFF PASS, record compared
     - +65.6 (signoff)
     - 0
     - +10.5 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,544 um² cells, 50.7%
   * - `r9 <r9.rst>`_
     - a228255 (release 1.0)
     - 36
     - SIGNOFF PASS with --release
     - +65.6 (signoff)
     - 0
     - +10.5 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,544 um² cells, 50.7%
   * - `r10 <r10.rst>`_, full build
     - bdad823
     - 36
     - SIGNOFF PASS from a clean clone, figures recorded
     - +75.8 (signoff)
     - 0
     - +8.3 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,507 um² cells, 50.6%
   * - `r10 <r10.rst>`_, ECO
     - bdad823
     - 36
     - SIGNOFF FAIL: the ECO's reference netlist was removed by its own rule
     - +66.8 (signoff)
     - 0
     - +10.0 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,547 um² cells, 50.7%
   * - `r10b <r10.rst>`_, ECO
     - 2b0bf0d
     - 36
     - SIGNOFF PASS, figures recorded
     - +66.8 (signoff)
     - 0
     - +10.0 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,547 um² cells, 50.7%
   * - `r11 <r11.rst>`_, full build
     - 6edae93 (release 1.1)
     - 36
     - SIGNOFF PASS with --release
     - +75.8 (signoff)
     - 0
     - +8.3 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,507 um² cells, 50.6%
   * - `r11 <r11.rst>`_, ECO (release 1.1)
     - 6edae93 (release 1.1)
     - 36
     - SIGNOFF PASS with --release
     - +66.8 (signoff)
     - 0
     - +10.0 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,547 um² cells, 50.7%
   * - `r12 <r12.rst>`_, 1.333 GHz trial
     - 06bc4a2, 750 ps written in
     - 36
     - GDS, timing and clock checks
     - +77.8 (signoff)
     - 0
     - -27.8 (signoff)
     - 0
     - 0 router, deck not run
     - 6,553 um² cells, 23.4% SLVT
   * - `r13 <r13.rst>`_, 1.333 GHz
     - 74e1446 with changes
     - 36
     - SIGNOFF FAIL (frozen pins, hold, no record)
     - +26.3 (signoff)
     - 0
     - -3.1 (signoff)
     - not read
     - 0 deck
     - 6,553 um² cells, 50.7%
   * - `r14 <r14.rst>`_, 1.333 GHz
     - 02ed89e
     - 36
     - GDS; placed bus check failed
     - +30.7 (flow)
     - 0
     - -2.9 (flow)
     - not read
     - not run
     - not read
   * - `r15 <r16.rst>`_, both grades
     - 2af1742
     - 36
     - GDS
     - +36.7 (flow, 1.333 GHz)
     - 0
     - +1.1 (flow), -0.8 on the routed reading
     - 0
     - 0 router
     - not read
   * - `r16 <r16.rst>`_, 1.333 GHz
     - c5b98ef
     - 36
     - SIGNOFF PASS, figures recorded
     - +27.8 (signoff)
     - 0
     - +4.0 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,721 um² cells, 51.3%
   * - `r16 <r16.rst>`_, 1.125 GHz full build
     - c5b98ef
     - 36
     - SIGNOFF PASS, figures recorded
     - +71.0 (signoff)
     - 0
     - +10.1 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,474 um² cells, 50.5%
   * - `r17 <r17.rst>`_, 1.333 GHz
     - b292d02
     - 36
     - SIGNOFF PASS, record compared
     - +27.8 (signoff)
     - 0
     - +4.0 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,721 um² cells, 51.3%
   * - `r17 <r17.rst>`_, 1.125 GHz full build
     - b292d02
     - 36
     - SIGNOFF PASS, figures recorded
     - +74.3 (signoff)
     - 0
     - +4.1 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,481 um² cells, 50.5%
   * - `r18 <r18.rst>`_, 1.333 GHz
     - d773cd0 (release 1.2)
     - 36
     - SIGNOFF PASS with --release
     - +27.8 (signoff)
     - 0
     - +4.0 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,721 um² cells, 51.3%
   * - `r18 <r18.rst>`_, 1.125 GHz full build
     - d773cd0 (release 1.2)
     - 36
     - SIGNOFF PASS with --release
     - +74.3 (signoff)
     - 0
     - +4.1 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,481 um² cells, 50.5%
   * - `r18 <r18.rst>`_, ECO (release 1.1)
     - d773cd0 (release 1.2)
     - 36
     - SIGNOFF PASS with --release
     - +66.8 (signoff)
     - 0
     - +10.0 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,547 um² cells, 50.7%
   * - `r19 <r19.rst>`_, 1.125 GHz, spares, RVT tree
     - 1a1b0a7
     - 36
     - SIGNOFF PASS
     - +74.2 (signoff)
     - 0
     - +9.3 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,645 um² cells, 51.0%
   * - `r19 <r19.rst>`_, 1.333 GHz, spares, RVT tree
     - 1a1b0a7
     - 36
     - SIGNOFF PASS
     - +22.2 (signoff)
     - 0
     - +6.3 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,726 um² cells, 51.3%
   * - `r20 <r20.rst>`_, 1.125 GHz, LVT tree
     - c9d270f
     - 36
     - SIGNOFF PASS
     - +82.6 (signoff)
     - 0
     - +15.2 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,603 um² cells, 50.9%
   * - `r20 <r20.rst>`_, 1.333 GHz, LVT tree
     - 4e2fcc0 (same DEF at c9d270f)
     - 36
     - SIGNOFF PASS
     - +29.5 (signoff)
     - 0
     - +12.9 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,636 um² cells, 51.0%
   * - `r21 <r21.rst>`_, 1.125 GHz
     - 069059e (release 1.3)
     - 36
     - SIGNOFF PASS with --release
     - +82.6 (signoff)
     - 0
     - +15.2 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,603 um² cells, 50.9%
   * - `r21 <r21.rst>`_, 1.333 GHz
     - 069059e (release 1.3)
     - 36
     - SIGNOFF PASS with --release
     - +29.5 (signoff)
     - 0
     - +12.9 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,636 um² cells, 51.0%
   * - `r21 <r21.rst>`_, ECO (release 1.1)
     - 069059e (release 1.3)
     - 36
     - SIGNOFF PASS with --release
     - +66.8 (signoff)
     - 0
     - +10.0 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,547 um² cells, 50.7%
   * - `r22 <r22.rst>`_, 1.125 GHz, metal-only change
     - 2d50dde to f29e1ab
     - 36
     - SIGNOFF PASS, record renewed
     - +82.5 (signoff)
     - 0
     - +15.2 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,603 um² cells, 50.9%, 18 nets rerouted
   * - `r22 <r22.rst>`_, 1.333 GHz, metal-only change
     - 2d50dde to f29e1ab
     - 36
     - SIGNOFF PASS, record renewed
     - +30.3 (signoff)
     - 0
     - +13.0 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,637 um² cells, 51.0%, 18 nets rerouted
   * - `r22 <r22.rst>`_, 1.125 GHz, full build of 1.4
     - 2d50dde to f29e1ab
     - 36
     - SIGNOFF PASS, record renewed
     - +72.5 (signoff)
     - 0
     - +16.9 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,583 um² cells, 50.8%
   * - `r22 <r22.rst>`_, 1.333 GHz, full build of 1.4
     - 2d50dde to f29e1ab
     - 36
     - SIGNOFF PASS, record renewed
     - +34.3 (signoff)
     - 0
     - +11.8 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,672 um² cells, 51.1%
   * - `r23 <r23.rst>`_, 1.125 GHz, metal-only change
     - 0594764 (release 1.4)
     - 36
     - SIGNOFF PASS with --release
     - +82.5 (signoff)
     - 0
     - +15.2 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,603 um² cells, 50.9%, 18 nets rerouted
   * - `r23 <r23.rst>`_, 1.333 GHz, metal-only change
     - 0594764 (release 1.4)
     - 36
     - SIGNOFF PASS with --release
     - +30.3 (signoff)
     - 0
     - +13.0 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,637 um² cells, 51.0%, 18 nets rerouted
   * - `r23 <r23.rst>`_, 1.125 GHz, full build of 1.4
     - 0594764 (release 1.4)
     - 36
     - SIGNOFF PASS with --release
     - +72.5 (signoff)
     - 0
     - +16.9 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,583 um² cells, 50.8%
   * - `r23 <r23.rst>`_, 1.333 GHz, full build of 1.4
     - 0594764 (release 1.4)
     - 36
     - SIGNOFF PASS with --release
     - +34.3 (signoff)
     - 0
     - +11.8 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,672 um² cells, 51.1%
   * - `r24 <r24.rst>`_, release 1.4's four layouts
     - 5331a6e
     - 36
     - checksums recorded from runs r22 and r23
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - as r22
   * - `r25 <r25.rst>`_, derivative, first placement
     - working tree before 83f0a0b
     - 36
     - global placement stopped (GPL-0301, stage 3 key region 105% full)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 14,731 um² cells and macros, 61%
   * - `r25 <r25.rst>`_, derivative, first route
     - 83f0a0b
     - 36
     - SIGNOFF FAIL (port buffer at ``rst_n``; no record yet)
     - +81.4 (signoff)
     - 0
     - +10.7 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,604 um² cells, 64.1%
   * - `r25 <r25.rst>`_, derivative, second route
     - 702a802
     - 36
     - SIGNOFF PASS, record written; the spare check's ring reach then missed
     - +88.3 (signoff)
     - 0
     - +9.7 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,603 um² cells, 64.1%
   * - `r25 <r25.rst>`_, derivative, final
     - 3d3256b
     - 36
     - SIGNOFF PASS, record renewed
     - +72.8 (signoff)
     - 0
     - +6.7 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,567 um² cells, 63.9%, die 25,472 um²
   * - `r26 <r26.rst>`_, release 1.4's four configurations
     - 2a31786 (release 1.5)
     - 36
     - SIGNOFF PASS with --release, DEFs equal to r24's checksums
     - as r22
     - 0
     - as r22
     - 0
     - 0 router, 0 deck
     - as r22
   * - `r26 <r26.rst>`_, derivative
     - 2a31786 (release 1.5)
     - 36
     - SIGNOFF PASS with --release
     - +72.8 (signoff)
     - 0
     - +6.7 (signoff)
     - 0
     - 0 router, 0 deck
     - 6,567 um² cells, 63.9%, die 25,472 um²
   * - `r27 <r27.rst>`_, release 1.5's five configurations
     - 2a31786 (release 1.5), clean build
     - 36
     - 29 items passed each, lock failed (the clone predates the lock's new
       files); DEFs recorded
     - as r22 and r25
     - 0
     - as r22 and r25
     - 0
     - 0 router, 0 deck
     - as r22 and r25
   * - `r28 <r28.rst>`_, large-table derivative, second placement
     - 4a18e60 and the floorplan in progress
     - 36, 256 buckets
     - placement; the commit crossing missed
     - -80.9 (flow, placed)
     - -3,703.5 (flow)
     - not timed
     - not routed
     - not routed
     - 27,338 um² with macros, 49%
   * - `r28 <r28.rst>`_, large-table derivative, first route
     - d2c4a58
     - 36, 256 buckets
     - SIGNOFF PASS, no record kept; hold +1.4 ps decided the margin
     - +67.4 (signoff)
     - 0
     - +1.4 (signoff)
     - 0
     - 0 router, 0 deck
     - 10,940 um² cells, 50.7%
   * - `r28 <r28.rst>`_, large-table derivative, final
     - 0570a9d
     - 36, 256 buckets
     - SIGNOFF PASS, record written
     - +53.8 (signoff)
     - 0
     - +12.8 (signoff)
     - 0
     - 0 router, 0 deck
     - 11,058 um² cells, 50.9%, die 57,425 um²
   * - `r29 <r29.rst>`_, release 1.5's five configurations
     - 1c927d9 (release 1.6)
     - 36
     - SIGNOFF PASS with --release, DEFs equal to r27's checksums
     - as r22 and r25
     - 0
     - as r22 and r25
     - 0
     - 0 router, 0 deck
     - as r22 and r25
   * - `r29 <r29.rst>`_, large-table derivative
     - 1c927d9 (release 1.6)
     - 36, 256 buckets
     - SIGNOFF PASS with --release, DEF equal to r28's
     - +53.8 (signoff)
     - 0
     - +12.8 (signoff)
     - 0
     - 0 router, 0 deck
     - 11,058 um² cells, 50.9%, die 57,425 um²
   * - `r30 <r30.rst>`_, references of release 1.6
     - 1c927d9 (release 1.6), clean archive and r29's build
     - 36, 256 buckets
     - synthesis of four netlists, checksums recorded with the large-table DEF's
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - as r28
   * - `r31 <r31.rst>`_, traces of release 1.6's layouts
     - 1c927d9 databases, scripts of 77eb50c
     - 36, 256 buckets
     - global route rerun from r29's clock tree database (large-table
       derivative), no layout changed
     - as r25 and r28
     - 0
     - as r25 and r28
     - 89 tracks over adjusted capacity in 72 GCells, as r28
     - not run
     - as r25 and r28
   * - `r32 <r32.rst>`_, release run of 1.7
     - 68e9a45 (release 1.7)
     - 36, 256 buckets
     - SIGNOFF PASS with --release for six configurations, DEFs and
       netlists equal to their checksums
     - as r22, r25 and r28
     - 0
     - as r22, r25 and r28
     - 0
     - 0 router, 0 deck
     - as r22, r25 and r28
   * - `r33 <r33.rst>`_, derivatives' placement rules
     - 16cc9db
     - 36, 256 buckets
     - SIGNOFF PASS with --record, ``leveret-compact`` and ``leveret-large``
     - +64.2 (compact), +33.1 (large), signoff
     - 0
     - +17.1, +14.9
     - 0 (89 in release 1.6's large layout)
     - 0 router, 0 deck
     - 6,588.9 and 10,970.7 um² cells, 64.0% and 50.8% routed
   * - `r34 <r34.rst>`_, release run of 1.8
     - cbf618e (release 1.8)
     - 36, 256 buckets
     - SIGNOFF PASS with --release for six configurations, DEFs and
       netlists equal to their checksums
     - as r22 and r33
     - 0
     - as r22 and r33
     - 0
     - 0 router, 0 deck
     - as r22 and r33
   * - `r35 <r35.rst>`_, derivatives' clock trees
     - dd776f0
     - 36, 256 buckets
     - SIGNOFF PASS with --record, ``leveret-compact`` and ``leveret-large``
     - +63.3 (compact), +45.0 (large), signoff
     - 0
     - +14.8, +15.2
     - 0
     - 0 router, 0 deck
     - 6,639.7 and 10,896.5 um² cells, 64.2% and 50.6% routed
   * - `r36 <r36.rst>`_, release run of a060854
     - a060854
     - 36, 256 buckets
     - SIGNOFF PASS with --release for six configurations, DEFs and
       netlists equal to their checksums
     - as r22 and r35
     - 0
     - as r22 and r35
     - 0
     - 0 router, 0 deck
     - as r22 and r35
   * - `r37 <r37.rst>`_, release run of 1.9
     - b295f10 (release 1.9)
     - 36, 256 buckets
     - SIGNOFF PASS with --release for six configurations, DEFs and
       netlists equal to their checksums
     - as r22 and r35
     - 0
     - as r22 and r35
     - 0
     - 0 router, 0 deck
     - as r22 and r35
   * - `r38 <r38.rst>`_, large-table derivative's ring tree and row index
     - e7da040
     - 36, 256 buckets
     - routed; ``leveret-large`` signed off with every check passed but
       ``frozen`` (not built in that worktree); --record renewed its row
     - +43.1 (large), signoff
     - 0
     - +17.1
     - 0
     - 0 router, 0 deck
     - 10,891.2 um² cells, 50.6% routed
   * - `r39 <r39.rst>`_, release run of 1.10
     - ec3cb6b (release 1.10)
     - 36, 256 buckets
     - SIGNOFF PASS with --release for six configurations, DEFs and
       netlists equal to their checksums
     - as r22, r35 and r38
     - 0
     - as r22, r35 and r38
     - 0
     - 0 router, 0 deck
     - as r22, r35 and r38
