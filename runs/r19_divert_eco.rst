r19: release 2.2, the divert bit as a metal-only ECO on the 2.1 base
=====================================================================

The 2.2 slice was made by the ECO stage of ``make divert-slice`` from the
routed 2.1 slice database, whose digest the stage checks first, with the
gate-level patch divert/spares.eco. The top is 2.1's layout, copied, and
only its GDS takes the 2.2 slice. Every figure below is from the layouts of
commit f0e7ff7, whose digests runs/digests.txt records, unless a row names
another state. Both levels were then signed off in whole runs with
``--record`` (8 to 10 threads), which wrote their rows of runs/signoff.csv.

The patch
---------

The 2.2 RTL was synthesised with the slice's settings (build/cls_slice_divert/1_synth.v)
and the cones of its three new registers were read there: DIVERT's next
state is a mux of write data bit 0 and the held value under the write
strobe of 0x0004, cleared while both ring-side resets are asserted; the
synchroniser is two flops; and the synchroniser's output joins the AND that
forms the inverted next state of the result's overflow bit. The patch
builds the same functions from nets of the routed 2.1 slice, whose
functions were read from the 2.1 netlist by exhaustive simulation of the
address decode: ``_05505_`` is address[3:0] equal to 4, ``_05655_`` and
``_05688_`` are address[7:4] and address[15:8] not zero, ``_05759_`` is
the whole address not zero, ``_05459_`` is the ring node's write enable
inverted. 22 spares in four groups were used, chosen by distance from the
spare map:

.. list-table:: Spares used
   :header-rows: 1

   * - group
     - clock
     - cells used
     - role
   * - spare_g06 (50.5, 14.5)
     - ring_clk
     - 9 of 16
     - address decode, write strobe, next state, DIVERT flop, its buffer
   * - spare_g08 (90.5, 18.5)
     - core_clk
     - 8 of 16
     - read-back into out_data[0], revision bit 13 into out_data[13]
   * - spare_g09 (134.5, 22.5)
     - ring_clk
     - 1 of 16
     - buffer half way along the crossing
   * - spare_g07 (198.5, 14.5)
     - core_clk
     - 4 of 16
     - both synchroniser flops, their hold buffer, the overflow NAND

The three cut pins are the D pins of out_data[0], out_data[13] and
result[21]. The OR into overflow replaces the inverter in front of
result[21] by a spare NAND2 of the same depth, so the result's path keeps
its depth and gains only the wire to group spare_g07 and back: its setup
slack went from +374.8 to +352.3 ps at SS in the flow's timing, hold from
+70.7 to +22.8 ps at FF.

The ECO stage
-------------

The stage edits connectivity on the database (divert_connect.tcl), writes a
DEF, takes off the wiring that served only a moved pin (eco_wires.py
prune), and routes the new branches in a scratch DEF in which every 2.1
wire, those of the touched nets included, is special wiring
(eco_wires.py scratch, divert_route.tcl, M2 and M3 only). A touched net
keeps its 2.1 wiring there as special wiring of its own, and carries only
its new pins and one kept pin, the join. The routed branches are spliced
into the held DEF (eco_wires.py splice), and the slice is read back from it
in 2.1's port order (def_pin_order.py, divert_finish.tcl).

.. list-table:: Runs that decided the stage
   :header-rows: 1

   * - run
     - what it showed
     - change
   * - first connectivity edit
     - spares and their tie nets are dont_touch (ODB-0370, ODB-0372)
     - each is released for its edit and held again
   * - first scratch routing
     - no access to the join pin _22356_/C, then to two more pins of the same net
     - the router takes held metal on the join pin for a blockage; the held V1 and M1 on the join pin stay out of the scratch layout and the branch lands beside them; every join then routed on the first attempt
   * - same
     - no access to spare_g08_aoi22_0/A1
     - the AOI22's A1 stays on its tie and the other three inputs take the signals
   * - markers of the scratch layout
     - 195 to 200 markers, almost all between a touched net's held wiring and its own pins, which the scratch layout leaves off the net
     - eco_markers.py counts only markers on a new branch and leaves out those between a net and its own pins; the branches left none
   * - same, before the join fix
     - end-of-line markers between the branch of _05655_ and _05463_ at the join pin _22255_/B
     - gone with the join fix
   * - markers
     - minimum area on the via left at the driver of _05803_ and _06230_, whose only sink was cut
     - wiring that reaches a single pin of its net goes whole
   * - flow timing after the first patch
     - hold +7.5 ps at FF between the synchroniser flops, one leaf of the tree, no wire
     - swapping the flops gave +8.5 ps; a spare buffer between the stages gave +20.8 ps
   * - sign-off electrical, first layout
     - slew 0.4455 ns at spare_g09_buf_0/A, the DIVERT flop's x1 output driving 130 um to two groups (limit 0.32 ns)
     - a spare buffer in the flop's own group drives both
   * - views
     - the slice abstract listed VDD and VSS first, 2.1's last, because the database read back from the DEF took the DEF's port order
     - ports put in 2.1's order before the read-back; the abstract equals 2.1's byte for byte

