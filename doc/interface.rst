=======================
Leveret-LPM interface
=======================

The parser sends at most one lookup per cycle on the west edge. Each lookup
returns its result on the east edge exactly 11 cycles later. The tables are
written over a register ring on the north edge, which has a separate clock,
and each write takes one lookup slot. The block announces a slot by raising
``req_hold`` one cycle ahead of it. All outputs come straight from flops.

A cycle of a clock is named by the rising edge that ends it. A value present
at an input in cycle t is sampled at the end of cycle t, and a flop loaded
there holds its new value in cycle t+1. Sizes below are for 36 entries, the
value of ``ENTRIES`` in the plan (doc/plan.rst), and for the base part with
128 buckets. The large-table derivative has 256 buckets and differs only as
described under Large-table derivative.


Ports
=====

.. list-table:: West edge, clocked by ``clk``
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``req_valid``
     - in
     - 1
     - a lookup in this cycle
   * - ``req_vrf``
     - in
     - 8
     - VRF of the lookup
   * - ``req_addr``
     - in
     - 32
     - destination address
   * - ``req_tag``
     - in
     - 16
     - returned unchanged with the result
   * - ``req_hold``
     - out
     - 1
     - high in cycle h means that ``req_valid`` must be low in cycle h+1

.. list-table:: East edge, clocked by ``clk``
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``res_valid``
     - out
     - 1
     - a result in this cycle
   * - ``res_tag``
     - out
     - 16
     - the request's tag
   * - ``res_next_hop``
     - out
     - 12
     - next-hop index
   * - ``res_hit``
     - out
     - 1
     - a route was found

.. list-table:: North edge, clocked by ``ring_clk``
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 4 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asserted asynchronously
   * - ``ring_in_valid``
     - in
     - 1
     - a ring word from the previous node
   * - ``ring_in_data``
     - in
     - 64
     - the word
   * - ``ring_out_valid``
     - out
     - 1
     - a ring word to the next node
   * - ``ring_out_data``
     - out
     - 64
     - the word, 0 when ``ring_out_valid`` is low

.. list-table:: South edge
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 889 ps (750 ps in the 1.333 GHz grade)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     - scan shift when high, low in functional operation
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs (held low in the RTL, stitched after synthesis)


Lookups
=======

A lookup is presented with ``req_valid`` high and its VRF, address and tag in
cycle t. Its result is on the result port in cycle t+11, with ``res_valid``
high and ``res_tag`` equal to ``req_tag``. The latency is the same for all
lookups, results come in request order, and the result port has no
back-pressure. Throughput is one lookup per cycle less one cycle for each
commit.

When ``req_hold`` is high in cycle h, ``req_valid`` must be low in cycle h+1.
In operation ``req_hold`` is high for one cycle per commit, cycle s-1, and
cycle s is then the write slot. After a core reset it stays high until the
block can take lookups (see Resets). A request that breaks the rule is
described under Ordering and conflicts.

.. list-table:: Result
   :header-rows: 1
   :widths: 40 11 10 22 17

   * - Case
     - ``res_valid``
     - ``res_hit``
     - ``res_next_hop``
     - ``res_tag``
   * - no result in this cycle (reset included)
     - 0
     - 0
     - 0
     - 0
   * - root miss
     - 1
     - 0
     - 0
     - request tag
   * - request in a write slot (collision)
     - 1
     - 0
     - 0xFFF
     - request tag
   * - root hit, a matching entry
     - 1
     - 1
     - the winning entry's next hop
     - request tag
   * - root hit, no matching entry, ``D[12]`` = 1, ``D[13]`` = 0
     - 1
     - 1
     - ``D[11:0]``
     - request tag
   * - root hit, no matching entry, ``D[12]`` = 1, ``D[13]`` = 1 (discard)
     - 1
     - 0
     - ``D[11:0]``
     - request tag
   * - root hit, no matching entry, ``D[12]`` = 0
     - 1
     - 0
     - 0
     - request tag

The adjacency block tells a collision from a route that does not exist by the
next hop, 0xFFF against 0, both with ``res_hit`` 0. A hit can carry next hop
0xFFF as well, and ``res_hit`` then reads 1, so software may still use every
next-hop value. Releases up to 1.0 returned next hop 0 for a collision.

