=========================
Irwell-CLS design review
=========================

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. Each finding comes with
a case that fails, and the plan was fixed before design work went on.
Testbench runs are named as ``test=NAME``, and every run named here passes
on the RTL.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Keys two cycles apart shared one running best. The older lookup's
       spill compare and the newer lookup's first slot compare merged in the
       same cycle, so the older lookup lost a spilled match or the newer one
       reported the older one's rule. Only spacings of four or more worked.
     - serious
     - Slot results merge in s7 and s8 and spill results in s9 and s10, into
       separate registers. Each MK and compare result carries its lookup, and
       both keys reach the MK multiplexers.
     - ``test=spacing``, keys at spacings 2 and 3 where the older lookup
       spills and both lookups match
   * - 2
     - A refused frame was executed by the next node. A write to slice 1
       while it waited for an acknowledge was marked refused but not done,
       and slice 2 then saw hop zero with done clear and wrote its own
       register.
     - serious
     - A node executes only with hop zero and both status bits clear, and a
       refusal sets done as well. A busy node refuses every write, decided
       from the header alone.
     - ``test=ring``, an access to each busy node followed by reads
       of all nodes' registers
   * - 3
     - A reset of one domain cleared data that the other domain still read.
       A ring reset during a pending Bloom write zeroed the held row and data
       while the core's synchronized request was high, so the core could
       write zeros to row 0. A core reset tore the counter snapshot, and a
       toggle handshake lost requests after a reset of one side.
     - serious
     - Four-phase handshake. A reset clears only request, acknowledge and
       pending flags, never held data, and the core drops a write whose
       request fell before it ran. A write pending at a ring reset may or may
       not complete, but whole.
     - ``test=reset_write`` and ``test=reset_snapshot``, each
       reset in each cycle of a pending write and of a snapshot, at the
       minimum length
   * - 4
     - A frame cut by the ring reset was parsed from its second word. With no
       start marker, the address word became a header and every later frame
       stayed one word out of step. A reset in mid-frame also sent a short
       frame to the next classifier.
     - serious
     - A header is the first valid word after an idle word, frames are
       separated by an idle word, runs that are not three words long are not
       executed, and a node parses nothing after its release until it has
       seen an idle word. The first ring cycle at which a frame is taken is
       specified.
     - ``test=reset_frame``, the ring reset asserted and released in each
       word of a frame, then normal accesses
   * - 5
     - Spill reads could lock rule writes out of a bank. With a key every two
       cycles and the lookup before each free slot spilling twice into
       bank 1, bank 1 was read in every cycle, the posted rule write never
       ran, and the node refused every later access.
     - serious
     - A pending rule write takes a bank cycle ahead of spill reads, and a
       displaced spill entry sets overflow. Posted writes complete within
       256 cycles at full load.
     - ``test=table_load``, that traffic at full load with the write
       completion time measured
   * - 6
     - A register of one-hot bit selects (1,536 flops per slice) did not fit
       in the 14 um Bloom channel (92% local density) and gained no time,
       since the bit numbers were already registered in H.
     - serious
     - The 6-bit numbers are carried and predecoded 3:8 in the read cycle
       into 48 flops per SRAM, so each select is an AND2 of flops beside the
       SRAM read.
     - placed slice at SS, Bloom test paths in its run record
   * - 7
     - The bank and row fields of H and the S0 key were overwritten by the
       next lookup before their last use in s4 and s8.
     - minor
     - Carry registers for both, counted in the slice estimate.
     - ``test=spacing``
   * - 8
     - The spill queue took entries that could never be read (more than two
       for one bank), so a later lookup found it full and overflowed without
       need.
     - minor
     - At most two spill entries per bank per lookup. The rest overflow in
       s4.
     - ``test=overflow``, five and six candidates in one bank followed by a
       lookup that spills in another bank
   * - 9
     - Masks have no reset, and the SRAM model makes the whole SRAM unknown
       on an unknown address. A tuple loaded and enabled beside an unwritten
       one made the shared SRAM unknown in a four-state run.
     - minor
     - Enables are sampled in s0 and travel with the lookup. A disabled tuple
       reads no Bloom word and makes no candidate, and a miss reads no
       action.
     - ``test=four_state`` and the four-state simulation after reset, with
       some tuples unwritten
   * - 10
     - The cell area was underestimated at 0.12 um2 a cell, and 25,000 x 0.12
       is 3,000 um2, not 3,450. Kit areas give about 0.16 um2, so a
       205 x 110 um slice would be 55.6% utilized.
     - minor
     - 0.16 um2 a cell plus 10 to 15% growth. Slice about 215 x 110 um, die
       about 508 x 245 um, the outline set from the first trial placement.
     - first trial placement, utilization in its run record
   * - 11
     - The timing budget assumed 45 ps of clock to output. An LVT scan flop
       at SS gives 70 to 90 ps, so about 660 ps remain for logic, not 700.
       SLVT flops would take 15 to 20% of the cells against the 28% limit.
     - minor
     - 660 ps stated, flops and clock buffers LVT.
     - placed timing at SS and the Vt count in the run record
   * - 12
     - Routing from east to west in the slice was tight. The macros block M1
       to M4 and M5 is vertical, and forming the masked keys in the west sent
       about 640 nets across the band (79% of its tracks).
     - minor
     - A second copy of the masks beside the rule banks, so only the key
       crosses. Rule write staging in the rule channels.
     - global route of the slice, congestion map in the run record

