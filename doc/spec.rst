========================
Irwell-CLS specification
========================

Irwell-CLS is the packet classifier of a router line card. It takes one
128-bit key every two cycles of a 1.2 GHz core clock and returns, 17 cycles
later, the action of the highest-priority rule that the key matches. The line
card ASIC carries eight classifiers, one for each 400GbE port. A rate of 600 M
lookups/s covers the 595.2 Mpps of minimum-size frames and leaves one slot in
128 for table writes.

The rules are grouped into 32 tuples (mask sets), eight in each of four
identical slices. For each tuple a slice masks the key, hashes it with a fixed
H3 matrix, and tests three bits of a one-bit blocked Bloom filter. The tuples
whose filter hits become candidates. The verify scheduler sends the candidates
to four rule banks, where the stored masked key is compared, and the slice
keeps its highest-priority match. The top resolves the four slice results by
priority, reads the action of the winning rule from a 4,096-entry action
table, and drives a 69-bit result out of the east edge. A lookup whose
candidates could not all be read is marked with the overflow bit, and the
packet then goes to the slow path.

Masks, Bloom bits, rules and actions are loaded through a 16-bit register ring
on its own 200 MHz clock, which passes through the top and then through each
slice. Software keeps the counting Bloom filters and writes only their bits.
The ring also reads two 48-bit counters of hits and overflows.

The design is built in ASAP7 with the kit's fakeram macros, as two levels.
``cls_slice`` is a hardened partition that is placed four times, with about
25,000 cells and 8 SRAMs. ``cls_top`` holds the spine, the action table and
the four slice instances, with about 10,000 cells and 2 SRAMs of its own. As
placed, the design has about 110,000 cells and 34 macros.

The ports, the register map, the ring protocol, the resets and the rules that
software or a testbench can observe are given in Irwell-CLS interface. The
cell counts, areas, delays and power figures in this document are estimates
of the plan. Measured figures are kept in the run records.

Names
=====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Levels (modules and sign-off configurations)
     - ``cls_top``, ``cls_slice``
   * - Slice instances
     - ``u_slice_nw`` and ``u_slice_ne`` in the north row (R0),
       ``u_slice_sw`` and ``u_slice_se`` in the south row (MX)
   * - Slice numbers (rule index and ring order)
     - 0 = NW, 1 = NE, 2 = SW, 3 = SE
   * - Clocks (port and SDC names)
     - ``core_clk`` (0.833 ns), ``ring_clk`` (5.0 ns)
   * - Modes
     - ``func``, ``shift`` (both clocks at 10 ns, ``scan_en`` = 1)
   * - Resets
     - ``core_rst_n``, ``ring_rst_n``, active low, asserted asynchronously
   * - Sizing parameter
     - ``TUPLES`` in ``cls_pkg``, tuples per slice, 8 planned, 6 to 8 allowed

Lookup pipeline
===============

Cycle 0 is the cycle in which ``key_valid`` is high at the west port. A
register named in cycle n captures at the end of cycle n. Inside a slice, s0
is the cycle after the slice input register S0 has captured the key, so s0 is
cycle 2 in the west slices and cycle 3 in the east slices.

.. list-table:: Top pipeline
   :header-rows: 1
   :widths: 8 28 28 36

   * - Cycle
     - West slices (NW, SW)
     - East slices (NE, SE)
     - Top
   * - 0
     -
     -
     - K0 intake register captures the key
   * - 1
     - S0 captures from K0
     -
     - K1 station at the middle of the spine captures from K0
   * - 2
     - s0, hash
     - S0 captures from K1
     -
   * - 3
     - s1
     - s0, hash
     -
   * - 4 to 11
     - s2 to s9
     - s1 to s8
     -
   * - 12
     - s10, output register captures
     - s9
     -
   * - 13
     - s11, result at the slice port
     - s10, output register captures
     - R1 station captures the west results
   * - 14
     -
     - s11, result at the slice port
     - RS captures the four slice results
   * - 15
     -
     -
     - resolve, action SRAM address and enable, resolved fields and tag
       registered
   * - 16
     -
     -
     - action read data, result register captures
   * - 17
     -
     -
     - ``result_valid`` high at the east port

The latency is 17 cycles for every lookup, one below the limit of 18. The west
slices see the key one cycle earlier and their results pass one more station,
so the two halves reach RS together. The spare cycle is kept as margin for a
spine station that layout may prove necessary.

.. list-table:: Slice pipeline
   :header-rows: 1
   :widths: 10 50 40

   * - Slice cycle
     - Work
     - Registers at its end
   * - s0
     - mask and H3 hash of each tuple, tuple enables sampled
     - H per tuple (Bloom row of 7 bits, three 6-bit bit numbers, bank of 2,
       bank row of 8), key copy, even read commands and Bloom write grants
       for s1
   * - s1
     - Bloom SRAM k reads tuple 2k, its bit numbers predecoded 3:8
     - predecoded bit numbers (48 flops per SRAM), odd read commands
   * - s2
     - even tuples tested, SRAM k reads tuple 2k + 1, its bit numbers
       predecoded
     - hits of even tuples, odd predecode, bank (one-hot) and bank row of
       each tuple for the scheduler, key copy
   * - s3
     - odd tuples tested
     - hits of odd tuples
   * - s4
     - verify scheduler orders the candidates of each bank
     - bank commands for s5, slot 1 commands, spill arrivals, overflow of a
       fifth candidate, key copy
   * - s5
     - slot 0 read in each bank, its masked key formed, spill arrivals placed
       in the queue
     - masked key (MK) and tags of each bank, bank commands for s6
   * - s6
     - slot 0 compare, slot 1 read and its masked key
     - match register of each bank holds slot 0, MK of slot 1, key copy
   * - s7
     - slot 1 compare, own accumulator takes slot 0, first spill window
       cycle
     - own best, match register holds slot 1
   * - s8
     - compare of the s7 spill read, own accumulator takes the better of
       itself and slot 1, second spill window cycle
     - own best of the slot reads, match register holds the s7 spill read
   * - s9
     - compare of the s8 spill read, spill accumulator takes the better of
       the own best and the s7 spill read
     - spill best, match register holds the s8 spill read, flag set when
       that read beats both
   * - s10
     - best of each bank, pick across the four banks
     - output register
   * - s11
     - result at the slice port
     -

Each stage runs once for each lookup. Keys arrive at any spacing of two cycles
or more, so each Bloom SRAM reads its two tuples in two consecutive cycles and
no stage needs a fixed phase. At a spacing of two, cycles s7 and s8 of one
lookup are cycles s5 and s6 of the next. In one cycle a bank can then serve the
older lookup's spill read while another bank serves a slot read of the newer
lookup. Each MK and each match register therefore carries a spill flag that
tells the two lookups apart, the key copies of both lookups reach the MK
multiplexers, and the slot and spill results accumulate in separate
registers. The key is carried to s8 in copies loaded at the ends of s0, s2, s4
and s6, each held for two cycles. The bank and row fields of H are registered
at the end of s2 for the scheduler, since S0 and H are overwritten by the next
lookup before s4. The slice latency from S0 to the output register is 11
cycles.

Slice units
===========

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Unit
     - Cells and macros
     - Content
   * - Hash
     - about 15,000 XOR2 (estimate)
     - masked key and H3 hash of each tuple, 35 output bits each, and in
       release 1.1 the tuple's offset in hash mode 1
   * - Bloom test
     - 4 ``cls_sram_256x64``
     - one 64-bit word per tuple and lookup, three bits tested
   * - Verify scheduler
     - logic only
     - candidates onto bank slots, four-entry spill queue, overflow
   * - Rule banks
     - 4 ``cls_sram_256x128``
     - 256 rule words per bank, 1,024 per slice
   * - Compare and pick
     - 112-bit compares
     - masked key match and best match beside each bank, one pick across
       the banks
   * - Ring node
     - ``cls_slice_ctrl``
     - ring node, registers, mask copies, staging words, write handshake
   * - Resets
     - ``cls_reset_sync`` (3)
     - core reset on core_clk, ring reset on ring_clk, core reset on ring_clk

Hash
----

Each tuple ANDs the 112-bit key with its mask and forms 35 parity bits, each
over the masked key ANDed with one row of an H3 matrix. The rows are derived
at elaboration from a fixed seed by the function ``h3_row`` in ``cls_pkg``,
which the reference model imports, so the RTL and the model use the same bits.
The matrix depends on the tuple number within the slice. The outputs give the
Bloom row (7 bits), three bit numbers (6 bits each), the rule bank (2 bits)
and the bank row (8 bits). The exact definition is in Irwell-CLS interface,
section Hash.

Release 1.1 adds a hash mode, bit 0 of the slice register CONFIG. In mode 1
tuple t XORs a fixed offset, the function ``hash_offset`` in ``cls_pkg``, into
its 35 bits. The offset is applied at the outputs of the hash register, so the
parity trees and the register are those of release 1.0. It moves the zero
masked key of tuple t to bank t mod 4 and row t / 4, and sets the zero key's
three Bloom bit numbers to 0, 21 and 42. Mode 0 is the reset value and is the
hash of release 1.0, so release 1.0 software runs unchanged. Like the masks,
the mode is static in the core, and its value changes only while every tuple
of the slice is disabled and drained.

The core reset clears CONFIG together with the tuple enables, and a ring
reset alone keeps it. A ring reset leaves the tuples enabled and lookups going
on, so clearing the mode there would move the Bloom bits and words of every
enabled tuple under traffic. After a core reset the tuples are disabled anyway
and software writes CONFIG again before ENABLE.

A row selects about half of the 112 key bits, so the hash is about 8 x 35 x 55
two-input XORs, roughly 60% of the slice. The cell count therefore scales
almost linearly with ``TUPLES``. Every key bit reaches about 140 XOR inputs
through the eight mask ANDs, which takes a buffer tree from S0.

Bloom test
----------

Tuple t uses Bloom SRAM t/2 at address {t mod 2, Bloom row}. Even tuples read
in s1 and odd tuples in s2. The read and write commands of each SRAM are
registered a cycle ahead, beside the SRAM. While the SRAM reads, the three
bit numbers of the tuple are predecoded 3:8 from H into two one-hot halves
each and registered beside the SRAM, 48 flops per SRAM. Each bit select is
then an AND2 of two of these flops and settles before the word arrives. The
read data passes only an AND, a 64-input OR and the AND3 of the three bits. A
register of the full one-hot selects would take 1,536 flops, which do not fit
in the Bloom channel. A disabled tuple does not read its SRAM and its hit is
forced low, so an unwritten SRAM word never reaches the scheduler. The
number of Bloom SRAMs is (``TUPLES`` + 1) / 2, which is 4 for 7 or 8 tuples.

Verify scheduler
----------------

The scheduler takes the candidates of a lookup in s4 and gives each its bank
and row from H. The first two candidates of a bank, in tuple order, take the
bank's slot 0 and slot 1 reads in s5 and s6. The third and fourth enter a
four-entry spill queue and are read in s7 or s8, in a bank cycle that no slot
read and no pending rule write claims. Any further candidate, an entry that
finds the queue full, and an entry still unread at the end of s8 set the
lookup's overflow bit. At most two spill entries per bank are admitted,
because a third could never be read within its window. The exact rules are in
Irwell-CLS interface, section Verify scheduler.

The bank fields of H are registered one-hot at the end of s2, so in s4 each
candidate's place in its bank is a count of the earlier candidates in the
same bank. The first candidate of each bank drives that bank's command
register for s5 directly. Slot 1, the spill arrivals and the overflow of a
fifth candidate are registered at the end of s4. The arrivals are placed in
s5, in tuple order, into the queue entries that are free after the leaves at
the end of s4, and an arrival that finds four entries present sets overflow
and is never read. Keys are at least two cycles apart, so nothing else enters
the queue in s5, and this is the same as entering at the end of s4.

Every bank has a command register beside it, loaded in each cycle for the
next: chip enable, write, read, spill flag, tuple select and row. The SRAM
pins and the compare are driven from these flops, and the held write data
goes to the SRAM pins ungated.

Rule banks, compare and pick
----------------------------

