====================
Irwell-CLS interface
====================

Irwell-CLS takes a lookup key at its west edge and gives the result at its east
edge, both on ``core_clk`` and without backpressure. Tuple masks, tuple
enables, Bloom bits, rules and actions are written, and the counters read,
through a daisy-chained register ring on ``ring_clk``. The ring enters and
leaves at the south edge and passes the top node and then the four slice
nodes. The scan ports are on the north edge.

Top ports
=========

.. list-table:: Ports of ``cls_top``
   :header-rows: 1
   :widths: 20 7 8 9 14 42

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Timing in ``func``
   * - ``key_valid``
     - in
     - 1
     - west
     - core_clk
     - input delay 375 ps
   * - ``key_data``
     - in
     - 128
     - west
     - core_clk
     - input delay 375 ps
   * - ``result_valid``
     - out
     - 1
     - east
     - core_clk
     - output delay 415 ps, 10 fF
   * - ``result_data``
     - out
     - 69
     - east
     - core_clk
     - output delay 415 ps, 10 fF
   * - ``ring_in_valid``
     - in
     - 1
     - south
     - ring_clk
     - input delay 2.0 ns
   * - ``ring_in_data``
     - in
     - 16
     - south
     - ring_clk
     - input delay 2.0 ns
   * - ``ring_out_valid``
     - out
     - 1
     - south
     - ring_clk
     - output delay 2.0 ns
   * - ``ring_out_data``
     - out
     - 16
     - south
     - ring_clk
     - output delay 2.0 ns
   * - ``core_clk``
     - in
     - 1
     - south
     -
     - 0.833 ns
   * - ``ring_clk``
     - in
     - 1
     - south
     -
     - 5.0 ns
   * - ``core_rst_n``
     - in
     - 1
     - south
     - asynchronous
     - active low, delay bounded in the constraints
   * - ``ring_rst_n``
     - in
     - 1
     - south
     - asynchronous
     - active low, delay bounded in the constraints
   * - ``scan_en``
     - in
     - 1
     - north
     -
     - held at 0
   * - ``scan_in``
     - in
     - 4
     - north
     -
     - untimed, chains 0 to 2 on core_clk, chain 3 on ring_clk
   * - ``scan_out``
     - out
     - 4
     - north
     -
     - held at 0 by ``scan_en``

The inputs are driven by ``BUFx4_ASAP7_75t_L`` and the outputs other than the
results carry 4 fF. In the ``shift`` mode both clocks run at 10 ns,
``scan_en`` is high, and the timed ports have 3.0 ns of input and output delay.

.. list-table:: Fields of ``key_data``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 127:112
     - tag, returned with the result and not used for the lookup
   * - 111:104
     - VRF
   * - 103:72
     - source address
   * - 71:40
     - destination address
   * - 39:24
     - source port
   * - 23:8
     - destination port
   * - 7:0
     - protocol

The design treats bits 111:0 as one 112-bit lookup key K. The split of the
5-tuple is given for software and has no effect on the hardware.

.. list-table:: Fields of ``result_data``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 68:53
     - tag of the key
   * - 52:14
     - action of the winning rule, zero without a hit
   * - 13:2
     - rule index {slice[1:0], bank[1:0], row[7:0]}, zero without a hit
   * - 1
     - hit
   * - 0
     - overflow

Slice ports
===========

All slice ports lie on the spine-facing edge. Each input is registered by
the first flop inside the slice (S0 for the key, the node register for the
ring) and each output comes straight from a flop.

.. list-table:: Ports of ``cls_slice``
   :header-rows: 1
   :widths: 25 8 10 57

   * - Port
     - Dir
     - Width
     - Content
   * - ``core_clk``, ``ring_clk``
     - in
     - 1 each
     - raw clocks from the top
   * - ``core_rst_n``, ``ring_rst_n``
     - in
     - 1 each
     - raw resets from the top, synchronized inside the slice
   * - ``key_valid``
     - in
     - 1
     - key present, core_clk
   * - ``key_data``
     - in
     - 112
     - the key without its tag
   * - ``result_valid``
     - out
     - 1
     - one cycle for each lookup
   * - ``result_data``
     - out
     - 23
     - slice result, fields below
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring words, ring_clk
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring words, ring_clk
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - chains 0 to 2 on core_clk, chain 3 on ring_clk

.. list-table:: Fields of the slice ``result_data``
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 22
     - hit
   * - 21
     - overflow
   * - 20:10
     - priority of the slice's best match
   * - 9:8
     - bank
   * - 7:0
     - row

Without a hit the priority, bank and row are zero. A slice's result is valid
during s11 of the lookup, which is cycle 13 for the west slices and cycle 14
for the east slices, counting the key's cycle at the top as 0.

Lookups
=======