The reviewers also worked through, and found sound, the 17-cycle latency and
its equality for west and east slices, Bloom addressing at spacings 2, 3 and 4,
the bit counts of every word, the tie rules, the tag delay, the reset release
spread against the key guard, the hop count range, the scan chains split by
clock, the outline, the pin counts of both levels and the pin order under MX,
the SRAM read paths at SS with OCV, hold at FF, the clock plan across levels,
the IR split, and the macro counts for 6 to 10 tuples.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 10 28 20

   * - No.
     - Failing case
     - Severity
     - Status
     - Fix or reason for none
     - Covered by
   * - 1
     - Rule collisions. The fixed hash gives each masked key exactly one bank
       and row, so with many rules in a slice two rules can need the same
       word, and software cannot store both. A packet that matches the rule
       left out is misclassified with overflow = 0.
     - serious
     - fixed
     - The contested flag in the rule word sends the packets of a rule left
       out to the slow path (Irwell-CLS specification, section Rule
       collisions). The change had a review of its own, below.
     - ``collision_directed``, ``collision_full``
   * - 2
     - Clock insertion and the result output budget. The results have
       833 - 415 - 25 = 393 ps from the edge at the ``core_clk`` port to the
       pins. A core tree that starts at the middle of the spine and is
       balanced to the slice insertion delay reaches the result register in
       the east column too late for that.
     - serious
     - wrong for these constraints
     - No change. The port budgets count from the mean clock arrival at the
       registers, not from the clock port, so the tree's insertion delay is
       not spent from the 415 ps. What the result path needs is that the
       result register's clock lies near that mean, which the tree holds.
       The integration notes give the top's clock latency, to which the
       packet editor's clock is balanced.
     - routed top at SS: result outputs met within the top's setup slack of
       +87.0 ps, port register skew 5.9 ps (run top_r1)
   * - 3
     - Asynchronously asserted reset into synchronous logic. The reset
       synchronizer asserted its output asynchronously into flops that use it
       as a synchronous reset, so the assertion was untimed and flops could
       take it at different edges.
     - serious
     - fixed
     - ``cls_reset_sync`` adds two flops without asynchronous clear after the
       two with it, so both edges are synchronous and timed.
     - ``test=reset_traffic``, ``test=reset_write``, and
       the timing of the reset nets
   * - 4
     - Frame right after a ring reset executed by the wrong node. A node that
       had left reset but not yet seen an idle word passed words on without
       parsing them, so a frame sent to it right after the reset reached the
       next node with hop zero and was executed there.
     - serious
     - fixed
     - A node sends idle words until it has seen an idle word.
     - ``test=reset_frame``
   * - 5
     - Pending enable write after a core reset. An ENABLE request that was
       still high when the core left reset was seen as a new request, so the
       write executed and tuples came out of the reset enabled.
     - serious
     - fixed
     - The core's copy of the previous request level resets to 1, so a
       request that is already high at the release is acknowledged without
       executing.
     - ``test=reset_traffic`` and ``test=reset_write``
   * - 6
     - Posted write taken as a core reset asserts, found by the testbench.
       With a core reset of 20 ns falling early in a ring_clk cycle, slice 1's
       node took an ENABLE header at the second ring_clk edge after the fall,
       the last edge before its ring view of the reset asserted. It raised
       its request three ring_clk cycles later, after the core had left
       reset, so the core saw a new request and loaded the enables after the
       reset. Bloom and action writes taken at that edge were executed in
       the same way.
     - serious
     - fixed
     - Minimum core reset length raised from 20 ns to 30 ns, so the request
       of every write taken before the ring view asserts is high before the
       core's release starts (Irwell-CLS interface, section Minimum length).
       The ring reset keeps its 20 ns.
     - ``test=reset_write``, a core reset of the minimum length with the
       header of an ENABLE, Bloom or action write at each ring_clk edge from
       the one before the fall to the first that refuses, at four phases of
       the fall
   * - 7
     - Write taken after the core has gone into reset. Each node refused
       from its synchronized ring view of the core reset, which asserts at
       the second or third ring_clk edge after the fall, while the core is
       in reset at its third core_clk edge. A write header sampled at the
       first or second edge after the fall was answered done and not
       refused, and then dropped, in every node of releases 1.0 to 2.1.
     - serious
     - fixed in 2.2 and 3.0
     - The node takes its refusal from the synchronizer's cleared stages,
       which assert with the fall, and samples it once into the reply, for
       both the reply and the execution (Irwell-CLS interface, section
       Minimum length).
     - ``test=reset_refuse``, the header of every posted write, CONFIG and
       the staging words at edges -1 to 2 of a 30 ns core reset at four
       phases of the fall, at every node; ``test=reset_write`` with refusal
       expected from edge 1

