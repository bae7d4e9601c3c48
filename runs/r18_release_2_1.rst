r18: release 2.1, with 2.0 signed off again
============================================

After run r17 had to be stopped, the release ran again for the two
releases that the 1.35 GHz grade ships, 2.1 first. A clean checkout of
commit 967709f, with an empty build folder, ran ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_RELEASES="2.1 2.0" NUM_THREADS=8
SIGNOFF_THREADS=14`` (8 threads for the layouts, 14 for the sign-off
command). It built the 2.0 levels that 2.1's frozen check compares with,
found them equal to ``runs/digests.txt``, built both 2.1 levels from 2.0's
sources with the spare stage, found their layouts, netlists and routed
databases equal to the digests, signed both off under the release bars
and passed the project's checks for 2.1, all in 76 minutes::

   digests: 6 of 6 files as recorded                (2.0)
   digests: 8 of 8 files as recorded                (2.1, routed databases included)
   SIGNOFF PASS cls_slice_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cls_top_spare: 31 passed; not applicable: antenna, rebuilt, faults
   16 passed, 0 failed                               (make checks-spare)

The sign-off of 2.0 that followed stopped at once: its frozen check
compares with the routed 1.0 levels, which a run without 1.0 had not
built (``frozen.start: there is no file build/cls_slice/6_final.def``).
The release targets of 1.1 and 2.0 now build the 1.0 levels and compare
them with their digests first, as 2.1's builds 2.0's (commit 3664af3). The
same checkout, moved to that commit, then continued in the same build with
``SIGNOFF_RELEASES="2.0"``: it built 1.0 to its digests and signed off 2.0
on the layouts that this run had built from empty::

   digests: 6 of 6 files as recorded                (1.0)
   digests: 6 of 6 files as recorded                (2.0)
   SIGNOFF PASS cls_slice_1350: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cls_top_1350: 31 passed; not applicable: antenna, rebuilt, faults
   14 passed, 0 failed                               (make checks-1350)

The second command took 79 minutes. 2.0's figures repeated those of runs
r11, r12 and r15: slice +30.5 ps setup and +9.7 ps hold, top +52.0 and
+7.3 ps, static drop 0.376% and 2.163%, 675.68 lookups per microsecond;
``make group-slack-1350`` gave core_clk +30.5 and +9.7 ps, ring_clk +957.9
and +12.8 ps, the crossings' bound +540.3 ps and the raw resets +729.4 ps.

So 2.1 was released from an empty build in one command; 2.0 was signed off
in the same build by a second command after the fix, and not from an empty
build of one commit.

2.1 against run r16
-------------------

The 2.1 layouts are byte for byte those of run r16 (commit 39cd3de), and
the sign-off figures repeated to the last digit: slice setup +32.1 ps and
hold +11.6 ps, top +41.6 and +10.0 ps (9.999 ps), static drop 0.376% in the
slice and 2.179% in the top, power 45.69 and 197.66 mW at TT, cell area
4,322.2 and 729.5 um2, 675.68 lookups per microsecond, 17 cycles with no
spread. The mutant and coverage groups passed as in r16. ``make
group-slack-spare`` repeated r16's worst paths by group: core_clk +32.0 ps
setup and +11.6 ps hold, ring_clk +1,061.9 and +13.3 ps, the crossings'
bound +501.3 ps, the raw resets +734.0 ps. The sign-off command ran with 14
threads here, against 8 in r16; each level's sign-off took about half an
hour, its longest group the DRC deck.

Hand-off
--------

``make handoff-spare`` (commit 3664af3, 4 threads, 381 s) wrote the views
of 2.1 in build/handoff_spare from this build, while the second command
built 1.0: both GDS, the abstracts and Liberty views at SS, TT and FF, the
netlists with the spares, the flow's parasitics and the sign-off runs'
parasitics of each corner (checked to come from the runs that read the DEF
handed off), the stand-alone constraints of both modes, read back, the
slice's port budgets, the pin plan's part, the flat boundary excerpts and
both spare maps, after the spare checks passed on the final layouts (21
groups in the slice, worst cell 22.7 um from a group; 15 in the top,
46.4 um). The target compares the 2.1 abstracts and pin plan with those of
the 2.0 build, which are the files that ``make handoff-1350`` hands off,
so that it no longer needs the 1.0 and 2.0 hand-offs first (commit
967709f); it reported "cls_slice.lef, cls_top.lef and the pin plan of 2.1
equal those of 2.0". ``make spare-handoff-case`` still sees the
comparison fail on a slice abstract with one pin moved and on a top
abstract with its VDD pin moved.

CI
--

After both commands had ended, a dry run of ``.ci/run`` on a clean clone
of commit e9178e5, with an empty HOME, the machine's tools and
``CI_THREADS=6``, on an otherwise idle machine, passed 26 of 26 checks in
19.0 minutes (1,142 s). Its longest check was the 1.0 top's sign-off
groups with coverage and mutants, 454 s (636 s beside the release run of
r17). The commits after e9178e5 change only run records and the README.
