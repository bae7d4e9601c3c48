# Irwell-CLS

Irwell-CLS is a packet classifier for a router line card. It takes one
128-bit key (IPv4 5-tuple, VRF and a 16-bit tag) every two cycles of its core
clock and returns, exactly 17 cycles later, the highest-priority matching
rule and its action. Rules are held in tuples (mask sets). Each tuple hashes
its masked key (H3), checks a one-bit blocked Bloom filter, and sends the
tuples that hit to four rule banks, where the stored masked key is compared.
A rule that could not be stored, because another rule holds its word, is
marked by a contested flag, and its packets leave with the overflow bit for
the slow path. The design is built in ASAP7 as four identical hardened
slices (`cls_slice`) around a spine in the top level (`cls_top`), which
resolves the four slice results, reads the action table and drives the
result. A 16-bit register ring on its own 200 MHz clock loads the tables.

| release | part | tuples | core clock | die | SRAMs |
|---|---|---|---|---|---|
| 1.0 | first part | 32 (8 a slice) | 1.2 GHz | 508.302 x 245.16 um | 34 |
| 1.1 | 1.0 with the hash mode, an ECO on the routed 1.0 slice | 32 | 1.2 GHz | as 1.0 | 34 |
| 2.0 | the 1.35 GHz grade of 1.1, a drop-in for 1.0 | 32 | 1.35 GHz (740 ps) | as 1.0 | 34 |
| 3.0 | the 24-tuple part: the function and clock of 2.0 in outlines of its own, with writes refused from the fall of the core reset by an ECO on its released layouts | 24 (6 a slice) | 1.35 GHz (740 ps) | 457.326 x 245.16 um | 30 |
| 2.1 | the base with spares of the 1.35 GHz grade: 2.0 with groups of spare cells for metal-only ECOs, a drop-in for 2.0 | 32 | 1.35 GHz (740 ps) | as 1.0 | 34 |
| 2.2 | 2.1 with the divert bit and writes refused from the fall of the core reset, a metal-only ECO on the routed 2.1 slice and top with 2.1's spares | 32 | 1.35 GHz (740 ps) | as 1.0 | 34 |

The hash mode of 1.1 has each tuple XOR a fixed offset into its hash, so that
the zero masked keys of a slice's tuples no longer meet in one word. The
divert bit of 2.2 (DIVERT, slice address 0x0004) makes every result of its
slice carry overflow while a hash mode change-over or a mask change has the
slice's tuples disabled, so that no packet leaves misclassified without
overflow meanwhile. In 2.2 and 3.0 every ring node refuses a write from
the fall of the core reset; the nodes of 1.0 to 2.1 take a write header
sampled in the first two ring_clk cycles after the fall, answer it done and
drop it (Irwell-CLS interface, section Minimum length). Software tells the
parts apart by the slice STATUS
revision (0 for 1.0, 1 for 1.1, 2.0 and 2.1, 2 for 3.0, 3 for 2.2).

![routed 3.0 top](doc/images/cls_top_t6.png)

The routed top of release 3.0, 457 x 245 um: the four slices (green) in the
corners, the spine between the rows, and the two action SRAMs in the east
column.

![routed 2.1 slice](doc/images/cls_slice_spare.png)

The routed slice of release 2.1, 215 x 110 um: the SRAM wall (green) along
the north edge, the cells in grey, and the 21 spare groups in red, each
within 25 um of every cell along the shortest path round the SRAMs.

![routed 2.2 slice](doc/images/cls_slice_divert.png)

The routed slice of release 2.2: the 2.1 slice with the 26 spares that the
divert bit and the node's refusal use in red, in five groups along the
south edge (ring node, DIVERT and the refusal in the west, the result
register and the synchroniser in the east).

## Targets and results

The release 1.1 column has moved to run record r09, which took it from one
`make signoff SIGNOFF_FLAGS=--release` from an empty build of commit
1c81278. The release 2.0 column comes from run record r12, the same command
from an empty build of commit bc45c41. The release 3.0 column comes from run record r15, the
same command from an empty build of commit a8f9cd4, which built and signed
off all eight configurations and rebuilt the 3.0 layouts of run r14 (commit
0eeed9e) byte for byte; its figures are now those of run record r20, whole
sign-off runs under the release bars of those layouts with the refusal's
ECO (commit 9010a10), with `make checks-t6` on them. The release 2.1 column comes from run record r16,
whole sign-off runs with `--record` of the layouts of commit 39cd3de, and
its checks and flat excerpts; run record r18, `make signoff
SIGNOFF_FLAGS=--release SIGNOFF_RELEASES="2.1 2.0"` from an empty build of
commit 967709f, rebuilt those layouts byte for byte and repeated the
figures under the release bars. The release 2.2 column comes from run
record r20: whole sign-off runs under the release bars of the layouts of
commit 9010a10, with `make checks-divert` on them. Slack is the sign-off command's own, on the
extracted layout, at SS (0.63 V, 100 C) with 5% OCV for setup and at FF for
hold, in both modes. SRAM paths use the kit's typical-only macro views with
a 10% derate, and SRAM power is the requirements' per-macro figure (scaled by
1.125 for 2.0 and 3.0), so those figures are estimates.