Review of the contested flag
============================

The contested flag changed the RTL after the freeze, so the change was
reviewed in the same way, from the requirements and the changed
specification alone. The first six cases were found while the change was
planned, the others by the review. Runs named ``collision_*`` are run by
``make bench-collision``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 10 28 20

   * - No.
     - Failing case
     - Severity
     - Status
     - Fix or reason for none
     - Covered by
   * - 1
     - Shares. A random full table of 1,024 keys in one slice fills about
       647 words, so about 377 keys (36.8%) reach the slow path and about
       271 words are contested, 11.5% of the keys when 1,024 are spread over
       four slices. The scheduler reads one location for each filter hit,
       which the requirements fix.
     - moderate
     - stated
     - The specification gives these shares and keeps one location per rule.
     - ``collision_full``: 36.84% of keys left out, 270.2 contested words
       per slice, 34.1% of packets with overflow (seed 14)
   * - 2
     - Catch-all rule. A lowest-priority catch-all rule collides with some
       rule with a probability of 63% in a full slice. If it were the one
       left out, every packet that matched nothing else would overflow.
     - serious
     - fixed
     - The placement rule stores the claimant with the widest mask.
     - ``collision_directed``, a catch-all rule beside a colliding rule
   * - 3
     - Replacing a rule. The rule word goes to the slice and the action to
       the top, they land separately, and a write comes back done before it
       lands, so a packet can meet the new rule with the old action.
     - serious
     - fixed
     - Software writes the word invalid and contested, then the action, then
       the new rule, each after the previous write has landed, which a read
       of the node's STATUS shows.
     - ``collision_replace``, under traffic, every result checked
   * - 4
     - Tuple range. The flag takes the fourth bit of the tuple field, which
       is free only while ``TUPLES`` is at most 8.
     - moderate
     - fixed
     - The specification limits ``TUPLES`` to 6 to 8, which the four Bloom
       SRAMs of two tuples fix anyway, and ``cls_slice`` stops elaboration
       above 8.
     - elaboration of ``cls_slice``
   * - 5
     - Moving a rule. A rule moved to another tuple keeps overflowing while
       its Bloom bits and its old word's flag remain in the first tuple.
     - moderate
     - fixed
     - Software clears them after the rule's new word, action and bits have
       landed.
     - ``collision_move``
   * - 6
     - Structured tables. H3 is linear, so rules that differ in a few key
       bits hash to an affine set of words and can fill far fewer words than
       random ones.
     - moderate
     - stated
     - The specification gives the share and the remedy, spreading such a
       set over tuples with the same mask or over slices.
     - ``collision_full +table=structured``: a /24 of destinations times
       four ports left 37.5% out, three slices filling 512 words and one
       1,024
   * - 7
     - Reset during an update. A reset can drop a posted write after its
       frame came back done, so a STATUS read then shows it as landed. If
       the write that set a flag is dropped, a rule left out is
       misclassified with overflow = 0 until the word is written again.
     - serious
     - fixed
     - Software repeats an update during which either reset was asserted,
       from its first write.
     - specification only, the outcome of a write cut by a reset is checked
       by ``test=reset_write``
   * - 8
     - Zero masked key. H3 has no constant term, so a zero masked key
       hashes to word {0, 0} and Bloom row 0 in every tuple, and the zero
       keys of a slice's tuples always collide.
     - moderate
     - stated
     - A per-tuple hash offset was tried and taken out, because the changed
       netlist overflowed the slice's global routing (run r06). Software
       places tuples with a zero-key rule in different slices. Beyond four,
       the flag keeps the result safe. Release 1.1 adds the offset behind
       hash mode 1, as an ECO on the routed slice (section Review of the
       hash mode).
     - in release 1.1, ``eco_zero_keys``
   * - 9
     - Tuple range against the requirements, which accept 6 to 10 tuples.
     - minor
     - stated
     - The requirements' range served the trial synthesis, which settled on
       8. The specification states the narrower range.
     - none needed
   * - 10
     - Power-up. SRAM contents are unknown, so an unwritten rule word can
       hold a contested flag and a false Bloom hit on it overflows.
     - moderate
     - fixed
     - Software writes every rule word invalid with the flag clear and
       every Bloom word zero before it enables a tuple.
     - specification only
   * - 11
     - Capacity against the requirements, which give 1,024 masked keys per
       slice. With one hashed location per rule a slice stores about 647
       random rules.
     - moderate
     - stated
     - The specification states the limit for the customer and software.
     - ``collision_full``
   * - 12
     - Wording. A moved rule that was stored matches in both tuples until
       its delete lands, and a new rule can take effect before its Bloom
       write lands where other rules set the same bits.
     - minor
     - fixed
     - The specification's update rules say so.
     - ``collision_move``

