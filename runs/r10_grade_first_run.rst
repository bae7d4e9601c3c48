r10: first run of the 1.35 GHz grade and the 1.1 reference
===========================================================

The first run of release 2.0 rebuilt the 1.1 RTL (the patched copy of
``make eco-src``) at a core clock of 740 ps with the floorplan, power grid,
clock tree and flow settings of 1.0, through global routing, with 8
threads. It ran on commit a6d860d with the grade's constraints not yet
committed. They differed from those of commit 5ef1e52 in one point: the
scan inputs had no setup path in ``func``, which was taken back before the
next run (section Scan inputs below). The top was run through global routing on the views of this
slice's global route.

Routability and hold buffers
----------------------------

The global route of the slice ended with the router's forecast that it will
route, and its overflow was in line with the 1.0 slice, which routed clean.
Hold buffers were no more than in 1.0, so the clock tree did not detour as
it did in run r06::

   [INFO GRT-9041] The design will route. The tightest area, (135.7, 25.1) (137.9, 27.4) um,
   asks for 121% of what detailed routing fills with ease; 9% of the die asks for over 100%,
   and what passes 115% adds up to 441 tracks.

.. list-table:: Slice at global routing
   :header-rows: 1

   * - figure
     - 1.0 at 833 ps (release build)
     - 2.0 first run at 740 ps
   * - hold buffers after the tree
     - 2,485
     - 2,261
   * - hold buffers at global routing
     - 98
     - 66
   * - overflow before the incremental passes
     - 1,379
     - 786
   * - utilization
     - 54.2%
     - 53.9%
   * - setup at global routing (flow estimate)
     - +25.9 ps
     - -63.4 ps, TNS -369 ps

The top at global routing met 740 ps with +48.8 ps and no failing endpoint,
with 512 hold buffers after its tree and a forecast whose tightest area asks
for 68%.

Endpoint groups
---------------

``make endpoints-slice`` (and ``endpoints-flat`` for both levels) sorts the
failing setup endpoints at SS by where they start and end. The first run's
slice failed in two groups, and the 1.1 layouts, timed at 740 ps with the
grade's committed constraints on the 1.1 sign-off parasitics, failed in
seven:

.. list-table:: Failing endpoints at SS, 740 ps
   :header-rows: 1

   * - group
     - 2.0 first run, slice at global routing
     - 1.1 slice, routed
     - 1.1 flat, both levels routed
   * - reset fanout (core reset to synchronous resets)
     - 6, worst -77.0 ps
     - 0
     - 0
   * - Bloom test to scheduler
     - 1, worst -69.5 ps
     - 4, worst -15.4 ps
     - 28, worst -23.2 ps
   * - compare and pick
     - 0
     - 3, worst -3.6 ps
     - 24, worst -7.7 ps
   * - hash
     - 0
     - 0
     - 16, worst -7.0 ps
   * - spine stations (resolve into the action SRAM)
     - 0
     - 0
     - 17, worst -15.0 ps
   * - hit and overflow counters
     - 0
     - 0
     - 4, worst -12.6 ps
   * - result edge
     - 0
     - 0
     - 1, worst -17.4 ps
   * - scan inputs in ``func``
     - not timed
     - 0
     - 3, worst -25.3 ps
   * - key edge, crossings
     - 0
     - 0
     - 0

The worst path of the first run starts at the core reset synchronizer's
last flop in the middle of the south edge. Repair before the tree had
buffered the reset net for slew as a chain that runs east to the far bank
and back west to the Bloom columns, eight buffers over 415 um for a
distance of 115 um, and it ends in one AND2 that synthesis shared between
the four Bloom pairs' ``test_even`` registers and ``stage_valid[2]``::

   u_core_reset.rst_n$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)     57.1  307.8
   load_slew576/Y .. load_slew852/Y (8 buffers)          418.7  726.5
   _33829_/Y (AND2x2_ASAP7_75t_L)   slew 300.9            96.6  823.1
   g_bloom[3].u_pair.test_even$_SDFF_PP0_/D  slew 429.8  114.1  937.2
   slack (VIOLATED)                                            -63.4

The one scheduler endpoint (``row_s3`` into ``bank_read_row[27]``) has
146 ps of logic, 207 ps of buffers and 275 ps of wire over 336 um for a
distance of 97 um. Both are placement and buffering faults, not logic
depth. At 833 ps the same structure had passed.

Constraints, the first step
---------------------------

The crossing bound into the core domain is derived from the handshake
(Irwell-CLS specification, section Release 2.0, Crossing bounds): the
command and staging words have two core periods, so the bound is
2 x 740 - 100 = 1380 ps. Timed with one period (740 ps) instead, the 1.1
slice fails in a group of its own::

   worst setup slack -32.2 ps
   endpoint group crossings  2 endpoints, worst -32.2 ps, u_ctrl.g_stage[0].value[1]$_DFF_P_/QN -> g_bank[3].u_sram.u_ram/wd_in[1]

With 1380 ps no crossing fails. The other crossings, into the ring domain,
and the raw resets keep one core period.

Scan inputs
-----------

The first constraints took the scan inputs' setup paths in ``func`` as
false, with a testbench assertion that ``scan_en`` stays 0. Sign-off's
design check refused the assertion, which the testbench could only add by
``bind`` into its own interface::

   fail bench/inside: 1 places where the bench reaches inside the design: tb/cls_scan_guard.sv:16 bind cls_tb_if

The testbench is locked, so the assertion has no other place. The grade
therefore keeps the keys' budget of 375 ps on ``scan_in[0]`` to
``scan_in[2]`` and the ring's on ``scan_in[3]`` and meets them, which is
the other way that review case 5 of the grade allows. On the 1.1 layouts
these paths fail by up to 25.3 ps (``scan_in[1]`` into a hash register of
the north-west slice), so the grade's placement has to meet them.

Next
----

The failing paths of the first run are placement and buffering faults, so
the next step is the router's own restructuring, before any SLVT or
upsizing beyond what its repair chooses by slack (run r11).