A discard route drops the packet on purpose. It is returned with ``res_hit``
0 like a miss, but with the default's next hop, which software keeps off 0
and 0xFFF for a discard default. A result with ``res_hit`` 0 therefore means
a missing route with next hop 0, a collision with 0xFFF and a discard with
any other value, and for a discard the next hop selects the adjacency entry
that counts the dropped packets. ``D[13]`` changes nothing else: with a
matching entry, with ``D[12]`` = 0, on a root miss and on a collision the
result is the one above. Releases up to 1.3 ignored ``D[13]`` and returned a
discard default as a hit.


Tables
======

Root table
----------

The key of a lookup is ``{req_vrf[7:0], req_addr[31:16]}``. The root table has
128 entries of the following fields.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Meaning
   * - value
     - 24
     - ``{vrf[7:0], addr[31:16]}``
   * - mask
     - 24
     - a 1 marks a bit that is compared
   * - pivot length
     - 5
     - priority among matching entries (software uses 0 to 16)
   * - valid
     - 1
     - the entry takes part in the match

Entry i matches when it is valid and ``((key ^ value) & mask) == 0``. Among
the matching entries the greatest pivot length wins, compared as an unsigned
5-bit number, and the lowest index wins a tie. The winner's index is the bucket
row (0 to 127). When no entry matches, the lookup is a root miss. The pivot
length only sets the priority, so software sets the mask to compare the VRF
and the top L bits of ``addr[31:16]`` for a pivot of length L. Lengths 17 to
31 are reserved (they would compare above 16).

Bucket row
----------

A bucket row has ``ROW_BITS`` bits (1,536). Slice s owns row bits
``[128s+127 : 128s]``. Its left macro holds slice bits ``[63:0]`` and its right
macro ``[127:64]``. Entry j of slice s (j = 0 to 2) occupies slice bits
``[42j+41 : 42j]`` and has the global index 3s + j. Slice bits ``[127:126]``
are the slice's spare bits.

.. list-table:: Bucket entry
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - prefix
     - [23:0]
     - aligned to ``addr[23:0]``
   * - next hop
     - [35:24]
     - returned on a match
   * - length
     - [41:36]
     - prefix length, see below

.. list-table:: Entry length
   :header-rows: 1
   :widths: 20 80

   * - Length
     - Entry
   * - 0
     - empty, no match
   * - 1 to 7
     - reserved, no match
   * - 8
     - matches any address that reaches the bucket
   * - 9 to 32
     - matches when the top (length - 8) bits of the prefix equal those of
       ``addr[23:0]``
   * - 33 to 63
     - reserved, no match

Prefix bits below the length are ignored. With a root hit, the result is the
matching entry with the greatest length, and the lowest global index wins a
tie.

The 14-bit default field D is made of the spare bits of slices 0 to 6, with
``D[2i+1:2i]`` = bits ``[127:126]`` of slice i. ``D[11:0]`` is the default next
hop, ``D[12]`` the default valid bit, and ``D[13]`` marks the default as a
discard route. ``D[13]`` acts only together with ``D[12]`` = 1. The spare bits
of slices 7 and up are reserved and ignored.

Row staging words
-----------------

Software writes a row as ``ROW_WORDS`` (48) staging words. ``ROW_DATA`` k holds
row bits ``[32k+31 : 32k]``, so slice s has the words 4s to 4s+3, and the first
two go to its left macro.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Word
     - Bits
     - Holds
   * - 4s
     - [31:0]
     - entry 0, bits [31:0]
   * - 4s+1
     - [9:0]
     - entry 0, bits [41:32]
   * - 4s+1
     - [31:10]
     - entry 1, bits [21:0]
   * - 4s+2
     - [19:0]
     - entry 1, bits [41:22]
   * - 4s+2
     - [31:20]
     - entry 2, bits [11:0]
   * - 4s+3
     - [29:0]
     - entry 2, bits [41:12]
   * - 4s+3
     - [31:30]
     - spare bits, ``D[2s+1:2s]`` for s = 0 to 6

Routes and defaults
-------------------

The hardware applies only the result rules above. Software keeps the tables
by the following rules, so that each result equals the longest match over its
route list:

- Each route lies inside a pivot of its VRF or is one. Software adds a pivot
  where no pivot contains a new route. A route shorter than /8 cannot be an
  entry, so it must be a pivot itself.
- A pivot that owns entries is /8 or longer, so ``addr[31:24]`` is fully
  compared in it. A shorter pivot carries only a default.
- A route is kept in the bucket of the longest pivot that contains it, as an
  entry if the route is longer than the pivot and as the default if it equals
  the pivot.