The review also worked through the steady state (overflow clear implies the
ideal result), every update sequence without a reset, the pipeline timing of
the contested miss in each read window, the bit counts of the rule word, and
the capacity figures, and found them sound.


Review of the hash mode
=======================

Release 1.1 adds a per-tuple hash offset behind a mode bit, as a functional
ECO on the signed-off slice. The first three cases were found while the
change was planned. The specification then went to one reviewer, who read
only the requirements and the changed specification and found the others.
Runs named ``eco_*`` run on the patched RTL (``make bench-eco``), and those
the slice's release 1.1 sign-off lists also run there.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 10 28 20

   * - No.
     - Failing case
     - Severity
     - Status
     - Fix or reason for none
     - Covered by
   * - 1
     - Release 1.0 software on a 1.1 slice. It stores a tuple 1 rule at the
       rule's 1.0 location, the offset hash reads another word, finds it
       invalid or foreign and not contested, and returns a lower-priority
       match (the catch-all of tuple 0, which does not move) with overflow
       clear. Tuple 0 still works, so a short bring-up test passes.
     - serious
     - fixed
     - CONFIG bit 0 selects the offsets and resets to 0, which is the 1.0
       hash. Software changes it only while every tuple of the slice is
       disabled, and STATUS carries a revision field so that software knows
       the bit exists.
     - ``eco_mode_clear``, and ``make eco-mode-clear-compare`` (equal result
       digests on 1.0 and on 1.1 with the bit clear); the bench flags a
       change of the bit while a tuple is enabled (``eco_mode_rule``)
   * - 2
     - Zero key and the Bloom filter. All three bit numbers of a zero key
       are 0, so it tests one Bloom bit. A VRF-only tuple without a VRF 0
       rule, whose zero-key bit another rule sets, makes every VRF 0 packet
       read that tuple's zero word, which is contested in about a quarter of
       such tables, so every VRF 0 packet overflows.
     - moderate
     - fixed
     - In mode 1 bit numbers b and c get 21 and 42 in every tuple, so a zero
       key tests three distinct bits.
     - ``eco_bloom_bits``
   * - 3
     - Register stage of the offset. A netlist change at the scheduler's
       bank one-hot and an RTL patch that XORs the offset at the hash output
       put the offset in different registers. The carried bank and row bits
       then differ between the designs, and equivalence fails although the
       outputs agree.
     - moderate
     - fixed
     - The netlist and the RTL patch both apply the offset at the outputs of
       the hash register, which has the most slack of the hash paths.
     - sign-off's equivalence of the 1.1 slice with its patched RTL
       resynthesized
   * - 4
     - Ring reset in mode 1. A ring reset alone cleared CONFIG while the
       tuples stayed enabled, so every key of a tuple 1 to 7 rule missed,
       with overflow clear, until software repeated the change-over. The
       interface says that lookups go on through a ring reset.
     - serious
     - fixed
     - The ring's view of the core reset clears CONFIG, together with the
       enables, and a ring reset alone keeps it. After a core reset software
       writes CONFIG and then ENABLE, and the tables stand.
     - ``test=reset_traffic`` with ``+hash_mode=1`` (a sign-off run and
       ``eco_ring_reset``), ``eco_registers``; ``make
       eco-ring-reset-case`` sees the run fail with the old clear
   * - 5
     - Change-over and traffic. Every tuple of the slice is disabled while
       its Bloom and rule words are rewritten, about 0.3 ms of ring writes,
       and a packet whose best rule is in that slice gets a lower match or
       a miss with overflow clear.
     - serious
     - stated
     - No hardware change. The mode is set once, when the tables are loaded,
       and a change-over under traffic is the same as a mask change of 1.0.
       The interface says so, and software moves the slice's rules to other
       slices first or accepts the misses.
     - specification only
   * - 6
     - Revision in STATUS. Release 1.0 gave the other STATUS bits as 0, so
       1.0 software that waits for the whole word to read 0 never ends on
       1.1.
     - serious
     - stated
     - The release asks for the revision in STATUS bits that read 0 in
       1.0. The interface now has software test STATUS by bits 0 and 1.
       The testbench's own STATUS compares, which took the whole word,
       expect the revision on 1.1.
     - ``eco_registers``
   * - 7
     - Reset during a change-over. Software cannot tell that a reset cut
       the change-over, and enables the tuples in the wrong mode.
     - moderate
     - fixed
     - A ring reset no longer changes CONFIG (case 4), and a core reset
       clears the enables with it. The change-over reads CONFIG back before
       it writes ENABLE.
     - ``eco_mode_rule``
   * - 8
     - Address 0x0002 was unknown in 1.0, where a write to it did nothing.
       1.0 software that writes unknown addresses with tuples enabled now
       changes the hash.
     - moderate
     - stated
     - The interface forbids writes to undefined addresses.
     - specification only
   * - 9
     - Shared resets in ``eco_directed``. Its parts run on slices of their
       own but share both resets, so the resets of one part could clear
       the enables and mode of another.
     - moderate
     - fixed
     - The register part, with its resets, runs first, and the run checks
       that no tuple is enabled before those resets.
     - ``eco_directed``
   * - 10
     - CONFIG crossing. The clocking section listed only synchronizers and
       held handshake data as crossings.
     - minor
     - fixed
     - CONFIG is a static crossing like the masks, bounded by the
       constraints' 833 ps max_delay between the clocks and listed in the
       slice's sign-off configuration.
     - sign-off's crossings and constrained checks of the 1.1 slice
   * - 11
     - Equal priorities. Ties go to the lowest index {bank, row}, which the
       offset moves, so two overlapping rules of equal priority can swap
       their winner between the modes.
     - minor
     - stated
     - The specification says so, and software gives overlapping rules
       distinct priorities.
     - specification only
   * - 12
     - Capacity wording. A constant offset does not keep the share of every
       structured table, and a zero-key rule can still lose its word to a
       claimant that outranks it by the placement rule.
     - minor
     - fixed
     - The specification limits the claims to the measured tables and
       states the placement-rule condition.
     - ``collision_full``, random and structured, in both modes (``make
       bench-collision-eco``)
   * - 13
     - CONFIG writes. CONFIG starts no handshake but was missing from the
       writes that need only one idle word, and a write of the value
       already held with tuples enabled was not said to be legal.
     - minor
     - fixed
     - The interface lists CONFIG among those writes, and the mode rule
       applies to a change of value only.
     - ``eco_registers``, ``eco_mode_rule``