A rule word holds the masked key (bits 111:0), a valid bit (112), the tuple
number (115:113), the contested flag (116) and the priority (127:117). A
candidate matches when the word is valid, the tuple number is the candidate's
and the masked key is equal. A read that does not match at a word with the
contested flag set is a contested miss (section Rule collisions). The
masked key of each read is formed from the carried key and a second copy of
the masks that sits beside the rule banks, and it is registered with the
address, ahead of the compare. The compare result goes into the bank's match
register (match, contested miss, spill flag, priority and row).

Each bank keeps its best match beside it in two accumulators. The own
accumulator takes slot 0 at the end of s7 and the better of itself and slot 1
at the end of s8. The spill accumulator takes the better of the own best and
the s7 spill read at the end of s9, in the cycle in which, at a key spacing of
two, the own accumulator starts on the next lookup. The s8 spill read is
compared in s9 against both inputs of the spill accumulator, and a registered
flag selects it in s10 when it beats both. In s10 the best of each bank goes
to one pick across the four banks, which feeds the output register, so only
the four bank results travel to the pick. Within a bank the higher priority
wins, then the lower row, and across the banks the higher priority, then the
lower bank. The slice result therefore has the highest priority and then the
lowest rule index {bank, row}. In release 1.1 the index of a rule depends on
the hash mode, so the winner among overlapping rules of equal priority can
differ between the modes. Software gives overlapping rules distinct
priorities.

Contested misses are gathered beside the matches. A flag of the own slots
collects the misses of s7 and s8, the spill accumulator's flag takes it with
the s7 spill read's miss at the end of s9, and the s8 spill read's miss joins
in s10. The four bank flags are ORed with the scheduler's overflow into the
overflow bit of the output register.

Ring node
---------

``cls_slice_ctrl`` holds the ring node (``cls_ring_node``), the two mask
copies, the eight 16-bit staging words, the ring copy of the tuple enables,
the hash mode register of release 1.1 and the handshake that posts enable,
Bloom and rule writes to the core domain. The node refuses a write while
the handshake is busy or the core is in reset, and in releases 2.2 and 3.0
also while the cleared stage of the core reset's ring synchronizer is low.
That stage changes at any time, so the node samples the refusal once, into
the reply's refused bit, and drops a refused run when its address word
arrives (Irwell-CLS interface, section Minimum length). The masks are ring-domain registers
without reset, and the hash mode is cleared by the ring view of the core
reset. Both are quasi-static into the core, which is allowed because software
changes a mask only while its tuple is disabled and drained, and the mode only
while every tuple of the slice is. The rule write staging sits in the rule
channels, next to the banks it writes.

A Bloom or rule write is offered to the datapath from the core cycle in which
the synchronized request edge is seen. Each Bloom SRAM and each bank registers
its grant a cycle ahead, so the write runs in the first free cycle after that
one (Irwell-CLS interface, section Table writes). A grant registered in the
last cycle of a request still writes in the next cycle, with the held data,
so a write cut by a ring reset is whole or absent.

Top units
=========

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Unit
     - Place
     - Content
   * - K0 intake
     - west end of the spine
     - key register, key guard after the core reset
   * - K1 and R1 stations
     - middle of the spine, where the four slice corners meet
     - key to the east slices, west slice results to RS
   * - RS and resolve
     - east column
     - four slice results, highest priority with ties to the lower slice
       number, OR of the overflow bits
   * - Action table
     - east column, 2 ``cls_sram_2048x39``
     - 4,096 actions of 39 bits, rule index bit 11 selects the SRAM
   * - Tag delay
     - spine and east column
     - 15 stages after K0 without reset, the tag never enters a slice
   * - Result register
     - east column, beside the east edge
     - 69-bit result and its valid
   * - Counters
     - east column
     - 48-bit hit and overflow counters in the core domain
   * - Top ring node
     - south end of the east column
     - ``cls_top_ctrl``, action staging, action write, counter snapshot,
       status
   * - Resets
     - middle of the spine
     - three ``cls_reset_sync``, as in the slice

A lookup without a hit reads no action. Its resolved index is zero, so the
action SRAM address is never unknown, and the action is forced to zero from
the registered hit. The rule index of a hit is {slice[1:0], bank[1:0],
row[7:0]}, so the north slices use the first action SRAM and the south slices
the second. The two SRAMs share their address and write data, so a lookup
read of either one holds back an action write to both.

The top node takes ``ring_in`` into its node register, and ``ring_out`` comes
straight from the node register of slice 3 (SE) without a register in the
top. The core loads the snapshot registers while the top node is busy, so the
node masks snapshot reads with busy (Irwell-CLS interface, section Top
registers) and the ring never samples them while they can change.

Floorplan
=========

The die is a rectangle of about 2:1 with its long axis west to east. The
spine runs along it between the two slice rows. The north slices are placed at
R0 and the south slices at MX, mirrored about the spine, so all slices have
their pins on the spine-facing edge. Keys enter at the west edge and results
leave at the east edge.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Size and place
   * - Slice
     - about 215 x 110 um, set from the first trial placement at 53%
       utilization (cells, taps and macros over the core)
   * - Die
     - about 508 x 245 um (2.07:1), the slices in the four corners west of
       the east column, flush with the die edges
   * - Channel between west and east slices
     - 12 um, ring_clk, resets and ring from the south edge, scan from the
       north edge
   * - Spine
     - about 25 um tall, the full length between the rows
   * - East column
     - about 66 um wide, the two action SRAMs upright and centred on the
       spine, their pins facing a shared logic channel
   * - Layers
     - slices M1 to M5 (signals on M2 to M5, M1 left to the cells), top
       signals M2 to M7 (over the slices on M6 and M7),
       power mesh on M8 and M9

Macro areas
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 25 15 15 15

   * - Macro
     - Size (um)
     - Area (um2)
     - Per slice
     - Per die
   * - fakeram_256x64
     - 16.72 x 42.0
     - 702
     - 4
     - 16
   * - fakeram_256x128
     - 16.72 x 84.0
     - 1,404
     - 4
     - 16
   * - fakeram7_2048x39
     - 20.33 x 166.6
     - 3,387
     -
     - 2

The slice macros take 4 x 702 + 4 x 1,404 = 8,427 um2.

Slice outline
-------------

A scan flop (SDFHx1) takes 0.36 um2 and the smallest XOR 0.13 um2, so a cell
of this design, mostly hash XORs, averages about 0.16 um2. The outline of
215 x 110 um is 23,650 um2. At 53% it holds 12,535 um2 of cells, taps and
macros. Without the macros (8,427 um2) and about 130 um2 of tap and end cap
cells, 3,980 um2 remain, which is about 25,000 cells. The outline therefore
holds the planned 25,000 placed cells. Scan, the clock tree and timing repair
are expected to add 10 to 15% to the synthesized count, and that growth has to
stay inside the same 25,000. The outline is set from the first trial placement
and is frozen with the RTL.

Inside a slice the macros form a wall along the outer edge. The Bloom SRAMs
stand in pairs, one above the other (2 x 42 um = 84 um, the height of a rule
bank), so the wall has six columns of equal height: two Bloom columns in the
west and the four rule banks to the east. Neighbouring columns face each other
(MY, then R0) across a channel that holds their bit test or compare logic:
22 um for the Bloom channel and 18 um for each of the two rule channels. The
plan had 14 um, which the first global route showed to be too narrow at the
channel mouths, where about 700 nets (rule) and 870 nets (Bloom) leave a
channel. Columns that stand back to back keep a gap of 0.45 um, so that no
sliver of M4 is left between their pins. The wall runs from x = 55.4 um to
the east edge, 159.3 um wide, and the rule banks stand flush with the north
edge. The height left along the spine edge is about 26 um, which forms the
logic band.

The hash sits in the western logic area (about 55 x 110 um) beside the key
pins, the scheduler in the middle of the band, and the pick logic at the east
end of the band beside the result pins. Soft blockages keep plain logic out of
the channel mouths until detailed placement. The macros block M1 to M4 and M5
is vertical, so west to east nets cross the band. Forming the masked
keys in the west would send about 640 nets across it. The masks are therefore
kept a second time beside the rule banks, written by the same ring accesses,
and only the key crosses.

The 184 slice pins (key 113, result 24, ring 34, clocks and resets 4, scan 9)
lie on the spine-facing edge, which is the south edge in the slice's own
frame. MX keeps the order of pins along x, so one pin order serves both rows.
The key pins take the western part of the edge and the result pins the
eastern part, which follows the direction of flow in the spine for both the
west and the east slices. The ring and scan pins sit between them.

Die
---

The die is 2 x 110 + 25 = 245 um tall and 2 x 215 + 12 + 66 = 508 um wide.
The channel between the west and east slices is the 12 um that the
requirements allow. It carries about 40 nets from the south edge and 9 from
the north edge, against more than 500 vertical tracks on M3, M5 and M7.

The spine is 25 um tall, which gives about 390 tracks on M6 and 520 on M4.
Its widest section, just east of the middle, carries the key to the east
slices (113 nets), the tag (16) and the two west results from R1 to RS (48).
The remaining room holds K0, K1, R1, the tag stages and the buffers of the key
bus.

The two action SRAMs stand side by side in the east column, the western one at
MY and the eastern one at R0, so that their pins face a logic channel of about
17 um between them (66 - 2 x 20.33 - 4 x 2 um of halo). Centred on the spine,
each SRAM spans about 39 to 206 um of the die height, and about 37 um at the
north and south ends of the column hold RS, the resolve, the counters and the
top ring node. The result register sits beside the east edge at the spine,
and the result nets reach the east edge pins over the eastern SRAM on M6.

Timing budgets
==============

The slow corner is SS at 0.63 V and 100 C, where the cycle is 833 ps. Setup
uncertainty is 25 ps and hold uncertainty 8 ps, and timing carries 5% OCV.
Sign-off times the extracted layout from the Liberty tables without
crosstalk, and the flow times and repairs the design against that reading.

.. list-table:: Flop to flop at SS (estimate)
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - Cycle
     - 833
   * - Setup uncertainty
     - -25
   * - OCV at 5% on clock and data
     - about -40
   * - Clock to output of an LVT scan flop (SDFHx1)
     - -70 to -90
   * - Setup of the capturing flop
     - -25
   * - Left for logic and wire
     - about 660

A fakeram read takes 218 ps in the kit's typical-only view. A 10% derate for
the missing slow corner makes it 240 ps, so about 515 ps remain after an SRAM
(833 - 25 - 240 - 25 - about 28 of OCV). That pays for the bit test after a
Bloom read and the 112-bit compare after a rule read. The selects of the bit
test are one AND2 after their flops, so they settle before the read data, and
the masked key is registered ahead of its compare for the same reason.

The hash is the longest logic after a flop. A parity over about 55 bits is six
levels of XOR2 after the mask AND, inside the 660 ps with the fan-out tree of
the key.

Flops and clock buffers are LVT, because SLVT flops alone would take 15 to 20%
of the cells. SLVT goes to the hash trees and the paths after the SRAMs,
within the limit of 28% of the cells.

Spine hops
----------

K0 to K1 and R1 to RS each span about 220 um of buffered M6. With clock OCV
each hop is estimated at about 325 ps, which leaves about 335 ps of the
660 ps. The other top segments are short. K0 feeds the key pins of the west
slices at the west end, K1 feeds those of the east slices just east of the
middle, the west result pins end at R1, and the east result pins end beside
the east column.

Slice ports
-----------

Slice inputs go straight to a flop and slice outputs come from a flop, so
each core_clk port budget splits one period between a top register and a
slice register. Of the 808 ps left after uncertainty, the slice needs about
180 ps from a key pin to S0 (pin buffer, wire, setup and 30 ps of skew) and
about 270 ps from its output register to a result pin. The top needs about
220 ps before a key pin, for 110 um of buffered wire from K0 or K1 at about
1 ps/um, 80 ps of clock to output and 30 ps of skew and OCV, and about
130 ps after a result pin, for 70 um of wire to R1 or RS with setup. Each
direction leaves about 400 ps, which is split evenly, so the outside of the
slice gets 420 ps on the key inputs and 330 ps on the result outputs. The
ring_clk ports get 3.0 ns of 5.0 ns each way, which leaves 1.0 ns for the
longest hop through the top (NE to SW, about 300 um). The derivation takes
the farthest pins, so one budget holds in all four placed contexts
(estimate). The budget assumes that the slice port flops and the top flops see
the same clock (section Clocking) and is confirmed by flat timing of both
levels.

