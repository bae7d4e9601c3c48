r05: both levels signed off by the sign-off command
===================================================

Two changes closed the misses of r04. The testbench gained the full_table
run, which loads every slice, tuple and bank and spreads masks, priorities,
rows, actions and Bloom bits; with it the top's mutant draw caught 30 of 30
and the slice's 27 of 30. The top's power grid was rebuilt after the
solver's current files showed where the drop was lost: each VSS bump fed an
M8 strap 42 um of M9 away (about 90 mV) and each VDD bump one 17 um away,
the slices' current was drawn 10 to 15 um of M5 from the nearest stack, and
the mesh was 50 um apart. M8 and M9 now run every 5 um per rail, with a
strap pair on each slice row's mid-line, and each rail's bumps lie on M8
straps of their own rail, 50 um apart in both directions.

.. list-table::
   :header-rows: 1

   * - figure
     - cls_slice
     - cls_top
   * - verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
   * - setup at SS
     - +88.1 ps
     - +65.8 ps
   * - hold at FF
     - +1.0 ps
     - +10.1 ps
   * - static drop
     - 0.41%
     - 1.95% (VSS), 1.92% (VDD in top_ir3)
   * - power at TT
     - 40.8 mW
     - 176.4 mW
   * - mutants
     - 27 of 30, and the control draw
     - 30 of 30 in mutants2; passed again here

From the top's log::

   PASS  ir           2 of 2 items passed, 392 s
   PASS  mutants      2 of 2 items passed, 534 s
   PASS  drc          3 of 3 items passed, 875 s
           note: the deck ran on 255 of the die's 1275 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS cls_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks all passed on these layouts (make checks, 12
passed, 0 failed): flat timing func setup +55.7 ps at SS and hold +4.7 ps at
FF, shift setup +178.8 ps and hold +4.7 ps; the workload on the routed
netlists at 17 cycles with no spread; scan shift through every chain;
no unknown control output after reset; SLVT 1.7% of the die's cells; the
channel 11.988 um; slice utilization 53.3%; the drop of top and slice
together 2.35% against 3%.

What these runs leave unchecked or thin: the DRC deck sampled 53 of the
slice's 264 and 255 of the top's 1,275 windows; the SRAMs are abstract
cells whose timing is typical-only and derated, so SRAM paths and power are
estimates; the slice's hold at FF is 1.0 ps and flat hold 4.7 ps; the top's
VSS drop leaves 0.4 mV of margin; three mutants survive in the slice's draw
(cls_rule_best.sv:50 row compare bit 4, cls_handshake_core.sv:28
request_sync stuck at 1, cls_bloom_pair.sv:40 write grant) and want better
tests; one slice clock buffer input reaches 103 ps of slew (r04). The two
levels were run one after the other on layouts built from the committed
flow, not by one make signoff from a clean checkout.
