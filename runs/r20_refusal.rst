r20: writes refused from the fall of the core reset, in releases 2.2 and 3.0
============================================================================

Every ring node took a write header for up to two ``ring_clk`` edges after
its core had gone into reset, answered it done and not refused, and dropped
it. The node refused from the synchronized ring view of the core reset
(``busy | ~core_rst_ring_n``), which asserts at ring_clk edge 2 or 3 after
the fall, while the core logic is in reset at its third core_clk edge, at
most 2.5 ns after the fall. The mend is ``refuse/rtl.patch``, applied after
the RTL patch of 2.2 and of 3.0: the ring synchronizer of the core reset
gives its second cleared stage (``clear_n``), which falls with
``core_rst_n`` itself, to the node's refuse input, and the node samples the
refusal once, into the reply's refused bit; ``owned`` no longer takes the
refusal at the header, and a run whose reply was refused is given up when
its address word arrives. Releases 1.0 to 2.1 keep their sources.

The runs below are on the layouts of commit 9010a10 unless a row names
another state.

The testbench
-------------

The locked bench encodes the fault. ``reset_at_header`` (test
``reset_write``) fails a write whose header is sampled one or two edges
after the fall unless it is taken, and the ring scoreboard expects refusal
from edge 2. On the mended RTL the first whole sign-off of the 3.0 slice
failed there::

   fail run/test=reset_write,seed=8: BENCH FAIL (12 errors), after: BENCH ERROR at 148665.112 ns,
   core cycle 200898, ring cycle 29732: a write to node 2 with its header 1 ring edges after the
   last edge before the core reset was refused

The 2.2 bench patch (``divert/tb.patch``) and a new 3.0 bench patch
(``t6/refuse_tb.patch``, after the locked 3.0 patches) expect refusal from
edge 1 in both places, and signoff/pending holds the project row
``locked-bench-reset-window``. The new test ``+test=reset_refuse`` sends a
30 ns core reset with the header of each posted write (ENABLE, BLOOM_WRITE
and RULE_WRITE in every slice, ACTION_WRITE and SNAPSHOT in the top), of
CONFIG, STAGE and ACTION_STAGE, sampled by its node at ring_clk edges -1 to
2 of the fall at four phases of the fall, 128 writes, and checks each reply
and what the registers and tables hold after the release.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``reset_refuse`` on the sources without ``refuse/rtl.patch``
     - fails at 2.2 with 64 errors and at 3.0 with 48 (a six-kind version),
       every one a write taken at edge 1 or 2; edges -1 and 0 pass
       (``make divert-refuse-unmended``, ``make t6-refuse-unmended``, with
       the error cap raised in a scratch copy for the counts)
   * - ``reset_refuse`` on a mended copy that replies refused but executes
     - fails at every node, through the ENABLE read value and the staging
       words
   * - ``make divert-bench``
     - 23 of 23 runs pass
   * - ``make t6-bench``
     - 36 of 36 runs pass

Release 3.0: a new layout tried, then an ECO
--------------------------------------------

The first try built both 3.0 levels anew from the mended sources with the
3.0 flow. The slice came out of the flow clean, but its first whole
sign-off failed on two items that the released layout meets:

.. code-block:: text

   fail drop/VDD: 0.67443 % (at most 0.6), 4.72 mV at g_bloom_2__u_sram_u_ram_clock954 (66.339, 67.23)
   fail final/test=workload,seed=1,hash_mode=1: fails from seed2: SRAM WRITES:
        cls_tb.dut.u_slice_sw.u_g_bank[3].u_sram.u_ram written again 2 cycles after its last write

The drop sat at a cluster of clock buffers beside Bloom SRAM 2 that the new
placement formed (0.458% on the released layout). The gate-level failure
came from one of the four random starts, 3 ns into every run, before the
reset reaches the rule bank's write command: the new netlist drew a start
in which bank 3 is written in two cycles running. The released netlist
passes from all four starts. Neither is caused by the mend, but both come
with a new layout, so 3.0 takes the mend as an ECO on its released layouts
instead, and the new layout was not kept.

The released layouts are built as before, from a copy of the 3.0 RTL
without the refusal patch, and equal runs/digests.txt (6 of 6). The ECO
stage (``flow/t6/refuse_eco.tcl``, ``make t6-refuse``) adds two cells a
level beside the node, legalises only them, routes only the nine nets they
touch and stops if a 3.0 cell moves:

.. list-table::
   :header-rows: 1

   * - level
     - cells added
     - nets routed again
     - flow timing before and after (SS setup, FF hold)
     - router and antenna violations
   * - cls_slice_t6
     - 2 (OR2, OA21)
     - 9
     - +47.0 ps, +15.5 ps, unchanged
     - 0
   * - cls_top_t6
     - 2 (OR2, OA21)
     - 9
     - +36.2 ps, +9.7 ps, unchanged
     - 0

Both configurations now hold ports, placement, pins, pin order and outline
to the released DEF with a [frozen] table.

Release 2.2: spares for the refusal
-----------------------------------