Top ports
---------

The key inputs have an input delay of 375 ps, because the parser is adjacent,
so 833 - 375 - 25 = 433 ps remain to K0 less its setup, plus the insertion
delay of K0. The results have an output delay of 415 ps into 10 fF, because
the packet editor sits across a channel, so 833 - 415 - 25 = 393 ps remain
from the edge at the ``core_clk`` port to the result pins. With about 80 ps of
clock to output and about 60 ps for the output drive and OCV (estimates), the
clock must reach the result register within about 250 ps. The ring ports have
2.0 ns in and out against 5.0 ns.

Hold margin of the slice
------------------------

The slice is signed off alone, but inside the top its registers see the top's
clock at the slice pins and the top's loads on its ports. Flat timing of the
top with the routed slices has read hold inside a slice 4 to 6 ps worse than
the slice's own sign-off at FF. The slice therefore keeps 10 ps of hold slack
at FF in its own sign-off, 6 ps for that difference and 4 ps of reserve. The
flow's last hold repair, on extracted wires, has read hold up to 4.4 ps
better than sign-off, so every hold repair of the slice (after the clock tree,
at global route and after detailed route) keeps a margin of 15 ps at FF.
In the release run the slice read +10.8 ps of hold at FF in its own
sign-off, and flat timing of the top with its four slices +10.2 ps.

Clocking
========

``core_clk`` (0.833 ns) and ``ring_clk`` (5.0 ns) are asynchronous. In the
``shift`` mode both run at 10 ns with ``scan_en`` high. The two clock ports are
on the south edge. ``ring_clk`` enters at the channel between the south
slices. ``core_clk`` enters below the east column, where an early branch
drives the result register to meet the output budget above, and the main
trunk runs west along the spine to the stations, K0 and the slice clock pins.
The paths into the result register lose the difference between the early
branch and the main tree. Only the action read data and the registered resolve
fields feed that register, so the 515 ps after the SRAM leave room for it. The
insertion delay at K0 adds to the key input budget and is paid for with hold
buffers on the key inputs at FF, where the input delay is 0 ns.

Each slice has its own tree. The top's tree gives the clock pins of a slice
an early arrival equal to the slice's insertion delay, taken from the slice
timing views, so that flops on either side of a slice port see the same clock.
The same applies to ``ring_clk``. Each SRAM clock pin (about 25 fF) gets a pair
of buffers of its own beside the pin, which the tree builder balances with the
register leaves, so an SRAM read starts with the flops that launch its address
without loading a register leaf.

Every pin of the clock trees (buffers, clock gates, register and SRAM clock
pins, and the slice clock pins at the top) is held to a transition of 80 ps at
every corner and in both modes. The register and clock gate tables are
characterized at clock transitions of 5 to 320 ps, doubling from point to
point, so up to 80 ps their setup, hold and clock to output are interpolated
between points at most 40 ps apart. The fakeram views cover 9 to 227 ps at
their clock pin. The limit is a quarter of the libraries' data
transition limit (320 ps). SS is the slowest corner, so the limit binds there.

Registers with a common enable are gated by ``cls_clock_gate``, which wraps
``ICGx1_ASAP7_75t_L`` and takes ``scan_en`` as its test enable, so gated flops
shift in the ``shift`` mode.

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 30 50 20

   * - Level
     - Registers
     - Gates
   * - ``cls_slice``
     - stage groups loaded in s0, s2, s4 and s6 (key copies, H, scheduler)
     - 4
   * -
     - MK register of each bank, spill accumulator of each bank
     - 8
   * -
     - output register
     - 1
   * -
     - mask words, one for each word of each copy (2 x 7 x ``TUPLES``)
     - 112
   * -
     - staging words
     - 8
   * - ``cls_top``
     - K0, K1, the two R1 stations, RS, result register
     - 6

Synchronizers, the held data of the write handshakes and the static ring
registers of a slice (the masks and, in release 1.1, CONFIG) cross between the
clocks. The handshake data is held stable in the sending domain for the whole
handshake, and the static registers change only while the tuples that use them
are disabled and drained. The constraints bound all these paths with the
crossings' max_delay of one core_clk period, and the sign-off configurations
list them as qualified or static crossings with their reason.

Resets
------

Each level synchronizes both raw resets itself with ``cls_reset_sync``:
``core_rst_n`` on ``core_clk``, ``ring_rst_n`` on ``ring_clk``, and
``core_rst_n`` on ``ring_clk`` for the ring node's view of the core. The
synchronizer has two flops with an asynchronous clear, followed by two flops
without reset. Its output therefore asserts after two or three clock edges and
releases after four, and both edges are synchronous and timed. In releases
2.2 and 3.0 the ring_clk synchronizer of ``core_rst_n`` also gives its second
cleared stage to the ring node, for the refusal from the fall of the reset. All other flops
take a synchronous reset from these outputs or have no reset, so all flops
except the synchronizers can be a scan flop, and a reset does not disturb
shifting. The top's synchronizers sit at the middle of the spine, 300 to 400 um
of routing from their farthest loads, and the reset nets are timed as data
paths in one cycle. What each reset does, its minimum length and the first
accepted key and frame after it are given in Irwell-CLS interface, section
Resets.

Power
=====

The slices use M1 to M5, with M2 followpins and vertical M5 straps that also
cross the M4 supply pins of the SRAMs. The M5 straps are the slice's supply
pins. The top routes signals on M2 to M7 and carries its mesh on M8 and M9,
joined by via stacks to the slice straps and to its own rails. The supply is
fed at one point on each M9 strap under a bump, and the bumps of each rail are
50 um apart, which gives about 10 x 5 bump sites per rail over the die.

The static IR drop limit of 3% per rail is shared between the levels, since
their drops add: 2.2% in the top, down to the slice pins, and 0.8% inside a
slice. The split follows the measured drops of the first signed-off layouts
(1.95% in the top and 0.41% in a slice), which leaves each level some margin.
An estimate with one feed point per bump gives about 1.8% in the top.
IR analysis uses 1.0 mW for each 256x64, 1.6 mW for each 256x128 and 2.2 mW
for each 2048x39 macro, which is 10.4 mW of macros in each slice and 46 mW of
macros in the die. The logic power comes from the activity of the testbench's
sustained workload run.

Scan
====

Scan chains are split by clock, so no chain crosses domains. A slice has three
``core_clk`` chains (0 to 2) and one ``ring_clk`` chain (3). The top has four
chains of the same split. Each top chain runs from ``scan_in[c]`` on the north
edge through the four slices in the order NW, NE, SW, SE to ``scan_out[c]``,
and the top flops of its clock are stitched into it by location. The scan
outputs are gated by ``scan_en``, so they are constant in the ``func`` mode. In
the RTL the slice drives its scan outputs low and the top only connects the
slices in order. Flops are swapped to scan flops after the floorplan and the
chains are stitched by location after global placement. Shift runs at 10 ns on
both clocks, with 3.0 ns of input and output delay on the timed ports.

The hash mode register of release 1.1 is on no chain. It was added by an ECO
to the routed slice, where a place on a chain would change the length of
chain 3 and the order of the 1.0 links, which the top's chains and the scan
shift check take from 1.0. The chains of 1.1 are therefore those of 1.0. The
register is written and read through the ring, so its own faults and those
of the offset XORs' mode inputs are covered by functional test only.

Frozen outlines
===============

The RTL is frozen at commit fdecccb, and with it the outlines below. A later
change to the RTL needs a reason from a report, a review or a failing test.
The contested flag (section Rule collisions) is such a change, made for case 1
of the second review, and it kept the outlines. The hash mode of release 1.1
is made as an ECO on the routed 1.0 slice, with the RTL change as a patch, so
the frozen RTL and the outlines stay as they are. The sign-off configurations
hold each outline as a goal on the die area (23,690 to 23,710 um2 for the
slice, 124,600 to 124,630 um2 for the top).

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - Outline (um)
     - Derivation
   * - ``cls_slice``
     - 215.136 x 110.160, core equal to die
     - 8,427 um2 of SRAMs, 4,126 um2 of cells and 100 um2 of taps over
       23,699 um2 give 53.4% utilization, against the 53% target
   * - ``cls_top``
     - 508.302 x 245.160
     - 2 x 215.136 of slices, an 11.988 um channel and a 66.042 um east
       column across; 2 x 110.160 of slices and a 24.840 um spine up

Sizing
======

``TUPLES`` is 8. The first synthesis gave 21,503 slice cells and the first
placement 25,792 without taps. After the timing rework the slice synthesizes
to about 20,900 cells and places to about 26,000 without taps and fill. A ninth
tuple would add about 1,500 cells and a fifth Bloom SRAM, and it would also
need a fourth tuple bit in the rule word, which the contested flag now takes
(section Rule collisions). ``TUPLES`` may therefore range from 6 to 8, and
``cls_slice`` stops elaboration with an error above 8. With four Bloom SRAMs
of two tuples each, 8 is also the most that the planned macros hold.
Throughput stays at one lookup every two cycles and capacity scales as
4 x ``TUPLES`` tuples. The macro count is 30 for 6 tuples and 34 for 7 or 8.

.. list-table:: Cell counts against the estimates
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Requirements' estimate
     - Synthesized
     - Placed (taps and fill apart)
   * - ``cls_slice``
     - about 25,000
     - 20,936
     - 26,197
   * - ``cls_top`` (own cells)
     - about 10,000
     - 2,816
     - 4,904

The counts are those of the release run (run record r08), 109,692 placed
cells in the die with the four slices. The slice's hold margin (section Hold
margin of the slice) added about 1,300 hold buffers to the count of the first
signed-off layouts.
The top places about 4,900 cells where about 10,000 were estimated, because
its function needs no more. It holds the key intake, a key station and two
result stations on the spine, the four-way resolve, the action table's two
SRAMs with their ports, the 15-stage tag delay, the result register, two
48-bit counters and a ring node (section Top units). Repeaters along the
spine, hold buffers and the clock tree make up most of the difference between
the synthesized and the placed count. No logic is added to reach a size. The
size check of the sign-off command compares the synthesized count with a
reference set at twice each level's estimate, and passes at up to 1.5 times
that reference.

Rule collisions
===============

A rule of tuple t is stored at the bank and row that the hash of its masked key
gives, in the slice that holds tuple t, and nowhere else. All tuples of a
slice share its 1,024 rule words. Two rules collide when they need the same
word, either two masked keys of one tuple whose hashes agree in bank and row,
or rules of two tuples of one slice whose hashes land on the same word. Only
one of them can be stored. The scheduler reads one location for each filter
hit, so a second location per rule is not added.

Contested flag
--------------

Bit 116 of a rule word is the contested flag. Software sets it on every word
that some rule hashes to but that holds another rule, or no rule. A read that
finds no match at such a word is a contested miss, and it sets the overflow
bit of the lookup, as an unread candidate does. A hit found in another word
is still reported, with overflow set. A packet that matches a rule which could
not be stored therefore always reaches the slow path, because software sets
the Bloom bits of every rule, stored or not, and the packet's read of the
contested word finds the stored rule's key or tuple instead.

The flag takes the fourth bit of the former tuple field, which is free while
``TUPLES`` is at most 8, and the priority keeps its 11 bits.

.. list-table:: Rule word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 127:117
     - priority, larger wins
   * - 116
     - contested
   * - 115:113
     - tuple number within the slice
   * - 112
     - valid
   * - 111:0
     - masked key

Placement rule
--------------

Software builds the rule words of a slice from all rules of its tuples. For
each word, the rules whose hash gives that word are its claimants. With one
claimant the rule is stored and the flag is clear. With several, the claimant
with the widest mask (fewest mask bits set) is stored, because it can match
the most traffic, and the flag is set. Ties go to the higher priority, then
to the lower tuple number, then to the lower masked key. The claimants left
out are sent to the slow path, which must hold them, and their packets
overflow in hardware.