A key is taken when ``key_valid`` is high at a rising edge of ``core_clk``,
outside the core reset and its key guard (section Resets). Keys come at most
once in two cycles, at any spacing of two or more. For table writes, the source
also leaves two consecutive keys four or more cycles apart at least once in
every 256 cycles (one lookup slot in 128). Without such gaps lookups are
unaffected and posted writes wait. Keys closer than two cycles give results that are not
specified.

Each key taken gives one result. ``result_valid`` is high for one cycle,
17 cycles after the key (the key in cycle 0, the result in cycle 17), and
results leave in key order. The latency is the same for every lookup.

Function
--------

Each slice s holds ``TUPLES`` tuples t (8 planned). For each tuple whose
enable was set when the lookup sampled it:

#. The masked key is MK = K & M, with M the tuple's 112-bit mask.
#. The hash h = H3(t, MK) gives 35 bits (section Hash). In hash mode 1
   (release 1.1) h is H3(t, MK) XOR ``hash_offset(t)``.
#. The Bloom word W is read from Bloom SRAM t/2 of the slice at address
   {t mod 2, h[6:0]}. The tuple is a candidate when W[h[12:7]],
   W[h[18:13]] and W[h[24:19]] are all set.
#. The candidate's rule word R is at bank h[26:25], row h[34:27]. It matches
   when R[112] (valid) is set, R[115:113] equals t, and R[111:0] equals MK.
   Only candidates that the verify scheduler reads can match.
#. A candidate that is read and does not match sets the slice's overflow when
   R[116] (contested) is set.
#. The slice's best match has the highest priority R[127:117] (larger wins),
   then the lowest index {bank, row}.

The top takes the highest priority among the four slice results, with ties
going to the lower slice number, which is the lowest 12-bit rule index among
equal priorities. The result has hit set when any slice has a match, and
overflow set when any slice has overflow. With a hit the action is entry
{slice, bank, row} of the action table. Overflow does not suppress a hit. The
result is then the best match among the candidates that were read. A disabled
tuple reads no Bloom word and makes no candidate.

Software sets the contested flag and the Bloom bits by the placement rule of
the Irwell-CLS specification, section Rule collisions, so that a packet
matching a rule that could not be stored has overflow set.

Hash
----

The H3 rows come from a fixed seed and depend only on the tuple number within
the slice, so tuple t hashes alike in every slice. Output bit j of tuple t is
the parity of MK & ``h3_row(t, j)``, for j = 0 to 34. In hash mode 0 a zero
masked key therefore hashes to zero in every tuple.

