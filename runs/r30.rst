==========================================================
Run r30: reference checksums of release 1.6's new outputs
==========================================================

Release 1.6 added the large-table derivative, and its records kept only a
shortened checksum of the derivative's routed DEF. No record held a checksum
of any synthesized netlist. Both are recorded here from the release 1.6 commit
(1c927d9), before any file of release 1.7 changed, so that ``make signoff``
can compare the derivative's layout as it compares release 1.5's five (run
r27), and so that a change meant to leave the netlists alone can be shown to
do so.

Routed DEF
----------

The build folder of release run r29, a fresh clone of 1c927d9 built with four
threads, still existed. Its ``build/large/flow/final.def`` gives the digest
below, whose first and last digits equal those that r29 printed
(``50198b13...f8ba``). The build of run r28, from the same commit, gives the
same digest.

.. list-table::
   :header-rows: 1

   * - Layout
     - Routed DEF (release run r29)
   * - large-table derivative
     - release 1.6 large routed DEF sha256 50198b136cec1872233d35bf3d9b2ff3b9103eb1f5cabe6eaaf92f4e5c77f8ba

Synthesized netlists
--------------------

The four netlists that release 1.6 builds were synthesized from a clean
archive of 1c927d9 (``git archive``) with an empty build folder and four
threads, by ``make build/synth/leveret.v``, ``make GRADE=1333
build/g1333/synth/leveret.v``, ``make VARIANT=compact
build/compact/synth/leveret.v`` and ``make VARIANT=large
build/large/synth/leveret.v``. Each equals the netlist of the same name in run
r29's build folder. The area-reduced derivative is the 1.125 GHz grade's RTL at
the same period, and its netlist equals the base's byte for byte.

.. list-table::
   :header-rows: 1

   * - Part
     - Synthesized netlist (clean archive of 1c927d9)
   * - base, 1.125 GHz (889 ps)
     - release 1.6 netlist base 1125 sha256 cd3d41a5b50c16a47765b600e9d272791410ce976155b5e6eaba887749688366
   * - base, 1.333 GHz (750 ps)
     - release 1.6 netlist base 1333 sha256 b689fadefa890f3e50832661d2ff0c2738d122f220caa1892ddb85d9c5a522cd
   * - area-reduced derivative (889 ps)
     - release 1.6 netlist compact sha256 cd3d41a5b50c16a47765b600e9d272791410ce976155b5e6eaba887749688366
   * - large-table derivative (889 ps)
     - release 1.6 netlist large sha256 36a52244ce69720dc8411b9150714ffcae396548c8fda0e150041dcc11223a5c