The rule matters for a catch-all rule (all mask bits clear) at the lowest
priority. In a full slice it shares its word with some other rule with a
probability of 1 - (1 - 1/1024)^1023 = 63%. If it were the one left out,
every packet that matched nothing else would overflow. The placement rule
keeps it stored, so only packets of the other rule overflow.

The placement rule and the contested flag are the same in both hash modes of
release 1.1. The claimants of a word are found with the hash of the slice's
mode.

Table updates
-------------

Each step below starts only after the previous write has landed. A posted
write has landed when a read of its node's STATUS returns bit 0 clear after
the frame came back done and not refused (Irwell-CLS interface, section Write
handshake). A refused write is sent again. Rule words go to the slice's node
and actions to the top's node, so the two kinds land separately, and a
lookup can read a rule word of one step and an action of another.

At power-up the SRAM contents are unknown, and an unwritten rule word can
hold a contested flag. Before software enables any tuple it writes all 1,024
rule words of each slice invalid with the flag clear and every Bloom word
zero. A table update during which either reset was asserted is repeated from
its first write, because the interface lets a reset drop a posted write that
has already come back done (Irwell-CLS interface, section Resets). Every write
is of a whole word, so a repeated write is harmless. After a core reset,
ENABLE is written only once the interrupted update has been repeated.

To insert a rule N:

#. If N becomes the stored claimant of an occupied word, replace the rule
   there as below. Otherwise write the action of N's word when N will be
   stored there.
#. Write N's rule word, or, where N is left out, set the flag of the word
   that holds the stored claimant.
#. Set N's Bloom bits. N takes effect at the latest when this write lands,
   and earlier where other rules had already set the same three bits.

To replace the rule at a word by another (a new rule, or a claimant that now
wins):

#. Write the word invalid with the flag set. Packets of either rule now
   overflow.
#. Write the new rule's action at the word's index.
#. Write the new rule word, with the flag set when claimants are left out.

To delete a rule D:

#. Clear D's Bloom bits where no other rule of the tuple needs them (software
   keeps counting filters).
#. If D was stored, write its word invalid with the flag set while other
   claimants remain, then store the next claimant by the placement rule as in
   a replacement. If D was left out, or was the last claimant, rewrite the
   stored word with the flag clear once a single claimant is left, or
   invalid with the flag clear once none is left.

To change the hash mode of a slice (release 1.1):

#. Write ENABLE with every bit clear. The tuples are drained 20 core_clk
   cycles after that write has executed, which a CONFIG write taken after it
   has landed meets, as a MASK write does.
#. Write CONFIG bit 0. CONFIG starts no handshake and takes effect at once.
#. Rewrite every Bloom word of every tuple from the rules, with the hash of
   the new mode. The bit numbers b and c move in every tuple, tuple 0
   included.
#. Place the rules of the slice again with the new hash. Rewrite every rule
   word that changes, with its flag, write the words that now hold no rule
   invalid with the flag clear, and write the actions of the words that now
   hold a rule. Tuple 0 keeps its locations, but the flags of its words can
   change.
#. Read CONFIG back. When bit 0 is not the mode written, start again from
   the first step.
#. Write ENABLE.

While the tuples are disabled the slice reports no match and no overflow, as
during a mask change, so packets whose best rule is in that slice get a lower
match from another slice or a miss. In release 2.2 software sets DIVERT for the
change-over, so that these packets leave with overflow instead (section
Release 2.2: the divert bit). A ring reset during the change-over keeps
CONFIG but can drop a frame, which the read-back and the rules for table
updates above cover. A core reset clears CONFIG and the enables and keeps the
tables. After a core reset, during the change-over or at any other time,
software repeats the interrupted table update, writes CONFIG, reads it back and
then writes ENABLE.

To move a rule to another tuple (with the same mask, in this or another
slice), insert it in the new tuple first, including its action and Bloom
bits. Then delete it from the first tuple as above, which clears its Bloom
bits there and the flag of its old word where no other claimant is left out.
Until the delete lands, a rule that was left out at its old word still makes
its packets overflow there, and a rule that was stored there matches in both
tuples, with the same action.

Capacity
--------

With uniform hashing, n rules in one slice leave 1024 x (1 - 1/1024)^n words
empty. A full table of 1,024 random keys in one slice therefore fills about
647 words, leaves about 377 keys (36.8%) to the slow path and sets the flag
on about 271 words. The same 1,024 keys spread over four slices, 256 in
each, leave 11.5% out.

The requirements give each slice four rule banks of 1,024 masked keys. With
one hashed location for each rule and one read for each filter hit, which the
requirements fix, a slice does not store 1,024 arbitrary rules. The rules
that it cannot store reach the slow path through the overflow bit, and the
table above gives the expected share. This is a limit of the architecture
that the customer has to accept, and the integration notes state it for
software.

.. list-table:: Rules left out in one slice (uniform hashing, estimate)
   :header-rows: 1
   :widths: 40 30 30

   * - Rules in one slice
     - Expected words used
     - Rules left out
   * - 128
     - 120
     - 6%
   * - 256
     - 227
     - 11.5%
   * - 512
     - 403
     - 21%
   * - 1,024
     - 647
     - 36.8%

A share of keys does not bound the share of packets, which depends on the
traffic each rule draws. Besides the packets of rules left out, a packet
overflows when a false Bloom hit reads a contested word.

In hash mode 0, H3 is linear and has no constant term, so a zero masked key
hashes to word {0, 0} and Bloom row 0 in every tuple. The zero keys of a
slice's tuples (a catch-all rule, or a VRF-only rule for VRF 0) therefore
always collide. Software places tuples that hold such a rule in different
slices, which keeps up to four of them stored. Beyond four, the flag sends the
packets of the rules left out to the slow path. An all-zero key that matches
several tuples puts all its candidates in bank 0, where two are read in the
slot reads and the rest spill or overflow. A zero key also tests a single
Bloom bit (bit 0 of row 0), so a VRF-only tuple without a VRF 0 rule gives VRF
0 packets a false hit whenever another rule of the tuple sets that bit.

In hash mode 1 (release 1.1) the zero keys of the eight tuples fall on eight
different words, two in each bank. The zero-key rule of each tuple is then
stored, unless another claimant of its word outranks it by the placement rule.
The all-zero key is read in its two slot reads in every bank without a spill,
and a zero key tests three different Bloom bits. Software no longer has to
place zero-key tuples in different slices.

The capacity estimate assumes uniform hashing, which a constant offset does
not change. It says nothing about structured tables. The offsets move the
affine sets of different tuples against each other, so a structured table can
leave a different share out in each mode. The figures below are measured on
one random and one structured table, with the collision runs
``collision_full`` (seed 14) and with ``+table=structured`` (seed 17), and
hold for those tables only.

.. list-table:: Collision runs on release 1.1 (1,024 keys per slice)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Mode 1
     - Mode 0
   * - Random keys left out
     - 37.16%
     - 36.84%
   * - Random keys, words filled per slice
     - 643.5
     - 646.8
   * - Random keys, contested words per slice
     - 271.5
     - 270.2
   * - Random keys, packets with overflow
     - 35.81%
     - 34.08%
   * - Structured keys left out
     - 37.50%
     - 37.50%
   * - Structured keys, words filled per slice
     - 640.0
     - 640.0
   * - Structured keys, contested words per slice
     - 384.0
     - 384.0
   * - Structured keys, packets with overflow
     - 37.21%
     - 37.04%

Rules that differ only in a few key bits hash to an affine set of words. Structured tables, such as the hosts of
one destination prefix with all other fields equal, can fill far fewer words
than random ones. The remedy is to spread such a set over two or more
tuples with the same mask, or over slices, since each tuple number has its own
matrix, and to place the rules of the set that collide in the tuple where
they do not.

Release 2.0: the 1.35 GHz grade
===============================

Release 2.0 runs the core clock at 740 ps (1.35 GHz), where releases 1.0 and
1.1 run it at 833 ps. With one lookup every two cycles it classifies 675 M
lookups/s. Its function is that of release 1.1, the RTL with the hash mode
patches, and both levels are built again through the full flow for the new
period. The grade is a drop-in replacement for release 1.0. The outline,
the ports, the pins and the pin order of ``cls_slice`` and ``cls_top``, the
slice abstract and the top's signal pins are those of 1.0.

The sign-off configurations are ``cls_slice_1350`` and ``cls_top_1350``.
``make grade-slice`` and ``make grade-top`` build the two levels in
``build/cls_slice_1350`` and ``build/cls_top_1350``, and any other target of
the Makefile runs for the grade as ``grade-TARGET`` (``make grade-checks``
runs the project's checks on the grade's layouts).

Timing is signed off at the corners of release 1.0, with the same
uncertainties, OCV and clock-path slew limit (sections Timing budgets and
Clocking). ``ring_clk`` stays at 5.0 ns and scan shift at 10 ns in the
``shift`` mode. The latency stays at 17 cycles for every lookup, and the
register map is unchanged. The physical limits are also those of 1.0: at
most 28% SLVT cells in each level, channels of at most 12 um, the routing
layers of section Power, and a slice utilization of 53%, which the
utilization check accepts within 1.5 points.

Clock and budgets
-----------------

.. list-table:: Flop to flop at SS at 740 ps (estimate)
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - Cycle
     - 740
   * - Setup uncertainty
     - -25
   * - OCV at 5% on clock and data
     - about -35
   * - Clock to output of an LVT scan flop (SDFHx1)
     - -70 to -90
   * - Setup of the capturing flop
     - -25
   * - Left for logic and wire
     - about 570

Every path has 93 ps less than at 833 ps. After a fakeram read, at 240 ps
with its derate, about 420 ps remain (740 - 25 - 240 - 25 - about 30 of
OCV).

SLVT is not reserved for particular logic in the grade. Synthesis and repair
assign it by slack, starting from the failing endpoint groups of the first
full run, and the share is counted in each level against the specification's
limit of 28% of that level's cells. Because the slice outline and its
utilization are fixed, speed is taken first from means that add no area (Vt
swap, clock arrival and restructuring) and from upsizing last. Every layout
stage runs the router's setup repair at its high effort.

The parser, the packet editor and the channel to it are unchanged, so the
top keeps its port budgets. At 740 ps they leave the top less time than
before, as the table shows. The times left are before setup uncertainty.

.. list-table:: Top port budgets
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - External delay
     - Left in the top at 740 ps
     - Left in the top at 833 ps
   * - ``key_valid``, ``key_data`` (input)
     - 375 ps
     - 365 ps
     - 458 ps
   * - ``result_valid``, ``result_data`` (output, 10 fF)
     - 415 ps
     - 325 ps
     - 418 ps
   * - ring ports (input and output)
     - 2.0 ns
     - 3.0 ns
     - 3.0 ns

Slice port budgets
------------------

The slice has one set of port budgets for all four placed contexts, counted
from the mean clock arrival at the registers on either side of the pin. Of
the 715 ps that remain of the period after setup uncertainty, a key needs
about 180 ps inside the slice (pin buffer, wire to S0, setup and skew) and
about 220 ps in the top (clock to output of the spine station and up to
110 um of buffered wire). A result needs about 270 ps inside the slice, from
the output register to the pin, and about 130 ps in the top. Both directions
therefore have 315 ps to spare, which are split evenly between the levels.
The keys get an input delay of 375 ps, which leaves 340 ps inside the slice,
and the results an output delay of 290 ps, which leaves 425 ps.

In the ``func`` mode the scan inputs of chains 0 to 2 take the keys' budget
and that of chain 3 the ring's. The ring budgets are those of 1.0. The ring
hops pass through the top without a register, so each budget of the pair
covers the longest hop (NE to SW, about 300 um of wire) besides both slices.

.. list-table:: Slice port budgets
   :header-rows: 1
   :widths: 32 14 18 18 18

   * - Ports
     - Clock
     - Outside at 740 ps
     - Inside at 740 ps
     - Outside in 1.0
   * - ``key_valid``, ``key_data`` (input)
     - ``core_clk``
     - 375 ps
     - 340 ps
     - 420 ps
   * - ``result_valid``, ``result_data`` (output)
     - ``core_clk``
     - 290 ps
     - 425 ps
     - 330 ps
   * - ``scan_in[0]`` to ``scan_in[2]`` (input, ``func``)
     - ``core_clk``
     - 375 ps
     - 340 ps
     - 420 ps
   * - ``scan_in[3]`` (input, ``func``)
     - ``ring_clk``
     - 3.0 ns
     - 1975 ps
     - 3.0 ns
   * - ring ports (input and output)
     - ``ring_clk``
     - 3.0 ns
     - 1975 ps
     - 3.0 ns