The reviewer also worked through the offset function (bank t mod 4, row
t / 4, bit numbers 0, 21 and 42 for a zero key), the all-zero key's two
slot reads in every bank without a spill, the unchanged capacity figures of
random tables, mode 0 as the 1.0 hash bit for bit, the 20-cycle drain
before a CONFIG write, and a core reset during a change-over, and found them
sound.

Review of the 1.35 GHz grade
============================

Release 2.0 builds the function of release 1.1 again for a core clock of
740 ps (Irwell-CLS specification, section Release 2.0: the 1.35 GHz grade).
One reviewer, with the requirements and the plan of the grade, looked for
cases that fail against the grade's budgets. The five cases below are rows
22 to 26 of the plan's review of the grade, numbered here from 1 as in the
other tables.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - SLVT on the hash trees. The plan gave SLVT to the hash trees, which
       cannot take it, because a slice's hash has about 8 x 35 x 55 =
       15,400 XORs, 64% of its cells, against the specification's 28%. It
       also aims at the wrong paths. At 740 ps the hash register inputs
       pass (+1 to +68 ps), the failing slice path starts at the Bloom hit
       registers, and the top's -20 ps lies in neither group.
     - serious
     - SLVT is assigned by slack, from the endpoint groups of the first
       run, and counted in each level against 28% of that level's cells.
     - check ``slvt-share`` of ``make grade-checks`` on each 2.0 level,
       and the first run's endpoint groups in run record r10
   * - 2
     - Estimate from the wrong layout. The one full rebuild with a
       per-tuple offset (run r06) overflowed the slice's global routing,
       and the plan's estimate of 40 ps was taken from the 1.0 placement
       with the ECO, not from a rebuild.
     - serious
     - The first run is a full rebuild of the 1.1 RTL at 740 ps through
       global routing. Its overflow and hold buffers are read before any
       timing work, since run r07 traced the overflow of r06 to hold
       buffers from a detouring clock tree.
     - run record r10 (overflow, hold buffers, endpoint groups)
   * - 3
     - Utilization as a result. The plan treated slice utilization as an
       outcome, where the requirements set 53%. In the fixed outline each
       further point is about 237 um2, which is 5.4% more cell area on M1
       to M5.
     - serious
     - The 2.0 slice passes the utilization check of 1.0. Speed comes
       first from means that add no area (Vt swap, clock arrival,
       restructuring) and from upsizing last, and the run records give the
       area of each group of fixes.
     - check ``utilization-slice`` of ``make grade-checks`` on the 2.0
       slice, and run records r10 and r11
   * - 4
     - IR split. A split of 2.3% in the top and 0.7% in a slice left the
       top only 0.11 points above its estimate of 2.19%, which is scaled
       for frequency alone. Two more points of slice utilization take the
       top to about 2.31%, and wider M8 and M9 straps would change the
       frozen supply pins.
     - moderate
     - 2.4% in the top and 0.6% in a slice, with the top's drop estimated
       from the grade's placed netlist. Where the top is over, its M8
       straps and M8 to M9 vias are strengthened, and the M9 supply pins
       keep their 1.0 shapes.
     - IR drop of both 2.0 levels in their sign-off runs, and their sum
       (check ``ir-total`` of ``make grade-checks``)
   * - 5
     - Scan inputs in the functional mode. No step of the plan's order of
       fixes reached the worst flat path of run r09, from ``scan_in[1]``
       into a hash register of a slice in ``func`` at an input delay of
       375 ps, which fails by 25 ps at 740 ps.
     - moderate
     - The constraints decide the scan inputs in ``func``. The grade keeps
       the keys' budget of 375 ps on them and meets it without an
       exception, so no testbench assertion is needed.
     - flat timing of 2.0 in both modes (checks ``flat-timing-func`` and
       ``flat-timing-shift`` of ``make grade-checks``)