.. code-block:: systemverilog

   localparam logic [63:0] HASH_SEED = 64'h1F2E_3D4C_5B6A_7988;

   function automatic logic [63:0] hash_mix(input logic [63:0] value);
     logic [63:0] x;
     x = value;
     x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
     x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
     return x ^ (x >> 31);
   endfunction

   function automatic logic [111:0] h3_row(input int tuple, input int out_bit);
     logic [63:0] low;
     logic [63:0] high;
     low = hash_mix(HASH_SEED + 64'(2 * (tuple * 64 + out_bit)));
     high = hash_mix(HASH_SEED + 64'(2 * (tuple * 64 + out_bit) + 1));
     return {high[47:0], low};
   endfunction

.. list-table:: Hash fields
   :header-rows: 1
   :widths: 20 80

   * - Bits of h
     - Field
   * - 6:0
     - Bloom row
   * - 12:7, 18:13, 24:19
     - bit numbers a, b and c in the 64-bit Bloom word
   * - 26:25
     - rule bank
   * - 34:27
     - bank row

Release 1.1 adds hash mode 1, selected by CONFIG bit 0 of each slice (section
Slice registers). In mode 1 tuple t XORs ``hash_offset(t)`` into h, and every
use of h (Bloom row and bit numbers, bank, row) takes the result. Mode 0 is
the hash of release 1.0. A rule's index {bank, row} differs between the
modes, and with it the winner among matching rules of equal priority, so
software gives overlapping rules distinct priorities.

.. code-block:: systemverilog

   function automatic logic [34:0] hash_offset(input int tuple);
     logic [34:0] offset;
     offset = '0;
     offset[18:13] = 6'd21;
     offset[24:19] = 6'd42;
     offset[26:25] = 2'(tuple % 4);
     offset[27] = 1'((tuple / 4) % 2);
     return offset;
   endfunction

.. list-table:: Zero masked key in hash mode 1
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Tuple
     - Bank
     - Row
     - Bloom row
     - Bloom bits
   * - 0 to 3
     - t
     - 0
     - 0
     - 0, 21, 42
   * - 4 to 7
     - t - 4
     - 1
     - 0
     - 0, 21, 42

Verify scheduler
================

The scheduler rules decide which candidates are read, and so set the overflow
bit. They are given in slice cycles of a lookup L, where L.sn is cycle n + 2 of
the key in the west slices and cycle n + 3 in the east slices.

For each bank, the candidates of L for that bank are taken in increasing tuple
order:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Candidate for a bank
     - Handling
   * - 1st
     - slot 0, read in L.s5
   * - 2nd
     - slot 1, read in L.s6
   * - 3rd and 4th
     - spill entries
   * - 5th and later
     - overflow of L

The slice has one spill queue of four entries. At the end of L.s4, the entries
that were read or expired in that cycle leave first. Then the spill entries of
L enter in tuple order while there is room, and an entry that finds the queue
full sets the overflow of L.

A spill entry of L can read its bank only in L.s7 or L.s8. In each cycle c,
bank b is given to the first of:

#. a slot read of the lookup whose s5 or s6 is c, when it has a candidate for
   bank b in that slot,
#. a pending rule write for bank b,
#. the first unread spill entry for bank b, in tuple order, whose window
   contains c.

An entry still unread at the end of L.s8 leaves and sets the overflow of L.
Because keys are at least two cycles apart, slot reads of two lookups never
meet, and the spill entries of at most one lookup are eligible in a cycle.

Table writes
============

Posted table writes wait for a cycle in which their SRAM is not read by a
lookup, so lookups are never delayed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Write
     - Cycle taken
   * - Bloom, SRAM k
     - the first cycle, once pending, in which SRAM k has no read. Tuple 2k
       reads in s1 and tuple 2k + 1 in s2 of each lookup that sampled it
       enabled.
   * - Rule, bank b
     - the first cycle in which bank b has no slot read. The write goes ahead
       of spill reads.
   * - Action
     - the first cycle in which no lookup reads the action table. Only
       lookups with a hit read it.

A posted Bloom or rule write that executes writes its SRAM in exactly one
core_clk cycle. A read after the write cycle returns the new word and a read
before it the old word, whole in both cases. With the key gaps of section
Lookups, a posted write executes within 260 core_clk cycles of reaching the
core, because every SRAM and bank has a free cycle within the four cycles
of the next such gap, which begins at most 256 cycles later.

Control ring
============

The ring carries 16-bit words with a valid bit. A frame is three words: a
header, a register address and the data. A header is the first valid word
after an idle word (valid low), and frames are separated by at least one idle
word. A run of valid words that is not exactly three long is not a frame.

.. list-table:: Header word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 15
     - write (1) or read (0)
   * - 14
     - done
   * - 13
     - refused
   * - 12:8
     - zero, passed unchanged
   * - 7:0
     - hop count

Software sends a header with done and refused clear and the hop count of the
target node. Each node registers the words it passes, one ring_clk cycle per
node. A word sampled at ``ring_in`` at edge n appears at ``ring_out`` after
edge n + 4. A line card chains
eight classifiers, so the hop count continues from one to the next.

.. list-table:: Ring nodes in order
   :header-rows: 1
   :widths: 30 20 50

   * - Node
     - Hop at ``ring_in``
     - Instance
   * - top node
     - 0
     - ``cls_top``
   * - slice 0
     - 1
     - ``u_slice_nw``
   * - slice 1
     - 2
     - ``u_slice_ne``
   * - slice 2
     - 3
     - ``u_slice_sw``
   * - slice 3
     - 4
     - ``u_slice_se``
   * - next classifier
     - 5 and more
     - through ``ring_out``

Node rules
----------

A node handles each header as follows:

- With done and refused clear and a hop count of zero, the frame is the
  node's. When the frame is a write and the node is busy or its core is in
  reset, the node forwards the header with done and refused set and executes
  nothing. Otherwise it forwards the header with done set and refused clear,
  and executes the frame, so every read is executed.
- With done and refused clear and a hop count other than zero, it forwards the
  header with the hop count less one.
- With done or refused set, it forwards the header unchanged.

The other words of a frame pass unchanged, except that a read the node
executes replaces the third word with the value of the register named by the
second word. Unknown addresses read 0. A write executes in the ring cycle
after its third word, and only when the next input word is idle, so a run that
is not three words long is forwarded but never executed. A read in a longer
run still has its third word replaced. A write to an unknown address or to a
read-only register is refused like any write while the node is busy or its
core is in reset, and otherwise is done, not refused, and changes nothing.
Software
writes no unknown address all the same, because a later release can assign
it. Address 0x0002 was unknown in release 1.0 and is CONFIG in release 1.1,
where a write there with tuples enabled breaks the hash mode rule. Address
0x0004 is DIVERT in release 2.2, and 0x0003 stays unknown. A frame
that leaves ``ring_out`` with done clear was addressed beyond this classifier.
Software retries a refused write, and can read STATUS to see why it was
refused.

Slice registers
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 58

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - STATUS
     - R
     - [0] busy, [1] core in reset as the ring sees it, [15:12] revision
       (table Revisions below), other bits 0
   * - 0x0001
     - ENABLE
     - RW
     - [TUPLES-1:0] tuple enables. A write posts them to the core. A read
       returns the ring copy of the last value written, other bits 0.
   * - 0x0002
     - CONFIG
     - RW
     - release 1.1. [0] hash mode, 0 after a core reset and kept by a ring
       reset. Other bits read 0 and writes to them are ignored. A write
       changes the mode at once, without a handshake.
   * - 0x0004
     - DIVERT
     - RW
     - release 2.2. [0] divert, every result of the slice carries overflow
       while it is set (section Divert). Kept by a core reset alone and by
       a ring reset alone, cleared at a ring_clk edge at which the ring
       views of both resets are asserted: while both are asserted, or when
       one falls before ring_clk edge 2 of the other's release (section
       Release). Other bits read 0 and writes to them are ignored. A write
       takes effect at once, without a handshake.
   * - 0x0010 to 0x0017
     - STAGE0 to STAGE7
     - RW
     - staging words, word i holds bits 16i+15:16i of a Bloom word (STAGE0 to
       STAGE3) or a rule word (STAGE0 to STAGE7)
   * - 0x0020
     - BLOOM_WRITE
     - W
     - data [11:8] tuple, [6:0] Bloom row. Posts a write of STAGE0 to STAGE3
       to Bloom SRAM tuple/2 at address {tuple mod 2, row}.
   * - 0x0021
     - RULE_WRITE
     - W
     - data [9:8] bank, [7:0] row. Posts a write of STAGE0 to STAGE7 to that
       rule word.
   * - 0x0100 + 8t + w
     - MASK t, word w
     - RW
     - bits 16w+15:16w of the mask of tuple t, for w = 0 to 6. A write
       changes both mask copies of the slice.

.. list-table:: Revisions
   :header-rows: 1
   :widths: 16 28 20 36

   * - Revision
     - Release
     - ``TUPLES``
     - Tuples written by software
   * - 0
     - 1.0
     - 8
     - 0 to 7
   * - 1
     - 1.1, 2.0 and 2.1
     - 8
     - 0 to 7
   * - 2
     - 3.0, the 24-tuple derivative
     - 6
     - 0 to 5
   * - 3
     - 2.2
     - 8
     - 0 to 7

A driver reads the revision of each slice before it writes masks, enables
or tables, and writes no tuple at or above the part's ``TUPLES``. On the
six-tuple part the masks of tuples 6 and 7 do not exist (writes are ignored,
reads give 0), ENABLE bits 7:6 are ignored and read 0, a Bloom write to tuple
6 or above is dropped without a posted write, and a rule word tagged 6 or 7
is stored but never matches (Irwell-CLS specification, section Release 3.0,
Function at six tuples).

Top registers
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 54

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - STATUS
     - R
     - [0] busy, [1] core in reset as the ring sees it, other bits 0
   * - 0x0010 to 0x0012
     - ACTION_STAGE0 to 2
     - RW
     - staging of a 39-bit action, word 0 = bits 15:0, word 1 = bits 31:16,
       word 2 [6:0] = bits 38:32, word 2 [15:7] read as 0
   * - 0x0020
     - ACTION_WRITE
     - W
     - data [11:0] rule index. Posts a write of the staged action to that
       entry of the action table.
   * - 0x0030
     - SNAPSHOT
     - W
     - any data. Posts a copy of both counters into the snapshot registers.
   * - 0x0040 to 0x0042
     - HIT_SNAP0 to 2
     - R
     - hit counter snapshot, word 0 = bits 15:0, 0 while the node is busy
   * - 0x0044 to 0x0046
     - OVF_SNAP0 to 2
     - R
     - overflow counter snapshot, word 0 = bits 15:0, 0 while the node is
       busy

Write-only registers read as 0. Bits of BLOOM_WRITE, RULE_WRITE and
ACTION_WRITE data that are not listed must be written as 0, and the tuple number must be below
``TUPLES``. Neither reset touches the staging words, the masks, the ENABLE
read value or the snapshot registers, so they are unknown until first written.
The core reset clears CONFIG together with the tuple enables, and a ring
reset alone keeps it, so lookups go on in their mode through a ring reset.
After a core reset software writes CONFIG, reads it back and then writes
ENABLE. The tables are kept, and only a table update that the reset
interrupted is repeated. The resets clear DIVERT as its row in section
Slice registers gives.

Software tests STATUS by its bits 0 and 1, never as a whole word, because a
slice's STATUS of release 1.1 carries the revision in bits 15:12. Release 1.0
software that compares the whole of a slice's STATUS with 0 or 1 must be
changed before it runs on release 1.1.

A node executes every read, so STATUS shows bit 0 while a posted write keeps
the node busy and bit 1 while its core is in reset. The snapshot words read 0
during an ACTION_WRITE handshake as well as during a SNAPSHOT handshake.

Write handshake
---------------

ENABLE, BLOOM_WRITE and RULE_WRITE in a slice, and ACTION_WRITE and SNAPSHOT in
the top, are posted writes. Each node has one four-phase handshake to its core
domain, and the command and its data are held stable in the ring domain until
the handshake ends.

#. The node raises its request when it executes a posted write. It is busy from
   the ring_clk edge at which it samples the idle word after the data word, so
   a write to the same node that follows after a single idle word is refused.
#. The core synchronizes the request in two flops and detects its rising edge.
   The flop that holds the previous request level resets to 1, so a request
   that is already high when the core leaves reset is not seen as new.
#. On a new request the write becomes pending. Enables and snapshots execute
   in the next core_clk cycle, and table writes at their free cycle (section
   Table writes).
#. The core raises its acknowledge once the write has executed, or at once for
   a request it did not see as new. A pending write whose synchronized request
   falls before it ran is dropped. A Bloom or rule write can still run in the
   core_clk cycle in which the synchronized request falls, because its SRAM
   command is registered a cycle ahead, and it then writes the held data
   whole.
#. The node sees the acknowledge through two flops and drops its request. The
   core then drops its acknowledge. The node is busy while its request or its
   synchronized acknowledge is high.

Busy therefore ends after the write has executed, plus two round trips
through the synchronizers. With the key gaps of section Lookups this is within
264 core_clk cycles and 13 ring_clk cycles of the node raising its request. In
simulation, a posted ENABLE or SNAPSHOT kept the node busy for about 25 ns,
from ring_clk edge E0 + 1 to edge E0 + 6, where E0 is the edge that sampled
its data word.

A posted write has ended once a later write to the same node is not refused,
or a read of the node's STATUS returns bit 0 clear. It has then executed,
unless a reset came between and dropped it (section Resets).

Divert
------

Release 2.2. While bit 0 of a slice's DIVERT is set, every result that the
slice gives carries overflow, so every result at the east port has overflow
set, every packet goes to the slow path and the overflow counter counts it.
Hit, index and action are those that the lookup finds, and the latency and
the rate do not change. DIVERT reads 0 from power-up, so software that never
writes it sees the behaviour of release 2.1.

Software keeps DIVERT set for as long as any tuple of the slice is disabled
for a hash mode change, a mask change or a rewrite of its tables. A
change-over of one slice takes these steps:

#. Write DIVERT with bit 0 set.
#. Read DIVERT. When bit 0 reads 0, the write was refused, and software
   starts again from step 1.
#. Write ENABLE with the bits of the tuples to be changed clear, every bit
   for a hash mode change. A refused ENABLE is sent again.
#. Read STATUS until bit 0 is clear. The ENABLE write has then ended and
   the tuples are drained.
#. Change the hash mode, the masks or the tables by the rules of the
   Irwell-CLS specification, section Table updates, reading CONFIG back
   after a mode change.
#. Write ENABLE with the tuples' bits set. A refused ENABLE is sent again.
#. Read STATUS until bit 0 is clear, after the ENABLE frame has come back
   done and not refused. The write has then ended, and every lookup that
   sampled a disabled tuple has left the slice.
#. Write DIVERT with bit 0 clear, and read it back.

A reset between steps 1 and 8 is handled as follows. In every case DIVERT
is cleared only after an ENABLE written after the last reset has ended.

.. list-table:: A reset in the middle of a change-over
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Software
   * - ``core_rst_n`` alone
     - Software reads DIVERT after the reset, and when it reads 0 goes on as
       after both. Otherwise DIVERT and the tables are kept, and CONFIG and
       the enables of every slice are cleared, so the tuples are disabled
       and drained. Software returns to step 1 if the reset came before step 2 showed DIVERT
       set. Otherwise it writes CONFIG with the mode of the tables being
       written and reads it back, repeats the table update that the reset
       interrupted, finishes step 5 and goes on from step 6.
   * - ``ring_rst_n`` alone
     - Software reads DIVERT after the reset, and when it reads 0 goes on as
       after both. Otherwise DIVERT, CONFIG, the enables and the tables are
       kept. A frame can be
       dropped, and a posted write may or may not have executed. Software
       returns to step 1 if the reset came before step 2 showed DIVERT
       set. Otherwise it repeats the step that the reset interrupted (step
       3 or 6 with the STATUS reads after it, or the table update in step
       5) and goes on from there. A reset after step 6 has begun takes it
       back to step 6.
   * - both
     - DIVERT is cleared with CONFIG and the enables, as at power-up.
       Software starts again from step 1, and in step 5 writes CONFIG as
       after a core reset and repeats the interrupted table update.

A core reset disables the tuples of every slice, and a slice whose DIVERT
is clear then gives no match and no overflow until its ENABLE is written
again, as in release 2.1.

The edges below count from W, the ``ring_clk`` edge at which a DIVERT
write executes, which is the edge at which the slice's node samples the
idle word after the frame's data word. C1 is the first ``core_clk`` edge
after W and Cn the n-th. A result carries the old value of DIVERT, the new
one or either, by the edge at which its register captures it. After a
write of 1 the new value is overflow set. After a write of 0, overflow is
set only by the slice's scheduler, a contested word or another slice. A
result of the top is at the east port, with ``result_valid``, in the cycle
after its capture edge.

.. list-table:: Results after a DIVERT write
   :header-rows: 1
   :widths: 40 20 20 20

   * - Result and register
     - Old value
     - Either
     - New value
   * - slice ``result_data[21]``, output register of the slice
     - C2 and earlier
     - C3, C4
     - C5 and later
   * - top ``result_data[0]``, result register, DIVERT of NW or SW
     - C6 and earlier
     - C7, C8
     - C9 and later
   * - top ``result_data[0]``, result register, DIVERT of NE or SE
     - C5 and earlier
     - C6, C7
     - C8 and later

Without delays the new value appears at C3 in the slice and at C7 (NW, SW)
and C6 (NE, SE) at the top. The derivation is in the Irwell-CLS
specification, section Release 2.2, Bounds. With the steps above the bounds
leave a wide margin. The first lookup that samples a tuple disabled in step
3 is captured in the slice at C42 or later, counted from the W of step 1.
The last lookup that samples it disabled before step 6 takes effect is
captured at least 44 core cycles before the W of step 8, as long as no
reset came between. Every lookup that saw a disabled tuple therefore
leaves with overflow, and every result captured in the slice at C5 or later
after the W of step 8 leaves without the diverted overflow.

Counters
--------

The hit and overflow counters are 48 bits wide in the core domain. Each counts
the results with hit, or with overflow, in the cycle in which their
``result_valid`` is high at the east port, and wraps at 2^48. A core reset
clears both. A SNAPSHOT copies both counters in one core_clk cycle, taking the
values before that cycle's increment.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A table write and a lookup on one SRAM word (Bloom, rule or action)
     - The lookup reads the new word when its read is after the write cycle,
       and the old word otherwise, whole in both cases. Which lookups read
       after depends on the crossing and is not fixed at the ports. A key
       taken at or before the ring_clk edge at which the write frame's header
       is sampled at ``ring_in`` reads the old word. A key taken after a later
       frame that shows the write ended (section Write handshake) has left
       ``ring_out`` reads the new word, when no reset came between. Between
       the two either word is read. One lookup can read the new word in one
       SRAM and the old word in another.
   * - A table write and a lookup's read on one SRAM in one cycle
     - The lookup wins and the write waits (section Table writes), except for
       spill reads.
   * - A rule write and a spill read on one bank in one cycle
     - The write wins. The spill entry can still take the other cycle of its
       window, and it sets the lookup's overflow when it stays unread.
   * - Two ring accesses to one node
     - Frames are handled in ring order. While the handshake of a posted write
       keeps the node busy, a later write to the node is refused and changes
       nothing, and a later read is executed. Reads, and writes of STAGE,
       ACTION_STAGE, MASK, CONFIG and DIVERT, start no handshake, so they
       can follow each other one idle word apart.
   * - A ring access to a node whose core is in reset
     - A write whose header the node samples after ``core_rst_n`` fell is
       refused in the same way (section Minimum length), and a read is
       executed. A posted write that the core has not executed when its
       reset takes effect is dropped (section Resets). This includes a
       write that the node took just before the fall, as long as the reset
       meets its minimum length.
   * - Posted writes to different nodes
     - Independent. Each node has its own handshake, and the order in which
       the writes execute in the core is free.
   * - A mask change and lookups in flight
     - Software changes a mask word of tuple t only while the tuple is
       disabled and drained, 20 core_clk cycles after the core executed an
       ENABLE write with bit t clear. A MASK write that the node takes after
       that ENABLE write meets this, because the rest of the handshake and
       the MASK frame itself take longer than 20 core_clk cycles.
       The testbench asserts the rule. Lookups of that slice while it is
       broken give results that are not specified.
   * - A hash mode change and lookups in flight
     - Release 1.1. Software changes the value of CONFIG bit 0 only while
       every tuple of the slice is disabled and drained, as for a mask, and
       then rewrites the slice's tables (Irwell-CLS specification, section
       Table updates). A write of the value CONFIG already holds is allowed
       at any time. The core reset clears CONFIG while it holds the enables
       clear, which meets the rule. The testbench asserts the rule. A change
       that breaks it gives results of that slice that are not specified.
   * - A hash mode change-over and traffic
     - Releases 1.1, 2.0 and 2.1. The slice's tuples are disabled for the
       whole change-over, so its rules give no match and no overflow. A
       packet whose best rule is in that slice gets a lower match from
       another slice or a miss with overflow clear. Software moves that
       traffic to rules in other slices before the change-over, or accepts
       those results while it lasts. A mask change does the same to the
       packets of its tuple.

       Release 2.2. Software sets DIVERT for the change-over (section
       Divert), so every packet leaves with overflow for as long as the
       tuples are disabled, and the slow path classifies it. The slow
       path then takes every lookup of the classifier for the length of
       the change-over. Software that does not set DIVERT gets the results
       of release 2.1.
   * - A DIVERT write and lookups
     - Release 2.2. Each result carries the old or the new value by the
       edge at which it is captured (section Divert). Each slice switches
       at its own time.
   * - An ENABLE write and lookups
     - A lookup uses the enables it samples in its s0. The bounds of the
       first row apply to the change, and each slice switches at its own
       time.
   * - A counter snapshot and counter increments
     - The snapshot takes the values before that cycle's increment. HIT_SNAP
       and OVF_SNAP therefore count the same first n results after the last
       core reset. Every result given before the ring_clk edge at which the
       SNAPSHOT header is sampled at ``ring_in`` is counted. No result given
       after a later frame that shows the SNAPSHOT ended (section Write
       handshake) has left ``ring_out`` is counted.
   * - A snapshot read and a new snapshot
     - The snapshot registers change only while a SNAPSHOT keeps the top node
       busy, so words read while the node is not busy belong to the last
       SNAPSHOT that executed. Software reads STATUS until bit 0 is clear and
       sends no posted write to the top node until it has read all six
       words.
   * - Spill entries of two lookups
     - The older lookup's entries leave before the newer one's enter at the
       end of its s4. Entries that find the queue full set the newer
       lookup's overflow.