Crossing bounds
---------------

``core_clk`` and ``ring_clk`` remain asynchronous, and the grade bounds the
two directions of crossing separately, at both levels and in both modes.
Into the ring domain every crossing is a two-flop synchronizer or data held
stable behind one, so its path must settle within one core period, 740 ps.
The raw resets keep the same bound of one core period.

Into the core domain, the core reads the command word and the staging words
that the ring domain holds for a posted write. Their bound follows from the
write handshake (Irwell-CLS interface, section Write handshake):

#. The staging words are written by earlier frames, at least three ring_clk
   cycles before the request is raised. The command word is launched at the
   same ring_clk edge as the request. No word that the core reads therefore
   changes after the request is launched.
#. The first synchronizer flop of the core catches the request at a core_clk
   edge, called E here. The words were launched with the request or earlier,
   so they have been on their way since before E.
#. At E + 1 the second flop holds the request, and the core's handshake
   raises its requested flag from that flop's output.
#. At E + 2 the unit that executes the write takes the requested flag into
   its grant register. No core register acts on the command or staging
   words before this edge.

The words therefore have two core periods, less the setup of the capturing
flop and the skew of both clock trees at their registers. The bound is
2 x 740 - 100 = 1380 ps, where the 100 ps cover up to 25 ps of setup, the
skew of each tree and a reserve. The bound applies to every path from
``ring_clk`` to ``core_clk``. It also holds for the masks and CONFIG, because
these change only while the tuples that use them are disabled and drained.
At one core period, as in release 1.0, the staging-word path of the 1.1
layout would fail by about 32 ps at 740 ps, although the handshake gives it
two periods.

Scan inputs in the functional mode
----------------------------------

In the ``func`` mode ``scan_en`` is held at 0, so a scan input reaches only
scan-data pins that are not selected. These paths carry no function, but the
grade keeps a budget on them at both levels (375 ps on ``scan_in[0]`` to
``scan_in[2]``, as for the keys) and meets it rather than excepting the
paths. No timing exception and no testbench assertion on ``scan_en`` is
therefore needed, and flat timing of release 2.0 in the ``func`` mode covers
these paths. On the 1.1 layout the path from ``scan_in[1]`` into a hash
register of a slice would fail this budget by 25 ps at 740 ps. The grade's
placement meets it.

Power and IR
------------

The requirements give the SRAM power at 1.2 GHz, so IR analysis of the grade
scales it by 1.125. This gives 11.7 mW of macros in each slice and about
51.8 mW in the die.

.. list-table:: SRAM power for IR analysis
   :header-rows: 1
   :widths: 40 30 30

   * - Macro
     - Releases 1.0 and 1.1
     - Release 2.0
   * - 256x64
     - 1.0 mW
     - 1.125 mW
   * - 256x128
     - 1.6 mW
     - 1.8 mW
   * - 2048x39
     - 2.2 mW
     - 2.475 mW

The specification's limit of 3% static IR drop per rail is split as 2.4% in
the top and 0.6% in a slice, where releases 1.0 and 1.1 use 2.2% and 0.8%.
Scaled by the same factor, the drops of the 1.1 layouts (1.95% in the top and
0.46% in a slice) give estimates of 2.19% and 0.52%, and each share lies
about 10% above its estimate. The top's drop is estimated again from the
grade's placed netlist. Where the top exceeds its share, its M8 straps and
the M8 to M9 vias are strengthened, and the M9 supply pins keep the shapes of
release 1.0.

Release 3.0: the 24-tuple derivative
====================================

Release 3.0 is a smaller part for line cards that need fewer mask sets. It
has the function and clock of release 2.0 (the 1.1 function at 740 ps) with
six tuples in each slice, 24 in all, so a slice holds three Bloom SRAMs and
the die 30 macros, in outlines of its own that are smaller than those of
1.0. Releases 1.0, 1.1 and 2.0 stay as they are.

The sign-off configurations are ``cls_slice_t6`` and ``cls_top_t6``. Any
target of the Makefile runs for the derivative as ``t6-TARGET`` (``make
t6-slice``, ``make t6-global-route-top``), in ``build/cls_slice_t6`` and
``build/cls_top_t6``. Modules, instances, clocks, modes, ports and port
prefixes are those of 1.0, because a chip carries one part or the other.

Sources and patches
-------------------

The derivative's sources are those of release 1.1, the locked RTL, model and
testbench with the 1.1 patches, with three patches of its own in the folder
``t6`` and the refusal patch of 2.2 and 3.0 applied after them to a copy, in
this order:

* the RTL patch (``t6/rtl.patch``) sets ``TUPLES`` in ``cls_pkg`` to 6 and
  the revision in the slice's STATUS register to 2. Nothing else changes.
  ``BLOOM_SRAMS`` = (``TUPLES`` + 1) / 2 becomes 3, and the RTL, which is
  written for 6 to 8 tuples, builds the rest from the package.
* the refusal patch (``refuse/rtl.patch``) has every ring node refuse a
  write from the fall of the core reset (section Ring node).
* the bench patch (``t6/tb.patch``, and ``t6/tests.patch`` for the model's
  self-test) lets the testbench run at six tuples (section Testbench at six
  tuples). It is written from this section apart from the RTL patch.
* the model patch (``t6/model.patch``) rewrites the two bit writes of the
  scheduler's read flags (``state.read[lookup.start][i] = 1'b1`` and
  ``state.read[entry.start][entry.candidate] = 1'b1``) as an OR of a one-hot
  word of ``TUPLES`` bits into the whole flag word. Nothing else changes.

The model takes the tuple count from the package. The model patch is there
because Verilator 5.046, which builds the sign-off command's bench,
writes C++ that does not compile for a bit write into an associative-array
element six bits wide. The rewrite changes no result: on the simulator the
34 runs of ``make t6-bench`` give the same verdicts, result counts, results
digests and ``FIGURE`` lines with the locked model and with the rewritten
one (``make t6-model-compare``), and at eight tuples the patched bench with
the rewritten model still equals the locked bench on every run.

Function at six tuples
----------------------

Everything that Irwell-CLS interface states for ``TUPLES`` tuples holds with
``TUPLES`` = 6: the latency of 17 cycles for every lookup, one lookup every
two cycles, the four rule banks of 1,024 words with two reads per bank per
lookup, the compare, the pick, the register map and the hash mode. Bloom SRAM
k holds tuples 2k and 2k + 1 (SRAMs 0 to 2): tuple 2k reads it in s1 and tuple
2k + 1 in s2, at address {t mod 2, Bloom row}. The die holds 24 tuples (mask
sets) where the eight-tuple part holds 32. The rule banks keep their 4,096
words per slice, and the usable share of section Capacity does not change.

Tuples 6 and 7 do not exist in the derivative. The registers and commands
that would reach them behave as the interface states for a tuple at or above
``TUPLES``:

.. list-table:: Registers and commands of tuples 6 and 7 in the derivative
   :header-rows: 1
   :widths: 30 70

   * - Access
     - Effect
   * - MASK 6 and MASK 7 (0x0130 to 0x0136, 0x0138 to 0x013E), write
     - accepted by the ring node and ignored: no mask register exists, the
       write posts nothing and leaves busy low
   * - MASK 6 and MASK 7, read
     - 0
   * - ENABLE, write of bits 7:6
     - ignored; bits 5:0 post to the core as usual
   * - ENABLE, read
     - bits 5:0 as written, bits 15:6 read 0
   * - BLOOM_WRITE with tuple 6 to 15
     - accepted and dropped: no write is posted, busy stays low, and no
       Bloom SRAM changes (the same holds for tuples 8 to 15 on the
       eight-tuple part)
   * - RULE_WRITE of a word tagged 6 or 7 (R[115:113])
     - posted and written as any rule word. The word never matches, since a
       candidate's tuple is at most 5. A candidate of another tuple that reads
       it finds no match there, and sets overflow if R[116] (contested) is
       set, as for any word of another tuple

Software tells the parts apart by the slice STATUS revision: 1 on the
eight-tuple parts of releases 1.1 and 2.0, 2 on the six-tuple part of release
3.0 (0 on release 1.0). A driver written for eight tuples would otherwise
store rules in tuples 6 and 7 with no refusal, and a packet would return a
lower-priority rule with hit set and overflow clear. The tuple count is not
probed through ENABLE, which would enable tuples whose masks and tables are
not yet written. Irwell-CLS interface, section Slice registers, lists each
revision with its tuple count.

With the hash mode set, the zero masked keys of tuples 0 to 5 land in banks
0, 1, 2, 3, 0 and 1 (rows 0, 0, 0, 0, 1 and 1), so an all-zero key that
matches all six tuples makes two candidates in banks 0 and 1 and one in banks
2 and 3, six distinct words with at most two in a bank, and still reads in
one window with no spill.

Testbench at six tuples
-----------------------

The locked testbench does not compile at six tuples: two tests assign
eight-item patterns to arrays of ``TUPLES`` items. Several tests also name
tuples 6 and 7, and the 1.1 zero-key test expects two zero-key candidates in
every bank. The bench patch therefore:

* keeps every test and every case of each test, fills arrays of ``TUPLES``
  items without a fixed item count, and keeps the random draws of an
  eight-tuple run unchanged;
* takes only tuples below ``TUPLES`` where a test picks or names a tuple,
  mapping a case on tuple 6 or 7 to a tuple that exists;
* expects in bank b as many zero-key candidates as there are tuples
  t < ``TUPLES`` with t mod 4 = b ({2, 2, 1, 1} at six tuples, {2, 2, 2, 2}
  at eight);
* expects STATUS revision 2 at six tuples and 1 at eight;
* enables, in the four-state run, at least one tuple in every slice, and
  prints the enabled tuples of each slice.

At eight tuples the patched bench gives the locked bench's verdicts, check
counts and figures with the same seeds: ``make t6-bench-compare`` runs the
sign-off runs, the 1.1 runs and the collision runs on both, the patched side
with the rewritten model, and compares their verdicts, their result counts
and digests and their ``FIGURE`` lines. The model's self-test
runs at six and at eight tuples.

Sizing of the derivative
------------------------

The plan's estimates came from the 2.0 slice at about 1,500 cells a tuple.
The derivative's first synthesis counts more per tuple, since most of a
tuple is its hash: the 2.0 slice synthesizes to 21,003 cells and the
six-tuple slice to 16,756 (3,649 registers), about 2,100 cells a tuple. The
top is unchanged at 2,790 cells (1,019 registers). The trial layout (run
record r13) placed 17,632 slice cells and reached 20,298 after the clock
tree and hold repair at global routing and 21,153 routed, and 4,318 in the
top at global routing, taps and fill apart.

.. list-table:: Cell counts of the derivative (taps and fill apart)
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Level
     - Plan's estimate
     - Synthesized
     - Trial, global routing
     - Corrected estimate
     - Routed (r14)
   * - ``cls_slice``
     - about 22,500
     - 16,756
     - 20,298
     - about 21,200
     - 21,153
   * - ``cls_top`` (own cells)
     - about 4,900
     - 2,790
     - 4,318
     - about 4,900
     - 4,724
   * - die (4 slices and top)
     - about 95,000
     - 69,814
     - 85,510
     - about 89,700
     - 89,336

The corrected slice estimate is the trial slice as routed (21,153 cells),
close to the 2.0 slice's growth from synthesis to the routed layout
(21,003 to 25,807 cells) scaled to 16,756 synthesized cells (about
20,600). The top's estimate is the routed 2.0 top, whose function is the
same. Nothing is added to reach a size. The die holds 30 macros: three 256x64 Bloom
SRAMs and four 256x128 rule banks in each slice, and the two 2048x39 action
SRAMs of the top.

Floorplan of the derivative
---------------------------

