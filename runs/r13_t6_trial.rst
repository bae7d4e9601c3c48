r13: trial layout of the 24-tuple derivative
============================================

The derivative's first runs took the six-tuple RTL (``make t6-src``: the 1.1
copy with ``t6/rtl.patch``) through synthesis and both levels through
global routing at 740 ps, with scan flops, clock trees, OCV and uncertainty
in, on the new floorplans (``make t6-global-route-slice``, then ``make
t6-global-route-top ABSTRACT_SOURCE=5_1_grt``, 8 threads). Three trials ran
on the way to commit dbe7ea9, which holds the third: the first at the plan's
slice width of 196.128 um, the second at the derived width of 189.648 um
with the slice budgets of 2.0, the third at that width with the budgets
derived from the second. No earlier database was read.

Synthesis
---------

.. list-table:: First synthesis
   :header-rows: 1

   * - level
     - cells
     - registers
     - area with SRAMs (um2)
   * - ``cls_slice`` (six tuples)
     - 16,756
     - 3,649
     - 10,309.5
   * - ``cls_slice`` of 2.0 (eight tuples)
     - 21,003
     - 4,261
     - 11,661.9
   * - ``cls_top``
     - 2,790
     - 1,019
     - 7,138.1

Two tuples cost about 4,250 cells, 2,100 a tuple, where the plan took
1,500. The top does not depend on the tuple count and synthesizes as in
2.0.

Floorplan
---------

The slice's wall keeps the four rule banks of 1.0 at the east end. Of the
three Bloom SRAMs, SRAM 0 stands alone at the top of the westmost column
and SRAMs 1 and 2 are stacked in the next, so the space below SRAM 0 joins
the western logic area, where the picture shows the six hash clusters
(``doc/images/cls_slice_t6.png``, the placed slice of the third trial). The
hash logic fills that area up to the Bloom channel, the bit-test logic the
upper channel, and the compare logic the two rule channels. The top keeps
the floorplan of 1.0 with the narrower slices, read from the slice's
abstract. The floorplan script, the power grid's strap offsets and the
bump feed points are derived from what the scripts find
(specification, section Release 3.0).

Slice at global routing
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (the layout of r12, 215.136 um)
     - trial 1, 196.128 um
     - trial 2, 189.648 um, 2.0 budgets
     - trial 3, 189.648 um, derived budgets
   * - utilization, placed
     - 52.32%
     - 50.60%
     - 52.34%
     - 52.30%
   * - utilization, global routing
     - 53.9%
     - 51.89%
     - 53.83%
     - 53.75%
   * - hold buffers after the tree / at global routing
     - 2,333 / 71
     - 1,850 / 66
     - 2,160 / 71
     - 2,099 / 44
   * - overflow left for the incremental passes
     - 895
     - 3
     - none reported
     - none reported
   * - setup / hold (flow estimate)
     - +2.9 / +15.0 ps
     - +44.6 / +15.0 ps
     - +67.0 / +15.0 ps
     - +49.1 / +15.0 ps

The router's forecast of the third trial::

   [INFO GRT-9041] The design will route. The tightest area, (111.7, 25.1) (114.0, 27.4) um,
   asks for 118% of what detailed routing fills with ease; 5% of the die asks for over 100%,
   and what passes 115% adds up to 131 tracks.

The tightest area is the mouth of the first rule channel, as the foot of
the Bloom columns was in 2.0 (122%, 8% of the die over 100%, 480 tracks
over 115%). The third trial placed 17,632 cells and reached 20,298 at
global routing, taps apart, with 0.5% SLVT.

Top at global routing
---------------------

The top met 740 ps with +75.3 ps of setup at SS and +8.3 ps of hold at FF
after 418 hold buffers at the tree and 81 at global routing. Its tightest
area asks for 78%. It placed 3,639 cells and reached 4,318, taps apart,
with 2.8% SLVT.

Endpoint groups
---------------

No endpoint failed setup at SS on either level (``make t6-endpoints-slice``
and ``t6-endpoints-top``). With ``ENDPOINT_MARGIN=100`` the groups that
come within 100 ps of failing are:

.. list-table:: Endpoints within 100 ps of failing, third trial
   :header-rows: 1

   * - level
     - group
     - endpoints
     - worst
   * - slice
     - Bloom test to scheduler
     - 34
     - +49.2 ps
   * - slice
     - compare and pick
     - 42
     - +69.5 ps
   * - slice
     - reset fan-out
     - 2
     - +50.6 ps
   * - top
     - result edge
     - 14
     - +80.6 ps
   * - top
     - scan inputs in ``func``
     - 3
     - +71.8 ps
   * - top
     - spine stations, key edge, counters
     - 8
     - +80.7 ps

Slice port budgets
------------------

The slice budgets were measured on the second trial, whose slice had the
2.0 budgets. A key took 245 ps in the top, from the clock at the key
station to ``u_slice_ne/key_data[57]``, and 172 ps inside the slice, and a
result 169 ps inside and 134 ps in the top, to the clock gate of the
south-west result station (2.0's layouts at global routing, by the same
measure: 280 ps and 163 ps in the top). Split evenly, that gives 390 ps
outside on the keys and 340 ps on the results, which the third trial
meets with the margins above.

Drop estimate
-------------

``make t6-level-power-slice`` and ``t6-level-power-top`` give each level's
power at global routing with one toggle in ten cycles, the slices in the
top at the slice's figure. Scaled by the power per area against 2.0's
layouts at the same stage, the signed-off drops of 2.0 give the estimates
below. The mesh, the bump pitch and the slice height are those of 2.0, so
the drop follows the current per area.

.. list-table::
   :header-rows: 1

   * - level
     - power, 2.0
     - power, derivative
     - per 1000 um2, 2.0 / derivative
     - drop of 2.0 signed off
     - estimate
     - limit
   * - slice
     - 45.07 mW
     - 38.75 mW
     - 1.902 / 1.855 mW
     - 0.376%
     - 0.37%
     - 0.6%
   * - top
     - 192.00 mW
     - 166.55 mW
     - 1.541 / 1.486 mW
     - 2.163%
     - 2.09%
     - 2.4%

The bump feed points of the derivative's top, 45 for each rail in five
rows, were written into ``signoff/cls_top_t6.toml`` by ``make
t6-power-sources-top SOURCES_STAGE=2_2_pdn``.

Outline
-------

The first trial's slice held 10,931 um2 of cells, taps and macros placed
and 11,212 um2 at global routing. At 53% between the two, as in 2.0, the
width is 189.63 um, rounded up to 189.648 um (439 x 0.432 um), and the die
2 x 189.648 + 11.988 + 66.042 = 457.326 um wide and 245.16 um high. The
trials at that width placed the slice at 52.3% and routed it globally at
53.8% (specification, section Release 3.0, Outline of the derivative).
On the placed top, ``scripts/check_channel.tcl`` measured 11.988 um
between the west and east slices of both rows (limit 12 um) and a spine of
24.84 um.
The floorplan check of the placed slice holds it to that outline, to
18 um channels, its pins on M5 on the south edge, the orientation of its
columns and its layers, and fails on a narrower outline
(``make t6-outline-case``).

Checks on the placed slice
--------------------------

``make t6-placed-slice-func`` and ``t6-placed-slice-shift`` passed, the
placed slice is equivalent to the derivative's RTL (``make
t6-equivalence-slice``, exit 0, seven SRAMs compared at their pins), and
the early sign-off of both levels passed its groups (``make
t6-early-slice``, ``t6-early-top``: SIGNOFF PARTIAL, the best verdict of an
early run).

Bench at six tuples
-------------------

The bench patch (``t6/tb.patch``, with ``t6/tests.patch`` for the model's
self-test) was written from the specification apart from the RTL patch. On
the derivative's RTL at 740 ps, ``make t6-bench`` ran 34 runs on the
simulator (the twelve sign-off runs of ``designs/cls_slice_t6.json``, the
1.1 runs and the collision runs in both hash modes), and all passed, each
with 17 cycles of latency and no spread, 2.000 cycles per lookup in the
workload runs. The four-state run printed an enabled tuple in every slice
(``slice 0 0, slice 1 3, slice 2 4 5, slice 3 5``), and the ring run checks
the registers and commands of tuples 6 and 7 (ENABLE bits 7:6, Bloom writes
to tuples 6 to 15, rule words tagged 6 or 7). Nine broken copies of the RTL
failed those checks; ``make t6-tuple-checks-case`` keeps one.