Resets
======

Each reset input is asserted asynchronously and released synchronously inside
each level. The synchronizer output falls at the second edge of its clock
after the input falls, or at the third when the fall comes too close before
the first, and the logic behind it is cleared at the next edge. The output
rises after the fourth edge after the input rises (section Release).

.. list-table:: What each reset does alone
   :header-rows: 1
   :widths: 16 42 42

   * -
     - ``core_rst_n``
     - ``ring_rst_n``
   * - Clears
     - lookups in flight, tuple enables, both counters, the core side of the
       handshakes, and in release 1.1 the hash mode (CONFIG). The key guard
       restarts.
     - the parse state, output valid, request and busy of the nodes
   * - Keeps
     - masks, staging words, the ENABLE read value, snapshot registers, SRAM
       contents, all other ring state, in release 2.2 DIVERT
     - lookups, tuple enables, counters, masks, staging words, snapshot
       registers, SRAM contents, in release 1.1 the hash mode (CONFIG),
       and in release 2.2 DIVERT
   * - During the reset
     - keys are ignored and ``result_valid`` is low. Each node refuses every
       write and executes every read from the fall of ``core_rst_n`` until
       its ring view of the core reset clears (sections Minimum length and
       Release).
     - ring words are dropped and ``ring_out`` is idle. Lookups go on.
   * - A posted write not yet executed
     - dropped, acknowledged without executing
     - may or may not execute, but writes the whole word or nothing