The reviewer also checked the plan's own arithmetic (365 and 325 ps at the
top's edges, 93 ps lost on every path, and drops of 0.52% in a slice and
2.19% in the top) and found it sound.

Review of the 24-tuple derivative
=================================

Release 3.0 has the function and clock of release 2.0 with six tuples in
each slice (Irwell-CLS specification, section Release 3.0: the 24-tuple
derivative). One reviewer, with the requirements and the plan of the
derivative, looked for faults at the limits of the changed tuple count, on
errors and mode changes, and against the derivative's budgets. The four
cases below are rows 27 to 30 of the plan's review of the derivative,
numbered here from 1 as in the other tables.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - 1
     - Bench at six tuples. The locked testbench does not compile with
       ``TUPLES`` = 6, since two tests assign eight-item patterns to arrays
       of ``TUPLES`` items, so there would be no bench, coverage, mutant,
       throughput or gate-level latency result for the derivative.
     - serious
     - The derivative has a bench patch of its own, written from the
       specification by an engineer other than the RTL patch's author,
       which fills such arrays without a fixed item count. At eight tuples
       it gives the locked bench's verdicts, check counts and figures with
       the same seeds. It joins the lock before the derivative is signed
       off.
     - the sign-off command's bench, coverage, mutant and netlist groups
       of ``cls_slice_t6`` and ``cls_top_t6``, which run the patched bench
       at six tuples (run record r14), ``make t6-bench`` (34 runs at six
       tuples) and ``make t6-bench-compare`` (the same runs at eight
       tuples against the locked bench), both in CI
   * - 2
     - Tests that assume eight tuples. The 1.1 zero-key test expects two
       candidates in every bank and gets {2, 2, 1, 1}. The full-table test
       builds rows on tuples 6 and 7, the four-state test plans tuple 7 in
       slice 3, which then runs with no tuple enabled and passes without
       covering it, and the overflow, collision-replace and model
       self-test cases name tuples 6 and 7.
     - serious
     - The bench patch keeps every test and its cases, takes only tuples
       below ``TUPLES``, and expects in bank b the number of tuples
       t < ``TUPLES`` with t mod 4 = b.
     - the same runs, the four-state run's line of enabled tuples in
       every slice, and the model's self-test at six and eight tuples
       (``make t6-model-selftest``, ``make t6-model-selftest-8``), all in
       CI
   * - 3
     - Telling the parts apart. Probing the tuple count through ENABLE
       enables every tuple while masks and tables are unknown, against the
       bring-up order. Without a probe STATUS reads revision 1 on both
       parts, and a driver for eight tuples stores a rule in tuple 6 with
       no refusal, so a packet returns a lower-priority catch-all with hit
       set and overflow clear.
     - moderate
     - The derivative's RTL patch sets the slice's STATUS revision to 2,
       and Irwell-CLS interface lists each revision with its tuple count.
       No ENABLE probe.
     - ``test=eco_registers`` and the other register runs at six tuples,
       which expect revision 2 (``make t6-bench`` and the sign-off bench
       group of both t6 levels); the integration notes, section Release
       3.0: the 24-tuple part, tell a driver to read the revision before it
       stores a rule
   * - 4
     - Outline after sign-off. The plan fixed the outline after the first
       sign-off, so both levels could pass with no outline goal and the
       outline could move after sign-off.
     - moderate
     - The outline is derived from a trial synthesis and placement of the
       six-tuple slice before the full pass (189.648 x 110.16 um for the
       slice, 457.326 x 245.16 um for the die), and goals on
       ``die_area_um2`` of both levels join the locked limits then. It
       moves only for a reason from a report.
     - the goals on ``die_area_um2`` in the locked limits of both t6
       levels, which their sign-off runs pass (run record r14), and the
       floorplan check of the placed slice in CI (utilization, outline and
       least channel, ``check-floorplan-slice-t6``)