- The default of a bucket is the next hop of the longest route that covers the
  whole pivot and is as long as the pivot or shorter. With no such route,
  ``D[12]`` is 0. When that route is a discard route, ``D[13]`` is 1 and
  ``D[11:0]`` is its next hop, which is neither 0 nor 0xFFF.
- Only a bucket default can be a discard. Entries have no discard bit and
  pivots end at /16, so a discard route of /17 to /32 cannot be stored.
- Adding, changing or deleting a route takes one row commit for the bucket
  that holds it and one row commit for each longer pivot whose default that
  route determines, before or after the change.

The testbench checks results against a flat route list, not only against the
loaded tables.


Register ring
=============

Ring word
---------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - hop
     - [63:60]
     - nodes still to pass
   * - op
     - [59:58]
     - 0 none, 1 write, 2 read, 3 response
   * - error
     - [57]
     - set in a response that failed
   * - reserved
     - [56:48]
     - copied into the response
   * - address
     - [47:32]
     - register address
   * - data
     - [31:0]
     - write data, read data or the written data in a response

Node
----

The node puts one flop stage between ``ring_in_*`` and ``ring_out_*``. A word
sampled at one ``ring_clk`` edge is on ``ring_out_*`` in the next cycle.

- With ``ring_in_valid`` low, ``ring_out_valid`` is low and ``ring_out_data``
  is 0.
- A valid word with op none or response passes unchanged.
- A read or write with a hop other than 0 passes with its hop decremented by
  one.
- A read or write with hop 0 is executed here and sent on as a response: hop
  0, op 3, the error flag as below, reserved and address bits copied, and the
  data set to the read value for a read or to the request's data for a
  write.

.. list-table:: Responses
   :header-rows: 1
   :widths: 46 10 20 24

   * - Request
     - Error
     - Data
     - Effect
   * - read of a register in the map
     - 0
     - register value
     - none
   * - read of ``ROW_DATA``
     - 0
     - 0
     - none
   * - write to ``COMMAND``, ``ROOT_*`` or ``ROW_DATA`` while not busy
     - 0
     - request data
     - written
   * - write to ``COMMAND``, ``ROOT_*`` or ``ROW_DATA`` while busy
     - 1
     - request data
     - none
   * - write to ``STATUS``
     - 1
     - request data
     - none
   * - read or write of any other address
     - 1
     - 0
     - none

Reads do not fail on busy. Unused bits of a written register are ignored and
read back as 0.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 17 17 14 52

   * - Address
     - Name
     - Access
     - Bits
   * - 0x0000
     - ``STATUS``
     - read
     - [0] busy, [1] collision flag (synchronized from the core)
   * - 0x0001
     - ``COMMAND``
     - read, write
     - [6:0] index, [9:8] type: 0 clear the collision flag, 1 root, 2 row,
       3 row and root. A write starts a commit. Bit 7 is the index's top bit
       in the large-table derivative.
   * - 0x0002
     - ``ROOT_VALUE``
     - read, write
     - [23:0] ``{vrf, addr[31:16]}``
   * - 0x0003
     - ``ROOT_MASK``
     - read, write
     - [23:0] mask
   * - 0x0004
     - ``ROOT_CONTROL``
     - read, write
     - [4:0] pivot length, [8] valid
   * - 0x0100 + k, k = 0 to ``ROW_WORDS`` - 1
     - ``ROW_DATA`` k
     - write
     - row bits ``[32k+31 : 32k]``

``ROOT_*`` and ``COMMAND`` are written at the edge that samples the word.
``ROW_DATA`` lands in its slice's staging flops one ring cycle later. A
``COMMAND`` write sets the commit request at the edge that samples it, so the
request cannot overtake a row word written just before it, and the next word
already reads busy. The tables themselves cannot be read over the ring.
``ROOT_*`` and ``COMMAND`` read back the staging, which has no reset and so
holds whatever was last written to it.

Busy is the commit request, or the synchronized acknowledge, or the window of
8 ring cycles after a ring reset.


Commits
=======

Software writes the staging, then ``COMMAND`` with the type and index, and
polls ``STATUS`` until busy reads 0 before it writes staging or ``COMMAND``
again. A root commit (type 1 or 3) writes value, mask, pivot length and valid
of root entry ``index``. A row commit (type 2 or 3) writes all ``ROW_BITS``
bits of row ``index``, so the staging must hold the complete new row. Words
that were not written since an earlier commit keep that commit's data. A type 0
commit clears the collision flag and ignores the index.

The commit request crosses to the core through a two-flop synchronizer. When
the synchronized request is high, the acknowledge is low and the writer is
idle, the writer takes the commit. Each type takes one slot.