Both resets together do both, and a posted write not yet executed is dropped.
In release 2.2 they also clear DIVERT (section Slice registers).
At power-up both resets are asserted together. The tuple enables are then
clear, so lookups give a result with hit, overflow, action and index at
zero until software loads the tables and enables tuples. The ENABLE read value
differs from the core's enables after a core reset, and software rewrites
ENABLE after one, in release 1.1 after CONFIG.

What a core reset alone did to a posted write sent before ``core_rst_n`` fell
follows from the reply and from whether software saw the write end (section
Write handshake).

.. list-table:: A posted write and a core reset alone
   :header-rows: 1
   :widths: 45 55

   * - Seen by software
     - Outcome
   * - Reply with refused set
     - Not executed. The table word or snapshot keeps its old value.
   * - Reply with refused clear, the write seen to end before the fall
     - Executed. The new table word or snapshot stands.
   * - Reply with refused clear, the end not seen before the fall
     - Executed or dropped. The table word or snapshot holds the old or the
       new value, whole.

In the last case the outcome depends on whether the core executed the write
before its synchronized reset took effect, and a table write can wait up to
260 core_clk cycles for its free cycle (section Table writes). The reply is the
same for both outcomes, and STATUS reads 0 for both once the handshake has
ended after the reset, so the ring does not show which one occurred. Software
sends such a write again after the reset, which leaves the new value, or tells
the two values apart by a lookup of a key that reads the word.