The slice's gate-level patch gained the refusal in three tries. The
refused term of the reply (``_06228_``, the OA21 of busy or the
synchronized view, with the write bit) takes the cleared view of the reset
through an AND2 of group ``spare_g00``, beside the clear stage, and an OR2
of ``spare_g08``, at the AO32 pin that feeds out_data[13]. Taking the
refusal out of owned and clearing owned at a refused run's address word
needed more care:

.. list-table::
   :header-rows: 1

   * - try
     - cut pins for owned
     - outcome
   * - 1
     - ``_37733_/A3`` (a duplicate of A2 on owned's QN)
     - the router found no access to A3 under the held wiring of owned's QN
       (``[ERROR DRT-0073] No access point for _37733_/A3``), six attempts
   * - 2
     - ``_37733_/A1`` through an OAI22
     - end-of-line spacing markers on M2 between the new branch and held
       ``_04153_`` at the pin
   * - 3
     - ``_37734_/A`` (the ring reset into owned's NOR2) through an OAI22 of
       ring reset released and the refused address word
     - routed, and sign-off logic passed, but the first whole sign-off
       failed parasitics on ``_04158_`` and ``_21010_``: the cut left the
       earlier DIVERT branch of ``_04158_``, which had joined at that pin,
       a group of its own, and both new branches met the held wiring only
       through a cell's pin shape, which the router counts and the
       extraction does not (two RC trees each in the SPEF)
   * - 4
     - ``_37734_/B`` through a NOR2 of ``spare_g00`` and an OR2 of
       ``spare_g06``, leaving the ring reset untouched
     - routed on the first attempt, 47 branch nets; sign-off parasitics,
       routing, frozen and equiv pass

In each try the OA33 of owned's next state moved its B3 from the refused
term to the inverted take, which is 0 whenever a header is taken. The
slice now uses 26 spares, 4 of them for the refusal (core_clk 15 of 176,
ring_clk 11 of 160, 3 flops).

The top takes the refusal as a metal-only ECO too, with three core_clk
spares of group ``spare_g09``, 26 um from the top's node
(``divert/spares_top.eco``), by the slice's ECO stage run on the routed
2.1 top: an OR2 of both ring views into the refused term and two NOR2s
that hold owned only with no header and no address word of a refused run.
The group's AOI22 was tried first as a single gate and found no access to
its A1 under the held tie-high wiring. The stage routed 8 branch nets on M1
to M3 on its first attempt and touched 11 nets; flow timing stayed at
+41.5 ps setup and +10.6 ps hold.

Sign-off under the release bars
-------------------------------

Each configuration was run whole with ``--release`` (12 threads), one at a
time, into build/signoff. synth_cells of the mended syntheses was first
renewed in runs/signoff.csv with ``--only size --record`` (cls_top_t6 and
cls_top_divert 2,848 against 2,784, cls_slice_divert 20,966 against
20,917), after the first whole run of cls_top_t6 had failed only there:

.. code-block:: text

   fail synth_cells: 2848, recorded as 2784 (within 55.7)

The first whole run of cls_slice_divert failed parasitics (the third try
above), and its top's run was stopped when the slice changed under it.

.. code-block:: text

   SIGNOFF PASS cls_slice_t6: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cls_top_t6: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS cls_slice_divert: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cls_top_divert: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table:: Figures of the sign-off runs
   :header-rows: 1

   * - figure
     - cls_slice_t6
     - cls_top_t6
     - cls_slice_divert
     - cls_top_divert
   * - setup at SS, 740 ps, 5% OCV
     - +48.3 ps (released +48.3)
     - +38.8 ps (+38.9)
     - +32.0 ps (2.1 +32.1)
     - +41.6 ps (2.1 +41.6)
   * - hold at FF
     - +15.3 ps (+15.3)
     - +9.8 ps (+9.8)
     - +11.6 ps (+11.6)
     - +10.0 ps (+10.0)
   * - power at TT
     - 40.211 mW
     - 175.55 mW
     - 45.694 mW (45.693)
     - 197.66 mW (197.66)
   * - static drop
     - 0.458%
     - 2.185%
     - 0.376%
     - 2.179%
   * - cells added, removed, resized, moved; nets routed again
     - 2, 0, 0, 0; 10
     - 2, 0, 0, 0; 11
     - 0, 0, 0, 0; 57
     - 0, 0, 0, 0; 11
   * - mutants (of 30; control of 20)
     - 28; 20
     - 29; 20
     - 29; 20
     - 30; 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - lookups per microsecond, latency
     - 675.68, 17 cycles, spread 0
     - 675.68, 17 cycles, spread 0
     - 675.68, 17 cycles, spread 0
     - 675.68, 17 cycles, spread 0

The surviving mutants are those of the released levels: request_sync stuck
at 1 in every slice, and at six tuples the scheduler's refusal term and one
Bloom selection bit (signoff/pending, keys t6-mutant-refused and
t6-mutant-bloom-select).

Project checks
--------------

``make checks-divert`` passed 22 of 22 and ``make checks-t6`` 17 of 17 on
these layouts and the runs above. The first ``make checks-t6`` failed the
clock slew checks of both levels: the ECO leaves an inverter whose only
load moved to another net (``_20698_`` in the slice, ``_4684_`` in the
top) driving a net with no other pin, which the check listed as a net
without parasitics. Such an output carries no wire to annotate, like an
output on no net, and the check now counts it so; with one D_NET taken out
of the 3.0 slice's parasitics it still fails.

.. list-table::
   :header-rows: 1

   * - check
     - 3.0
     - 2.2
   * - flat timing, func (SS setup, FF hold)
     - +32.2 ps, +9.7 ps
     - +33.9 ps, +10.6 ps
   * - flat timing, shift
     - +467.8 ps, +9.7 ps
     - +471.8 ps, +10.6 ps
   * - flat boundaries, keys and results (func, SS)
     - +54.7 ps, +32.2 ps
     - +41.9 ps, +41.8 ps
   * - clock-path slew, every tree pin, SS/TT/FF
     - 51.9 ps slice, 49.7 ps top
     - 68.4 ps slice, 63.2 ps top
   * - static drop, top and slice together
     - 2.643%
     - 2.555%
   * - SLVT, slice, top, die
     - 0.5%, 2.1%, 0.6%
     - 2.1%, 1.5%, 2.1%
   * - utilization of the slice
     - 54.07%
     - 54.22%
   * - scan shift, four-state, gate-level latency
     - four chains a level; 0 unknown control outputs; 17 cycles, spread 0
     - the same
   * - the refusal's delay from core_rst_n to out_data[13], SS, against
       one core period (740 ps)
     - 292.3 ps slice, 408.6 ps top
     - 352.2 ps slice, 409.9 ps top
   * - spares (2.2)
     -
     - slice 26 used, 310 unused held to the 2.1 rules; top 3 used
   * - mask list (2.2)
     -
     - M2, V1, V2, M3 changed; 32 slice windows, 121 die windows (7 in the
       top's own area); every other layer and all placements equal

The boundary excerpts are r20_flat_boundaries_t6_func.txt,
r20_flat_boundaries_t6_shift.txt, r20_flat_boundaries_divert_func.txt and
r20_flat_boundaries_divert_shift.txt.

A clean clone of commit 3dc6ef2 rebuilt the 2.1 levels, both 2.2 levels,
the released 3.0 levels and the 3.0 refusal ECO at 4 threads, and every
file equalled runs/digests.txt (2.1 8 of 8, 2.2 8 of 8, 3.0 12 of 12).

Masks and DRC of 2.2
--------------------

``make mask-list-slice`` and ``make mask-list-die`` found M2, V1, V2 and M3
changed and every other layer and all cell placements equal. The slice's
changes lie in 32 of its 264 windows (27 in run r19), the die's in 121 of
1,275, of which 7 are in the top's own area (651 to 654, 702, 703 and 705,
around the top's node and group spare_g09).

The command's default draw takes other windows on this slice than on r19's,
so every seed draw ran again on it. With seeds 44, 69, 21 and 10, six
windows stayed unchecked (6, 7, 30, 40, 52 and 63). The starts of draws of
seeds 101 to 108 (stopped once their window layouts were written) showed
seed 104 taking window 7, 105 taking 40, 52 and 63, and 108 taking 6, 30,
52 and 63. Each of the seven draws then ran whole on the 2.2 slice and
passed with no judged marker (735 s to 1,199 s at 2 or 3 threads), and
``make drc-cover-slice`` ends::

   PASS every one of the 32 changed windows was checked by a draw

The kit's deck on each changed window, clipped out of 2.1 and 2.2 with a
margin (``make drc-windows-slice``, ``make drc-windows-top``), found no rule
with more markers after the change than before in any of the 32 slice
windows or the 7 windows of the top::

   PASS 32 windows, no rule with more markers after the change
   PASS 7 windows, no rule with more markers after the change

The top's own changed windows were checked by the sign-off run's default
draw where it took them and by the kit's deck above; the top's draws with
seeds 2 and 3, which r19 ran on 2.1's top layout, were not run again.

Not done
--------

- One ``make signoff SIGNOFF_FLAGS=--release`` of 2.2, 2.1 and 2.0 from an
  empty build of one commit did not run; the whole runs above are on the
  build of this session, whose layouts a clean clone rebuilt byte for byte.
- The bench runs without delays, so a fall within the refusal's delay of
  ring_clk edge 1 is not simulated; the refusal-delay checks hold the
  delay.

CI
--

A dry run of ``.ci/run`` on a clean clone of commit 6c989ba, with an empty
HOME and nothing else running, passed 17 of 17 checks in 1,112 s. The
longest were signoff-top-divert (455 s, with coverage and mutants),
signoff-slice-divert (164 s) and divert-cases (140 s). A first dry run was
started with the environment cleared and stopped, since the flow needs the
machine's FLOW_HOME.