The reviewer's arithmetic of the plan's figures held: 7,724.6 um2 of slice
SRAMs, a slice about 196.4 um wide at 53% with the estimated cells, a die
about 470.8 x 245.16 um, 30 macros, the SLVT ceilings, the pin length on the
shorter edge, the bump columns, and six zero keys in six distinct words
with at most two per bank. The reviewer noted that 1,500 cells per tuple is
low against the hash count. The first synthesis gave about 2,100, and the
trial's smaller cell area set the outline narrower than the plan's.

Review of the spare cells
=========================

Release 2.1 is release 2.0 with groups of spare cells in both levels
(Irwell-CLS specification, section Release 2.1: spare cells in the base of
the 1.35 GHz grade). One reviewer, with the requirements and the plan of
the spares, looked at the constraints, the distance rule, the checks that
CI can run, the requirements' rule on cells and the sources. The five cases
below are rows 31 to 35 of the plan's review, numbered here from 1.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - 1
     - An exception for the tied spare flop pins, listed by name in the
       shared 2.0 constraints, matches nothing before the spares exist, so
       the flow fails. An ECO that connects a spare flop's ``D`` to logic
       keeps the instance name, so the exception would still cover the pin
       and the new path would go untimed.
     - serious
     - Any such exception stands in 2.1's own constraint files, read only
       from the spare stage on, and selects pins whose net a tie cell
       drives, never by name. The runs showed that none is needed: timing
       treats a tied ``D`` as a constant, and sign-off's checks of
       constrained endpoints, exceptions and the SDC pass, so 2.1's files
       hold none.
     - 2.0 and 2.1 through placement in CI with the constraint check of
       the placed slice (``check-placed-slice-spare-func``, ``-shift``);
       the sign-off runs of both 2.1 levels (run records r16 and r18); ``make
       cases``, case ``spare-eco-case``, which moves one spare flop's
       ``D`` of the routed slice to a register's output and sees the path
       timed at SS (setup) and FF (hold)
   * - 2
     - The distance rule, measured straight, reaches through the macro
       wall. A hash-area group covers a cell 20.7 um away across the first
       Bloom column, but macros block M1 to M4, so the route goes round the
       column's end, about 105 um.
     - moderate
     - The spare stage and the spare check measure the shortest path
       through the standard-cell area with macros and halos as obstacles,
       the stage on a 1 um raster and the check exactly, round the
       obstacles' corners.
     - the spare check on both final layouts (``make checks-spare``), which
       lists the worst cell and its path length: 22.7 um in the slice and
       46.4 um in the top (run records r16 and r18)
   * - 3
     - The spare check cannot run in CI as planned: CI runs the flow
       through placement of the slice only, and spares created after
       global placement would not be there, so the check would fail on
       every landing.
     - moderate
     - The groups and their tie cells are created after the scan swap and
       before global placement as fixed instances at their points. CI
       checks the placed slice, and the top is checked on its final
       layout.
     - CI's spare check on the placed 2.1 slice (``check-spares-slice-placed``),
       and ``make cases``, case ``spare-cases``, with one group taken out
       and with one spare output on a logic net, each failing for its own
       reason
   * - 4
     - The requirements say that every cell serves the function, and the
       spare outputs are unconnected, about 1,640 cells in the die (1,782
       as built).
     - serious as read literally
     - Not taken out. The rule forbids cells without a purpose and cells
       added to reach a size. The spares have one stated purpose, the
       metal-only ECO that a released base needs, and the next ECO uses
       them. They are counted apart from the function's cells, and no size
       target counts them.
     - the specification's section Release 2.1, subsection The spares and
       the function's cells; the README's cell counts, given as the
       function's cells plus the spares
   * - 5
     - 2.1 was defined from the 1.1 RTL, so a grade patch of 2.0, had one
       landed, would be dropped and equivalence would pass against the
       wrong sources.
     - minor
     - 2.1 builds from exactly 2.0's sources and is proved against them.
       2.0 landed no RTL patch of its own, so those are the patched 1.1
       copy.
     - equivalence of both 2.1 levels with 2.0's sources in their sign-off
       runs (groups equiv and rtl, run records r16 and r18) and of the placed slice
       in CI (``check-equivalence-slice-spare``)