Minimum length
--------------

Both clocks must run while a reset is asserted. ``core_rst_n`` must stay low
for at least 30 ns, which is six ring_clk cycles and 36 core_clk cycles.
``ring_rst_n`` must stay low for at least 20 ns, which is four ring_clk cycles
and 24 core_clk cycles. Inside the core domain a reset acts at one
synchronized core_clk edge, so neither length is set by the core logic.

The core reset must outlast every posted write that a node takes just before
``core_rst_n`` falls. The request of such a write must already be high when the
core leaves reset, so that it is acknowledged without being executed. Ring_clk
edges below are counted from the fall of ``core_rst_n``, edge 1 being the first
edge after it, and edge 0 the last edge before it.

Each node takes its refusal for the core reset from the ring-domain
synchronizer's first stages, which are cleared by ``core_rst_n`` itself, so
the refusal asserts with the fall and does not wait for a ``ring_clk`` edge.
The node samples it once, into the refused bit of the reply, and executes a
write only when that bit is clear, so the reply and the outcome always agree.

.. list-table:: Writes around the fall of the core reset
   :header-rows: 1
   :widths: 24 76

   * - Ring_clk edge
     - Event
   * - 0 or earlier
     - A write header sampled here is taken, before the fall. The write is
       executed or dropped as the table "A posted write and a core reset
       alone" gives.
   * - 1 and later
     - A write header sampled here is refused and changes nothing, until
       the release (section Release). When the fall comes less than the
       refusal's delay before edge 1, a header sampled at edge 1 can still
       be taken. That delay is held to one core_clk period, like every path
       from a raw reset, and the core enters reset at its third core_clk
       edge after the fall, two periods after it at the earliest, so such a
       write was taken before the core was in reset.
   * - 3, or 4
     - The last write taken, at edge 0 or in that case at edge 1, samples
       its idle word and raises its request.