The slice keeps the height of 1.0 (110.16 um), so the 84 um wall of rule
banks, the logic band along the spine edge and the spine itself keep their
geometry. The four rule banks stand flush with the north edge in the east,
as in 1.0, with the same 18 um compare channels and the rule masks beside
them.

Three Bloom SRAMs no longer make two full columns of two. Bloom SRAM 0
stands alone at the top of the westmost column, and SRAMs 1 and 2 are
stacked in the next column, facing it across the Bloom channel. The space
below SRAM 0 (about 17 x 40 um) then opens onto the western logic area,
where the hash of all six tuples sits beside the key pins, so the hash
registers of every tuple reach their SRAM's read command and select flops
without crossing the wall. The alternative, SRAM 2 alone at the bottom of
the second column, would have left a pocket above it at the north edge that
only the channel can reach. The Bloom channel's narrowest section now lies
between SRAMs 0 and 1 and carries the nets of those two SRAMs only (about
440, where 1.0's 22 um channel carried about 870 for four), so it is 18 um
wide like the rule channels. Below that section the channel opens west.

Each channel's mouth is where its pair of columns ends, at the bottom of
SRAM 0 for the Bloom channel and at the wall's foot for the rule channels.
As in 1.0, the lowest 8 um of each mouth is kept free of cells during global
placement, and cells below it are held to 40% density. The scheduler and
the pick sit in the band along the spine edge. The floorplan script finds
the SRAMs by query and derives the columns, the channels and the mouths
from what it finds.

Outline of the derivative
-------------------------

The outline is fixed from the trial layout of run record r13 at 53%
utilization, counted as in the utilization check (cells, taps and macros
over the core). The first trial, at the plan's width of 196.128 um, placed
10,931 um2 of cells, taps and macros (7,725 um2 of them the seven SRAMs),
which grew to 11,212 um2 with the clock tree and hold repair at global
routing. The width puts 53% between these two figures, as the 2.0 slice
lies between 52.3% placed and 53.8% routed, so that the placed slice and
the final layout both stay within the check's 1.5 points:
(10,931 + 11,212) / 2 / 0.53 / 110.16 um = 189.63 um, rounded up to
189.648 um, the next multiple of 0.432 um (the least common multiple of the
0.054 um site and the 0.048 um M5 pitch). At that width the trial placed the
slice at 52.30% and reached 53.75% at global routing.

.. list-table:: Outlines of the derivative
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - Width
     - Height
     - Area
   * - ``cls_slice``
     - 189.648 um (3,512 sites)
     - 110.160 um (408 rows)
     - 20,891.6 um2
   * - ``cls_top`` (die)
     - 457.326 um (8,469 sites)
     - 245.160 um (908 rows)
     - 112,118.0 um2

The die is two slice widths, the 11.988 um channel between the west and
east slices and the 66.042 um east column wide (2 x 189.648 + 11.988 +
66.042 = 457.326 um), and two slice heights and the 24.84 um spine high, so
its aspect ratio is 1.87:1. The slices stand in the four corners as in
1.0, the north pair at R0 and the south pair at MX, and the action SRAMs
stand upright in the east column centred on the spine. The slice is 25.5 um
narrower than in 1.0 and the die 51.0 um. The outline moves only for a
reason from a report.

Pins of the derivative
----------------------

The 184 slice pins keep the pin order of 1.0 on the spine-facing edge: the
113 key pins in the west, the ring, scan, clock and reset pins in the middle
and the 24 result pins in the east, on M5, one order for both rows and both
columns. The shorter edge takes pitches of 14 tracks for the keys, 20 for
the middle group and 16 for the results (0.672, 0.96 and 0.768 um, where
1.0 has 16, 24 and 20). The keys start and the results end 100 tracks
(4.8 um) from the corners, and the middle group stands halfway between
them, so the pins run from 4.81 to 184.81 um. The top keeps its port sides:
keys west, results east, ring and clocks south, scan north.

Budgets and power of the derivative
-----------------------------------

Timing is that of 2.0 (section Release 2.0): ``core_clk`` at 740 ps, the
top's port budgets, the ring and shift clocks and the crossing bounds with
their derivation. The slice port budgets are derived again from the trial
layouts at global routing, one set for all four placed contexts. A key
takes 245 ps in the top (from the clock at the key station to the farthest
key pin of an east slice) and 172 ps inside the slice, and a result 169 ps
inside and 134 ps in the top (from the pin to the clock gate of a west
result station). Of the 715 ps left after uncertainty, the 299 ps to spare
on a key and the 412 ps on a result are split evenly between the levels.

.. list-table:: Slice port budgets of the derivative
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Outside at 740 ps
     - Inside at 740 ps
     - Outside in 2.0
   * - ``key_valid``, ``key_data``, ``scan_in[0]`` to ``scan_in[2]`` (``func``)
     - 390 ps
     - 325 ps
     - 375 ps
   * - ``result_valid``, ``result_data``
     - 340 ps
     - 375 ps
     - 290 ps
   * - ring ports, ``scan_in[3]`` (``func``)
     - 3.0 ns
     - 1975 ps
     - 3.0 ns

The 3% static drop is split as in 2.0, 2.4% in the top and 0.6% in a slice,
with the SRAM figures of 2.0 (1.125, 1.8 and 2.475 mW). The top's M8 and M9
mesh keeps the pitches of 1.0 (each rail every 5 um on both layers), the
supply pins are the M9 straps, and the bumps stand 50 um apart, 45 for each
rail in five rows. The M5 straps of both levels take the offset that keeps
every strap pair off the edges of the macros and their halos. The trial's
drop estimates scale the signed-off drops of 2.0 by the power per area of
each level at global routing (run record r13): 0.37% in the slice and 2.09%
in the top, 2.46% in all. The sign-off runs of the routed levels (run
record r14) read 0.46% in the slice and 2.19% in the top, 2.64% in all.

ECO of the refusal
------------------

The refusal from the fall of the core reset (section Ring node) reaches the
released 3.0 layouts as an ECO on each routed level, so that every cell,
wire and figure of 3.0 outside the ring node stays as released. Each level
gains two cells beside its node: an OR2 of the two ring views of the core
reset (the synchronizer's output and its second cleared stage) into the
refused term, and an OA21 that gives up a refused run at its address word.
One pin of the gate that forms owned's next state moves from the
not-refused term to the header, so owned no longer takes the refusal at the
header. The new cells are legalized into free sites with every 3.0 cell
held, and only the nine nets that they touch are routed again. Sign-off
holds the ports, placement, pins, pin order and outline of each level to
the released DEF. The gate-level patches are ``t6/refuse_slice.eco`` and
``t6/refuse_top.eco``, the stage is ``flow/t6/refuse_eco.tcl``, and the
results are in ``build/cls_slice_t6_refuse`` and ``build/cls_top_t6_refuse``.

Release 2.1: spare cells in the base of the 1.35 GHz grade
==========================================================

Release 2.1 is release 2.0 with groups of spare cells in both levels, so
that a fault found after a chip's base layers are made can be mended by a
change of metal alone. Its function, clocks, outlines, ports, pins, pin
order and supply pins are those of 2.0, so 2.1 is a drop-in replacement for
2.0 as 2.0 is for 1.0. The spares have a single purpose, the metal-only ECO.
They are counted apart from the function's cells, and no size target counts
them. Releases 1.0, 1.1, 2.0 and 3.0 stay as they are and rebuild to their
digests.

The sign-off configurations are ``cls_slice_spare`` and ``cls_top_spare``.
Any target of the Makefile runs for 2.1 as ``spare-TARGET`` (``make
spare-slice``, ``make spare-global-route-top``), in
``build/cls_slice_spare`` and ``build/cls_top_spare``. Both levels are built
from exactly 2.0's sources (the patched 1.1 copy, with no patch of 2.0's
own), with 2.0's constraints under 2.1's names, 2.0's floorplans, grids,
trees and closure settings at 740 ps, and one stage more. Equivalence and
the bench compare with those sources.

Spare groups
------------

A group is a generic mix for the small fixes that follow a tape-out, not a
set chosen for a known fix. Every cell is LVT, the flavour of the design's
flops and clock buffers, and none is SLVT.

.. list-table:: Cells of a spare group
   :header-rows: 1
   :widths: 30 12 58

   * - Cell
     - Count
     - Inputs tied to
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - tie-high
   * - ``BUFx2_ASAP7_75t_L``
     - 2
     - tie-low
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - tie-high
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - tie-low
   * - ``AND2x2_ASAP7_75t_L``
     - 1
     - tie-high
   * - ``OR2x2_ASAP7_75t_L``
     - 1
     - tie-low
   * - ``AOI22x1_ASAP7_75t_L``
     - 1
     - tie-high
   * - ``OAI22x1_ASAP7_75t_L``
     - 1
     - tie-low
   * - ``XOR2x1_ASAP7_75t_L``
     - 1
     - tie-low
   * - ``XNOR2x1_ASAP7_75t_L``
     - 1
     - tie-high
   * - ``DFFHQNx1_ASAP7_75t_L``
     - 2
     - D to tie-low, ``CLK`` to the group's clock
   * - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     - 1 each
     - the group's own tie cells

The flops are the plain type that synthesis gives every register before the
scan swap. Each group holds 18 cells of 2.27 um2 in all. Every input is
held by the group's own tie cells, and every output is left open.
Instances are named ``spare_gNN_KIND_K`` (``spare_g03_nand2_1``), with the
tie cells ``spare_gNN_tiehi`` and ``spare_gNN_tielo`` and their nets
``spare_gNN_hi`` and ``spare_gNN_lo``.

Placement of the groups
-----------------------

Every standard cell must lie within 25 um of a group in the slice and
within 50 um in the top. The distance is the shortest path through the
standard-cell area, with the macros and their halos as obstacles, because
the macros block M1 to M4 and a route round the end of a column is several
times the straight distance (a cell 21.6 um from a group across the first
Bloom column is 105 um from it round the column's end).

The spare stage runs after the scan swap and before global placement. It
finds the core, the macros, their halos and the reserved channel mouths by
query, rasterizes the standard-cell area in 1 um squares and measures paths
round the obstacles on that raster. Candidate points stand on a 4 um grid
over the area where a group may stand (outside the mouths). The uncovered
square that the fewest candidates reach, usually a dead end or a corner, is
taken first, and of the candidates that reach it the one that covers the
most of what is still uncovered, each square weighted by the inverse of the
number of candidates that reach it, gets a group. This repeats until every
square lies within the rule less 2 um, which leaves room for the raster and
for a group's cells lying beside its point. A plain greedy cover, largest
gain first, took 26 groups in the slice and 16 in the top, since it left
small pieces at the ends of narrow strips that each took a group.

A group's cells fill the rows nearest its point, at most half of the group
in one row and no row or span more than 3 um away, so that a group in a
narrow strip (such as the 2 um of rows east of the top's east action SRAM)
stacks up in it. The cells are fixed, the gates and tie cells and the tie
nets are ``dont_touch``, and the stage writes a spare map beside the
database (``spare_map.txt``: group, point, clock, cells). The maps of the
released layouts are kept in ``doc/spare_maps``, and CI compares the placed
slice's map with its copy there.

.. list-table:: Spare groups of release 2.1
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Level
     - Groups
     - ``core_clk``
     - ``ring_clk``
     - Cells
     - Area (um2)
     - Worst distance (um)
   * - ``cls_slice``
     - 21
     - 11
     - 10
     - 378
     - 47.8
     - 22.7
   * - ``cls_top``
     - 15
     - 13
     - 2
     - 270
     - 34.1
     - 46.4
   * - die
     - 99
     - 57
     - 42
     - 1,782
     - 225.3
     -

The worst distance is the spare check's, from the centre of a routed cell
to the centre of the nearest group's cells. The plan's estimate was about
20 groups in a slice and 13 or 14 in the top. The top takes 15 because its
standard-cell area is three strips (the spine, the channel between the
slices and the east column) whose ends each need a group within reach.

Clock domains and scan
----------------------

The flops of a group take one clock. Each level has groups of both domains
in proportion to its flops, and a group takes the domain of the logic
around its point. The stage learns where that logic will stand from a
trial global placement without the spares, which it then undoes. The slice
has 2,268 ``core_clk`` and 1,993 ``ring_clk`` flops, so 10 of its 21
groups are on ``ring_clk``, and the top, with 916 and 103, has 2 of 15.
The ``ring_clk`` groups are the points with the highest share of
``ring_clk`` flops within the rule's distance.

A spare flop's ``CLK`` is on its domain's clock port net when the group is
made. The flops are left free for the tree builder, which hangs them on the
domain's tree and balances the tree with their load, so the slice's trees
have 42 sinks more and the top's 30. Spare flops are on no scan chain: the
scan stitch takes only scan flops, so the chains keep the lengths of 2.0.
A spare that an ECO uses is tested by that ECO's test.

Area, timing and power
----------------------

Global placement places the logic round the fixed groups, so closure is
redone on 2.1's own layouts. The table compares the routed levels of 2.1
with those of 2.0, from the sign-off runs of run record r16 and of run
record r11.

.. list-table:: Cost of the spares against release 2.0
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 2.0
     - 2.1
     - Difference
   * - slice cells, taps and fill apart
     - 25,807
     - 25,819 + 378 spares
     - +390
   * - top cells, taps and fill apart
     - 4,910
     - 5,059 + 270 spares
     - +419
   * - die cells
     - 108,138
     - 108,335 + 1,782 spares
     - +1,979
   * - slice cell area
     - 4,229.7 um2
     - 4,322.2 um2
     - +92.5 um2
   * - slice utilization
     - 53.83%
     - 54.22%
     - +0.39 points
   * - clock sinks (slice, top)
     - 
     - +42, +30
     - 
   * - slice power at TT
     - 45.37 mW
     - 45.69 mW
     - +0.32 mW, of which clock +0.29 mW
   * - top's own power at TT (its total less four slices)
     - 14.61 mW
     - 14.88 mW
     - +0.27 mW, of which clock +0.25 mW

Almost all of the added power is the spare flops' clock pins on the trees.
The spares' leakage is lost in the run-to-run spread of the rest (slice
leakage 1.093 mW in 2.0 and 1.089 mW in 2.1). The slice's utilization
stays within the 53% target's 1.5 points. Besides the spares' own 47.8 um2,
its cell area grew by 45 um2 in the tree and repair round the fixed groups.

Metal-only ECO with the spares
------------------------------

The routed databases, DEFs and GDS of 2.1 are the start of every later
metal-only ECO, so their digests are recorded and each rebuilds byte for
byte from a clean checkout. An ECO script finds spares by query from the
spare map or from the instance names, takes the nearest group of the
needed cell and clock domain, and may reconnect only signal pins of spare
cells and of the logic's cells: a spare input moves from its tie net to a
logic net, a spare output drives a logic net, and a logic pin moves to a
spare's output. It must not move, add, remove or resize a cell, so the base
layers stay as they are (the [frozen] keep ``base_layers`` holds an ECO to
that). Before it reconnects a tie net or a spare gate, the script clears
their ``dont_touch``. A spare flop is already on its domain's clock tree,
so an ECO that needs a register takes one from a group of the right domain
and changes no clock wiring. Once a spare flop's ``D`` is on a logic net,
the path is timed like any other (make cases, case ``spare-eco-case``).

The spares and the function's cells
-----------------------------------

The requirements say that every cell serves the function. The rule forbids
cells without a purpose and cells added to reach a size. The spares have
one stated purpose, the metal-only ECO that a released base needs, and the
next ECO uses them. They are counted apart: cell counts of 2.1 are given as
the function's cells plus the spares, at each level and in the die.

Constraints and checks of the spares
------------------------------------

A spare flop's ``D`` is driven by a tie cell, so timing treats it as a
constant and times no path to it, and sign-off's checks of constrained
endpoints, exceptions and the SDC pass without an exception (run record
r16). 2.1's constraint files therefore hold no exception for the spares. A
pin that an ECO moves to logic is timed at once, with nothing to take out
of the constraints.

The project's spare check holds each level to this plan: the groups of the
layout equal the map's, each with exactly the mix above and no SLVT cell,
every spare input on its own group's tie cells, every output open, every
spare flop's clock traced to its domain's port and none on a chain, and the
distance rule by the shortest path round macros and halos. CI runs it on
the placed 2.1 slice, and ``make checks-spare`` on the final layouts of
both levels. It fails on a slice with one group taken out and on one with a
spare output on a logic net (``make cases``).

Release 2.2: the divert bit
===========================

Release 2.2 is release 2.1 with one register more in each slice, DIVERT,
which sends every packet to the slow path while software changes a slice's
hash mode, masks or tables. It is made as a metal-only ECO on the routed 2.1
slice and top, with 2.1's spare cells. Apart from the register, the STATUS
revision and the refusal from the fall of the core reset (section Ring
node), the function is that of 2.1, and so are the clocks, the latency, the
outlines, the ports, pins and pin order and the supply pins.
Releases 1.0, 1.1, 2.0, 2.1 and 3.0 stay as they are.

The sources are those of 2.0 and 2.1 (the locked RTL with the 1.1 patches)
with ``divert/rtl.patch`` and the refusal patch (``refuse/rtl.patch``)
applied after them. ``make divert-src`` writes the patched copy into
``build/divert/src``. The first patch adds the register, its synchronizer and
the OR into the overflow bit, and sets the revision to 3.
The sign-off configurations are ``cls_slice_divert`` and ``cls_top_divert``,
with the limits of 2.1.

The fault
---------

In releases 1.1, 2.0 and 2.1 a change of the hash mode needs every tuple of
the slice disabled and drained, and a mask change needs its tuple disabled
and drained (section Table updates). A disabled tuple reads no Bloom word
and makes no candidate, so its rules give neither a match nor an overflow.
A packet whose best rule is in that tuple leaves with a lower-priority match
from another tuple or slice, or with a miss, and with overflow clear. It is
misclassified and nothing tells the packet engine. When the rule that is
skipped is a deny rule, its packets pass. A full rewrite of one slice keeps
the tuples disabled for about 0.34 ms (Irwell-CLS integration notes,
section Release 2.2: the divert bit).

Register
--------

.. list-table:: DIVERT
   :header-rows: 1
   :widths: 16 16 10 58

   * - Address
     - Name
     - Access
     - Content
   * - 0x0004
     - DIVERT
     - RW
     - [0] divert. Other bits read 0 and writes to them are ignored.
       Cleared by the resets as Irwell-CLS interface, section Slice
       registers, gives.

DIVERT is a ring-domain register beside CONFIG. A write executes in the ring
cycle after its data word, like a CONFIG write, without a handshake, so it
never makes the node busy and another frame can follow it one idle word
later. Like every write, it is refused while the node is busy or its core is
in reset, so software reads DIVERT back after writing it. Address 0x0003
stays unused and reads 0, since the testbench of 1.1 and 2.0 writes random
data there and expects 0. On 2.1 address 0x0004 is unknown, so a write there
changes nothing and a read returns 0.

DIVERT is kept through a core reset alone and through a ring reset alone,
and cleared when the ring views of both are asserted together. A core
reset in the middle of a change-over clears the enables and CONFIG and
keeps the tables, and software's after-reset order then writes ENABLE again.
If DIVERT were cleared with the enables, that ENABLE could enable a slice
whose tables are half written, and its packets would leave without
overflow. The register has no reset pin. It is cleared synchronously, at a
``ring_clk`` edge at which the slice's ring-domain views of both resets
are asserted. Both views come from synchronizers of one design on
``ring_clk``, so whenever both raw resets are low at the same time with
``ring_clk`` running, both views are asserted together at one edge at
least, and DIVERT is cleared. Each view also stays asserted through
``ring_clk`` edge 4 of its release, so a reset that falls before edge 2 of
the other's release clears DIVERT as well (Irwell-CLS interface, section
Slice registers).

STATUS bits 15:12 read 3 in every slice of 2.2. Revision 0 is release 1.0,
1 is releases 1.1, 2.0 and 2.1, and 2 is release 3.0. A driver uses DIVERT
only on a slice that reads revision 3.

Synchronizer and overflow
-------------------------

The bit reaches the core through a two-flop synchronizer on ``core_clk``.
The output of the second flop is ORed into the overflow bit of the slice's
output register, beside the scheduler's overflow and the contested misses
of the four banks. The output register loads only for a valid lookup, at
the end of s10, so while the synchronized bit is 1 every result that the
slice gives with its valid carries overflow. Hit, priority, bank and row
are not changed. The result is captured in the same cycle as in 2.1, so the
latency stays at 17 cycles for every lookup, with no spread, and one lookup
is taken every two cycles.

The top is unchanged. Its resolve already ORs the overflow bits of the
valid slice results, so while DIVERT is set in any slice every packet
leaves with overflow and goes to the slow path, and the overflow counter
counts it. A hit still reads its action, because overflow does not suppress
a hit. Software that never writes DIVERT sees the behaviour of 2.1, since
DIVERT reads 0 from power-up and only a write sets it.

Bounds
------

W is the ``ring_clk`` edge at which the DIVERT write executes, the edge at
which the slice's node samples the idle word after the frame's data word.
C1 is the first ``core_clk`` edge after W and Cn the n-th, so Cn lies at
most n x 740 ps after W. The steps are:

#. The DIVERT flop takes the new value at W.
#. The first synchronizer flop takes it at C1 when the path has settled
   before C1. A sample at C1 too close after W resolves to either value,
   and C2 takes the new one. The constraints bound the path, like every
   path from ``ring_clk`` to ``core_clk``, to 1,380 ps (section Release
   2.0, Crossing bounds). A path that uses most of that bound can miss C2
   as well, and C3, more than two core periods after W, takes it.
#. The second flop follows one edge later, at C2, C3 or C4.
#. The output register takes the second flop's output at its capture edge,
   the end of s10. A capture at C2 or earlier sees the old value, one at C5
   or later the new value, and one at C3 or C4 either.

A result of a west slice (NW, SW) reaches the top's result register 4
edges after the slice's output register, and one of an east slice (NE, SE)
3 edges after. The top's result register therefore shows the new value of
a west slice from C9 and the old one up to C6, and of an east slice from C8
and up to C5, and the result is at the east port in the cycle after that
edge. C5 lies at most 3.7 ns after W and C9 at most 6.7 ns, both within two
``ring_clk`` cycles. In a simulation without delays the first flop takes
the value at C1, so the slice shows it from C3 and the top from C7 (west)
and C6 (east). Irwell-CLS interface, section Divert, gives the bounds as a
table for the testbench.

The change-over leaves a wide margin around these bounds. When DIVERT is
set, any later write to the same node executes at least four ``ring_clk``
edges after W (three words and an idle word), so the ENABLE write that
disables the tuples raises its request 20 ns after W at the earliest. The
first core edge after that is C28 at the earliest. Counting that edge as
the first, the core's synchronizer holds the request from the second edge
at the earliest, the enables change at the fourth, and the first lookup
that samples a disabled tuple does so at the fifth, at the end of its s0.
That lookup's output register captures ten edges later, at C42 at the
earliest, which is 37 core cycles after C5. This holds even when ENABLE
follows DIVERT one idle word later, without the read-back, which is there
because the DIVERT write can be refused.

When DIVERT is cleared, the last lookup that samples a disabled tuple does
so at the edge X at which the enabling ENABLE executes, and its output
register captures at X + 10, 7.4 ns later. The core raises its acknowledge
at X. The node sees it at the second ``ring_clk`` edge after X at the
earliest, drops its request at the third, and its busy falls at the fifth
at the earliest, after the core has seen the request fall and dropped its
acknowledge. Every write to a busy node is refused, so the DIVERT write
that clears the bit has its header taken at the sixth edge after X at the
earliest and executes at the ninth, more than 40 ns after X. The last
lookup that saw a disabled tuple is therefore captured more than 32 ns (44
core cycles) before W of the clear.

The argument for the clear rests on the ENABLE keeping the node busy until
it has executed. A core reset can drop that ENABLE, and a ring reset ends
the busy whether it has executed or not, so after a reset in the middle of
a change-over software writes ENABLE again and clears DIVERT only after that
write has ended (Irwell-CLS interface, section Divert).

Metal-only build
----------------

The slice starts from the routed 2.1 slice database, checked against its
recorded digest, and uses 2.1's spares only. A ``ring_clk`` spare flop near
the ring node holds DIVERT, with spare gates for the address decode, the
write, the clear and the read-back into bits 0 and 13 of the node's output
register (DIVERT and the revision). The two flops of one ``core_clk`` group
beside the output register form the synchronizer, so the crossing is the
wire from the node to the pick, and a spare NAND2 takes the place of the
inverter that fed the overflow bit, whose output is left open. Spare
buffers drive DIVERT's long branches, one half way along the crossing and
one between the synchronizer's stages, which are on one leaf of the tree
and would otherwise keep less than 10 ps of hold. The decode takes terms
that the 2.1 netlist already forms from the node's address register.

Only wiring changes. Spare inputs move from their tie nets to logic nets,
spare outputs drive new nets, and the data inputs of three registers (bits
0 and 13 of the node's output register and the overflow bit of the output
register) move to spare outputs. No cell moves, and none is added, removed
or resized. The new branches are routed on M2 and M3, and the slice's
layers that change are M1 to M3 with V1 and V2. The base layers, M4, M5 and
the pins are those of 2.1, so the slice's abstract equals 2.1's.

The refusal takes four more spares in the slice: an AND2 beside the
ring synchronizer's clear stage gates its cleared view with the write bit,
an OR2 joins it to the refused term of the node's reply, and a NOR2 and an
OR2 add the address word of a refused run to the input of owned's NOR2
that carries its next state. One input of the gate that forms owned's next
state moves from the refused term to the inverted take, which is 0 whenever
a header is taken. The top takes the same change with three spares
of group ``spare_g09``, beside the top's node (``divert/spares_top.eco``):
an OR2 of both ring views of the core reset into the refused term and two
NOR2s that hold owned only with no header and no address word of a refused
run. The top's stage is the slice's, run on the routed 2.1 top, and its
branches are on M1 to M3 as well. The GDS of the die therefore differs from
2.1's only in M1 to M3, V1 and V2, inside the slices and in the top.

Timing
------

Timing is that of 2.1, and the constraints of 2.1 are used under 2.2's
names.

.. list-table:: Timing of release 2.2 (as 2.1)
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Value
   * - ``core_clk``
     - 740 ps at SS, 5% OCV, 25 ps setup uncertainty
   * - hold
     - at FF, 8 ps uncertainty
   * - ``ring_clk``
     - 5.0 ns (200 MHz)
   * - scan shift (``shift`` mode)
     - 10 ns (100 MHz) on both clocks
   * - top key inputs
     - 375 ps input delay
   * - top result outputs
     - 415 ps output delay into 10 fF
   * - slice ports
     - the budgets of 2.0 (section Release 2.0, Slice port budgets)
   * - crossings
     - 740 ps into the ring domain, 1,380 ps into the core domain
   * - slice hold at FF in its own sign-off
     - at least +10 ps

The ECO adds paths in each domain. In the ring domain the decode feeds the
DIVERT flop and DIVERT feeds the node's output register, within the 5.0 ns
cycle. The crossing to the first synchronizer flop is held to the 1,380 ps
bound. The path between the two flops and the path from the second through
the OR into the overflow bit are timed at 740 ps like any core path. The
slack of the path between the two flops is the time left to resolve a
metastable first sample, which is why the two flops stand in one group.

Test
----

DIVERT, its synchronizer and its gates are spares, and spare flops are on
no scan chain (section Clock domains and scan). The chains of 2.2 are those
of 2.1 and 2.0, and the scan shift check is unchanged. The faults of the
DIVERT logic are therefore left to functional test through the ring:
DIVERT read back as 0 and as 1, the revision, and a lookup whose overflow
is set while DIVERT is 1 and clear while it is 0, with the tuples disabled
so that nothing else sets it. A DIVERT stuck at 1 sends every packet to the
slow path, and one stuck at 0 gives the behaviour of 2.1.

In the ``shift`` mode ``ring_clk`` runs and the decode inputs carry scan
data, so DIVERT and its synchronizer hold unknown values after a scan test
and feed three scanned flops (bits 0 and 13 of the node's output register
and the overflow bit). A scan test must treat the captures of those three
flops as unknown, and both resets must be asserted together after it, which
clears DIVERT.

Verification and sign-off
=========================

A SystemVerilog reference model (package ``cls_model_pkg``) and this
specification come before the RTL. One self-checking top testbench (module
``cls_tb``, design instance ``dut``) is written from the specification by an
engineer other than the RTL's author. It drives keys and ring frames on both
clocks at their periods, predicts each result from the model, and asserts the
mask rule and the hash mode rule of Irwell-CLS interface. The testbench's
Bloom and rule SRAM models flag two write cycles closer than 24 core_clk
cycles, since posted writes to one node execute at least a write handshake
apart and each writes its SRAM once. It prints ``FIGURE cycles_per_lookup``,
``FIGURE latency_cycles`` (largest in the run) and
``FIGURE latency_spread_cycles`` (largest minus smallest). The slice is tested
where it stands, through the top testbench. The runs are:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Content
   * - ``workload``
     - a key in each second cycle without gaps, over loaded tables,
       throughput and latency figures, activity for power
   * - ``spacing``
     - keys at spacings 2, 3 and 4 where the older lookup spills and both
       lookups match, priority and index ties, and equal-priority rules on
       rows one bit apart in every pair of read windows of every bank
   * - ``overflow``
     - three to six candidates in one bank, a full spill queue, candidates
       left unread
   * - ``table_load``
     - posted writes at full load with spilling traffic, write completion
       time against 256 cycles
   * - ``ring``
     - reads and writes of every register of every node, accesses to a busy
       node, malformed runs, hop counts beyond the classifier
   * - ``tuple_mask``
     - disable, drain, mask change and enable of tuples during traffic
   * - ``reset_traffic``
     - each reset alone and both together in mid-traffic, and the first key
       and frame after each
   * - ``reset_write``
     - core reset, ring reset and both in each cycle of a posted write, the
       table checked against what the frame returned and STATUS showed
   * - ``reset_snapshot``
     - resets during a counter snapshot, an action write and a Bloom write
   * - ``reset_frame``
     - ring reset asserted and released in each word of a frame, then normal
       accesses
   * - ``four_state``
     - a random start state, lookups after reset with tuples and tables
       partly unwritten
   * - ``full_table``
     - every slice, tuple and bank loaded, masks, priorities, rows, actions
       and Bloom bits spread
   * - ``collision_directed``
     - a packet of a rule left out that also matches a lower rule of
       another tuple, and a catch-all rule beside a colliding rule
   * - ``collision_full``
     - 1,024 keys per slice drawn without regard to collisions and placed by
       the placement rule, every result against a classifier that holds every
       rule, or with ``+table=structured`` a /24 of destinations
   * - ``collision_replace``
     - a word's rule replaced and deleted under traffic in the order that
       section Rule collisions gives
   * - ``collision_move``
     - a rule moved to another tuple under traffic
   * - ``eco_zero_keys``
     - release 1.1, mode 1: zero-key rules in all eight tuples of one slice,
       the catch-all among them, probed with the all-zero key, VRF 0 keys,
       keys of other VRFs and keys zero under one tuple's mask. Every result
       is the ideal classifier's with overflow clear, and the all-zero key
       has two candidates in each bank.
   * - ``eco_vrf_zero``
     - release 1.1, mode 1: the catch-all beside a VRF-only rule for VRF 0
       among random rules of one slice, under random traffic
   * - ``eco_mode_clear``
     - release 1.1, mode 0: the zero-key table placed with the release 1.0
       hash, with the release 1.0 overflows
   * - ``eco_mode_rule``
     - release 1.1: the change-over from mode 0 to mode 1 under the table of
       ``eco_mode_clear``, with CONFIG read back before ENABLE, a write of the
       same mode with the tuples enabled under traffic, which the testbench's
       assertion must not flag, then two mode changes that break the rule on
       purpose, which it must flag, and none other
   * - ``eco_bloom_bits``
     - release 1.1, mode 1: distinct zero-key Bloom bits, a zero key against
       each two of its three bits, and a VRF-only tuple without a VRF 0 rule
       whose zero-key word is contested
   * - ``eco_registers``
     - release 1.1: STATUS revision, CONFIG read back, a CONFIG write one idle
       word after a STAGE write, CONFIG kept by a ring reset and cleared by
       the core reset and by both resets
   * - ``eco_directed``
     - release 1.1: ``eco_registers``, ``eco_zero_keys``, ``eco_mode_rule``
       and ``eco_bloom_bits`` in one run. ``eco_registers`` goes first,
       before any tuple is enabled, because its resets act on every slice.
       The others each take slices of their own.

The sign-off command runs the first twelve, which is as many as it takes, and
``make bench-collision`` runs the collision runs.

Release 1.1 is checked on copies of the sources patched by ``make eco-src``.
``+hash_mode=1`` sets mode 1 in every slice before a run starts. The sign-off
configurations of release 1.1 run the twelve runs of release 1.0 with
``workload``, ``spacing``, ``overflow``, ``table_load``, ``tuple_mask`` and
``reset_traffic`` in mode 1. In ``reset_traffic`` the ring resets under
traffic keep the mode, and after each core reset the testbench finds CONFIG
at 0, writes it, reads it back and writes ENABLE, without rewriting the
tables. The other runs with resets stay in mode 0, and ``full_table`` keeps
the mode 0 run of release 1.0. For ``cls_slice``, ``eco_directed`` takes the
place of ``reset_snapshot``, whose counter snapshot lies in the top.
``make bench-eco`` runs every ``eco_*`` run and five release 1.0 runs in mode
1 with other seeds (``eco_ring_reset`` is ``reset_traffic``), and
``make eco-ring-reset-case`` requires ``eco_ring_reset`` to fail on RTL in
which the ring reset clears the mode. ``make bench-eco-signoff``
the twelve runs of release 1.0 on release 1.1, and ``make bench-collision-eco``
the collision runs in mode 1. ``make eco-mode-clear-compare`` runs the
testbench on both releases in mode 0 and requires equal digests of every
result, and ``make eco-tests-on-1.0`` requires ``eco_zero_keys``,
``eco_vrf_zero``, ``eco_bloom_bits`` and ``eco_registers`` to fail on
release 1.0.

Sign-off is the installed sign-off command, configured for ``cls_slice`` and
for ``cls_top``. It checks the testbench on the RTL and the netlists, coverage
and mutants, equivalence, clock-domain crossings, timing in both modes at both
corners with extracted parasitics, port budgets, electrical rules, layout, the
power grid, static IR drop, DRC and LVS. The project adds short scripts of its
own for what the command does not measure:

- a scan shift simulation through every chain of both levels,
- a short four-state simulation in which no control output is unknown after
  reset,
- flat timing across both levels in both modes at SS and FF, with the slice
  budgets as handed over,
- the latency (17 cycles, the limit being 18) measured by the testbench on
  the gate-level netlist,
- slice utilization, channel width, the SLVT share of at most 28%, and the
  floorplan and scan targets (keep-outs, pin sides, macro orientation, chains,
  routing layers).

Release 2.0 is judged by the tests of release 1.1, unchanged. Its sign-off
configurations run the same twelve runs on the patched sources as those of
release 1.1, at the grade's period of 0.74 ns, which the design files give
and the testbench takes from ``+period_ns``. The workload's cycles per
lookup give the top's figure of lookups per microsecond, at least 675.
``make checks-1350`` runs the project's checks on the grade's layouts, with
the gate-level workload at 0.74 ns, and the SLVT share is held to 28% in
each level as well as in the die. ``make endpoints-slice``,
``endpoints-top`` and ``endpoints-flat`` sort the failing setup endpoints
of a stage or of the final layouts into the groups that the grade's run
records name.

Each release must rebuild to the same layouts and netlists. ``make
digests`` records the SHA-256 of every final DEF, netlist and GDS of the
three releases in ``runs/digests.txt`` (a GDS with its writing dates read
as zero), and ``make signoff`` compares each release's rebuild with it
before it signs the release off.

The run records give the figures of each run that was made.
