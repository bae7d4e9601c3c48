# Irwell-CLS

Irwell-CLS is a packet classifier for a router line card. It takes one 128-bit
key (IPv4 5-tuple, VRF and a 16-bit tag) every two cycles of its core clock
and returns, exactly 17 cycles later, the highest-priority matching rule and
its action. Rules are held in 32 tuples (mask sets). Each tuple hashes its
masked key (H3), checks a one-bit blocked Bloom filter, and sends the tuples
that hit to four rule banks, where the stored masked key is compared. A rule
that could not be stored, because another rule holds its word, is marked by a
contested flag, and its packets leave with the overflow bit for the slow path.
Release 1.1 adds a hash mode in which each tuple XORs a fixed offset into its
hash, so that the zero masked keys of a slice's tuples no longer meet in one
word. Releases 1.0 and 1.1 run the core clock at 1.2 GHz. Release 2.0 is the
1.35 GHz grade: the function of 1.1 built again for 740 ps, 675 M lookups/s,
with the outline and pins of 1.0. The design is built in ASAP7 as four
identical hardened slices (`cls_slice`, eight tuples and eight SRAMs each)
around a spine in the top level (`cls_top`), which resolves the four slice
results, reads the action table and drives the result. A 16-bit register
ring on its own 200 MHz clock loads the tables.

![routed top](doc/images/cls_top.png)

The routed top, 508 x 245 um: the four slices (green, their SRAM walls along
the outer edges), the spine between the rows, and the action SRAMs in the
east column.

## Targets and results

The release 1.1 column comes from run record r09: one `make signoff
SIGNOFF_FLAGS=--release` from an empty build of commit 1c81278. The release
2.0 column comes from run record r12: one `make signoff
SIGNOFF_FLAGS=--release` from an empty build of commit bc45c41, which built
and signed off all six configurations and rebuilt the grade's layouts of
run r11 byte for byte. Slack is the sign-off command's own, on the extracted
layout, at SS (0.63 V, 100 C) with 5% OCV for setup and at FF for hold, in
both modes. SRAM paths use the kit's typical-only macro views with a 10%
derate, and SRAM power is the requirements' per-macro figure (scaled by
1.125 for 2.0), so those figures are estimates.

