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
| 3.0 | the 24-tuple part: the function and clock of 2.0 in outlines of its own | 24 (6 a slice) | 1.35 GHz (740 ps) | 457.326 x 245.16 um | 30 |

The hash mode of 1.1 has each tuple XOR a fixed offset into its hash, so that
the zero masked keys of a slice's tuples no longer meet in one word. Software
tells the parts apart by the slice STATUS revision (0 for 1.0, 1 for 1.1 and
2.0, 2 for 3.0).

![routed 3.0 top](doc/images/cls_top_t6.png)

The routed top of release 3.0, 457 x 245 um: the four slices (green) in the
corners, the spine between the rows, and the two action SRAMs in the east
column.

## Targets and results

The release 1.1 column comes from run record r09: one `make signoff
SIGNOFF_FLAGS=--release` from an empty build of commit 1c81278. The release
2.0 column comes from run record r12, the same command from an empty build
of commit bc45c41. The release 3.0 column comes from run record r15, the
same command from an empty build of commit a8f9cd4, which built and signed
off all eight configurations and rebuilt the 3.0 layouts of run r14 (commit
0eeed9e) byte for byte. Slack is the sign-off command's own, on the
extracted layout, at SS (0.63 V, 100 C) with 5% OCV for setup and at FF for
hold, in both modes. SRAM paths use the kit's typical-only macro views with
a 10% derate, and SRAM power is the requirements' per-macro figure (scaled by
1.125 for 2.0 and 3.0), so those figures are estimates.