Edge 4 comes at most 20 ns after the fall. The core leaves reset after the
fourth core_clk edge of the release (section Release), and the request must
have passed the core's two synchronizer flops by then. After a 30 ns reset the
request is high at least 10 ns before the release, which leaves time for a
first sample to resolve. A write whose frame the reset cuts into is a run that
is not three words long, and is not executed.

Releases 1.0, 1.1, 2.0 and 2.1 refuse only from the synchronized ring view of
the core reset, which asserts at edge 2, or 3 when the fall comes too close
before edge 1. Those nodes take a write header sampled at edge 1 or 2, or 3,
after their core has gone into reset, answer it done and not refused, and
drop it. Software on those releases sends every write again after a core
reset that it has not seen end.

A ring reset clears the node's parse state and request itself, so it needs no
such allowance. After a ring reset the core must see the request fall and drop
its acknowledge before the node leaves reset. The request falls at ring_clk
edge 3 or 4 after the fall of ``ring_rst_n``, the core drops its acknowledge
within four core_clk cycles, and the node's synchronized acknowledge is low by
edge 7. After a 20 ns ring reset the node leaves reset after edge 8 at the
earliest.

Assertion
---------

When ``core_rst_n`` falls between core_clk edges A0 and A1, the result of the
key taken at edge n is captured at edge n + 16. Results captured at A2 or
earlier leave normally, a result captured at A3 may leave, and later ones are
lost. Results that leave are complete and correct, and the counters count only
results of keys taken after the release.

