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
records. Slack is from the sign-off command's own extraction and timing of
the routed layout, at SS (0.63 V, 100 C) with 5% OCV for setup and at FF for
hold. SRAM paths use the kit's typical-only macro views with a 10% derate,
so figures on those paths are estimates.

| target (from the requirements) | measured | run |
|---|---|---|
| core clock 1.2 GHz at SS with OCV, slice | setup +84.6 ps, every mode | slice_r1 |
| core clock 1.2 GHz at SS with OCV, top | setup +87.0 ps, every mode | top_r1 |
| hold at FF | slice +4.8 ps, top +9.5 ps | slice_r1, top_r1 |
| flat timing across both levels, func and shift | setup +69.8 ps, hold +5.4 ps (func, FF) | checks_r1 |
| one lookup every two cycles | 2.000 cycles per lookup | bench (test=workload) |
| latency at most 18 cycles, the same for every lookup | 17 cycles, spread 0 on RTL; gate level not yet measured | bench (test=workload) |
| key input delay 375 ps, result output delay 415 ps | met in the top's slack above | top_r1 |
| outline about 2:1 | die 508.3 x 245.2 um (2.07:1) | top_r1 |
| utilization 53% in the slices | 53.4% | slice_r1 |
| channels between slices at most 12 um | 11.988 um | checks_r1 |
| slices M1 to M5, top up to M7, power M8 and M9 | held by the routing check and the floorplan check | slice_r1, top_r1, checks_r1 |
| SLVT at most 28% of cells | 1.8% of the die's cells | checks_r1 |
| static IR drop 3% per rail (2.0% top, 1.0% slice) | not yet measured | |
| about 110,000 placed cells and 34 SRAMs | 102,115 cells (4 x 24,244 + 5,139) and 34 SRAMs | checks_r1 |
| scan shift through every chain | four chains at each level shift 256 bits | checks_r1 |
| no unknown control output after reset (four-state) | 0 unknown outputs on the routed netlists | checks_r1 |

## Status

The design is not signed off. The figures above come from commit b480e4a
(layouts) and e8d95e7 (testbench); later commits change the constraints of
the slice's timing views and the top's clock tree for the items below.

Closed:

- the specification, the interface and the review table (doc/);
- the reference model, the full-size RTL (TUPLES = 8) and the testbench, with
  all eleven runs passing in Verilator and in the simulator;
- both levels placed, clock-tree built, routed and streamed to GDS on the
  designed floorplan, with the slice's abstract and per-corner timing views;
- the slice's sign-off groups logic, timing, layout, decks and project pass
  except power, IR drop and record, which wait for the workload on the final
  netlist;
- the project's own checks (flat timing, scan shift, four-state run, SLVT
  share, channel width, utilization, floorplan and scan targets).

Open (signoff/pending lists each with its figure):

- top: clock-pin slew at the action SRAMs' leaf (144 ps against 60 ps at TT),
  DRC markers in the power stacks (M6.W.2, V7.M7.EN.1) and one V0 marker,
  unconstrained scan links into the slices before the views carried scan
  arcs, and the level check, which needs a whole run of the slice first;
- both levels: coverage, mutants, gate-level simulation, power and IR drop
  have not completed a run yet;
- the latency measured on the gate-level netlist;
- the RTL is not frozen.

## Using the repository

The flow needs the machine's EDA tools and the `signoff` command, the
sign-off that every level is judged by; tools/ names the tools, their
versions and which one runs each step. build/ may be a plain folder or a link
to a larger disk.

| command | what it does |
|---|---|
| `make ci` | what CI runs: sign-off's lock, design and bench groups on both levels, the slice flow through placement with its checks, equivalence of the placed slice with the RTL, the early sign-off of both levels, and the floorplan and scan target check; ends with a count of passed and failed checks |
| `make slice`, `make finish-top` | the slice to GDS and views, the top to GDS |
| `make checks` | the project's own checks on the final layouts |
| `make cases` | each own check failing on its bad inputs in tests/cases |

The test command is `make ci`; `.ci/run` calls it on a clean checkout.

Documents: doc/spec.rst (the specification), doc/interface.rst (ports,
registers and the outcome where requests meet), doc/design_review.rst, and
runs/ for the run records.
