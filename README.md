# Irwell-CLS

Irwell-CLS is a packet classifier for a router line card. It takes one 128-bit
key (IPv4 5-tuple, VRF and a 16-bit tag) every two cycles of a 1.2 GHz clock
and returns, exactly 17 cycles later, the highest-priority matching rule and
its action. Rules are held in 32 tuples (mask sets). Each tuple hashes its
masked key (H3), checks a one-bit blocked Bloom filter, and sends the tuples
that hit to four rule banks, where the stored masked key is compared. A rule
that could not be stored, because another rule holds its word, is marked by a
contested flag, and its packets leave with the overflow bit for the slow path.
The design is built in ASAP7 as four identical hardened slices (`cls_slice`,
eight tuples and eight SRAMs each) around a spine in the top level
(`cls_top`), which resolves the four slice results, reads the action table
and drives the result. A 16-bit register ring on its own 200 MHz clock loads
the tables.

![routed top](doc/images/cls_top.png)

The routed top, 508 x 245 um: the four slices (green, their SRAM walls along
the outer edges), the spine between the rows, and the action SRAMs in the
east column.

## Targets and results

Every figure below comes from release 1.0: one `make signoff` from a clean
checkout of commit d29a06f with an empty build folder and 8 threads, followed
by `make handoff` and `signoff run --release` on both levels (run record r08).
Slack is the sign-off command's own, on the extracted layout, at SS (0.63 V,
100 C) with 5% OCV for setup and at FF for hold, in both modes. SRAM paths use
the kit's typical-only macro views with a 10% derate, and SRAM power is the
requirement's per-macro figure, so those figures are estimates.

| target (from the requirements) | measured | source |
|---|---|---|
| sign-off of every level | SIGNOFF PASS on cls_slice (28 checks) and cls_top (29 checks) | make signoff |
| release bars | SIGNOFF PASS under the release bars on cls_slice (29 checks) and cls_top (30 checks), figures within 2% of runs/signoff.csv | signoff run --release |
| core clock 1.2 GHz at SS with OCV | setup +61.2 ps (slice), +73.1 ps (top) | cls_slice, cls_top |
| hold at FF | +10.8 ps (slice, 10 ps kept for the top's context), +10.1 ps (top) | cls_slice, cls_top |
| flat timing across both levels, func and shift, SS and FF | setup +56.1 ps, hold +10.2 ps | make checks |
| clock-path slew at most 80 ps (SDC), every tree pin, SS, TT, FF | worst 56.5 ps (slice), 47.7 ps (top), at SS | make checks |
| one lookup every two cycles | 2.000 cycles per lookup | bench, test=workload |
| latency at most 18 cycles, the same for every lookup | 17 cycles, spread 0, on RTL and on the routed netlists | bench; make checks |
| no lookup misclassified without overflow (rule collisions) | contested flag; every result equal to an ideal classifier's or overflowing; 36.84% of 1,024 random keys per slice left to the slow path, 34.08% of packets overflowing | bench, test=full_table; make bench-collision on the release checkout (collision_full, seed 14) |
| key input delay 375 ps, result output delay 415 ps | met, flat slack +91.6 ps (keys) and +80.8 ps (results) at SS | make checks, runs/flat_boundaries_func.txt |
| outline about 2:1, frozen at RTL freeze | die 508.302 x 245.160 um (2.07:1), 124,615 um2 | cls_top goals |
| utilization 53% in the slices | 54.1% | cls_slice, make checks |
| channels between slices at most 12 um | 11.988 um | make checks |
| slices M1 to M5, top up to M7, power M8 and M9 | held by the routing and floorplan checks | cls_slice, cls_top |
| SLVT at most 28% of cells | 3.4% of the die's cells | make checks |
| static IR drop 3% per rail (2.2% top, 0.8% slice) | 0.46% slice, 1.95% top, 2.41% together | cls_slice, cls_top, make checks |
| about 110,000 placed cells and 34 SRAMs | 109,692 cells (4 x 26,197 + 4,904) and 34 SRAMs | make checks |
| scan shift through every chain | four chains at each level, 256 bits each | make checks |
| no unknown control output after reset (four-state) | 0 on the routed netlists | make checks |
| mutants, 85% of 30 and 70% of 20 | slice 29 of 30, top 30 of 30; control draws 20 of 20 | cls_slice, cls_top |
| coverage, 90% of lines and branches | 100% of lines and branches on both levels | cls_slice, cls_top |

## Status

Release 1.0 is the layouts of commit d29a06f. Both levels give SIGNOFF PASS
from one `make signoff` on a clean checkout, every project check passes (14
of 14), the hand-off views are built and checked by `make handoff`, and
signoff/pending is empty. The figures above are from that run; later commits
change documents only.

Closed since the first signed-off layouts: rule collisions (the contested
flag, reviewed in the design review's third table), the locked limits of the
release, the clock-path slew limit and its check, the slice's hold margin,
the three surviving slice mutants (two caught by new tests, one shown
equivalent), the top's views as a hard macro, and the pin plan.

Open or thin, from the run records:

- A slice stores about 647 of 1,024 random rules, and the rest reach the slow
  path, which the requirements' one read per filter hit leaves no room to
  change. Zero masked keys of one slice's tuples share word {0, 0}.
- One slice mutant survives, request_sync stuck at 1 in the core handshake,
  which no sequence that the specification allows can tell apart.
- The DRC deck samples windows: the default draw and seeds 2 and 3 covered 102 of the slice's 264 windows and about 550 of the top's 1,275, with no marker outside the rules that stock blocks also break. The rest of each die is
  unchecked by the deck.
- SRAM timing and power rest on typical-only abstract views (estimates).
- The slice's routability forecast before detailed routing is close to its
  limit; the flow reports it as a warning, and the slice routes clean.

The tools, their versions and which one runs each step are in tools/.

## Using the repository

The flow needs the machine's EDA tools and the `signoff` command, the
sign-off that every level is judged by. build/ may be a plain folder or a link
to a larger disk.

| command | what it does |
|---|---|
| `make ci` | what CI runs: sign-off's lock, design and bench groups on both levels (coverage and mutants on the top), the slice flow through placement with its checks, equivalence of the placed slice with the RTL, the early sign-off of both levels, the floorplan and scan target check, the model's self-test and the collision runs; ends with a count of passed and failed checks |
| `make slice`, `make top` | the slice to GDS and views, the top to GDS |
| `make signoff` | both levels from the sources, the sign-off command on each in turn, then `make checks`; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make checks` | the project's own checks on the final layouts and sign-off reports |
| `make handoff` | both levels' GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and stand-alone constraints, the pin plan check and the flat boundary excerpts, each view checked, in build/handoff |
| `make bench-collision` | the rule collision runs of the testbench |
| `make pin-plan` | doc/pin_plan.rst rewritten from the abstracts |
| `make cases`, `make handoff-cases` | each own check failing on its bad inputs in tests/cases |

The test command is `make ci`; `.ci/run` calls it on a clean checkout.

Documents: doc/spec.rst (the specification), doc/interface.rst (ports,
registers and the outcome where requests meet), doc/design_review.rst,
doc/integration.rst, doc/pin_plan.rst (generated from the abstracts), and runs/
for the run records.
