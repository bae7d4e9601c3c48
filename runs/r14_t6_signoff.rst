r14: full pass and sign-off of the 24-tuple derivative
=====================================================

Both levels of release 3.0 went through the whole flow on the outline that
r13 fixed: synthesis, scan with four chains a level, floorplan, grid,
placement, clock trees, detailed routing, fill and the GDS merge of the top
with its four slices (``make t6-slice``, ``make t6-top``, 8 threads). The
slice's inputs had not changed since the trial, so its routed layout is the
trial's. Both levels were then signed off in whole runs with ``--record``,
and the project's checks ran on them (``make t6-checks``). The layouts are
those of ``runs/digests.txt`` (commit 0eeed9e), which a clean clone rebuilt
byte for byte.

Nothing was left for an ECO stage on the routed databases: each level came
out of routing with no router or antenna violation, and both sign-off runs
passed.

The model patch
---------------

Sign-off builds its bench with Verilator 5.046, which could not compile
the locked model at six tuples, so the bench, coverage, mutant, netlist and
drop groups of both t6 levels had failed in r13. ``t6/model.patch``
rewrites the scheduler's two bit writes into the read flags as an OR of a
one-hot word, applied to the copy after the bench patches. The comparisons
that show it changes no result::

   34 runs equal at six tuples, locked model against rewritten   (make t6-model-compare)
   34 runs equal at eight tuples                                 (make t6-bench-compare)

Each compares verdict, result count, results digest and every ``FIGURE``
line, and ``t6-model-compare-case`` (a rewrite that sets the next bit up)
fails as it must. With the patch in, ``signoff run --only
lock,design,bench`` passed on both t6 configurations (bench 16 of 16
items), and the two ``tool:`` rows left ``signoff/pending``.

The top's placement
-------------------

The first whole run of the top passed every group but those of the bench
(setup +37.8 ps, hold +9.8 ps). A clean build of the same commit then gave
another top: the top's placement stages did not follow the content of the
slice's views, so the top in the working build had kept the trial's
placement, timed on the views of the slice's global route. The stamps of
the top's placement, scan stitch and detailed placement now hash the
slice's LEF and Liberty, the working build placed the top again, and its
DEF equalled the clean build's. Every figure of the top below is from that
layout.

Congestion at global routing
----------------------------

``make congestion-images-t6`` draws each level's map from its route guides
(``doc/images/cls_slice_t6_congestion.png``,
``doc/images/cls_top_t6_congestion.png``). In the slice the demand sits in
the band under the SRAM wall (y under 26 um, x 70 to 160 um) and in the
channel between rule banks 0 and 1 (x 102.6 to 120.6 um), hottest from its
mouth up to about y = 60 um, with a smaller spot at the mouth of the channel
between banks 2 and 3. East-west nets can pass the wall only below it,
which is the cause. The worst 4 x 4-gcell areas read 104% horizontal at
(153.3, 21.7) um and 96% vertical at (114.6, 34.8) um, and 0.41% of the
horizontal gcells read over 100%, most of them thin strips at the SRAMs'
pin edges where the map's track count is near zero. The router reported no
overflow, and detailed routing left no violation. The top is light: mean
use 1.6% horizontal and 0.7% vertical, worst gcell 76%, worst areas 50% where
the channel meets the spine and 49% along the east action SRAM's pin edge.

Sign-off
--------

::

   SIGNOFF PASS cls_slice_t6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cls_top_t6: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off of each level (whole runs with ``--record``)
   :header-rows: 1

   * - figure
     - ``cls_slice_t6``
     - ``cls_top_t6``
   * - setup at SS, 740 ps, 5% OCV, 25 ps uncertainty
     - +48.3 ps
     - +38.9 ps
   * - hold at FF, 8 ps uncertainty
     - +15.3 ps
     - +9.8 ps
   * - static drop (limit)
     - 0.458% VDD, 0.385% VSS (0.6%)
     - 2.161% VDD, 2.185% VSS (2.4%)
   * - power at TT
     - 40.2 mW
     - 175.6 mW
   * - standard-cell area
     - 3,484.6 um2
     - 679.2 um2
   * - die area (goal)
     - 20,892 um2 (20,880 to 20,900)
     - 112,118 um2 (112,105 to 112,130)
   * - mutants, all (bar 85%)
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
   * - mutants, control (bar 70%)
     - 20 of 20
     - 20 of 20
   * - coverage, lines and branches
     - 100% (421, 106)
     - 100% (520, 153)
   * - DRC deck, default draw
     - 46 of 228 windows, no judged marker
     - 230 of 1,150 windows, no judged marker
   * - throughput and latency
     - 2.000 cycles per lookup, 17 cycles, spread 0
     - 675.68 lookups per microsecond, 17 cycles, spread 0