.. list-table:: Core cycles of a commit
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Event
   * - s-1
     - ``req_hold`` is high
   * - s
     - the write slot, in which the request port must be idle
   * - end of s+1
     - root entry ``index`` loads the staged fields (types 1 and 3), and a type
       0 commit clears the collision flag
   * - s+4
     - the stage 4 registers of all slices hold address ``index`` with the
       write enable (types 2 and 3)
   * - end of s+4
     - all macros write their 64 staging bits, and the acknowledge rises for
       all types

The acknowledge falls once the synchronized request is low, and the node
reads busy until it sees the acknowledge low again. A commit therefore takes
seven or eight ring cycles from the ``COMMAND`` write until busy reads 0,
depending on the phase between the clocks. With ``COMMAND`` sampled at ring
edge R, a ``STATUS`` read sampled at R+6 answers busy 1 and one sampled at R+8
answers busy 0.

An insert is one row commit. A split is two commits: the new bucket with its
pivot as a row-and-root commit at a free index, then the old row without the
moved entries.


Large-table derivative
======================

The large-table derivative holds 256 buckets behind a root table of 256
entries. Its bucket rows have the same ``ROW_BITS`` (1,536), entries, spare
bits and default field as above, and each macro holds 256 words. Everything
seen at the ports is the same as in the base part, including the latency of
exactly 11 cycles, the throughput, the commit cycles and the resets, except
for these differences.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Base part
     - Large-table derivative
   * - root entries, bucket rows
     - 128 (index 0 to 127)
     - 256 (index 0 to 255)
   * - ``COMMAND`` index
     - [6:0]; bit 7 is ignored and reads 0
     - [7:0]
   * - root tie
     - lowest index of 0 to 127
     - lowest index of 0 to 255

A root commit writes entry ``index`` and a row commit writes row ``index``,
with the full 8-bit index in the derivative. In the base part a ``COMMAND``
write with bit 7 set acts on ``index[6:0]``.


Ordering and conflicts
======================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - lookup and a root write
     - A lookup at the port in cycle s-1 or earlier sees the old entry, one in
       cycle s+1 or later the new one.
   * - lookup and a write to the row it reads
     - The same, cycle s-1 old and s+1 new. The write takes the macros in
       cycle s+4, which no lookup needs because the slot has none. A write
       that sets or clears ``D[13]`` is no different: a lookup in cycle s-1
       gets the old result and one in cycle s+1 the new.
   * - row-and-root commit
     - Root entry and row change between the same two lookups, so a lookup
       sees both old or both new, not one of each.
   * - request in a hold slot (``req_valid`` in cycle s)
     - The write happens as usual. The lookup returns in cycle s+11 with its
       tag, ``res_hit`` 0 and next hop 0xFFF, and reads no macro. The sticky
       collision flag is set at the end of s+1 and reaches ``STATUS[1]``
       through a two-flop synchronizer. A core reset or a type 0 commit clears
       it, and a collision in the slot of the type 0 commit leaves it set.
   * - request in the cycle after the reset hold
     - Ignored. It gives no result and sets no flag.
   * - the two commits of a split
     - Order matters. With the row-and-root commit first, each lookup between
       the two is correct, because the longer pivot wins for the moved
       addresses and the moved entries are still in the old row as well. The
       second commit's staging writes are refused until the first has
       finished, so the slots cannot overlap.
   * - the row commits of one route change
     - Order is free. An address reaches one bucket only, and each bucket
       changes in one slot, so each lookup between the commits returns the
       result of either the old or the new route list.
   * - ring access while busy
     - Reads are answered as usual, and ``STATUS`` shows busy. Writes to
       ``COMMAND``, ``ROOT_*`` and ``ROW_DATA`` get the error flag and change
       nothing, so the staging stays as the core reads it.
   * - commit and a core reset
     - The commit request synchronizer and the acknowledge are not reset and
       go on working during the reset, so busy can fall while the core is
       still in reset. If the end of cycle s+4 comes no later than the first
       edge at which the reset acts, the commit is complete and stays
       acknowledged. Otherwise it is performed again in full after the reset,
       from the same staging. A repeated write writes the same data. Its root
       write can make that entry valid again, while the other root entries
       stay invalid.
   * - commit and a ring reset
     - The node drops its commit request. If the core has already taken the
       commit, it finishes it from the staging and command, which have no
       reset. Otherwise the commit does not happen. It is not performed in
       part or twice. The acknowledge may be a single core cycle or absent, so
       the node reads busy through R11 and then until the synchronized
       acknowledge is low. Software cannot see whether the commit happened,
       so it issues the commit again after the reset.