At eight tuples ``make t6-bench-compare`` ran the same 34 runs on the
patched bench and on the locked one (the 1.1 sources) and found them equal
in verdict, result count, results digest and every FIGURE line::

   34 runs equal at eight tuples

``make t6-bench-compare-case`` drops the check of each case's intended
winner from a copy of the patched bench, and the comparison then fails on
the count of results checked against the cases built (153 against 0). The
model's self-test passed at six tuples (120 checks) and at eight (134, as
the locked self-test).

Sign-off's bench group could not run at six tuples. It builds the bench
with Verilator, whose C++ for the locked model does not compile there::

   ERROR bench        0 of 1 items passed, 39 s
           error run: make exited with 2: Vbench_cls_model_pkg__03a__03aslice_scheduler__Vclpkg__0.cpp:305:18:
           error: lvalue required as left operand of assignment

The model's bit write ``state.read[lookup.start][i] = 1'b1`` into an
associative-array element six bits wide becomes an assignment to the bounds
test that guards it; at eight bits the test is left out and the build
passes. The model is locked, so both t6 configurations carry a ``tool:``
row in signoff/pending, ``signoff run --only lock,design,bench`` ends with
lock and design passed and the bench OPEN, and ``make t6-bench`` stands in,
in CI too.

Two weaknesses came out of the bench work. At six tuples a lookup makes at
most two spill entries, so the queue of four never turns an entry away and
the queue-full cause of overflow is not exercised by one lookup; the
overflow run fills the queue with two lookups two cycles apart. Under
Verilator at 740 ps, ``test=eco_zero_keys`` (seed 21) fails on the locked
bench as well, with a reset asserted at a clock edge, because the bench
draws the first clock edge from 1000 + a random number below 833 ps
whatever the period; sign-off's runs do not include it, and the simulator
does not show it.

Detailed route of the slice
---------------------------

With no overflow and setup met at global routing, the trial slice was also
routed in detail and finished (``make t6-finish-slice``, 223 s), as a check
of the outline before it is fixed, not as the full pass. The router ended
with 0 violations and 0 antenna violations, the flow read +47.0 ps of setup
and +15.5 ps of hold, the slice has 21,153 cells (taps and fill apart,
2.2% SLVT), and its utilization is 54.07%, within the check's 1.5 points.
Sign-off's slack and electrical groups on that layout::

   PASS  electrical   13 of 13 items passed, 99 s
   PASS  slack        42 of 42 items passed, 99 s
   figures: period_ns=0.74 setup_slack_ns=0.048304 hold_slack_ns=0.0153

Rebuilds
--------

From a clean clone of commit 741ca0d with 8 threads, ``make slice top eco
grade-slice grade-top`` rebuilt the six layouts of releases 1.0, 1.1 and
2.0 in 1,697 s, and ``make check-digests-1.0`` (1.1, 2.0) found each equal
to runs/digests.txt, 6 of 6 files a release. The changes of shared scripts
(the top floorplan reading the slice's size, the Makefile's script
variables) therefore leave the earlier releases as they were. In the same
clone the derivative's trial (``make t6-global-route-slice``, then
``t6-global-route-top ABSTRACT_SOURCE=5_1_grt``, 59 s) gave placed and
globally routed DEFs equal to those of this record, and ``make
t6-power-sources-top SOURCES_STAGE=2_2_pdn`` left
``signoff/cls_top_t6.toml`` unchanged.

Not run
-------

The top was not routed in detail, and the full pass and any whole
sign-off of the derivative are left to the next step, on the fixed outline. The drop figures are
estimates by scaling, not an analysis of the derivative's grid. The
router's congestion was read from its forecast and from its list of
crowded places (``reports/5_1_routability.rpt``), which is empty on both
levels as on 2.0; no picture of a congestion map was drawn.
