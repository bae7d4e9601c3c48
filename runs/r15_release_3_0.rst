r15: release 3.0 from one clean make signoff
============================================

A clean checkout of commit a8f9cd4, with an empty build folder and 8
threads, ran ``make signoff SIGNOFF_FLAGS=--release`` in 207.2 minutes.
It built release 3.0 from the patched sources, found its layouts and
netlists equal to those that ``runs/digests.txt`` records, signed off both
3.0 levels and ran the project's checks on them, and then did the same for
releases 1.0, 1.1 and 2.0 in that order. Every configuration passed under
the release bars, with the record within 2% (the 3.0 rows were written by
the sign-off runs of r14)::

   digests: 6 of 6 files as recorded
   SIGNOFF PASS cls_slice_t6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cls_top_t6: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   14 passed, 0 failed
   digests: 6 of 6 files as recorded
   SIGNOFF PASS cls_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cls_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   14 passed, 0 failed
   digests: 6 of 6 files as recorded
   SIGNOFF PASS cls_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cls_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   14 passed, 0 failed
   digests: 6 of 6 files as recorded
   SIGNOFF PASS cls_slice_1350: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cls_top_1350: 31 passed; not applicable: antenna, rebuilt, faults
   14 passed, 0 failed

The 3.0 layouts came out byte for byte those of run r14, so every figure of
r14 holds for this build, and the sign-off figures repeated to the last
digit: slice +48.3 ps setup and +15.3 ps hold, top +38.9 and +9.8 ps,
675.68 lookups per microsecond, 17 cycles of latency with no spread, the
same three surviving mutants. The per-group slack of the 3.0 slice (``make
group-slack-t6``) repeated as well: core_clk +48.3 ps setup and +15.3 ps
hold, ring_clk +1,192.8 and +15.7 ps, the crossings' bound +647.5 ps, the
raw resets +705.7 ps.

DRC draws
---------

``make drc-draws`` ran the deck with seeds 2 and 3 on both 3.0 levels, on
the layouts of r14, which are those of this build. Each draw passed with no
judged marker, and every marker lay in rules that stock blocks break too:

.. list-table::
   :header-rows: 1

   * - level
     - default draw
     - seed 2
     - seed 3
   * - cls_slice_t6
     - 46 of 228 windows
     - 46 of 228
     - 46 of 228
   * - cls_top_t6
     - 230 of 1150 windows
     - 230 of 1150
     - 230 of 1150

As for the earlier releases, the draws can overlap and the union of the
windows that they reached was not counted.

Hand-off
--------

``make t6-handoff`` on the layouts of r14 wrote the views of the 24-tuple
part in build/handoff_t6: both GDS, the abstracts and Liberty views at SS,
TT and FF, the netlists, the sign-off parasitics of each corner (checked to
come from runs that read the DEF handed off), the stand-alone constraints
of both modes read back with the slack of their sources, the slice port
budgets, the pin plan's part of 3.0 (equal to what the abstracts give) and
the flat boundary excerpts. ``make handoff`` still builds the views of 1.0,
1.1 and 2.0, whose abstracts and pin plan equal 1.0's.

CI
--

A dry run of ``.ci/run`` on a clean clone of commit ff898b1, with an empty
HOME and the machine's tools, passed 21 of 21 checks in 18.7 minutes while
the release run held eight threads (it ran at low priority beside it). The
early sign-off of the 1.0 and 2.0 tops and the collision runs on the 1.0
RTL left CI with this release, since their inputs no longer change, to keep
it within 20 minutes now that the bench, model comparison and sign-off
bench groups of 3.0 are in it; ``make signoff`` signs those levels off
wholly, and ``make bench-collision`` still runs the collision runs.