| target (from the requirements, the ECO's plan or the grade's) | release 1.1 | release 2.0 | source |
|---|---|---|---|
| sign-off of every level | SIGNOFF PASS on cls_slice_eco (30 checks) and cls_top_eco (31 checks) under the release bars; 1.0's two levels pass on the same build | SIGNOFF PASS on cls_slice_1350 (30 checks) and cls_top_1350 (31 checks) under the release bars, record within 2%; the four 1.0 and 1.1 configurations pass on the same build | make signoff, signoff run --release |
| ECO on the routed 1.0 slice (1.1) | 108 cells added, 0 moved, removed or resized, 669 nets routed again; pins, pin order, outline, placement and clock tree frozen against 1.0 | not an ECO: both levels rebuilt; ports, pins, pin order and outline frozen against 1.0 | [frozen] and goals of each level |
| core clock at SS with OCV (833 ps, 740 ps) | setup +60.8 ps (slice), +72.7 ps (top) | setup +30.5 ps (slice), +52.0 ps (top) | sign-off of each level |
| hold at FF | +10.8 ps (slice), +10.1 ps (top) | +9.7 ps (slice), +7.3 ps (top) | sign-off of each level |
| flat timing across both levels, func and shift, SS and FF | setup +55.9 ps at SS, hold +10.2 ps at FF | setup +26.2 ps at SS, hold +10.4 ps at FF | make checks-eco, make checks-1350 |
| key input delay 375 ps, result output delay 415 ps | flat slack +93.1 ps (keys), +75.6 ps (results) | flat slack +47.5 ps (keys), +52.7 ps (results) | flat boundary excerpts r09, r11 |
| clock-path slew at most 80 ps, every tree pin, SS, TT, FF | worst 57.6 ps (slice), 47.7 ps (top) | worst 62.4 ps (slice), 56.0 ps (top) | make checks-eco, make checks-1350 |
| one lookup every two cycles; 675 lookups per microsecond for 2.0 | 2.000 cycles per lookup (600.2 per microsecond) | 2.000 cycles per lookup, 675.7 per microsecond | bench, test=workload; cls_top_1350 goals |
| latency at most 18 cycles, the same for every lookup | 17 cycles, spread 0, on RTL and routed netlists | 17 cycles, spread 0, on RTL and routed netlists at 740 ps | bench; make checks-1350 |
| drop-in: outline, pins, pin order, abstracts and pin plan of 1.0 | unchanged (ECO) | equal to 1.0's, compared byte for byte | [frozen] of each level, make handoff |
| utilization 53% in the slices (check within 1.5 points) | 54.1% | 53.8% | make checks-eco, make checks-1350 |
| static IR drop 3% per rail (1.1: 2.2% top, 0.8% slice; 2.0: 2.4%, 0.6%) | 1.95% top, 0.46% slice, 2.41% together | 2.16% top, 0.38% slice, 2.54% together | sign-off ir, check ir-total |
| SLVT at most 28% of cells (2.0: of each level's cells) | 3.4% of the die | 4.0% of the slice, 3.3% of the top, 4.0% of the die | check slvt-share |
| channels between slices at most 12 um | 11.988 um | 11.988 um | check channel-width |
| slices M1 to M5, top up to M7, power M8 and M9 | held | held | routing and floorplan checks |
| about 110,000 placed cells and 34 SRAMs | 110,124 cells and 34 SRAMs | 108,138 cells (4 x 25,807 + 4,910) and 34 SRAMs | sign-off of each level |
| scan shift through every chain | four chains at each level, 256 bits each | four chains at each level, 256 bits each | check scan-shift |
| no unknown control output after reset (four-state) | 0 on the routed netlists | 0 on the routed netlists | check four-state |
| mutants, 85% of 30 and 70% of 20 | slice 29 of 30, top 30 of 30; control 20 of 20 | slice 29 of 30, top 30 of 30; control 20 of 20 | sign-off mutants |
| coverage, 90% of lines and branches | 100% on both levels | 100% on both levels | sign-off coverage |
| no lookup misclassified without overflow (rule collisions) | contested flag; 37.16% of 1,024 random keys per slice to the slow path in mode 1 | the RTL of 1.1; the collision runs were not repeated | make bench-collision-eco |

## Status

Release 2.0, the 1.35 GHz grade, is the layouts of commit bc45c41, which
are those of run r11 (commit a9052a5): the 1.1 RTL rebuilt through the whole
flow at 740 ps, every layout stage at the router's high effort, in the 1.0
outlines and floorplan. One `make signoff SIGNOFF_FLAGS=--release` from an
empty build of bc45c41 (run r12, 151 minutes) gave SIGNOFF PASS under the
release bars on all six configurations (cls_slice, cls_top, cls_slice_eco,
cls_top_eco, cls_slice_1350, cls_top_1350), the project's checks passed on
the layouts of each release (14 of 14, three times), each release's
layouts and netlists equalled runs/digests.txt, and
`make handoff` builds its views in build/handoff_1350 with the slice and top
abstracts and the pin plan equal to 1.0's. signoff/pending holds no row of
releases 1.0 to 2.0. Later commits change documents, the Makefile's picture
rule and, for release 3.0, scripts whose output for 1.0, 1.1 and 2.0 is
unchanged (their builds still equal runs/digests.txt).

![2.0 slice](doc/images/cls_slice_1350.png)

The 2.0 slice, 215 x 110 um, with the macro wall of 1.0: the hash logic in
the west, the Bloom test and compare logic in the channels, the scheduler and
pick logic along the spine edge.

Releases 1.0 and 1.1 still build as released: rtl/, model/, tb/, the
constraints and flow scripts of 1.0 and the patches in eco/ are unchanged.
The grade adds its own constraints (constraints/*_1350.*), design files,
sign-off configurations and one layout hook, and builds from the patched
copy in build/eco/src into build/cls_slice_1350 and build/cls_top_1350
without reading a 1.0 or 1.1 database.

Open or thin, from the run records and the design review:

- Release 2.0 keeps thinner hold margins than 1.1: +9.7 ps in the slice's
  own sign-off, 0.3 ps under the 10 ps that the slice keeps for flat timing
  (flat hold still reads +10.4 ps), and +7.3 ps at the top.
- A slice stores about 647 of 1,024 random rules, and the rest reach the slow
  path, which the requirements' one read per filter hit leaves no room to
  change.
- In release 1.1 and 2.0 a change-over of the hash mode disables the slice's
  tuples, so its rules get no match and no overflow meanwhile; STATUS bits
  15:12 carry the revision, so software that compared the whole STATUS word
  with 0 must test bits 0 and 1 instead; a write to address 0x0002,
  undefined in 1.0, sets the mode. The interface states each.
- In 1.1 the mode register is on no scan chain, so its faults and those of
  the offset XORs' mode inputs are left to functional test. In 2.0 it is on
  a chain like every other flop.
- One slice mutant survives in every release, request_sync stuck at 1 in
  the core handshake, which no sequence that the specification allows can
  tell apart.
- The DRC deck samples a fifth of each die's windows per run. Three draws
  (the default and seeds 2 and 3) ran on the 1.1 slice and on both 2.0
  levels without a judged marker; the windows that no draw reached are
  unchecked by the deck.
- SRAM timing and power rest on typical-only abstract views (estimates).
- Release 3.0: sign-off builds the derivative's bench with a rewritten
  model (`t6/model.patch`), since its Verilator build does not compile the
  locked model at six tuples; the locked model's results are kept by the
  project's runs on the simulator, which compare the two. The coverage,
  mutant and netlist groups of its sign-off have not run. One lookup at six
  tuples makes at most two spill entries, so the queue-full cause of
  overflow is reached only by two lookups in a row; the drop figures of 3.0
  are estimates scaled from 2.0, and its layouts have not been routed in
  detail.

### Release 3.0, in progress

Release 3.0 is a derivative with the function and clock of 2.0 and six
tuples in each slice (24 in all, 30 SRAMs), in outlines of its own. It has
reached a fixed outline; its full pass, closure and sign-off are still to
come, and it is not released. So far (run record r13, layouts of commit
dbe7ea9, and the model patch since):

- the RTL patch `t6/rtl.patch` (TUPLES 6, STATUS revision 2), the bench
  patches `t6/tb.patch` and `t6/tests.patch` and the model patch
  `t6/model.patch`, applied in that order after the 1.1 patches to a copy in
  build/t6/src; `make t6-TARGET` runs any target for it;
- first synthesis: 16,756 slice cells and 2,790 in the top, so the die is
  expected at about 89,700 cells;
- the outline, from the trial layout at 53% utilization: slice
  189.648 x 110.16 um (20,891.6 um2), die 457.326 x 245.16 um
  (112,118.0 um2);
- the trial of both levels through global routing on that outline: no
  overflow, setup +49.1 ps in the slice and +75.3 ps in the top, hold
  +15.0 ps and +8.3 ps (flow estimates), drop estimates 0.37% and 2.09%;
  the trial slice, routed in detail as a check of the outline, has no
  router violation, 54.07% utilization and sign-off slack of +48.3 ps
  (setup) and +15.3 ps (hold) with its electrical group passing;
- the sign-off configurations cls_slice_t6 and cls_top_t6 pass the lock,
  design and bench groups. Sign-off builds the bench with Verilator, whose
  C++ for the locked model's bit writes into a six-bit read mask does not
  compile, so the model patch writes the mask a whole word at a time;
  `make t6-bench` runs the patched bench's 34 runs (the twelve sign-off
  runs, the 1.1 runs and the collision runs) on the simulator, all passing
  at six tuples, and `make t6-model-compare` finds the locked model's runs
  equal to them;
- at eight tuples the patched bench with the rewritten model gives the
  locked bench's verdicts, result counts, digests and figures on the same
  34 runs (`make t6-bench-compare`), and the model's self-test passes at
  six and at eight tuples.

![3.0 trial slice](doc/images/cls_slice_t6.png)

The derivative's placed slice, 190 x 110 um: the rule banks of 1.0 in the
east, Bloom SRAM 0 alone in the west column with the hash below it, SRAMs 1
and 2 stacked across the Bloom channel.

The tools, their versions and which one runs each step are in tools/.

## Using the repository

The flow needs the machine's EDA tools and the `signoff` command, the
sign-off that every level is judged by. build/ may be a plain folder or a link
to a larger disk.

| command | what it does |
|---|---|
| `make ci` | what CI runs: sign-off's lock, design and bench groups on both levels of 1.0 (coverage and mutants on the top), on the 1.1 slice, on both 2.0 levels and on both 3.0 levels, the 3.0 slice flow through placement with its floorplan, placement and scan checks and its equivalence with the RTL, the early sign-off of the 1.0 and 2.0 tops and of both 3.0 levels, the model's self-test, the collision runs, the 1.1 runs and the 1.1 directed runs failing on the 1.0 RTL; ends with a count of passed and failed checks. The placed slices of 1.0 and 2.0 left CI with 3.0, since their inputs no longer change; `make signoff` rebuilds them and compares their digests |
| `make slice`, `make top` | the 1.0 slice to GDS and views, the 1.0 top to GDS |
| `make eco` | release 1.1: the patched sources, the ECO stage on the routed 1.0 slice with its GDS and views, and the 1.1 top |
| `make signoff` | release 1.0 from the sources and the sign-off command on both levels, `make checks`, then `make eco`, the sign-off command on both 1.1 levels and `make checks-eco`, then the 2.0 levels, their sign-off and `make checks-1350`; each release's layouts are compared with runs/digests.txt before its sign-off; one sign-off run at a time; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv, `--release` applies the release bars |
| `make grade-slice`, `make grade-top`, `make grade-TARGET` | release 2.0: both levels from the patched sources at 740 ps into build/cls_slice_1350 and build/cls_top_1350; any other target runs for the grade with the prefix |
| `make t6-slice`, `make t6-global-route-top`, `make t6-TARGET` | release 3.0: both levels from the six-tuple sources into build/cls_slice_t6 and build/cls_top_t6; any other target runs for the derivative with the prefix |
| `make t6-bench`, `make t6-model-compare`, `make t6-bench-compare`, `make t6-model-selftest` | the patched bench's runs at six tuples, the same runs with the locked model compared with them, its runs at eight tuples compared with the locked bench, and the model's self-test at six tuples (`-8` at eight) |
| `make checks`, `make checks-eco`, `make checks-1350` | the project's own checks on the final layouts and sign-off reports of 1.0, 1.1 and 2.0 |
| `make endpoints-slice`, `make endpoints-top`, `make endpoints-flat` | failing setup endpoints of a stage (ENDPOINT_STAGE) or of the flat layouts, sorted into groups; with the grade prefix for 2.0 |
| `make congestion-map-slice`, `make congestion-map-top`, `make congestion-images-t6` | a level's congestion map at a stage (CONGESTION_STAGE, global routing by default) from its route guides: a picture of the worse direction of each gcell and a summary of the worst gcells and areas and the shares over 80% and 100% by direction, in the level's folder; with the grade or t6 prefix for 2.0 and 3.0; the last writes both 3.0 maps into doc/images |
| `make digests`, `make check-digests-1.0` (1.1, 2.0) | runs/digests.txt written from the build, or a release's layouts and netlists compared with it |
| `make drc-draws` | the DRC deck with seeds 2 and 3 on the 1.1 slice and both 2.0 levels |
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
