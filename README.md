# Irwell-CLS

Irwell-CLS is a packet classifier for a router line card. It takes one 128-bit
key (IPv4 5-tuple, VRF and a 16-bit tag) every two cycles of a 1.2 GHz clock
and returns, exactly 17 cycles later, the highest-priority matching rule and
its action. Rules are held in 32 tuples (mask sets). Each tuple hashes its
masked key (H3), checks a one-bit blocked Bloom filter, and sends the tuples
that hit to four rule banks, where the stored masked key is compared. The
design is built in ASAP7 as four identical hardened slices (`cls_slice`, eight
tuples and eight SRAMs each) around a spine in the top level (`cls_top`), which
resolves the four slice results, reads the action table and drives the result.
A 16-bit register ring on its own 200 MHz clock loads the tables.

![routed slice](doc/images/cls_slice.png)

The routed slice, 215 x 110 um: the SRAM wall along the outer edge in three
facing pairs of columns, the hash logic to the west, and pins on the
spine-facing (south) edge.

## Targets and results

Figures come from the runs named in the last column; runs/ holds their
records and runs/signoff.csv the sign-off figures. The layouts are those of
commit a382a11. Slack is the sign-off command's own, on the extracted
layout, at SS (0.63 V, 100 C) with 5% OCV for setup and at FF for hold, in
both modes. SRAM paths use the kit's typical-only macro views with a 10%
derate, and SRAM power is the requirement's per-macro figure, so those
figures are estimates.

| target (from the requirements) | measured | run |
|---|---|---|
| sign-off of every level | SIGNOFF PASS on cls_slice (27 checks) and cls_top (29 checks) | cls_slice, cls_top |
| core clock 1.2 GHz at SS with OCV | setup +88.1 ps (slice), +65.8 ps (top) | cls_slice, cls_top |
| hold at FF | +1.0 ps (slice), +10.1 ps (top) | cls_slice, cls_top |
| flat timing across both levels, func and shift, SS and FF | setup +55.7 ps, hold +4.7 ps | make checks (r05) |
| one lookup every two cycles | 2.000 cycles per lookup | bench, test=workload |
| latency at most 18 cycles, the same for every lookup | 17 cycles, spread 0, on RTL and on the routed netlists | bench; make latency-gate |
| key input delay 375 ps, result output delay 415 ps | met within the top's slack | cls_top |
| outline about 2:1 | die 508.3 x 245.2 um (2.07:1) | cls_top |
| utilization 53% in the slices | 53.3% | cls_slice |
| channels between slices at most 12 um | 11.988 um | make checks (r05) |
| slices M1 to M5, top up to M7, power M8 and M9 | held by the routing and floorplan checks | cls_slice, cls_top |
| SLVT at most 28% of cells | 1.7% of the die's cells | make checks (r05) |
| static IR drop 3% per rail (2.0% top, 1.0% slice) | 0.41% slice, 1.95% top, 2.35% together | cls_slice, cls_top, make checks |
| about 110,000 placed cells and 34 SRAMs | 100,660 cells (4 x 23,883 + 5,128) and 34 SRAMs | make checks (r05) |
| scan shift through every chain | four chains at each level, 256 bits each | make checks (r05) |
| no unknown control output after reset (four-state) | 0 on the routed netlists | make checks (r05) |
| mutants, 85% of 30 and 70% of 20 | slice 27 of 30, top 30 of 30 | cls_slice, mutants2 |
| coverage, 90% of lines and branches | met on both levels | cls_slice, cls_top |

## Status

Both levels give SIGNOFF PASS and every project check passes, on layouts
built from the committed flow at a382a11 (runs r05). The levels were run one
after the other; a single `make signoff` from a clean checkout has not been
run end to end. The RTL is frozen at fdecccb.

Open, in signoff/pending as the project's own rows:

- rule collisions (second review of the plan): each masked key has one bank
  and row, so two colliding rules cannot both be stored; software places one
  in another tuple with the same mask or leaves it to the slow path;
- the locked limits plan 50,000 and 20,000 cells for slice and top, where the
  requirements give about 25,000 and 10,000.

Thin or unchecked, from the run records: the slice's hold at FF is 1.0 ps
and flat hold 4.7 ps; the top's VSS drop leaves 0.4 mV; the DRC deck samples
a fifth of each die's windows; three mutants survive in the slice's draw;
one slice clock buffer input has 103 ps of slew.

## Using the repository

The flow needs the machine's EDA tools and the `signoff` command, the
sign-off that every level is judged by; tools/ names the tools, their
versions and which one runs each step. build/ may be a plain folder or a link
to a larger disk.

| command | what it does |
|---|---|
| `make ci` | what CI runs: sign-off's lock, design and bench groups on both levels, the slice flow through placement with its checks, equivalence of the placed slice with the RTL, the early sign-off of both levels, and the floorplan and scan target check; ends with a count of passed and failed checks |
| `make slice`, `make finish-top` | the slice to GDS and views, the top to GDS |
| `make checks` | the project's own checks on the final layouts and sign-off reports |
| `make signoff` | both levels from the sources, the sign-off command on each in turn, then `make checks` |
| `make handoff` | both levels' GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and stand-alone constraints, the pin plan check and the flat boundary excerpts, each view checked, in build/handoff |
| `make pin-plan` | doc/pin_plan.rst rewritten from the abstracts |
| `make handoff-cases` | each hand-off check failing on its bad inputs in tests/cases |
| `make cases` | each own check failing on its bad inputs in tests/cases |

The test command is `make ci`; `.ci/run` calls it on a clean checkout.

Documents: doc/spec.rst (the specification), doc/interface.rst (ports,
registers and the outcome where requests meet), doc/design_review.rst,
doc/integration.rst, doc/pin_plan.rst (generated from the abstracts), and runs/
for the run records.