When ``ring_rst_n`` falls, each node's output is idle from the third or fourth
ring_clk edge on. A frame cut by the reset reaches the later nodes as a run
that is not three words long and is not executed. A write that a node
executed before its reset took effect stands.

Release
-------

Edge 1 is the first rising edge of the clock in the second column at which the
released input is high and meets recovery. A release that misses recovery
counts from the next edge. The slices' own synchronizers can release one edge
after the top's, which the counts below cover.

.. list-table:: First transfer accepted after a release
   :header-rows: 1
   :widths: 20 12 68

   * - Release
     - Edges of
     - First accepted
   * - ``core_rst_n``
     - core_clk
     - The top leaves reset after edge 4 and the key guard holds for edges 5
       to 8. A key sampled at edge 9 or later is taken, and one sampled at
       edge 8 or earlier is ignored. Its result follows 17 cycles later.
   * - ``core_rst_n``
     - ring_clk
     - The ring's view of the core reset clears after edge 4. A write whose
       header is sampled at ``ring_in`` at edge 5 or later is not refused for
       the core reset.
   * - ``ring_rst_n``
     - ring_clk
     - The top node leaves reset after edge 4. It drops its input and sends
       idle words until it has sampled an idle word at edge 5 or later. A
       header sampled at edge 6 or later, after such an idle word, is taken,
       and every later node takes it too.

No port accepts a transfer while the logic behind it is in reset. Keys are
ignored during the core reset and its guard. Ring words are dropped during the
ring reset. A write to a node whose core is in reset is refused, so it
changes nothing in the core domain, from the fall of ``core_rst_n`` until the
ring view of the core reset clears (section Minimum length gives the
exception of releases 1.0 to 2.1).