The stage prints each touched net's layers before and after. Of the 44
touched nets, six of the 2.1 nets used V3 to M5 (for example
``_05688_`` reaches its loads on M4 and M5), and all keep those shapes:
their branches are on M1 to M3. From the stage's splice log::

   cut: _06643_ keeps only _23240_/Y, which is left open
   layers changed (statements gained and lost per layer): M1 +69 -40, V1 +69 -40, M2 +1264 -80, V2 +758 -13, M3 +1161 -21
   splice: 36 route nets, 44 touched nets, 0 failures

The stage rebuilt the slice byte for byte at 4 and at 8 threads.

The last change before the sign-off runs: the inverter that fed result[21]
kept a net with no load and, after the prune, no wire, which the project's
clock slew check counts as a net without parasitics. A net left with its
driver alone now goes whole, and the inverter's output is left open like a
spare's.

Sign-off
--------

.. list-table:: Whole sign-off runs with ``--record``, against 2.1 (run records r16, r18)
   :header-rows: 1

   * - figure
     - 2.1 slice
     - 2.2 slice
     - 2.1 top
     - 2.2 top
   * - verdict
     - PASS (29)
     - PASS (29)
     - PASS (30)
     - PASS (30)
   * - setup at SS
     - +32.1 ps
     - +32.0 ps
     - +41.6 ps
     - +41.6 ps
   * - hold at FF
     - +11.6 ps
     - +11.6 ps
     - +10.0 ps
     - +10.0 ps
   * - power at TT
     - 45.693 mW
     - 45.694 mW
     - 197.656 mW
     - 197.66 mW
   * - wire length
     - 339,813 um
     - 340,513 um
     - 123,619 um
     - 123,619 um
   * - static IR, worst rail
     - 0.376%
     - 0.376%
     - 2.179%
     - 2.179%
   * - mutants (control)
     - 29 of 30 (20 of 20)
     - 29 of 30 (20 of 20)
     - 30 of 30 (20 of 20)
     - 30 of 30 (20 of 20)
   * - coverage, lines and branches
     - 100%
     - 100% (428, 111)
     - 100%
     - 100% (527, 158)

From the slice's report::

   PASS  frozen       9 of 9 items passed
   frozen figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 44
   PASS  equiv        6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   SIGNOFF PASS cls_slice_divert: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The slice's surviving mutant is ``request_sync`` stuck at 1 in the core
handshake, as in every release. One mutant fell in the new logic, the first
synchroniser flop stuck at 1, and the table-load run caught it. The top's
frozen table starts from 2.1's netlist and keeps ports, netlist, clock tree
and logic, since the command refuses a start DEF equal to the final one;
``make divert-top-check`` compares the 2.2 top's DEF, database and netlists
with 2.1's file by file.

Project checks (``make checks-divert``) on these layouts and reports:

.. list-table::
   :header-rows: 1

   * - check
     - 2.2
   * - flat timing, func
     - setup +33.9 ps at SS, hold +10.6 ps at FF (as 2.1)
   * - flat timing, shift
     - setup +472.2 ps at SS, hold +10.6 ps at FF
   * - clock-path slew, every tree pin
     - worst 68.4 ps (slice), 63.2 ps (top), limit 80
   * - static IR, top and slice together
     - 2.555% (limit 3.0)
   * - SLVT
     - 2.1% slice, 1.5% top, 2.1% die
   * - utilization of the slice
     - 54.22%
   * - scan shift, four-state, gate-level latency
     - four chains a level; 0 unknown control outputs; 17 cycles, spread 0
   * - spares
     - 22 used, 314 unused held to the 2.1 rules, worst distance 22.7 um
   * - mask list, slice and die
     - M2, V1, V2, M3 changed; everything else equal

Masks and DRC
-------------

``make mask-list-slice`` and ``make mask-list-die`` compared the 2.1 and 2.2
GDS after their cell placements (equal) and layer by layer: M2, V1, V2 and
M3 changed, and M1, V3 to M9 and every base layer are equal, in the slice
and in the die, where each layer's difference is four times the slice's.
The changed metal lies in 27 of the slice's 264 windows of 9.78 x 9.18 um,
in rows 0 to 2.

The command's deck draws 53 windows a run, and the draw is not uniform:
over the starts of 69 draws (seeds from 4 to 99, each stopped once its
windows were written) some windows were taken in most draws and some in none.
Window 42 (195.6 to 205.4 um, 9.2 to 18.4 um), where the synchroniser and
the overflow NAND sit, was taken only by seed 69. The seeds were chosen
from those starts so that their draws take every changed window, and each
was then run whole on the 2.2 slice:

