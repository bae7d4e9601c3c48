r12: release 2.0 from one clean make signoff
============================================

A clean checkout of commit bc45c41, with an empty build folder and 8
threads, ran ``make signoff SIGNOFF_FLAGS=--release`` in 150.6 minutes. It
built release 1.0, found its layouts and netlists equal to those that
``runs/digests.txt`` records, signed off both 1.0 levels and ran the
project's checks on them, built the 1.1 ECO and did the same, and then built
release 2.0 from the patched sources and did the same. Every configuration
passed under the release bars, with the record within 2% (the grade's rows
were written by the sign-off runs of r11)::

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

The grade's DEF, netlists and GDS (dates aside) came out byte for byte
those of run r11, so every figure of r11 holds for this build, and the
sign-off figures repeated to the last digit (slice +30.5 ps setup and
+9.7 ps hold, top +52.0 and +7.3 ps, 675.68 lookups per microsecond). The
per-group slack of the grade slice (``make group-slack-1350``) repeated as
well: core_clk +30.5 ps setup and +9.7 ps hold, ring_clk +957.9 and
+12.8 ps, the crossings' bound +540.3 ps, the raw resets +729.4 ps.

DRC draws
---------

``make drc-draws`` ran the deck with seeds 2 and 3 on the 1.1 slice and
on both 2.0 levels, on the layouts of r11, which are those of this build.
Each draw passed with no judged marker:

.. list-table::
   :header-rows: 1

   * - level
     - default draw
     - seed 2
     - seed 3
   * - cls_slice_eco (1.1)
     - 53 of 264 windows (r09)
     - 53 of 264
     - 53 of 264
   * - cls_slice_1350
     - 53 of 264
     - 53 of 264
     - 53 of 264
   * - cls_top_1350
     - 255 of 1275
     - 255 of 1275
     - 255 of 1275

The draws can overlap, and the union of the windows that they reached was
not counted, so some of each die's windows are still unchecked by the deck.

Hand-off
--------

``make handoff`` on the same build wrote the views of the three releases.
For 2.0 the slice and top abstracts and the pin plan are byte for byte
those of 1.0, so the top's M8 and M9 supply pins are unchanged, and the
stand-alone constraints read back with the slack of their sources at SS,
TT and FF.