The slice's worst paths by group (``make t6-group-slack-slice``): core_clk
setup +48.3 ps (``stage_valid[4]`` into ``u_scheduler.bank_read_row``), hold
+15.3 ps, ring_clk setup +1,192.8 ps and hold +15.7 ps, the crossings'
bound +647.5 ps, the raw resets +705.7 ps. The top's worst setup path is
``scan_in[0]`` into the north-west slice, its worst hold path a scan link
between two of the top's snapshot flops.

Two mutants survive in the slice. Mutant 9 is the one of every release
(``request_sync`` stuck at 1 in the core handshake). Mutant 24 holds
``valid_s5`` at 0 in the scheduler's refusal term: at six tuples a lookup
makes at most two spill entries, so the queue turns an entry away only
after two such lookups in a row, and the overflow run, which is among the
runs that the mutants face, still passes with the term lost. Whether any
run of the locked bench reaches a refusal at six tuples was not traced.
The top's survivor, mutant 12, holds one bit
of the Bloom test's selection at 1 in SRAM 2 of the north-west slice: a
false Bloom hit only adds a rule read that does not match, so the result
does not change unless that read spills. Both are listed in
``signoff/pending`` under keys of the project's own. The bench is locked,
and the design was not changed to kill them.

Checks of the project
---------------------

``make t6-checks`` on the final layouts and the sign-off runs' reports and
parasitics passed 14 of 14.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func
     - setup +32.2 ps at SS (``result_data[25]``), hold +9.7 ps at FF
   * - flat timing, shift
     - setup +467.8 ps at SS, hold +9.7 ps at FF
   * - flat boundaries (``runs/r14_flat_boundaries_func.txt``)
     - top key pins +54.7 ps, result pins +32.2 ps, scan in +43.4 ps (SS);
       through a slice's key pins hold +59.7 ps, result pins +45.7 ps (FF)
   * - clock-path slew, every tree pin, func and shift
     - slice 51.9 ps, top 49.7 ps at SS (limit 80 ps)
   * - static drop, top and slice together
     - 2.643% (limit 3.0%)
   * - SLVT
     - slice 0.5% (108 of 21,153), top 2.1% (99 of 4,724), die 0.6%
   * - utilization of the routed slice
     - 54.07% (target 53 +- 1.5)
   * - channels between the slices
     - 11.988 um (limit 12 um)
   * - scan shift
     - four chains at each level, 256 bits compared on each
   * - four-state after reset
     - 0 unknown control outputs, 200 results for 200 lookups
   * - gate-level latency, routed netlists
     - 17 cycles, spread 0
   * - floorplans of both final layouts
     - passed (outline, layers, macro orientation, pins)

The routed die has 89,336 cells, 4 x 21,153 in the slices and 4,724 in the
top, taps and fill apart, and 30 SRAMs.

The sign-off command's netlist runs cover the four-state test on the routed
netlists with an enabled tuple in every slice (``enabled tuples: slice 0 0,
slice 1 3, slice 2 4 5, slice 3 5``).

DRC draws
---------

``make drc-draws`` ran the deck with seeds 2 and 3 on the t6 slice: each
reached 46 of 228 windows with no judged marker (11,670 markers in ten
rules and 12,855 in nine that stock blocks break too). The draws of the top
are in the release record.

Not run or thin
---------------

The top's hold at FF, +9.8 ps in its own run and +9.7 ps flat, lies under
10 ps. SRAM timing and power rest on the kit's typical-only views. The
three sign-off parasitics files of a level are one extraction written under
each corner's name.
