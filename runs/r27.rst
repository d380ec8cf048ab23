======================================================
Run r27: reference checksums of release 1.5's layouts
======================================================

Release 1.5 has five routed layouts: the metal-only change of each grade, the
full build of each grade and the area-reduced derivative. They were recorded
from a build that started before any script or RTL changed for the large-table
derivative, so that ``make signoff`` can show that release 1.5 is rebuilt
exactly as released. The record itself was committed after the derivative's
first RTL and build commits, while the build was running.

The build folder of run r26 no longer existed, so the checksums come from a
clean build of the release commit: ``make signoff SIGNOFF_ARGS=--release`` in a
fresh clone of 2a31786 with an empty build folder and four threads, where the
locked limits are compared. It ran 99 minutes 42 seconds and ended with
status 1, from the lock items alone. Its four release 1.4 DEFs equal the
checksums of runs/r24.rst, which r26 had also found::

    release 1.4, full 1125, routed DEF: record 8d2508a6...424f, rebuilt 8d2508a6...424f
    release 1.4, metal 1125, routed DEF: record 91fde0b9...cd37, rebuilt 91fde0b9...cd37
    release 1.4, full 1333, routed DEF: record fe824e67...239e, rebuilt fe824e67...239e
    release 1.4, metal 1333, routed DEF: record 2d302da1...3856, rebuilt 2d302da1...3856

Each of the five sign-offs passed 29 items with the record compared, among
them ``record`` itself (21 of 21 figures for ``leveret-compact``), so the
figures of run r26 stand for this build. The lock item failed in all five,
because the lock had by then gained the large-table derivative's limits and the
compact derivative's outline goals, which the clone of 2a31786 lacks::

    FAIL  lock         1 of 2 items passed, 0 s
            fail files: 2 of 4 locked files are missing or changed: signoff/leveret_compact.limits.toml, signoff/leveret_large.limits.toml
    SIGNOFF FAIL leveret-compact (not signed off): 29 passed; failed: lock; not applicable: antenna, rebuilt, levels, faults

That is the case the README's procedure for an older release covers: such a
clone takes the locked limits files from the current tree before its ``make
signoff``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Routed DEF (clean build of 2a31786)
   * - 1.125 GHz metal-only change
     - release 1.5 metal 1125 routed DEF sha256 91fde0b9a5a14d80c9db573efec2b5064efcc86b1e9ad859f72013ad13bfcd37
   * - 1.333 GHz metal-only change
     - release 1.5 metal 1333 routed DEF sha256 2d302da1f78e8045ab76c20f27179077555c5ae24eec65acb496cbb635ed3856
   * - 1.125 GHz full build
     - release 1.5 full 1125 routed DEF sha256 8d2508a6ceaa73a2f13008e0a71d182d123aa8ffccb78f26479403f04a5a424f
   * - 1.333 GHz full build
     - release 1.5 full 1333 routed DEF sha256 fe824e6733120b589bf44745e2adc94d563f7eb32cbbc714eeb704e8d4fa239e
   * - area-reduced derivative
     - release 1.5 compact routed DEF sha256 8edef3bc92c81cbc3a1671bc135e31580c67c089be81a1ae52ed591865a51d40

The files were ``build/metal/g1125/final.def``, ``build/metal/g1333/final.def``,
``build/flow/final.def``, ``build/g1333/flow/final.def`` and
``build/compact/flow/final.def``. Release 1.4's four layouts are release 1.5's
own, unchanged.
