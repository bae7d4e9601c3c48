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
records, and runs/signoff.csv the sign-off figures. Slack is the sign-off
command's own, on the extracted layout, at SS (0.63 V, 100 C) with 5% OCV
for setup and at FF for hold, in both modes. SRAM paths use the kit's
typical-only macro views with a 10% derate, and SRAM power is the
requirement's per-macro figure, so those figures are estimates.

| target (from the requirements) | measured | run |
|---|---|---|
| core clock 1.2 GHz at SS with OCV, slice | setup +88.1 ps | slice_whole |
| core clock 1.2 GHz at SS with OCV, top | setup +81.1 ps | top_whole |
| hold at FF | slice +1.0 ps, top +9.1 ps | slice_whole, top_whole |
| flat timing across both levels, func and shift, SS and FF | setup +69.8 ps, hold +5.4 ps | checks_r1 (layouts of b480e4a) |
| one lookup every two cycles | 2.000 cycles per lookup | bench, test=workload |
| latency at most 18 cycles, the same for every lookup | 17 cycles, spread 0, on RTL and on the routed netlists | bench; make latency-gate |
| key input delay 375 ps, result output delay 415 ps | met within the top's slack | top_whole |
| outline about 2:1 | die 508.3 x 245.2 um (2.07:1) | top_whole |
| utilization 53% in the slices | 53.3% | slice_whole |
| channels between slices at most 12 um | 11.988 um | checks_r1 |
| slices M1 to M5, top up to M7, power M8 and M9 | held by the routing and floorplan checks | slice_whole, top_whole |
| SLVT at most 28% of cells | 1.8% of the die's cells | checks_r1 |
| static IR drop 3% per rail (2.0% top, 1.0% slice) | slice 0.41%; top 13.9% (VDD) and 21.6% (VSS), **not met** | slice_whole, top_ir2 |
| about 110,000 placed cells and 34 SRAMs | 100,604 cells (4 x 23,883 + 5,072) and 34 SRAMs | slice_whole, top_whole |
| scan shift through every chain | four chains at each level, 256 bits each | checks_r1 |
| no unknown control output after reset (four-state) | 0 on the routed netlists | checks_r1 |
| mutants, 85% of 30 and 70% of 20 | top 29 of 30 and 20 of 20 | mutants2 |
| coverage, 90% of lines and branches | pass on both levels | slice_whole, top_whole |

## Status

The design is **not signed off**. The layout figures come from commit
8f01508; the testbench was widened after those whole runs, in 90f0061.

Closed: the specification, the interface, the review table and the
integration notes (doc/); the reference model, the full-size RTL
(TUPLES = 8, frozen at fdecccb) and the testbench, whose twelve runs pass
in Verilator and in the simulator; both levels routed and streamed to GDS on
the designed floorplan, with the slice's abstract and per-corner views; on
the slice every sign-off check but mutants passes; on the top every check
but the static drop passes, with mutants and levels open; the project's own
checks (flat timing, gate-level latency, scan shift, four-state run, SLVT
share, channel width, utilization, floorplan and scan targets, IR of both
levels together).

Open, each in signoff/pending with its figure:

- the top's static drop, lost between the top's M8 mesh and the slices' M5
  straps (13.9% and 21.6% against 2.0%), so the drop of both levels together
  is not met either;
- the slice's mutants with the widened testbench, and then the levels check,
  which needs a whole slice run that says PASS;
- rule collisions from the second review of the plan, a capacity limit of
  the architecture that software works around;
- the locked limits plan 50,000 and 20,000 cells for slice and top, where the
  requirements give about 25,000 and 10,000.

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
| `make handoff` | GDS, netlists, SPEF, the slice's LEF and Liberty views and the constraints, in build/handoff |
| `make cases` | each own check failing on its bad inputs in tests/cases |

The test command is `make ci`; `.ci/run` calls it on a clean checkout.

Documents: doc/spec.rst (the specification), doc/interface.rst (ports,
registers and the outcome where requests meet), doc/design_review.rst,
doc/integration.rst, and runs/ for the run records.