Review of the divert bit
========================

Release 2.2 adds DIVERT to each slice as a metal-only change of the routed
2.1 slice (Irwell-CLS specification, section Release 2.2: the divert bit).
The review of its plan looked at the register's address, its resets, the
wiring that the change may touch, the DRC deck's sampling and the
change-over check. The five cases below are rows 36 to 40 of the plan's
review, numbered here from 1.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - 1
     - DIVERT at 0x0003 would meet the 1.1 and 2.0 bench, whose ring test
       writes random data there in every slice and expects 0 back.
     - serious
     - DIVERT is at 0x0004, which no run of the locked bench writes, and
       0x0003 still reads 0.
     - the 2.0 bench's ring run (``+test=ring``) passing unchanged on the
       2.2 sources in the sign-off bench group of both 2.2 levels (run
       record r19) and in ``make divert-bench``; the directed part of
       ``+test=divert``, which reads 0x0003 as 0 and holds DIVERT at 0x0004
   * - 2
     - A core reset alone in the middle of a change-over cleared DIVERT
       with CONFIG and the enables, and the after-reset order then
       re-enabled a half-written slice whose results missed without
       overflow.
     - moderate
     - DIVERT is kept through either reset alone and cleared only while
       both are asserted. After a reset in a change-over, software repeats
       the after-reset order and ENABLE before it clears DIVERT.
     - the runs ``divert_reset`` (seeds 43, 53, 54 in ``make
       divert-bench``) and the reset part of the sign-off run
       ``+test=divert``, with a core reset alone and a ring reset alone at
       random points of a change-over, every result equal to the model or
       carrying overflow
   * - 3
     - Routing a touched net again whole changes V3 to M5, since nets such
       as the address decode reach their loads on M4 and M5.
     - moderate
     - A touched net keeps its 2.1 wiring held, and only the added branch
       is routed, on M2 and M3, from a kept pin of the net; only the stub
       that served a moved pin is taken off. The stage prints each touched
       net's layers before and after.
     - the slice's frozen check with V3 to M5 held (run record r19); the
       mask list of the slice and of the die (``make mask-list-slice``,
       ``mask-list-die``: M2, V1, V2 and M3 changed, V3 and above equal);
       ``make cases``, case ``masks-case``, whose copy with an M4 shape
       changed fails the comparison. The case changes a shape; no case
       routes a net with an M4 segment again.
   * - 4
     - The DRC deck checks a fifth of a level's windows per draw, and the
       change lies in 27 windows of the slice, so most of it could pass
       checked only by the router's rules.
     - moderate
     - The mask comparison lists the changed windows, and the slice is
       drawn with further seeds chosen so that their draws take the
       changed windows. The command's draws took window 42 in one of 69
       seeds, so the kit's deck also runs on each changed window, before
       and after the change.
     - run record r19's table of the 27 changed windows and the draw that
       checked each (``make drc-cover-slice``: the sign-off run's draw and
       seeds 44, 69, 21 and 10), and ``make drc-windows-slice`` on all
       27 windows
   * - 5
     - The check "equals the model or carries overflow" passes an RTL whose
       synchronised DIVERT never falls.
     - minor
     - The check is two-sided: from the bound after the clear, every
       result equals the model exactly.
     - the change-over runs, and ``make cases``, case ``divert-hold-case``,
       an RTL that holds the synchronised bit, which fails on the bound
       after the clear
