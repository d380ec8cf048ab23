=====================================================
Run r24: reference checksums of release 1.4's layouts
=====================================================

Release 1.4 has four routed layouts: the metal-only change of each grade and
the full build of each grade. They were recorded here before any script
changed for the area-reduced derivative, so that ``make signoff`` can show
that release 1.4 is rebuilt exactly as released.

The checksums were read from two builds that still existed: the build of run
r22 (the ``--record`` run, working tree at 2d50dde with comment-only commits
after it) and the build of run r23 (the release run, a fresh clone of
0594764 at four threads). The two builds gave the same four files byte for
byte.

.. list-table::
   :header-rows: 1

   * - Layout
     - Routed DEF (runs r22 and r23)
   * - 1.125 GHz metal-only change
     - release 1.4 metal 1125 routed DEF sha256 91fde0b9a5a14d80c9db573efec2b5064efcc86b1e9ad859f72013ad13bfcd37
   * - 1.333 GHz metal-only change
     - release 1.4 metal 1333 routed DEF sha256 2d302da1f78e8045ab76c20f27179077555c5ae24eec65acb496cbb635ed3856
   * - 1.125 GHz full build
     - release 1.4 full 1125 routed DEF sha256 8d2508a6ceaa73a2f13008e0a71d182d123aa8ffccb78f26479403f04a5a424f
   * - 1.333 GHz full build
     - release 1.4 full 1333 routed DEF sha256 fe824e6733120b589bf44745e2adc94d563f7eb32cbbc714eeb704e8d4fa239e

The files were ``build/metal/g1125/final.def``, ``build/metal/g1333/final.def``,
``build/flow/final.def`` and ``build/g1333/flow/final.def`` in each build.
