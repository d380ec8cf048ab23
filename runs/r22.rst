=======================================================
Run r22: release 1.4, the discard default as a metal-only change
=======================================================

Base check
==========

The metal-only change starts from each grade's routed DEF of release 1.3. The
reference checksums below were read from the build of run r21, the release run
of 1.3 (a fresh clone of 069059e, four threads), which still existed. Rebuilds
of 069059e from its own scripts at four threads gave the same files byte for
byte in this run.

.. list-table::
   :header-rows: 1

   * - Grade
     - Routed DEF of release 1.3 (run r21's build)
   * - 1.125 GHz
     - grade 1125 routed DEF sha256 1674e6d7a123dfa97d9883d79de5fcc2a42605b9a1970b9752852f4eb5252215
   * - 1.333 GHz
     - grade 1333 routed DEF sha256 b54f41f03425e348abee60ecfe28f348c771e7d6e5c31cd79c07a9dadd09a17e