| target (from the requirements and each release's plan) | release 2.0 | release 3.0 | release 2.1 | release 2.2 | source |
|---|---|---|---|---|---|
| sign-off of every level | SIGNOFF PASS on cls_slice_1350 (30 checks) and cls_top_1350 (31 checks) under the release bars; 1.0 and 1.1 pass on the same build | SIGNOFF PASS on cls_slice_t6 (30 checks) and cls_top_t6 (31 checks) under the release bars, with the refusal's ECO (r20) | SIGNOFF PASS on cls_slice_spare (29 checks) and cls_top_spare (30 checks) in whole runs | SIGNOFF PASS on cls_slice_divert (30 checks) and cls_top_divert (31 checks) under the release bars (r20) | make signoff, signoff run |
| how the layouts were made | both levels rebuilt in the 1.0 outlines, pins and pin order frozen against 1.0 | both levels built new in outlines of their own, fixed from a trial (r13); the refusal by an ECO of two cells a level on them, no 3.0 cell moved | both levels rebuilt from 2.0's sources with spare groups fixed before placement; ports, pins, pin order and outline frozen against 2.0 | the routed 2.1 slice and top changed in metal alone with 26 and 3 of their spares: no cell added, removed, resized or moved, M2, V1, V2 and M3 changed, V3 and above held | [frozen] and goals of each level |
| core clock at SS with OCV (833 ps, 740 ps) | setup +30.5 ps (slice), +52.0 ps (top) | setup +48.3 ps (slice), +38.8 ps (top) | setup +32.1 ps (slice), +41.6 ps (top) | setup +32.0 ps (slice), +41.6 ps (top) | sign-off of each level |
| hold at FF | +9.7 ps (slice), +7.3 ps (top) | +15.3 ps (slice), +9.8 ps (top) | +11.6 ps (slice), +10.0 ps (top) | +11.6 ps (slice), +10.0 ps (top) | sign-off of each level |
| flat timing across both levels, func and shift, SS and FF | setup +26.2 ps at SS, hold +10.4 ps at FF | setup +32.2 ps at SS, hold +9.7 ps at FF | setup +33.9 ps at SS, hold +10.6 ps at FF | setup +33.9 ps at SS, hold +10.6 ps at FF | make checks-1350, checks-t6, checks-spare, checks-divert |
| key input delay 375 ps, result output delay 415 ps | flat slack +47.5 ps (keys), +52.7 ps (results) | flat slack +54.7 ps (keys), +32.2 ps (results) | flat slack +41.9 ps (keys), +41.8 ps (results) | flat slack +41.9 ps (keys), +41.8 ps (results) | flat boundary excerpts r11, r20, r16, r20 |
| slice port budgets, one set for all four placements | keys 375 ps, results 290 ps outside | keys 390 ps, results 340 ps outside | keys 375 ps, results 290 ps outside (2.0's) | keys 375 ps, results 290 ps outside (2.0's) | constraints of each slice |
| clock-path slew at most 80 ps, every tree pin, SS, TT, FF | worst 62.4 ps (slice), 56.0 ps (top) | worst 51.9 ps (slice), 49.7 ps (top) | worst 68.4 ps (slice), 63.2 ps (top), spare flops included | worst 68.4 ps (slice), 63.2 ps (top) | make checks-1350, checks-t6, checks-spare, checks-divert |
| one lookup every two cycles; 675 lookups per microsecond for 2.0 and 3.0 | 2.000 cycles per lookup, 675.7 per microsecond | 2.000 cycles per lookup, 675.7 per microsecond | 2.000 cycles per lookup, 675.7 per microsecond | 2.000 cycles per lookup, 675.7 per microsecond | bench, test=workload; goals of each top |
| latency at most 18 cycles, the same for every lookup | 17 cycles, spread 0, on RTL and routed netlists at 740 ps | 17 cycles, spread 0, on RTL and routed netlists at 740 ps | 17 cycles, spread 0, on RTL and routed netlists at 740 ps | 17 cycles, spread 0, on RTL and routed netlists at 740 ps | bench; make checks-1350, checks-t6, checks-spare, checks-divert |
| outline | 1.0's, compared byte for byte | slice 189.648 x 110.16 um, die 457.326 x 245.16 um, as locked | 2.0's (1.0's), held by [frozen] against the routed 2.0 levels | 2.1's, held by [frozen] against the routed 2.1 levels | goals and [frozen] of each level, make handoff, make t6-handoff |
| utilization 53% in the slices (check within 1.5 points) | 53.8% | 54.07% | 54.22% | 54.22% | make checks-1350, checks-t6, checks-spare, checks-divert |
| static IR drop 3% per rail (1.1: 2.2% top, 0.8% slice; 2.0 and 3.0: 2.4%, 0.6%) | 2.16% top, 0.38% slice, 2.54% together | 2.19% top, 0.46% slice, 2.64% together | 2.18% top, 0.38% slice, 2.56% together | 2.18% top, 0.38% slice, 2.56% together | sign-off ir, check ir-total |
| SLVT at most 28% of cells (2.0 and 3.0: of each level's cells) | 4.0% of the slice, 3.3% of the top, 4.0% of the die | 0.5% of the slice, 2.1% of the top, 0.6% of the die | 2.1% of the slice, 1.5% of the top, 2.1% of the die | 2.1% of the slice, 1.5% of the top, 2.1% of the die | check slvt-share |
| channels between slices at most 12 um | 11.988 um | 11.988 um | 11.988 um | 11.988 um | check channel-width |
| slices M1 to M5, top up to M7, power M8 and M9 | held | held | held | held | routing and floorplan checks |
| placed cells and SRAMs (about 110,000 and 34; 3.0 about 89,700 and 30) | 108,138 cells (4 x 25,807 + 4,910) and 34 SRAMs | 89,346 cells (4 x 21,155 + 4,726) and 30 SRAMs | 108,335 function cells (4 x 25,819 + 5,059) and 1,782 spares (4 x 378 + 270), 110,117 in all, and 34 SRAMs | as 2.1: 108,335 function cells and 1,782 spares, 110,117 in all, 107 of the spares now in use (26 a slice, 3 in the top), and 34 SRAMs | sign-off and check slvt-share |
| scan shift through every chain | four chains at each level, 256 bits each | four chains at each level, 256 bits each | four chains at each level, 256 bits each, no spare flop on a chain | four chains at each level, 256 bits each; DIVERT, its synchroniser and the refusal's spares on no chain | check scan-shift |
| no unknown control output after reset (four-state) | 0 on the routed netlists | 0 on the routed netlists, a tuple enabled in every slice | 0 on the routed netlists | 0 on the routed netlists | check four-state, sign-off gatesim |
| mutants, 85% of 30 and 70% of 20 | slice 29 of 30, top 30 of 30; control 20 of 20 | slice 28 of 30, top 29 of 30; control 20 of 20 | slice 29 of 30, top 30 of 30; control 20 of 20 | slice 29 of 30, top 30 of 30; control 20 of 20 | sign-off mutants |
| coverage, 90% of lines and branches | 100% on both levels | 100% on both levels | 100% on both levels | 100% on both levels | sign-off coverage |
| no port accepts a transfer while the logic behind it is in reset (writes around a core reset) | a node takes a write header sampled one or two ring_clk edges after the fall of core_rst_n, answers it done and drops it (a fault of 1.0 to 2.1) | refused from the fall; the refusal's delay 292.3 ps (slice) and 408.6 ps (top) against one core period | as 2.0 (the fault) | refused from the fall; the refusal's delay 352.2 ps (slice) and 409.9 ps (top) against one core period | bench, test=reset_refuse and test=reset_write; make checks-t6, checks-divert |
| no lookup misclassified without overflow (rule collisions) | the RTL of 1.1; the collision runs were not repeated | the RTL of 1.1 at six tuples; the collision runs pass in both modes | the RTL of 1.1, as 2.0 | the RTL of 1.1 with DIVERT: during a change-over every result of the slice carries overflow, and from the bound after the clear every result equals the model (make divert-bench, sign-off run +test=divert) | make bench-collision-eco, make t6-bench |

## Status

Release 2.0, the 1.35 GHz grade, is the layouts of commit bc45c41 (run
r11's), released by one `make signoff SIGNOFF_FLAGS=--release` from an empty
build (run r12, 151 minutes) that gave SIGNOFF PASS on all six
configurations of 1.0, 1.1 and 2.0, passed the project's checks on each
release and rebuilt each release's layouts to runs/digests.txt. `make
handoff` builds the views of the three releases.

Release 3.0, the 24-tuple part, is the layouts of commit 0eeed9e (run
r14): both levels through the whole flow on the outline fixed in r13, with
no ECO stage needed. One `make signoff SIGNOFF_FLAGS=--release` from an
empty build of commit a8f9cd4 (run r15, 207 minutes) gave SIGNOFF PASS
under the release bars on all eight configurations (cls_slice_t6,
cls_top_t6, cls_slice, cls_top, cls_slice_eco, cls_top_eco, cls_slice_1350,
cls_top_1350), the project's checks passed on the layouts of each release
(14 of 14, four times), and each release's layouts and netlists equalled
runs/digests.txt. `make t6-handoff` builds the views of the 24-tuple part
in build/handoff_t6. Later commits change documents, the wording of the
project's own pending rows and the congestion map's case, none of which
changes what the release run builds or judges.

The derivative's sources are the 1.1 copy with three patches of its own in
t6/: `t6/rtl.patch` (TUPLES 6, STATUS revision 2), the bench patches
`t6/tb.patch` and `t6/tests.patch` (all three locked), and `t6/model.patch`,
and with the refusal's `refuse/rtl.patch` and `t6/refuse_tb.patch`, which
the released layouts, built from a copy without them, do not carry. `t6/model.patch`
rewrites two bit writes of the model as whole-word writes because
Verilator 5.046, with which sign-off builds its bench, does not compile them
at six tuples. On the simulator the 34 runs of `make t6-bench` give the same
verdicts, result digests and figures with the locked and the rewritten
model (`make t6-model-compare`), and the patched bench equals the locked one
at eight tuples (`make t6-bench-compare`). signoff/pending holds no row of
the sign-off command's own checks.

Release 2.1, the base with spares of the 1.35 GHz grade, is the layouts of
commit 39cd3de (run r16): release 2.0 rebuilt from exactly 2.0's sources
with 21 spare groups in the slice and 15 in the top (18 cells each, fixed
after the scan swap and before global placement), and no ECO stage needed.
Both levels gave SIGNOFF PASS in whole runs with `--record` (29 and 30
checks), the project's checks passed 16 of 16 (`make checks-spare`, with the
spare check of both levels), and the layouts and routed databases are in
runs/digests.txt, from which a metal-only ECO starts. The slice's hold at FF
is +11.6 ps, above the 10 ps that 2.0 missed. The spares cost 1,782 cells
(225 um2) in the die, 198 clock sinks (42 a slice, 30 in the top) and
about 1.6 mW at TT, most of it the spare flops' clock pins (specification, section Release 2.1).

Release 2.1 was released by run r18: one `make signoff
SIGNOFF_FLAGS=--release SIGNOFF_RELEASES="2.1 2.0"` from an empty build of
commit 967709f (8 threads for the layouts, 14 for the sign-off command)
built the 2.0 and 2.1 levels, found both equal to runs/digests.txt (2.1's
routed databases included), and gave SIGNOFF PASS under the release bars
on cls_slice_spare and cls_top_spare, with the project's checks passing
16 of 16 (`make checks-spare`), in 76 minutes. Its 2.0 sign-off then
failed at once and was stopped, since 2.0's frozen check compares with the
routed 1.0 levels, which that run had not built; after the fix (commit
3664af3) the same build continued with `SIGNOFF_RELEASES="2.0"`, built 1.0
to its digests and gave SIGNOFF PASS on cls_slice_1350 and cls_top_1350,
with `make checks-1350` 14 of 14 (79 minutes). A run of all ten configurations (run r17, commit 5d82669)
was stopped after five: it rebuilt 3.0, 1.0 and 1.1 to their digests and
gave SIGNOFF PASS on both 3.0 levels, both 1.0 levels and the 1.1 slice,
with the project's checks on 3.0 and 1.0 (14 of 14 each), but at its rates
2.0 and 2.1 would have ended too late to record. Each release was last
signed off in these runs:

| release | configurations | last signed off under the release bars |
|---|---|---|
| 1.0 | cls_slice, cls_top | run r17 (commit 5d82669) |
| 1.1 | cls_slice_eco, cls_top_eco | slice run r17; top run r15 (commit a8f9cd4), whose layout r17 rebuilt to its digests |
| 2.0 | cls_slice_1350, cls_top_1350 | run r18's second command (commit 3664af3), on the layouts that its first command built from empty at 967709f |
| 3.0 | cls_slice_t6, cls_top_t6 | run r20, whole runs on the layouts with the refusal's ECO (commit 9010a10); the released layouts without it last in run r17 |
| 2.1 | cls_slice_spare, cls_top_spare | run r18 (commit 967709f) |
| 2.2 | cls_slice_divert, cls_top_divert | run r20, whole runs on the layouts of commit 9010a10; not yet by one `make signoff` from an empty build |

Release 2.2, the divert bit with writes refused from the fall of the core
reset, is the layouts of commit 9010a10 (run r20): the routed 2.1 slice
changed in metal alone by the ECO stage of `make divert-slice`, with 26 of
2.1's spares named in divert/spares.eco (22 for DIVERT, 4 for the node's
refusal), and the routed 2.1 top changed the same way by `make divert-top`
with 3 of its spares named in divert/spares_top.eco. Whole sign-off runs
under the release bars gave SIGNOFF PASS on cls_slice_divert (30 checks)
and cls_top_divert (31 checks), and `make checks-divert` passed 22 of 22.
The release run, one `make signoff SIGNOFF_FLAGS=--release
SIGNOFF_RELEASES="2.2 2.1 2.0"` from an empty build of one commit, has not
run for 2.2. Against 2.1:

- masks changed: M2, V1, V2 and M3, in 32 of the slice's 264 windows of
  9.78 x 9.18 um and in 7 windows of the die's own area in the top; M1, V3
  to M9 and every base layer equal, in the slice and in the die (`make
  mask-list-slice`, `mask-list-die`)
- cells added, removed, resized and moved: 0, fill included, in both
  levels; 57 nets touched in the slice and 11 in the top (the frozen
  check's nets_rerouted)
- spares used in the slice: 26 of 336 logic spares, 11 of 160 in ring_clk
  groups (spare_g06 10, spare_g09 1) and 15 of 176 in core_clk groups
  (spare_g08 9, spare_g07 4, spare_g00 2), 3 of them flops (DIVERT in a
  ring_clk group, both synchroniser flops in a core_clk group); in the top:
  3 of 240 logic spares, all gates of the core_clk group spare_g09
- slack: slice setup +32.0 ps against +32.1 ps, hold +11.6 ps as 2.1; top
  setup +41.6 ps and hold +10.0 ps, as 2.1; flat +33.9 ps and +10.6 ps, as
  2.1
- power at TT: slice 45.694 mW against 45.693 mW, top 197.66 mW as 2.1;
  wire length of the slice 340,803 um against 339,813 um, of the top
  123,816 um against 123,619 um

Release 3.0 takes the refusal as an ECO on its released layouts (run r20):
the released slice and top are rebuilt from the 3.0 RTL without the
refusal patch to runs/digests.txt, and `make t6-refuse` adds two cells a
level beside the node (t6/refuse_slice.eco, t6/refuse_top.eco), legalises
only them and routes only the nine nets they touch, into
build/cls_slice_t6_refuse and build/cls_top_t6_refuse, which sign-off reads.
A new layout of 3.0 from the mended sources was tried first and not kept:
its slice had 0.674% static drop (limit 0.6%) and failed gate-level
simulation from one random start. Whole sign-off runs under the release bars
gave SIGNOFF PASS on cls_slice_t6 (30 checks) and cls_top_t6 (31 checks),
with [frozen] holding ports, placement, pins, pin order and outline to the
released DEF, and `make checks-t6` passed 17 of 17.

Releases 1.0 and 1.1 still build as released: rtl/, model/, tb/, the
constraints and flow scripts of 1.0 and the patches in eco/ are unchanged.
The grade and the 24-tuple part add their own constraints, design files,
sign-off configurations and flow scripts, build from the patched copies in
build/eco/src, build/t6/base_src and build/t6/src, and read no database of
another release; the ECOs of 1.1, 2.2 and 3.0's refusal start from the
routed databases of 1.0, 2.1 and 3.0.

Open or thin, from the run records and the design review:

- Hold margins under 10 ps: the 2.0 slice's +9.7 ps, 0.3 ps under the
  10 ps that the slice keeps for flat timing (flat hold reads +10.4 ps), the
  2.0 top's +7.3 ps, and in 3.0 the top's +9.8 ps and flat +9.7 ps. In 2.1
  the slice has +11.6 ps, the top +10.0 ps (9.999 ps) and flat +10.6 ps, and
  2.2 has the same figures.
- The spares of 2.1 are 15 groups in the top, one more than the plan's 13
  or 14, since each end of the top's three strips of cells needs a group
  within reach. The distance rule is checked from each cell's centre to the
  centre of a group's cells. Spare flops are on no chain, so a spare that an
  ECO uses is covered only by that ECO's own test.
- A slice stores about 647 of 1,024 random rules, and the rest reach the slow
  path, which the requirements' one read per filter hit leaves no room to
  change.
- In releases 1.1, 2.0 and 3.0 a change-over of the hash mode disables the
  slice's tuples, so its rules get no match and no overflow meanwhile;
  STATUS bits 15:12 carry the revision, so software that compared the whole
  STATUS word with 0 must test bits 0 and 1 instead; a write to address
  0x0002, undefined in 1.0, sets the mode. The interface states each.
- In 1.1 the mode register is on no scan chain, so its faults and those of
  the offset XORs' mode inputs are left to functional test. In 2.0 and 3.0 it
  is on a chain like every other flop.
- One slice mutant survives in every release, request_sync stuck at 1 in
  the core handshake, which no sequence that the specification allows can
  tell apart.
- Two more mutants survive in 3.0 (signoff/pending, keys
  t6-mutant-refused and t6-mutant-bloom-select). In the slice, the
  scheduler's refusal term held at 0: at six tuples a lookup makes at most
  two spill entries, so the queue-full cause of overflow needs two such
  lookups in a row, and the locked bench's overflow run, among the mutant
  runs, still passes with the term lost. In the
  top, one bit of a Bloom test's selection held at 1: a false Bloom hit adds
  only a rule read that does not match. Only a new bench check could kill
  either, and the bench is locked.
- `test=eco_zero_keys` draws its clock start below 833 ps whatever the
  period, and fails under Verilator at 740 ps on the locked bench as well;
  it is not a sign-off run, and passes on the simulator.
- The DRC deck samples a fifth of each die's windows per run. Three draws
  (the default and seeds 2 and 3) ran on the 1.1 slice and on both levels
  of 2.0, 3.0 and 2.1 (run r17), and on the 2.2 top (run r19), without a
  judged marker; the windows that no draw reached are unchecked by the
  deck.
- No single run signed off all ten configurations: run r17 stopped after
  five, and run r18 signed off 2.1 from an empty build and 2.0 in a second
  command on the same build, so the 1.1 top's last sign-off is run r15's.
- Release 2.2 is signed off under the release bars in whole runs of the
  layouts of commit 9010a10 (run r20), not by one `make signoff
  SIGNOFF_FLAGS=--release SIGNOFF_RELEASES="2.2 2.1 2.0"` from an empty
  build of one commit, which has not run. A clean clone of commit 3dc6ef2
  rebuilt the 2.1, 2.2 and 3.0 layouts to runs/digests.txt (8, 8 and 12 of
  12 files). `make handoff-divert` and `make t6-handoff` built the views of
  these layouts in build/handoff_divert and build/handoff_t6, and the 2.2
  abstracts and pin plan equal 2.1's.
- Releases 1.0, 1.1, 2.0 and 2.1 keep the fault of the writes taken after
  the fall of the core reset: their nodes take a write header sampled one
  or two ring_clk edges after the fall, answer it done and not refused, and
  drop it (Irwell-CLS interface, section Minimum length). The locked
  testbench expects that behaviour in `reset_at_header` and in its ring
  scoreboard, which the requirements forbid (signoff/pending, key
  locked-bench-reset-window); the bench patches of 2.2 and 3.0 expect the
  refusal from the first edge.
- The reset_refuse test runs without delays, so a fall that comes within
  the refusal's delay before the first ring_clk edge, where the interface
  lets the node take the header, is never simulated; the refusal's delay
  is held by the project's check of each level instead.
- From a random start, the rule bank's write command can write one SRAM in
  two cycles running before the reset reaches it, which the SRAM model
  stops on. A new 3.0 layout, tried and not kept, drew such a start in
  sign-off's gate-level runs (run r20), and so does the 2.2 bench under
  Verilator with seed 7; the released netlists pass from the command's four
  starts. The write command's flops have no reset, and the RTL is locked.
- DIVERT, its synchroniser and the other spares that 2.2 uses are on no
  scan chain, so their faults are left to functional test, and a scan test
  must treat what they feed as unknown until both resets have been
  asserted together.
- The 2.2 slice's changed windows were checked by draws of the command's own
  deck chosen by the windows that each draw takes, read from the starts of
  draws that were then stopped (seeds 4 to 99 in run r19, 101 to 108 in run
  r20); window 42 came only in seed 69's draw, window 7 only in seed 104's.
  The kit's deck, run directly on each of the 32 changed windows of the
  slice and the 7 of the top's own area, clipped from 2.1 and 2.2 (`make
  drc-windows-slice`, `make drc-windows-top`), found no rule with more
  markers after the change than before. The top's own changed windows had
  no draw of the command beyond its default one; seeds 2 and 3 ran on the
  top when it was 2.1's layout (run r19). `make divert-top-check`, which
  compared that top with 2.1's file by file, left with the top's ECO; it
  runs at commit 9a91ae6.
- The change-over check in simulation has no delays, so the first
  synchroniser flop always takes DIVERT at the first core edge and the
  late edge of the bounds, which the ring-to-core bound of 1,380 ps allows,
  is never exercised; a synchroniser one edge slower would pass.
- Each 2.2 design file has one combined sign-off run, `+test=divert`, which
  runs a lead test of 2.0's list and then the DIVERT parts, to keep to the
  command's 12 runs; the separate DIVERT tests and their seeds run only in
  `make divert-bench` and CI.
- CI is near its 20 minutes: a dry run of `.ci/run` on a clean clone of
  commit 6c989ba with an empty HOME passed 17 of 17 checks in 1,112 s
  (18.5 minutes) on an otherwise idle machine (run r20), which leaves less
  than a fifth of the 20 minutes for growth.
- The coverage and mutants of both 3.0 levels, whose sources still change,
  and their early sign-off are not in CI, since they would add about 390 s
  to 460 s and 160 s to 190 s to it (signoff/pending, keys
  ci-t6-coverage-mutants and ci-t6-early). `make signoff` runs the first,
  and `make t6-early-slice` and `make t6-early-top` the second.
- CI's early sign-off of 2.2 reads each level's synthesized netlist, since
  CI places neither level, so it judges no taps, and the top's run has no
  Liberty of the slice, so paths into the slices are not judged there.
- SRAM timing and power rest on typical-only abstract views, so the slack
  of SRAM paths, the power and the drop figures are estimates.
- The sign-off command extracts each level once and writes that file under
  each corner's name, so the SPEF of the hand-offs is one extraction.

The tools, their versions and which one runs each step are in tools/.

## Using the repository

The flow needs the machine's EDA tools and the `signoff` command, the
sign-off that every level is judged by. build/ may be a plain folder or a link
to a larger disk.

| command | what it does |
|---|---|
| `make ci` | what CI runs, on the releases whose sources still change: sign-off's lock, design, bench, coverage and mutants groups on both 2.2 levels and the early sign-off of each 2.2 level on its synthesized netlist, the 2.2 bench's runs and its failing cases, sign-off's lock, design and bench groups on both 3.0 levels, the 3.0 bench's runs with the locked model's runs compared with them, the model's self-test at both tuple counts, and the slice of the released 3.0 sources through placement with its floorplan, placement and scan checks and its equivalence with the RTL; ends with a count of passed and failed checks. The checks of 1.0, 1.1, 2.0 and 2.1, whose sources are locked and whose layouts are released, run outside CI, each as `make check-NAME` or a target of its release (such as `make spare-early-slice`): the sign-off groups of their sources and the early sign-off of their levels, the 1.1 runs and the 1.1 directed runs failing on the 1.0 RTL, the 1.0 model's self-test, and the placed 2.1 slice with its checks, equivalence and spare map. So do the 3.0 runs at eight tuples against the locked bench (`check-bench-compare-t6`), which read only locked sources and patches. `make signoff` rebuilds and signs off every level, coverage and mutants included, and compares their digests. Both 2.2 levels are ECOs on the routed 2.1 levels, which CI does not build |
| `make slice`, `make top` | the 1.0 slice to GDS and views, the 1.0 top to GDS |
| `make eco` | release 1.1: the patched sources, the ECO stage on the routed 1.0 slice with its GDS and views, and the 1.1 top |
| `make signoff` | release 3.0 (its released layouts from the sources, then the refusal's ECO on them) and the sign-off command on both levels with `make checks-t6`, then release 1.0 with `make checks`, then `make eco`, the sign-off command on both 1.1 levels and `make checks-eco`, then the 2.0 levels, their sign-off and `make checks-1350`, then the 2.1 levels, their sign-off and `make checks-spare`, then the 2.2 levels from the routed 2.1 levels, their sign-off and `make checks-divert`; each release's layouts are compared with runs/digests.txt before its sign-off; one sign-off run at a time; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv, `--release` applies the release bars; `SIGNOFF_RELEASES` names the releases and their order (all six by default; `make signoff-release-2.2` and the like run one), and a release that fails does not stop the next, `SIGNOFF_THREADS` the sign-off command's threads |
| `make grade-slice`, `make grade-top`, `make grade-TARGET` | release 2.0: both levels from the patched sources at 740 ps into build/cls_slice_1350 and build/cls_top_1350; any other target runs for the grade with the prefix |
| `make spare-slice`, `make spare-top`, `make spare-TARGET` | release 2.1: both levels from 2.0's sources with the spare stage, into build/cls_slice_spare and build/cls_top_spare, each with its spare map; any other target runs for 2.1 with the prefix |
| `make spare-check-slice`, `make spare-check-top` | the spare check of a 2.1 level (SPARE_CHECK_STAGE, the final layout by default): groups and their mix against the map, inputs on their own tie cells, outputs open, flops on their domain's clock and on no chain, and the distance rule round macros and halos |
| `make t6-slice`, `make t6-top`, `make t6-TARGET` | release 3.0 as released: the slice to GDS and views and the top to GDS from the six-tuple sources without the refusal patch, in build/cls_slice_t6 and build/cls_top_t6; any other target runs for the derivative with the prefix |
| `make t6-refuse`, `make t6r-TARGET` | release 3.0 with the refusal: the ECO stage on the routed 3.0 slice and top (digests checked first) with t6/refuse_slice.eco and t6/refuse_top.eco, their GDS and the slice's views, in build/cls_slice_t6_refuse and build/cls_top_t6_refuse; `make t6r-TARGET` runs any other target on those layouts (`make checks-t6` runs there) |
| `make t6-bench`, `make t6-model-compare`, `make t6-bench-compare`, `make t6-model-selftest` | the patched bench's runs at six tuples, the same runs with the locked model compared with them, its runs at eight tuples compared with the locked bench, and the model's self-test at six tuples (`-8` at eight) |
| `make checks`, `make checks-eco`, `make checks-1350`, `make checks-t6`, `make checks-spare` | the project's own checks on the final layouts and sign-off reports of 1.0, 1.1, 2.0, 3.0 and 2.1 (2.1's with the spare checks of both levels); those of 3.0 and 2.2 add the refusal's delay from the fall of core_rst_n on each level (`make refusal-delay-slice`, `refusal-delay-top`) and its case against a 100 ps bound |
| `make endpoints-slice`, `make endpoints-top`, `make endpoints-flat` | failing setup endpoints of a stage (ENDPOINT_STAGE) or of the flat layouts, sorted into groups; with the grade prefix for 2.0 |
| `make congestion-map-slice`, `make congestion-map-top`, `make congestion-images-t6`, `make congestion-images-spare` | a level's congestion map at a stage (CONGESTION_STAGE, global routing by default) from its route guides: a picture of the worse direction of each gcell and a summary of the worst gcells and areas and the shares over 80% and 100% by direction, in the level's folder; with the grade, t6 or spare prefix for 2.0, 3.0 and 2.1; the last two write both maps of 3.0 or 2.1 into doc/images |
| `make digests`, `make check-digests-1.0` (1.1, 2.0, 3.0, 2.1, 2.2) | runs/digests.txt written from the build, or a release's layouts and netlists (and the routed databases of 2.1 and 2.2; 3.0's with its released and its mended layouts) compared with it |
| `make drc-draws` | the DRC deck with seeds 2 and 3 on the 1.1 slice and on both levels of 2.0, 3.0 and 2.1 |
| `make divert-slice`, `make divert-top`, `make divert` | release 2.2: the ECO stage on the routed 2.1 slice and on the routed 2.1 top (each digest checked first) with divert/spares.eco and divert/spares_top.eco, their GDS (the top's with the 2.2 slice) and the slice's views, in build/cls_slice_divert and build/cls_top_divert; `make divert-TARGET` runs any other target for 2.2 |
| `make divert-bench`, `make divert-cases` | the 2.2 bench's runs on the 2.2 sources (those of both design files and more change-over seeds), and the runs that must fail: the change-overs without DIVERT, an RTL that holds the synchronised bit, the new runs on the 2.1 sources |
| `make checks-divert` | the project's checks on the 2.2 layouts, with the spare checks of both levels against their patches, the mask list of slice and die, the digests and the refusal's delay |
| `make divert-spare-check`, `make divert-spare-map`, `make divert-spare-check-top`, `make divert-spare-map-top` | the spare check of a 2.2 level (unused spares to the 2.1 rules, used ones to the patch), and doc/spare_maps/cls_slice_divert.txt or cls_top_divert.txt with each used spare and its role |
| `make mask-list-slice`, `make mask-list-die` | the 2.1 and 2.2 GDS compared layer by layer after the cell placements: the changed masks and the windows that hold changes; fails on any change outside M1 to M3, V1 and V2 |
| `make drc-cover-slice`, `make drc-windows-slice`, `make drc-windows-top` | the sign-off DRC draws (DIVERT_DRC_SEEDS) that checked each changed window of the 2.2 slice, and the kit's deck on every changed window of the slice, or on the seven of the die's own area in the top, before and after the change |
| `make handoff-divert`, `make image-slice-divert` | the 2.2 views in build/handoff_divert with the abstracts and pin plan compared with 2.1's, the spare map after the ECO and the mask list; the picture of the 2.2 slice |
| `make handoff` | both levels' GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and stand-alone constraints, the pin plan check and the flat boundary excerpts, each view checked, in build/handoff for 1.0, build/handoff_eco for 1.1, build/handoff_1350 for 2.0, where the slice and top LEF and the pin plan must equal 1.0's, and build/handoff_spare for 2.1 (`make handoff-spare`), where they must equal 2.0's, with the sign-off parasitics of each corner, the slice port budgets and the spare maps |
| `make t6-handoff` | release 3.0: the views of `make handoff` for both levels, with the pin plan's part of 3.0, the sign-off parasitics of each corner (from runs that read the layouts handed off) and the slice port budgets, each checked, in build/handoff_t6 with a README that names the part |
| `make bench-collision` | the rule collision runs of the testbench |
| `make bench-eco`, `make bench-collision-eco` | the 1.1 runs and the collision runs with the hash mode set, on the patched sources |
| `make eco-tests-on-1.0` | the 1.1 directed runs on the 1.0 RTL, where they must fail |
| `make image-slice-spare`, `make image-top-spare` | pictures of the routed 2.1 levels with the spare groups in red, in doc/images |
| `make pin-plan`, `make t6-pin-plan` | the part of doc/pin_plan.rst for 1.0 (which 1.1 and 2.0 keep) or for 3.0 rewritten from the abstracts, the other part left as it is |
| `make cases`, `make handoff-cases` | each own check failing on its bad inputs in tests/cases |

The test command is `make ci`; `.ci/run` calls it on a clean checkout.

Documents: doc/spec.rst (the specification), doc/interface.rst (ports,
registers and the outcome where requests meet), doc/design_review.rst,
doc/integration.rst, doc/pin_plan.rst (generated from the abstracts), and runs/
for the run records.