| target (from the requirements and each release's plan) | release 1.1 | release 2.0 | release 3.0 | source |
|---|---|---|---|---|
| sign-off of every level | SIGNOFF PASS on cls_slice_eco (30 checks) and cls_top_eco (31 checks) under the release bars; 1.0's two levels pass on the same build | SIGNOFF PASS on cls_slice_1350 (30 checks) and cls_top_1350 (31 checks) under the release bars; 1.0 and 1.1 pass on the same build | SIGNOFF PASS on cls_slice_t6 (29 checks) and cls_top_t6 (30 checks) under the release bars; 1.0, 1.1 and 2.0 pass on the same build | make signoff, signoff run |
| how the layouts were made | ECO on the routed 1.0 slice: 108 cells added, 0 moved, removed or resized | both levels rebuilt in the 1.0 outlines, pins and pin order frozen against 1.0 | both levels built new in outlines of their own, fixed from a trial (r13) | [frozen] and goals of each level |
| core clock at SS with OCV (833 ps, 740 ps) | setup +60.8 ps (slice), +72.7 ps (top) | setup +30.5 ps (slice), +52.0 ps (top) | setup +48.3 ps (slice), +38.9 ps (top) | sign-off of each level |
| hold at FF | +10.8 ps (slice), +10.1 ps (top) | +9.7 ps (slice), +7.3 ps (top) | +15.3 ps (slice), +9.8 ps (top) | sign-off of each level |
| flat timing across both levels, func and shift, SS and FF | setup +55.9 ps at SS, hold +10.2 ps at FF | setup +26.2 ps at SS, hold +10.4 ps at FF | setup +32.2 ps at SS, hold +9.7 ps at FF | make checks-eco, checks-1350, checks-t6 |
| key input delay 375 ps, result output delay 415 ps | flat slack +93.1 ps (keys), +75.6 ps (results) | flat slack +47.5 ps (keys), +52.7 ps (results) | flat slack +54.7 ps (keys), +32.2 ps (results) | flat boundary excerpts r09, r11, r14 |
| slice port budgets, one set for all four placements | keys 375 ps, results 290 ps outside | keys 375 ps, results 290 ps outside | keys 390 ps, results 340 ps outside | constraints of each slice |
| clock-path slew at most 80 ps, every tree pin, SS, TT, FF | worst 57.6 ps (slice), 47.7 ps (top) | worst 62.4 ps (slice), 56.0 ps (top) | worst 51.9 ps (slice), 49.7 ps (top) | make checks-eco, checks-1350, checks-t6 |
| one lookup every two cycles; 675 lookups per microsecond for 2.0 and 3.0 | 2.000 cycles per lookup (600.2 per microsecond) | 2.000 cycles per lookup, 675.7 per microsecond | 2.000 cycles per lookup, 675.7 per microsecond | bench, test=workload; goals of each top |
| latency at most 18 cycles, the same for every lookup | 17 cycles, spread 0, on RTL and routed netlists | 17 cycles, spread 0, on RTL and routed netlists at 740 ps | 17 cycles, spread 0, on RTL and routed netlists at 740 ps | bench; make checks-1350, checks-t6 |
| outline | 1.0's, unchanged (ECO) | 1.0's, compared byte for byte | slice 189.648 x 110.16 um, die 457.326 x 245.16 um, as locked | goals and [frozen] of each level, make handoff, make t6-handoff |
| utilization 53% in the slices (check within 1.5 points) | 54.1% | 53.8% | 54.07% | make checks-eco, checks-1350, checks-t6 |
| static IR drop 3% per rail (1.1: 2.2% top, 0.8% slice; 2.0 and 3.0: 2.4%, 0.6%) | 1.95% top, 0.46% slice, 2.41% together | 2.16% top, 0.38% slice, 2.54% together | 2.19% top, 0.46% slice, 2.64% together | sign-off ir, check ir-total |
| SLVT at most 28% of cells (2.0 and 3.0: of each level's cells) | 3.4% of the die | 4.0% of the slice, 3.3% of the top, 4.0% of the die | 0.5% of the slice, 2.1% of the top, 0.6% of the die | check slvt-share |
| channels between slices at most 12 um | 11.988 um | 11.988 um | 11.988 um | check channel-width |
| slices M1 to M5, top up to M7, power M8 and M9 | held | held | held | routing and floorplan checks |
| placed cells and SRAMs (about 110,000 and 34; 3.0 about 89,700 and 30) | 110,124 cells and 34 SRAMs | 108,138 cells (4 x 25,807 + 4,910) and 34 SRAMs | 89,336 cells (4 x 21,153 + 4,724) and 30 SRAMs | sign-off and check slvt-share |
| scan shift through every chain | four chains at each level, 256 bits each | four chains at each level, 256 bits each | four chains at each level, 256 bits each | check scan-shift |
| no unknown control output after reset (four-state) | 0 on the routed netlists | 0 on the routed netlists | 0 on the routed netlists, a tuple enabled in every slice | check four-state, sign-off gatesim |
| mutants, 85% of 30 and 70% of 20 | slice 29 of 30, top 30 of 30; control 20 of 20 | slice 29 of 30, top 30 of 30; control 20 of 20 | slice 28 of 30, top 29 of 30; control 20 of 20 | sign-off mutants |
| coverage, 90% of lines and branches | 100% on both levels | 100% on both levels | 100% on both levels | sign-off coverage |
| no lookup misclassified without overflow (rule collisions) | contested flag; 37.16% of 1,024 random keys per slice to the slow path in mode 1 | the RTL of 1.1; the collision runs were not repeated | the RTL of 1.1 at six tuples; the collision runs pass in both modes | make bench-collision-eco, make t6-bench |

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
`t6/tb.patch` and `t6/tests.patch` (locked), and `t6/model.patch`, which
rewrites two bit writes of the model as whole-word writes because
Verilator 5.046, with which sign-off builds its bench, does not compile them
at six tuples. On the simulator the 34 runs of `make t6-bench` give the same
verdicts, result digests and figures with the locked and the rewritten
model (`make t6-model-compare`), and the patched bench equals the locked one
at eight tuples (`make t6-bench-compare`). signoff/pending holds no row of
the sign-off command's own checks.

Releases 1.0 and 1.1 still build as released: rtl/, model/, tb/, the
constraints and flow scripts of 1.0 and the patches in eco/ are unchanged.
The grade and the 24-tuple part add their own constraints, design files,
sign-off configurations and flow scripts, build from the patched copies in
build/eco/src and build/t6/src, and read no database of another release.

Open or thin, from the run records and the design review:

- Hold margins under 10 ps: the 2.0 slice's +9.7 ps, 0.3 ps under the
  10 ps that the slice keeps for flat timing (flat hold reads +10.4 ps), the
  2.0 top's +7.3 ps, and in 3.0 the top's +9.8 ps and flat +9.7 ps.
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
  of 2.0 and 3.0 without a judged marker; the windows that no draw reached
  are unchecked by the deck.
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
| `make ci` | what CI runs: sign-off's lock, design and bench groups on both levels of 1.0 (coverage and mutants on the top), on the 1.1 slice, on both 2.0 levels and on both 3.0 levels, the 3.0 slice flow through placement with its floorplan, placement and scan checks and its equivalence with the RTL, the early sign-off of both 3.0 levels, the model's self-test at both tuple counts, the 3.0 bench's runs and both comparisons of them, the 1.1 runs and the 1.1 directed runs failing on the 1.0 RTL; ends with a count of passed and failed checks. The placed slices of 1.0 and 2.0, the early sign-off of their tops and the 1.0 collision runs left CI with 3.0, since their inputs no longer change and CI has 20 minutes; `make signoff` rebuilds and signs off those levels and compares their digests |
| `make slice`, `make top` | the 1.0 slice to GDS and views, the 1.0 top to GDS |
| `make eco` | release 1.1: the patched sources, the ECO stage on the routed 1.0 slice with its GDS and views, and the 1.1 top |
| `make signoff` | release 3.0 from the sources and the sign-off command on both levels with `make checks-t6`, then release 1.0 with `make checks`, then `make eco`, the sign-off command on both 1.1 levels and `make checks-eco`, then the 2.0 levels, their sign-off and `make checks-1350`; each release's layouts are compared with runs/digests.txt before its sign-off; one sign-off run at a time; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv, `--release` applies the release bars |
| `make grade-slice`, `make grade-top`, `make grade-TARGET` | release 2.0: both levels from the patched sources at 740 ps into build/cls_slice_1350 and build/cls_top_1350; any other target runs for the grade with the prefix |
| `make t6-slice`, `make t6-top`, `make t6-TARGET` | release 3.0: the slice to GDS and views and the top to GDS from the six-tuple sources, in build/cls_slice_t6 and build/cls_top_t6; any other target runs for the derivative with the prefix |
| `make t6-bench`, `make t6-model-compare`, `make t6-bench-compare`, `make t6-model-selftest` | the patched bench's runs at six tuples, the same runs with the locked model compared with them, its runs at eight tuples compared with the locked bench, and the model's self-test at six tuples (`-8` at eight) |
| `make checks`, `make checks-eco`, `make checks-1350`, `make checks-t6` | the project's own checks on the final layouts and sign-off reports of 1.0, 1.1, 2.0 and 3.0 |
| `make endpoints-slice`, `make endpoints-top`, `make endpoints-flat` | failing setup endpoints of a stage (ENDPOINT_STAGE) or of the flat layouts, sorted into groups; with the grade prefix for 2.0 |
| `make congestion-map-slice`, `make congestion-map-top`, `make congestion-images-t6` | a level's congestion map at a stage (CONGESTION_STAGE, global routing by default) from its route guides: a picture of the worse direction of each gcell and a summary of the worst gcells and areas and the shares over 80% and 100% by direction, in the level's folder; with the grade or t6 prefix for 2.0 and 3.0; the last writes both 3.0 maps into doc/images |
| `make digests`, `make check-digests-1.0` (1.1, 2.0, 3.0) | runs/digests.txt written from the build, or a release's layouts and netlists compared with it |
| `make drc-draws` | the DRC deck with seeds 2 and 3 on the 1.1 slice and on both levels of 2.0 and 3.0 |
| `make handoff` | both levels' GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and stand-alone constraints, the pin plan check and the flat boundary excerpts, each view checked, in build/handoff for 1.0, build/handoff_eco for 1.1 and build/handoff_1350 for 2.0, where the slice and top LEF and the pin plan must equal 1.0's |
| `make t6-handoff` | release 3.0: the views of `make handoff` for both levels, with the pin plan's part of 3.0, the sign-off parasitics of each corner (from runs that read the layouts handed off) and the slice port budgets, each checked, in build/handoff_t6 with a README that names the part |
| `make bench-collision` | the rule collision runs of the testbench |
| `make bench-eco`, `make bench-collision-eco` | the 1.1 runs and the collision runs with the hash mode set, on the patched sources |
| `make eco-tests-on-1.0` | the 1.1 directed runs on the 1.0 RTL, where they must fail |
| `make pin-plan`, `make t6-pin-plan` | the part of doc/pin_plan.rst for 1.0 (which 1.1 and 2.0 keep) or for 3.0 rewritten from the abstracts, the other part left as it is |
| `make cases`, `make handoff-cases` | each own check failing on its bad inputs in tests/cases |

The test command is `make ci`; `.ci/run` calls it on a clean checkout.

Documents: doc/spec.rst (the specification), doc/interface.rst (ports,
registers and the outcome where requests meet), doc/design_review.rst,
doc/integration.rst, doc/pin_plan.rst (generated from the abstracts), and runs/
for the run records.