Resets
======

Each reset is asserted asynchronously and synchronized to its clock by two
flops for release and two more for assertion. The logic behind it sees the
reset from the third rising edge of its clock after the reset input falls. E0
is the first rising ``clk`` edge with ``rst_n`` high, and R0 the first rising
``ring_clk`` edge with ``ring_rst_n`` high. With the reset held low for at
least two rising edges, the flops load their reset values at E0 to E3 (R0 to
R3) and run normally from E4 (R4). After a shorter pulse they load their reset
values from the third edge after the fall through E3 (R3), which is at least
E2 and E3. Until the reset acts, the block runs as usual, and no port
accepts a transfer while the logic behind it is in reset.

Power-up
--------

At power-up every flop starts at an unknown value, the commit request flop
of the ring domain included. That flop is cleared only once the ring reset
has acted (R0 to R3), and the core would take an unknown request as a commit
if it left reset first. Both resets must therefore be asserted at power-up,
and ``rst_n`` must stay low until ``ring_rst_n`` has been low for at least
four rising ``ring_clk`` edges. From then on each reset may be applied alone,
as below.

Core reset alone
----------------

- ``req_hold`` is high from the first reset edge through the cycle that ends
  at E4, and follows the writer from E4.
- The request port ignores ``req_valid`` until it opens. The first lookup
  accepted is the one sampled at E6. A request sampled at E5, just after the
  reset hold, is ignored and gives no result.
- Lookups in flight are dropped. Any result still inside the block when the
  reset acts does not appear.
- ``res_valid`` is low and the result fields are 0 from the first reset edge.
  The first result can appear in the cycle after E16.
- All root valid bits are cleared, so lookups miss until root entries are
  written again, by software or by a commit that the reset cut and that is
  performed again (see Ordering and conflicts). The collision flag is cleared
  and the writer is idle.
- The root values, masks and lengths and the SRAM contents are kept. The
  commit request synchronizer and the acknowledge are not reset and go on
  working during the reset, so busy can fall while the core is still in
  reset. The ring goes on, and a commit that waits for the core, including
  one written during the reset, keeps the node busy until the core has done
  it.

If a commit is waiting when the reset ends, the writer can take it at once. It
then keeps ``req_hold`` high in the cycle after E4 as well, the slot is the
cycle sampled at E6, and the first lookup is accepted at E7.

Ring reset alone
----------------

- The node ignores ``ring_in_*`` and holds ``ring_out_valid`` low. Words that
  reach it then are lost and get no response.
- The commit request flop is cleared. The staging, ``ROOT_*`` and the
  command's type and index have no reset and keep their values. A
  ``ROW_DATA`` word accepted at the last edge before the reset acts still
  lands.
- The first ring word accepted is the one sampled at R4. It is on
  ``ring_out_*`` in the cycle after R4.
- The node reads busy for the words sampled at R4 to R11 and after that until
  the synchronized acknowledge is low. It does not wait for an acknowledge to
  rise. The first staging or ``COMMAND`` write that can be accepted is the one
  sampled at R12.
- The collision flag's synchronizer has no reset, so ``STATUS[1]`` shows the
  core's flag from R4.
- Lookups go on.

.. list-table:: Ports after a reset
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Accepts or delivers again
   * - request (``req_*``)
     - lookup sampled at E6, under ``req_hold`` as usual
   * - result (``res_*``)
     - first result in the cycle after E16
   * - ``ring_in_*``
     - word sampled at R4
   * - ``ring_out_*``
     - the cycle after R4
   * - staging and ``COMMAND`` writes
     - sampled at R12, once the synchronized acknowledge is low


Worked example
==============

The block is node 0 of the ring, so all requests below have hop 0. VRF 3 has
the routes 10.0.0.0/8 to next hop 0x010 and 10.64.0.0/10 to 0x033. Root entry
0 is the pivot 10.0.0.0/8 (value 0x030A00, mask 0xFFFF00, length 8, valid).
Row 0 holds 10.64.0.0/10 as entry 0 ``{10, 0x033, 0x400000}``, and the default
``D`` = 0x1010 (valid, 0x010) from the route equal to the pivot.

Insert
------