.. list-table:: Changed windows of the 2.2 slice and the draws that checked them (``make drc-cover-slice``)
   :header-rows: 1

   * - window
     - column, row
     - changed layers
     - checked by
   * - 5
     - 5, 0
     - M2, M3, V2
     - seed 44, seed 21
   * - 26
     - 4, 1
     - M2, M3, V1, V2
     - sign-off run, seed 21, seed 10
   * - 27
     - 5, 1
     - M2, M3, V1, V2
     - sign-off run, seed 44, seed 69
   * - 28
     - 6, 1
     - M2, M3, V2
     - sign-off run, seed 44
   * - 29
     - 7, 1
     - M2, M3, V2
     - seed 44
   * - 30
     - 8, 1
     - M2, M3, V2
     - seed 21
   * - 31
     - 9, 1
     - M2, M3, V2
     - sign-off run, seed 44, seed 10
   * - 36
     - 14, 1
     - M2, M3, V2
     - seed 44, seed 69
   * - 37
     - 15, 1
     - M2, M3, V2
     - sign-off run, seed 44, seed 21, seed 10
   * - 38
     - 16, 1
     - M2, M3, V2
     - sign-off run, seed 44, seed 10
   * - 39
     - 17, 1
     - M2, M3, V2
     - sign-off run, seed 44, seed 21
   * - 40
     - 18, 1
     - M2, M3, V2
     - seed 10
   * - 41
     - 19, 1
     - M2, M3, V2
     - sign-off run
   * - 42
     - 20, 1
     - M2, M3, V1, V2
     - seed 69
   * - 49
     - 5, 2
     - M2, M3, V1, V2
     - sign-off run, seed 69, seed 10
   * - 50
     - 6, 2
     - M2, M3, V1, V2
     - sign-off run, seed 44
   * - 51
     - 7, 2
     - M2, M3, V1, V2
     - seed 44, seed 69, seed 10
   * - 52
     - 8, 2
     - M2, M3, V1, V2
     - seed 21
   * - 53
     - 9, 2
     - M2, M3, V1, V2
     - seed 44, seed 69, seed 21, seed 10
   * - 54
     - 10, 2
     - M2, M3, V2
     - seed 69
   * - 55
     - 11, 2
     - M2, M3, V2
     - sign-off run, seed 44, seed 69
   * - 56
     - 12, 2
     - M2, M3, V2
     - sign-off run, seed 21, seed 10
   * - 57
     - 13, 2
     - M2, M3, V1, V2
     - sign-off run, seed 69, seed 21
   * - 58
     - 14, 2
     - M2, M3, V2
     - seed 44
   * - 59
     - 15, 2
     - M2, M3, V2
     - sign-off run, seed 44, seed 21
   * - 60
     - 16, 2
     - M2, M3, V2
     - seed 44, seed 69, seed 21, seed 10
   * - 63
     - 19, 2
     - M2, M3, V1, V2
     - seed 21

The sign-off run is the default draw of the whole run with ``--record``.
Each draw passed with no judged marker (seed 44 in 1,168 s, 69 in 1,067 s,
21 in 1,265 s, 10 in 1,051 s, at 3 threads), and ``make drc-cover-slice``
ends::

   PASS every one of the 27 changed windows was checked by a draw

The kit's deck (the platform's asap7.lydrc) also ran directly on each of
the 27 windows, clipped with a 2 um margin out of the 2.1 and the 2.2
slice (``make drc-windows-slice``, 6 clips at a time, about 20 minutes).
The markers that meet a window grown by 1 um are the deck's stock ones, and
no rule has more of them after the change than before; window 42 has none
in either. A clip of all windows in one box was tried first and stopped,
since its deck ran for over 25 minutes on the first clip. From its output::

   window 42 (195.578 9.180 205.357 18.360): 0 markers before, 0 after, no rule worse
   window 51 (68.452 18.360 78.231 27.540): 100 markers before, 100 after, no rule worse
   PASS 27 windows, no rule with more markers after the change

On the die, the default draw of the
whole run and seeds 2 and 3 (3,477 s and 3,271 s at 4 threads) found no
judged marker.

CI
--

A dry run of ``.ci/run`` on a clean clone of commit c7cb714 with an empty
HOME, beside two DRC draws at 3 threads and the 2.2 hand-off, passed 30 of
30 in 1,116 s. The 2.2 groups: ``signoff-slice-divert`` 63 s,
``signoff-top-divert`` 63 s, ``bench-divert`` 50 s, ``divert-cases`` 108 s;
the 1.0 top's sign-off groups, without coverage and mutants, 63 s.

Not run or open
---------------

The release run of 2.2 with 2.1 and 2.0, one ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_RELEASES="2.2 2.1 2.0"`` from an empty
build, has not run: the sign-off records of both 2.2 levels that it
compares with were first written here, and it needs about four and a half
hours. The 2.2 hand-off was built from the whole runs of this record.
