r17: the release run of ten configurations, stopped after five
===============================================================

A clean checkout of commit 5d82669, with an empty build folder and 8
threads, ran ``make signoff SIGNOFF_FLAGS=--release`` for 237 minutes. It
built release 3.0 from the patched sources and release 1.0, found each
equal to ``runs/digests.txt``, signed off both levels of each under the
release bars and ran the project's checks on them, then built the 1.1 ECO,
found it equal to the digests and signed off the 1.1 slice. It was stopped
as the 1.1 top's sign-off began::

   digests: 6 of 6 files as recorded                (3.0)
   SIGNOFF PASS cls_slice_t6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cls_top_t6: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   14 passed, 0 failed                               (make checks-t6)
   digests: 6 of 6 files as recorded                (1.0)
   SIGNOFF PASS cls_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cls_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   14 passed, 0 failed                               (make checks)
   digests: 6 of 6 files as recorded                (1.1)
   SIGNOFF PASS cls_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   (stopped during the sign-off of cls_top_eco)

The sign-off figures repeated those of the run records that made the
layouts: 3.0 slice +48.3 ps setup and +15.3 ps hold, 3.0 top +38.9 and
+9.8 ps (675.68 lookups per microsecond, 17 cycles, no spread); 1.0 slice
+61.2 and +10.8 ps, 1.0 top +73.1 and +10.1 ps; 1.1 slice +60.8 and
+10.8 ps.

Why it was stopped
------------------

Each sign-off took longer than in run r15, whose eight configurations took
207 minutes: the slices 29 to 35 minutes and the tops about 45 to 50,
mostly in the mutant runs (1,441 to 1,830 s a level) and, at the tops, the
DRC deck (2,455 s at the 3.0 top). The DRC draws and the CI dry run below
ran beside it for most of its first 200 minutes. At those rates the last
two releases, 2.0 and 2.1, would have ended about seven and a half hours
after the start, too late to record them. The run was stopped, ``make
signoff`` gained a release list (``SIGNOFF_RELEASES``, commit 833d6c2),
and run r18 signed off 2.1 and then 2.0 from an empty build, 2.1 first.
The releases rebuilt here, 3.0, 1.0 and 1.1, were therefore not rebuilt
again in r18; this run is the last in which 3.0 and 1.0 were signed off,
and the 1.1 top was last signed off in run r15.

An earlier start of the same command, on a clone in a folder where the
sign-off command finds no locked copy, reported the lock group as not
applicable. It was stopped after 14 minutes, and the run above was started
from a clone where the lock group runs (it passed in each sign-off).

DRC draws of 2.1
----------------

``make drc-draw-cls_slice_spare-2`` and ``-3``, and the same for
``cls_top_spare``, ran the deck with seeds 2 and 3 on a second build of
commit 5d82669 whose 2.1 layouts and databases equal runs/digests.txt
(``make spare-slice spare-top``, 6 threads, then ``make
check-digests-2.1``: 8 of 8 files as recorded). The first attempt stopped
at once, since that build had no sign-off folder yet; the draw target now
creates it (commit 2a372cb). The top's seed 3 ran with 4 threads. Each
draw passed with no judged marker, and every marker lay in rules that stock
blocks break too:

.. list-table::
   :header-rows: 1

   * - level
     - default draw (r16)
     - seed 2
     - seed 3
   * - cls_slice_spare
     - 53 of 264 windows
     - 53 of 264; 15,082 markers in 12 stock rules; 702 s
     - 53 of 264; 14,598 markers in 11 stock rules; 824 s
   * - cls_top_spare
     - 255 of 1,275 windows
     - 255 of 1,275; 82,558 markers in 15 stock rules; 2,954 s
     - 255 of 1,275; 79,998 markers in 15 stock rules; 3,998 s

As for the earlier releases, the draws can overlap and the union of the
windows that they reached was not counted.

CI
--

A dry run of ``.ci/run`` on a clean clone of commit 2a372cb, with an empty
HOME, the machine's tools and ``CI_THREADS=6``, at the lowest priority
beside the release run above (8 threads, then in the 1.0 top's sign-off),
passed 26 of 26 checks in 28.2 minutes. Its longest check was the 1.0
top's sign-off groups with coverage and mutants, 636 s. A dry run of commit
c283d64 (25 checks, without the spare map comparison) had taken 17.5
minutes. CI's limit is 20 minutes; whether it holds on CI's own machine is
seen only there, and a loaded machine exceeds it.

With 2.1, the early sign-off of both 3.0 levels and the sign-off groups of
2.0's sources left CI: the 3.0 levels no longer change, and 2.1's sign-off
groups run on exactly 2.0's sources, so CI's ``signoff-slice-spare`` and
``signoff-top-spare`` cover what 2.0's groups did. ``make signoff`` signs
all of them off wholly.