The route 10.1.2.0/24 to 0x02A goes into the free entry 1 of row 0, as
``{24, 0x02A, 0x010200}``. Entry 1 spans two words. No longer pivot exists, so
one row commit is enough.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Ring word
     - Meaning
   * - ``0x0400_0100_3340_0000``
     - ``ROW_DATA`` 0, entry 0 bits [31:0]
   * - ``0x0400_0101_0408_00A0``
     - ``ROW_DATA`` 1, entry 0 bits [41:32] and entry 1 bits [21:0]
   * - ``0x0400_0102_0006_00A8``
     - ``ROW_DATA`` 2, entry 1 bits [41:22]
   * - ``0x0400_010B_4000_0000``
     - ``ROW_DATA`` 11, ``D[5:4]`` = 01
   * - ``0x0400_011B_4000_0000``
     - ``ROW_DATA`` 27, ``D[13:12]`` = 01
   * - ``0x0400_0001_0000_0200``
     - ``COMMAND``, type 2 (row), index 0
   * - ``0x0800_0000_0000_0000``
     - read ``STATUS``, repeated until the response is
       ``0x0C00_0000_0000_0000``

The other 43 row words are written as 0. Each write comes back as a response
with op 3 (``0x0C00_...`` with the same address and data) one ring cycle after
the node sampled it. While the commit is open, ``STATUS`` answers
``0x0C00_0000_0000_0001``.

In the core, the synchronized request raises ``req_hold`` in cycle s-1, and
cycle s is the slot. All 24 macros write row 0 at the end of s+4. A lookup of
VRF 3, 10.1.2.3 in cycle s-1 returns next hop 0x010 (the default) with a hit
in cycle s+10. The same lookup in cycle s+1 returns 0x02A in cycle s+12.

Split
-----

Software now moves the routes under 10.1.0.0/16 to a new bucket at the free
index 1. The new row holds 10.1.2.0/24 as entry 0 and the default
0x010, because 10.0.0.0/8 is the longest route that covers the new pivot.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Ring word
     - Meaning
   * - ``0x0400_0100_2A01_0200``
     - ``ROW_DATA`` 0, entry 0 bits [31:0]
   * - ``0x0400_0101_0000_0180``
     - ``ROW_DATA`` 1, entry 0 bits [41:32]
   * - ``0x0400_0102_0000_0000``
     - ``ROW_DATA`` 2, now empty
   * - ``0x0400_0002_0003_0A01``
     - ``ROOT_VALUE``, VRF 3, 10.1
   * - ``0x0400_0003_00FF_FFFF``
     - ``ROOT_MASK``
   * - ``0x0400_0004_0000_0110``
     - ``ROOT_CONTROL``, length 16, valid
   * - ``0x0400_0001_0000_0301``
     - ``COMMAND``, type 3 (row and root), index 1

Words 11 and 27 still hold the default from the insert and need no new write.
Once busy reads 0, the second commit rewrites row 0 without entry 1. The
staging now holds row 1, so words 0 and 1 are written back as ``0x3340_0000``
and ``0x0000_00A0``, followed by ``COMMAND`` ``0x0400_0001_0000_0200``.
Between the two commits, 10.1.2.3 reaches row 1 through the longer pivot and
still returns 0x02A.

A route that sets a default
---------------------------

Adding 10.0.0.0/12 to 0x0B0 puts ``{12, 0x0B0, 0x000000}`` into the free entry
1 of row 0 (word 2 = ``0x0003_02C0``). The route also covers the pivot
10.1.0.0/16 and is longer than 10.0.0.0/8, so row 1's default becomes 0x0B0.
That takes a second row commit, which stages row 1 again with D = 0x10B0 (word
11 = ``0xC000_0000``, word 15 = ``0x8000_0000``, word 27 = ``0x4000_0000``).
The two commits may come in either order. With the row 0 commit alone,
10.1.9.9 would go on returning 0x010.

.. list-table:: Results for VRF 3
   :header-rows: 1
   :widths: 25 25 25 25

   * - Address
     - After the insert
     - After the split
     - After the /12
   * - 10.1.2.3
     - 0x02A
     - 0x02A
     - 0x02A
   * - 10.1.9.9
     - 0x010
     - 0x010 (default)
     - 0x0B0 (default)
   * - 10.0.5.5
     - 0x010
     - 0x010
     - 0x0B0
   * - 10.65.0.1
     - 0x033
     - 0x033
     - 0x033
   * - 11.0.0.1
     - miss
     - miss
     - miss

A hit returns ``res_hit`` 1 with the next hop shown, and a miss returns
``res_hit`` 0 and next hop 0.
