=============================
Irwell-CLS integration notes
=============================

Irwell-CLS is delivered as one hard macro, ``cls_top``, of 508.302 x
245.16 um. It contains four placed copies of the hardened slice ``cls_slice``
and two action SRAMs. A line card carries eight of these, one per 400GbE
port, with their control rings chained.

Views
=====

``make handoff`` writes the views of both levels from the final layouts into
``build/handoff`` and checks each of them. The top is a hard macro of the
line card in the same way as the slice is one of the top, so both levels
come with the same set of views.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - view
     - content
   * - ``cls_top.gds``, ``cls_slice.gds``
     - layouts; the top's has the four slices merged in, and the SRAMs are
       the kit's abstract cells
   * - ``cls_top.lef``, ``cls_slice.lef``
     - abstracts with every occupied layer obstructed, except the top's
       M8 and M9 straps, which are its supply pins
   * - ``cls_top_{SS,TT,FF}.lib``, ``cls_slice_{SS,TT,FF}.lib``
     - timing models, one corner a file
   * - ``cls_top.v``, ``cls_slice.v``
     - netlists; the top's places ``cls_slice`` as a module of its own
   * - ``cls_top.spef``, ``cls_slice.spef``
     - extracted parasitics of each level; the slice's file is read once for
       each instance (``read_spef -path u_slice_nw`` and so on)
   * - ``cls_{top,slice}.{func,shift}.sdc``
     - stand-alone constraints of both levels and modes
   * - ``pin_plan.rst``
     - the Irwell-CLS pin plan, checked against the abstracts
   * - ``flat_boundaries_{func,shift}.txt``
     - worst flat path through every slice boundary and top port

Each timing model is written in a session with only its own corner loaded,
since with several corners loaded the fast model took the slow clock to
output. The models are written from the level's constraints without
``set_driving_cell``, whose delay would otherwise enter every arc and be
counted again by the parent, and with ``scan_en`` free, so that the parent
can time the scan links. The parent holds ``scan_en`` itself. A view is
accepted when its clock to output, its hold and its setup plus hold fall
from SS to TT to FF at every pin (setup alone changes sign from pin to pin,
because it is the data delay less the clock insertion).

The constraints of the sources take the mean clock arrival of the layout
from procedures that the sign-off tool provides. The stand-alone files are
written from a timing session of the routed layout with its parasitics at
SS, TT and FF, so every port budget names its reference register pin and
every number is resolved. Read alone in a fresh session, each file gives
the same worst setup and hold slack as its source at every corner, to
within 0.05 ps. OpenSTA reads it without those procedures as well. Its slack
is up to 12 ps above the flow's timer in ``func``, and up to 90 ps above it
in the slice's ``shift`` mode, where OpenSTA does not time the enables of
clock gates whose test enable is held at 1. Sign-off times them.

The abstract is accepted when it reads back with the layout's outline and
pin count, every M8 and M9 strap of the routed layout lies under a pin shape
of its net, and no obstruction overlaps those shapes. The top's supply pins
are its M8 and M9 straps, with short shapes on M2 and M1 where the rails meet
the outline. On M8 and M9 the obstruction is cut back from each strap by the
spacing the layer's rule asks of a strap of that width and length (1.0 um).
The gaps between straps are narrower than twice that spacing, so only a band
along the south edge on M8 and one along the east edge on M9 stay obstructed.

Ports and pins
==============

The ports, their widths and their formats are given in the Irwell-CLS
interface, section Ports. The key pins lie on the west edge at the spine,
the result pins on the east edge, ring, clock and reset pins on the south
edge in the channel between the south slices, and the scan pins on the north
edge in the channel between the north slices. Signal pins are on M4 to
M6. The supply nets are VDD and VSS. The positions of all pins of both
levels, and the way one slice pin order serves all four placed slices, are
given in the Irwell-CLS pin plan.

Timing
======

The port budgets of the requirements (375 ps of input delay on the key
pins, 415 ps of output delay on the result pins, 2.0 ns on the ring pins)
count from the mean clock arrival at the top's registers, not from the clock
pin. The clock of the parser and of the packet editor must therefore be
balanced to that arrival.

.. list-table:: Mean clock arrival at the top's registers, from the clock pin
   :header-rows: 1

   * - clock
     - SS (ns)
     - FF (ns)
   * - ``core_clk``
     - 0.446
     - 0.270
   * - ``ring_clk``
     - 0.442
     - 0.260

These figures come from the routed top of the release run (layouts of commit
d29a06f), timed with the flow's extraction (``make clock-arrival-top``). The
registers on both sides of every slice port see the same clock to within
9 ps at SS, so timing across the levels is flat timing of ordinary
register paths.

Port budgets
------------

Each budget is the part of the cycle left outside the level, counted from
the mean clock arrival at the level's own registers. The slice has one set
of budgets for all four placed contexts. Every slice port is registered
inside the slice, so a slice budget splits one cycle between a top register
and a slice register, and the ring budgets split a cycle between two slices
and the top's wire between them, since the ring hops have no register in
the top. The minimum delay is 0 on every port.

The slack is that of the worst flat path through the ports of the group,
from flat timing of the routed top with the four routed slices and their
parasitics (setup at SS, hold at FF, over the four placed slices for a slice
group, with the worst of them in parentheses). The figures are those of the
release run (layouts of commit d29a06f), from the flat boundary excerpts in
the run records, which ``make flat-excerpts FLAT_EXCERPTS=runs`` writes.

.. list-table:: Port budgets and flat slack, ``func`` unless noted
   :header-rows: 1
   :widths: 20 10 40 15 15

   * - Ports
     - Budget (ps)
     - Derivation
     - Setup slack (ps)
     - Hold slack (ps)
   * - slice ``key_valid``, ``key_data``
     - 420 in
     - Of the 808 ps left after uncertainty the slice needs about 180 ps
       from a key pin to S0 and the top about 220 ps before the pin (110 um
       of buffered wire from K0 or K1, clock to output, skew and OCV). The
       remaining 400 ps are split evenly.
     - 294.4 (SE)
     - 61.2 (SW)
   * - slice ``result_valid``, ``result_data``
     - 330 out
     - The slice needs about 270 ps from its output register to a result
       pin and the top about 130 ps after the pin (70 um of wire to R1 or
       RS, setup included). The remaining 400 ps are split evenly.
     - 356.9 (SW)
     - 52.8 (SE)
   * - slice ``ring_in_valid``, ``ring_in_data``
     - 3000 in
     - Two slices keep 2000 ps each of the 5000 ps ring cycle, which leaves
       1000 ps for the longest hop through the top (NE to SW, about 300 um).
     - 3604.9 (SW)
     - 159.7 (NW)
   * - slice ``ring_out_valid``, ``ring_out_data``
     - 3000 out
     - As for the ring inputs. The path from SE ends at the top's
       ``ring_out`` port, under the top's budget.
     - 2235.1 (SE)
     - 156.2 (SE)
   * - slice scan ports, ``shift``
     - 3000 in and out
     - 3000 ps of the 10 ns shift cycle on each side.
     - 6597.9 (NW)
     - 82.1 (NW)
   * - top ``key_valid``, ``key_data``
     - 375 in
     - The parser is adjacent. 833 - 375 - 25 = 433 ps remain to K0 less its
       setup, plus the insertion delay of K0.
     - 91.6
     - 16.6
   * - top ``result_valid``, ``result_data``
     - 415 out, 10 fF
     - The packet editor sits across a channel. 833 - 415 - 25 = 393 ps
       remain from the clock edge to the pins, so the clock must reach the
       result register within about 250 ps.
     - 80.8
     - 37.9
   * - top ``ring_in_valid``, ``ring_in_data``
     - 2000 in
     - 2.0 ns of the 5.0 ns ring cycle outside, as the requirements give.
     - 2232.1
     - 84.9
   * - top ``ring_out_valid``, ``ring_out_data``
     - 2000 out
     - As for the ring inputs. The ports are driven from the node register
       of SE without a register in the top.
     - 2235.1
     - 156.2
   * - top timed ports, ``shift``
     - 3000 in and out
     - 3000 ps of the 10 ns shift cycle on each side.
     - 6232.1
     - 16.6

The scan inputs of chains 0 to 2 carry the key inputs' budgets, and those
of chain 3 the ring inputs'. In ``func``, ``scan_en`` holds the scan paths
off except those from the top's ``scan_in`` ports into NW, whose worst slack is 66.6 ps at SS and
82.1 ps at FF. The hold slack in ``shift`` equals that of ``func`` on
every functional port, since the minimum delays are the same.

Resets and the ring
===================

Both resets are asynchronous and active low. ``core_rst_n`` must stay low
for at least 30 ns and ``ring_rst_n`` for at least 20 ns, with both clocks
running, and at power-up both are asserted together (Irwell-CLS interface,
section Resets). During a core reset keys are ignored and ``result_valid``
is low. During a ring reset ring words are dropped and ``ring_out`` is idle,
while lookups go on. In releases 2.2 and 3.0 every node refuses a write from
the fall of ``core_rst_n``. Nodes of releases 1.0 to 2.1 take a write header
sampled in the first two ``ring_clk`` cycles after the fall, answer it done
and drop it, so software on those releases writes again what it sent around
a core reset (Irwell-CLS interface, section Minimum length).

The ring output of one classifier feeds the ring input of the next. Each
classifier holds five nodes (the top, then NW, NE, SW and SE), each of which
registers the word, so a word taken at ``ring_in`` at edge n appears at
``ring_out`` after edge n + 4. The 8-bit hop count of a frame runs on from
one classifier to the next, so node k of classifier c (both counted from 0
along the chain) has hop count 5c + k, and the eight classifiers of a line
card use hop counts 0 to 39. The ring's port budgets (2.0 ns
in and out of each 5.0 ns cycle) hold for the wire between two classifiers,
which the chip's integration must keep within that budget.

Rule tables
===========

The hardware stores each rule at the one word that its hash gives. Software
that loads the tables must place rules, set the contested flag and order
its writes as the Irwell-CLS specification, section Rule collisions, gives.
In short:

- Before any tuple is enabled, every rule word is written invalid with the
  flag clear and every Bloom word zero.
- Where several rules need one word, the rule with the widest mask is
  stored, the word's contested flag is set, and the other rules go to the
  slow path. Their Bloom bits are set all the same, so their packets
  overflow.
- Tuples that hold a rule with a zero masked key (a catch-all rule, or a
  VRF-only rule for VRF 0) go to different slices, since such keys need
  word {0, 0} in every tuple.
- Each write of an update starts after the previous one has landed, which a
  read of the node's STATUS showing bit 0 clear confirms. An update during
  which either reset was asserted is repeated from its first write.

A slice stores about 647 of 1,024 random rules, and a random full table
sends about 37% of its rules to the slow path, 11.5% when 1,024 rules are
spread over the four slices. Structured tables can do worse, and are spread
over several tuples with the same mask.

Power
=====

The top's mesh is on M8 and M9, with the M8 and M9 straps every 5 um for
each rail and a strap pair on the mid-line of each slice row. Each rail is
fed from a grid of 50 bumps, 50 um apart in both directions, each on an M8
strap of its own rail, with one feed point on the M9 strap under each bump.
The points are listed in the top's sign-off configuration. The static drop
budget is 2.2% of the supply in the top and 0.8% in a slice, 3% in all.

Release 1.1
===========

Release 1.1 adds the hash mode of the Irwell-CLS specification (CONFIG bit 0
of each slice). It was made as a functional ECO on the routed slice of
release 1.0, so the slice's outline, pins, pin order, abstract and clock tree
are those of 1.0, and no 1.0 cell moved. The top's own layout is that of 1.0
as well.

For the chip's owner:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - view
     - release 1.1 against 1.0
   * - ``cls_top.gds``, ``cls_slice.gds``
     - new: the slice has 108 more cells and 669 rerouted
       nets, and the top's GDS merges the new slice
   * - ``cls_slice_{SS,TT,FF}.lib``, ``cls_top_{SS,TT,FF}.lib``
     - new, written from the 1.1 layouts; the arcs and pins are those of
       1.0
   * - ``cls_slice.v``, ``cls_slice.spef``
     - new; ``cls_top.v`` and ``cls_top.spef`` are those of 1.0
   * - ``cls_top.lef``, ``cls_slice.lef``, pin plan
     - unchanged; ``make handoff`` checks that they equal 1.0's
   * - constraints and port budgets
     - unchanged

The flat slack of the 1.1 die is +55.9 ps of setup at SS and +10.2 ps of
hold at FF (1.0: +56.1 and +10.2 ps). Through the top's key pins it is
+93.1 ps of setup and through its result pins +75.6 ps (1.0: +91.6 and
+80.8 ps), from the flat boundary excerpts of run r09. The clock arrival at
the top's registers and the power feed are those of 1.0.

For software:

- STATUS bits 15:12 read 1 (0 in release 1.0). Software tests busy and the
  core reset by STATUS bits 0 and 1, never by the whole word.
- CONFIG (address 0x0002) bit 0 selects the hash mode. It reads 0 after a
  core reset or power-up, which is the 1.0 hash, and a ring reset keeps it.
  Software written for 1.0 therefore runs unchanged in mode 0, as long as
  it writes no address that 1.0 did not define.
- The change-over to mode 1 disables every tuple of the slice, writes CONFIG,
  reads it back, rewrites every Bloom word of every tuple and every rule word
  whose place or flag changes, with its action, and then enables the tuples.
  While the tuples are disabled the slice's rules give no match and no
  overflow. After a core reset, CONFIG and then ENABLE are written again.
- In mode 1 the zero masked keys of the eight tuples of a slice fall on
  eight different words, so tuples with a catch-all or a VRF-only rule for
  VRF 0 no longer need slices of their own. The placement rule, the
  contested flag and the shares of random and structured tables are those
  of mode 0, within the figures of the specification.

Release 2.0
===========

Release 2.0 is the 1.35 GHz grade: the function of release 1.1 built again,
both levels through the whole flow, for a core clock of 740 ps (Irwell-CLS
specification, section Release 2.0: the 1.35 GHz grade). It is a drop-in
for release 1.0. ``make handoff`` writes its views into ``build/handoff_1350``
after it has checked that the slice and top abstracts and the pin plan
equal those of 1.0.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - view
     - release 2.0 against 1.0
   * - ``cls_top.gds``, ``cls_slice.gds``
     - new layouts of both levels inside the 1.0 outlines, macros in the
       1.0 places
   * - ``cls_top.lef``, ``cls_slice.lef``, pin plan
     - unchanged: ``make handoff`` checks that they equal 1.0's, the M8 and
       M9 supply pins of the top included
   * - ``cls_slice_{SS,TT,FF}.lib``, ``cls_top_{SS,TT,FF}.lib``
     - new, written from the 2.0 layouts with the 740 ps constraints; pins
       and arcs are those of 1.0
   * - ``cls_top.v``, ``cls_slice.v``, ``*.spef``
     - new
   * - ``cls_{top,slice}_1350.{func,shift}.sdc``
     - stand-alone constraints at 740 ps; the top's port budgets are those
       of 1.0, the slice's are derived again for 740 ps

What the chip keeps: the outline, pins and pin order, the top's M9 supply
pins and bump points, the port budgets of the top (375 ps into the key
pins, 415 ps out of the result pins, 2.0 ns on the ring), the ring at
200 MHz and scan shift at 100 MHz, the latency of 17 cycles and the
register map of 1.1. The M8 and M9 mesh is that of 1.0, since the grade's
static drop stays within its share without a stronger mesh.

What changes for the chip's owner:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
   * - core clock
     - 833 ps
     - 740 ps
   * - mean ``core_clk`` arrival at the top's registers, SS / FF
     - 0.450 / 0.273 ns
     - 0.420 / 0.248 ns
   * - mean ``ring_clk`` arrival at the top's registers, SS / FF
     - 0.440 / 0.260 ns
     - 0.439 / 0.265 ns
   * - flat setup slack at SS through the top's key / result pins
     - +93.1 / +75.6 ps
     - +47.5 / +52.7 ps
   * - power of the top with its slices at TT (workload)
     - 176.6 mW
     - 196.1 mW
   * - static drop, top / slice / together (limits 2.4%, 0.6%, 3%)
     - 1.95% / 0.46% / 2.41% (limits 2.2% and 0.8%)
     - 2.16% / 0.38% / 2.54%
   * - SRAM power taken for IR, per 256x64 / 256x128 / 2048x39
     - 1.0 / 1.6 / 2.2 mW
     - 1.125 / 1.8 / 2.475 mW

The clock arrivals and power come from the sign-off runs of the 1.1 and 2.0
tops (runs r09 and r11), the flat slack from their flat boundary excerpts.
The parser's and the packet editor's clocks are balanced to the new mean
arrival, as for 1.0. Power and drop rest on the SRAM figures of the
requirements, scaled for the grade, and are estimates.

Release 2.1: spare cells in the base of the 1.35 GHz grade
==========================================================

Release 2.1 is release 2.0 built again from exactly 2.0's sources,
constraints and layout settings, with groups of spare cells in both levels,
so that a later fix can be made in the metal layers alone. Its
configurations are ``cls_slice_spare`` and ``cls_top_spare``. It is a
drop-in for release 2.0. The outlines, ports, pins, pin order and supply
pins are those of 2.0, and so are the bumps, the port budgets, the clocks,
the latency and the register map. ``make handoff-spare`` writes its views
into ``build/handoff_spare`` after it has checked that the slice and top
abstracts and the pin plan equal those handed off for 2.0. A README there
names the release on its first line.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - view
     - release 2.1 against 2.0
   * - ``cls_top.lef``, ``cls_slice.lef``, ``pin_plan.rst``
     - unchanged. ``make handoff-spare`` checks that they equal 2.0's, the
       M8 and M9 supply pins of the top included.
   * - ``cls_top.gds``, ``cls_slice.gds``
     - new layouts with the spare groups, inside the 2.0 outlines and with
       the macros in the 2.0 places
   * - ``cls_top_{SS,TT,FF}.lib``, ``cls_slice_{SS,TT,FF}.lib``
     - new, written from the 2.1 layouts. Pins and arcs are those of 2.0.
   * - ``cls_top.v``, ``cls_slice.v``
     - new, with the spare cells
   * - ``cls_top_{SS,TT,FF}.spef``, ``cls_slice_{SS,TT,FF}.spef``
     - added, the parasitics of each corner from the sign-off run of each
       level, as for 3.0
   * - ``cls_top.spef``, ``cls_slice.spef``
     - new, the flow's extraction
   * - ``cls_{top,slice}_spare.{func,shift}.sdc``
     - stand-alone constraints. The constraint files of 2.1 are those of
       2.0 under 2.1's names.
   * - ``cls_slice_spare.port_budgets.txt``
     - added, the slice port budgets of 2.0 as the constraints set them
   * - ``cls_top.spare_map.txt``, ``cls_slice.spare_map.txt``
     - added, the spare map of each level, checked against its final
       layout

Inside the levels
-----------------

Each spare group adds 18 cells, two of them flops, which are clock sinks.
Placement, the clock trees and repair ran again round the groups, so the
clock arrival, power and slack of 2.1 are its own.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - spare groups, in a slice / in the top
     - none
     - 21 / 15
   * - spare cells, in a slice / in the top
     - none
     - 378 / 270
   * - spare flops on ``core_clk`` / ``ring_clk``, in a slice
     - none
     - 22 / 20
   * - spare flops on ``core_clk`` / ``ring_clk``, in the top
     - none
     - 26 / 4
   * - cells of the routed slice / top
     - 25,807 / 4,910
     - 26,197 / 5,329
   * - mean ``core_clk`` arrival at the top's registers, SS / FF
     - 0.423 / 0.248 ns
     - 0.434 / 0.263 ns
   * - mean ``ring_clk`` arrival at the top's registers, SS / FF
     - 0.436 / 0.261 ns
     - 0.418 / 0.248 ns
   * - ``core_clk`` arrival at the four slices' clock pins, SS
     - 0.192 to 0.200 ns
     - 0.199 to 0.207 ns
   * - ``ring_clk`` arrival at the four slices' clock pins, SS
     - 0.204 to 0.215 ns
     - 0.191 to 0.201 ns
   * - flat setup slack at SS through the top's key / result pins
     - +47.5 / +52.7 ps
     - +41.9 / +41.8 ps
   * - flat hold slack at FF through the top's key / result pins
     - +16.9 / +26.9 ps
     - +24.9 / +38.8 ps
   * - power of a slice at TT (workload), of which clock
     - 45.37 mW, 1.56 mW
     - 45.69 mW, 1.85 mW
   * - power of the top with its slices at TT (workload)
     - 196.1 mW
     - 197.7 mW
   * - static drop, top / slice / together
     - 2.16% / 0.38% / 2.54%
     - 2.18% / 0.38% / 2.56%

The spare counts come from the spare maps. The cell counts, power and drop
are the figures ``placed_cells``, ``power_mw``, ``clock_power_mw`` and
``ir_drop_pct`` of the sign-off runs of the 2.1 layouts, against those of
the sign-off runs of the 2.0 layouts. The arrivals were timed on the flow's
extraction by ``make spare-clock-arrival-top`` on the routed 2.1 top, and by
the same target on the 2.0 top (``make grade-clock-arrival-top``).
Sign-off's mean arrivals differ from them by 4 ps at most. The flat slack
comes from the flat boundary excerpts of the two hand-offs.

The registers on both sides of every slice port see the same clock to
within 9 ps at SS and at FF (2.0: 12 and 14 ps). The parser's and the
packet editor's clocks are balanced to the mean arrival of 2.1, since the
top's port budgets count from it.

Metal-only ECOs
---------------

Every standard cell lies within 25 um of a spare group in the slice, and
within 50 um in the top, along the shortest path round the macros and their
halos. A group holds 18 cells of the LVT library, named
``spare_gNN_KIND_K``, where ``NN`` is the group, ``KIND`` the kind below
and ``K`` counts from 0 within the kind. The tie cells are
``spare_gNN_tiehi`` and ``spare_gNN_tielo``.

.. list-table:: Cells of a spare group
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1``, ``TIELOx1``
     - 1 each
   * - ``inv``
     - ``INVx2``
     - 2
   * - ``buf``
     - ``BUFx2``
     - 2
   * - ``nand2``
     - ``NAND2x1``
     - 2
   * - ``nor2``
     - ``NOR2x1``
     - 2
   * - ``and2``
     - ``AND2x2``
     - 1
   * - ``or2``
     - ``OR2x2``
     - 1
   * - ``aoi22``
     - ``AOI22x1``
     - 1
   * - ``oai22``
     - ``OAI22x1``
     - 1
   * - ``xor2``
     - ``XOR2x1``
     - 1
   * - ``xnor2``
     - ``XNOR2x1``
     - 1
   * - ``dff``
     - ``DFFHQNx1``
     - 2

Every input of a spare is tied to its own group's tie-high or tie-low cell,
through the net ``spare_gNN_hi`` or ``spare_gNN_lo``, and every output is
open. The spare flops have no scan pins and are on no scan chain. Their
clock pins are on the clock tree of their group's domain.

The spare map of each level (``doc/spare_maps``, and in the hand-off) lists
one group a line, with its name, its grid point in um in the level's own
coordinates, its clock domain and its cells.
An ECO with the spares follows these rules.

1. A cell is taken from the nearest group that still has one of the kind
   free, measured along the shortest path round the macros and halos, not
   in a straight line. A flop is taken from the nearest group of its own
   clock domain.
2. Only signal pins are reconnected. No cell moves or changes type, supply
   and clock pins are left as they are, and inputs that the fix does not
   use stay on their tie net.
3. The tie nets and every spare except the flops are dont_touch. The ECO
   clears dont_touch on the tie net and on the spare before it reconnects
   either.
4. A spare flop is already on its domain's clock tree, so it needs no clock
   edit. It is not scanned.
5. A tied spare has no timed path. Once a flop's D is moved to logic, the
   new path is timed at once, at SS for setup and at FF for hold, because
   no exception of 2.1's constraints covers the spares. ``make
   spare-eco-case``, run by ``make cases``, makes such an edit on the routed
   slice and checks that both paths appear.
6. The base layers must not change. Only metal and via layers are edited.

Release 2.2: the divert bit
===========================

Release 2.2 is release 2.1 with one register more in each slice, DIVERT,
which sends every packet to the slow path while software changes a slice's
hash mode, masks or tables (Irwell-CLS specification, section Release 2.2:
the divert bit). It is made as a metal-only ECO on the routed 2.1 slice and
top with 2.1's spares, and it is a drop-in for release 2.1. Its configurations
are ``cls_slice_divert`` and ``cls_top_divert``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - release 2.2 against 2.1
   * - slice registers
     - DIVERT added at address 0x0004. Address 0x0003 stays unused.
   * - slice STATUS revision (bits 15:12)
     - 3, where 2.1 reads 1
   * - ring nodes, slice and top
     - a write is refused from the fall of ``core_rst_n`` (Irwell-CLS
       interface, section Minimum length), where 2.1 takes a write header
       sampled in the first two ``ring_clk`` cycles after the fall and
       drops it
   * - masks of the slice
     - M2, M3, V1 and V2 changed. The base layers, M1, M4 and M5 are
       those of 2.1.
   * - masks of the top's own layout
     - M2, M3, V1 and V2 changed by three spares at the top's node.
       The base layers, M1 and M4 to M9 are those of 2.1.
   * - ``cls_top.lef``, ``cls_slice.lef``, pin plan
     - unchanged. The slice abstract equals 2.1's.
   * - pins, supply pins, bumps, clocks, port budgets, latency and rate
     - unchanged

The DIVERT logic and the refusal's gates are built from spare flops and
gates, which are on no scan chain, so the chains are those of 2.1 and the
scan test does not cover their faults. They are left to functional test:
DIVERT written and read back as 0 and as 1, the revision read, a lookup
with overflow while DIVERT is set and without it once DIVERT is clear, and
writes refused around a core reset. A scan test must treat the captures of
bits 0 and 13 of each slice node's output register and of the slice's
overflow bit as unknown, and both resets must be asserted together after
it, which clears DIVERT.

Software
--------

A driver reads the revision of each slice and uses DIVERT only on a slice
that reads 3. DIVERT reads 0 from power-up, so a driver of 2.1 that never
writes it runs unchanged, with the behaviour of 2.1.

For a hash mode change, a mask change or a rewrite of a slice's tables, the
driver sets DIVERT and reads it back, disables the tuples and waits for
that ENABLE write to end, makes the change, enables the tuples, waits for
that write to end and then clears DIVERT (Irwell-CLS interface, section
Divert). While DIVERT is set, every packet leaves with overflow and the
overflow counter counts it. The resets clear DIVERT as the interface's
section Slice registers gives. After a reset in the middle of a
change-over, the driver follows the order after that reset and writes
ENABLE again before it clears DIVERT.

Load of the slow path
---------------------

While DIVERT is set in any slice, every lookup of the classifier leaves
with overflow, so the slow path takes the whole lookup rate, 675.68 lookups
per microsecond at one lookup every two cycles of 740 ps, for the length of
the change-over. That length follows from the ring frames that the
change-over needs.

A frame takes four ``ring_clk`` cycles of 5 ns (three words and the idle
word after them), 20 ns. A posted write (ENABLE, BLOOM_WRITE, RULE_WRITE)
keeps the node busy from ``ring_clk`` edge E0 + 1 to E0 + 6 at the
earliest, where E0 is
the edge that samples its data word, as long as no lookup reads the SRAM
it writes, which holds while the slice's tuples are disabled. A later
write to the node is refused until then (Irwell-CLS interface, section
Write handshake). The next frame to the node therefore starts at E0 + 7 at
the earliest, and a posted write takes nine cycles, 45 ns. A Bloom word is four
STAGE writes and a BLOOM_WRITE (125 ns), and a rule word is eight STAGE
writes and a RULE_WRITE (205 ns). Every change-over has the frames of the
steps around the change: DIVERT set and read back, ENABLE, a STATUS read,
ENABLE, a STATUS read and DIVERT cleared.

The length runs from the edge at which the write that sets DIVERT executes
to the edge at which the write that clears it executes. The synchronizer
moves each end by at most a few core cycles, one or two lookups.

.. list-table:: Length of a change-over of one slice, frames back to back
   :header-rows: 1
   :widths: 40 16 12 14 18

   * - change-over
     - frames (posted)
     - ring cycles
     - length
     - lookups to the slow path
   * - hash mode only: CONFIG written and read back
     - 9 (2)
     - 42
     - 210 ns
     - about 142
   * - masks of one tuple: 7 MASK writes
     - 14 (2)
     - 62
     - 310 ns
     - about 210
   * - full rewrite of one slice: 1,024 Bloom words and 1,024 rule words
     - 14,343 (2,050)
     - 67,618
     - 338.1 us
     - about 228,400

These are the shortest lengths that the ring allows. A hash mode change of
a loaded slice needs the full rewrite and adds the two CONFIG frames to it
(40 ns). A mask change usually brings new Bloom and rule words for its
tuple: its 128 Bloom words take 16 us, and each rule word 205 ns. While
other tuples of the slice stay enabled, a table write can wait up to 256
``core_clk`` cycles for a free cycle, and a posted write can then keep the
node busy for up to about 250 ns. The actions of the new rules are written
to the top node on the same ring and are not counted above. Each takes four
frames, 105 ns, so the actions of 1,024 words add up to 107.5 us, less
where their frames use the cycles in which the slice's node is busy.

A driver that waits for each reply before its next frame adds a ring round
trip for each reply, at least 40 ``ring_clk`` cycles (200 ns) on a line
card of eight classifiers. The four reads of a hash mode change alone then
make it about 1.0 us long, about 680 lookups. A full rewrite that waits for
the reply of each of its 2,048 table writes is about 0.41 ms longer.

Release 3.0: the 24-tuple part
==============================

Release 3.0 is a smaller part with six tuples in each slice, 24 in all, and
the function, clock and latency of release 2.0 (Irwell-CLS specification,
section Release 3.0: the 24-tuple derivative). Its configurations are
``cls_slice_t6`` and ``cls_top_t6``. Modules, ports and pin names are those
of release 1.0, since a line card carries one part or the other, so its
views name the levels ``cls_top`` and ``cls_slice`` as the earlier releases
do. It is not a drop-in for them, because its outlines, pin positions,
supply pins and bumps are its own.

Outlines
--------

.. list-table:: Outlines of the 24-tuple part, from its abstracts
   :header-rows: 1

   * - Level
     - Release 3.0
     - Releases 1.0 to 2.0
   * - ``cls_slice``
     - 189.648 x 110.16 um
     - 215.136 x 110.16 um
   * - ``cls_top`` (die)
     - 457.326 x 245.16 um
     - 508.302 x 245.16 um

The slice keeps the height of 1.0 and is 25.5 um narrower. The die is two
slice widths, the 11.988 um channel between the west and east slices and the
66.042 um east column wide, and two slice heights and the 24.84 um spine
high. The slices stand in the four corners as in 1.0, the north pair at R0
and the south pair at MX, and the two action SRAMs stand in the east column,
centred on the spine. The die holds 30 SRAMs, three 256x64 Bloom SRAMs and
four 256x128 rule banks in each slice and the two 2048x39 action SRAMs of
the top.

Pins
----

The top keeps the port sides and layers of 1.0. The key and result pins
stay at their positions along the west and east edges. The ring, clock and
reset pins on the south edge and the scan pins on the north edge stay in
the channel between the west and east slices, which lies 25.488 um further
west than in 1.0, and move west with it.

The slice keeps the pin order of 1.0 on its south edge, on M5, at a pitch
of 14 tracks for the key pins, 20 for the ring, clock, reset and scan pins
and 16 for the result pins (1.0 has 16, 24 and 20), so that its pins run
from 4.812 to 184.812 um. The positions of all pins of both levels are
given in the Irwell-CLS pin plan, section Release 3.0: the 24-tuple part,
which ``make t6-handoff`` checks against the abstracts.

Supply pins and bumps
---------------------

The top's supply pins are its M8 and M9 straps, with short shapes on M2 and
M1 where the rails meet the outline, as in 1.0. The mesh keeps the pitch of
1.0, each rail every 5 um on both layers, so the narrower die has 91 VDD and
92 VSS straps on M9, where 1.0 has 101 and 102. A slice's supply pins are
its M5 straps.

Each rail is fed from 45 bumps in five rows of nine, 50 um apart in both
directions, with one feed point on the M9 strap under each bump. Each row
sits on an M8 strap of its own rail. The VDD points lie from x = 33.75 to
433.75 um and from y = 6.23 to 206.23 um, the VSS points from x = 11.25 to
411.25 um and from y = 3.93 to 203.93 um. The sign-off configuration of
``cls_top_t6`` lists each point. The static drop budget is split as in 2.0,
2.4% of the supply in the top and 0.6% in a slice, 3% in all. The sign-off
runs of run record r14 read 2.19% in the top and 0.46% in a slice, 2.64% in
all.

Timing and port budgets
-----------------------

Timing is that of release 2.0. ``core_clk`` runs at 740 ps, the ring at
200 MHz and scan shift at 100 MHz. The top's port budgets are 375 ps into
the key pins, 415 ps out of the result pins into 10 fF and 2.0 ns on the
ring pins, each counted from the mean clock arrival at the top's
registers. The parser's and the packet editor's clocks are balanced to that
arrival, which differs from 2.0's.

.. list-table:: Mean clock arrival at the 24-tuple top's registers, from the clock pin
   :header-rows: 1

   * - clock
     - SS (ns)
     - FF (ns)
   * - ``core_clk``
     - 0.378
     - 0.227
   * - ``ring_clk``
     - 0.404
     - 0.244

These figures come from the routed top of run record r14 (layouts of commit
0eeed9e), timed with the flow's extraction (``make
t6-clock-arrival-top``). The registers on both sides of every slice port
see the same clock to within 13 ps at SS.

The slice has budgets of its own, one set for all four placed contexts,
derived in the Irwell-CLS specification, section Release 3.0, Budgets and
power of the derivative. They are those of the slice's constraints and
sign-off configuration, and the hand-off lists them from the constraints.

.. list-table:: Slice port budgets, outside the slice
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - Release 3.0
     - Release 2.0
   * - ``key_valid``, ``key_data``, ``scan_in[0]`` to ``scan_in[2]``
       (``func``)
     - 390 ps in
     - 375 ps in
   * - ``result_valid``, ``result_data`` (``func``)
     - 340 ps out
     - 290 ps out
   * - ring ports and ``scan_in[3]`` (``func``)
     - 3000 ps in and out
     - 3000 ps in and out
   * - every timed port (``shift``)
     - 3000 ps in and out
     - 3000 ps in and out

Flat timing of both levels with the slices in their four places gives
+54.7 ps of setup slack at SS through the top's key pins and +32.2 ps
through its result pins, and +21.1 ps and +32.3 ps of hold at FF (run
record r14, flat boundary excerpts, which ``make t6-handoff`` writes with
the views).

Software
--------

Slice STATUS bits 15:12 carry the revision, which tells the parts apart
(Irwell-CLS interface, section Slice registers).

.. list-table:: Slice STATUS revision
   :header-rows: 1

   * - Revision
     - Release
     - ``TUPLES``
     - Tuples a driver writes
   * - 0
     - 1.0
     - 8
     - 0 to 7
   * - 1
     - 1.1 and 2.0
     - 8
     - 0 to 7
   * - 2
     - 3.0, the 24-tuple part
     - 6
     - 0 to 5

A driver reads the revision of each slice and takes ``TUPLES`` from it
before it stores a rule or writes a mask, an enable or a Bloom word, and
writes no tuple at or above ``TUPLES``. On the 24-tuple part the registers
and commands of tuples 6 and 7 behave as the specification states for a
tuple at or above ``TUPLES``.

.. list-table:: Registers and commands of tuples 6 and 7 on the 24-tuple part
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Effect
   * - MASK 6 and MASK 7 (0x0130 to 0x0136, 0x0138 to 0x013E), write
     - ignored, nothing is posted and busy stays low
   * - MASK 6 and MASK 7, read
     - 0
   * - ENABLE, write of bits 7:6
     - ignored, bits 5:0 are posted as usual
   * - ENABLE, read
     - bits 5:0 as written, bits 15:6 read 0
   * - BLOOM_WRITE with tuple 6 to 15
     - dropped, nothing is posted and no Bloom SRAM changes
   * - RULE_WRITE of a word tagged 6 or 7
     - posted and written as any rule word. The word never matches, and a
       candidate of another tuple that reads it sets overflow if the word's
       contested flag is set.

A driver written for eight tuples that skips the revision stores rules in
tuples 6 and 7 without a refusal, and their packets then return a
lower-priority rule with hit set and overflow clear. The tuple count is not
probed through ENABLE, which would enable tuples whose masks and tables are
not yet written. The placement rule and the contested flag are those of
2.0. With the hash mode set, the zero masked keys of the six tuples of a
slice fall on six different words, at most two in a bank.

Hand-off views
--------------

``make t6-handoff`` writes the views of both levels into
``build/handoff_t6`` and checks each of them as for 1.0. A README there
names the part on its first line. It stops with "missing input" where a
view's source, the sign-off parasitics among them, is not there.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - view
     - release 3.0 against 2.0
   * - ``cls_top.gds``, ``cls_slice.gds``
     - new layouts in the outlines of the 24-tuple part
   * - ``cls_top.lef``, ``cls_slice.lef``, ``pin_plan.rst``
     - new outlines, pin positions and supply pins. The pin plan is its
       section of release 3.0, checked against the abstracts.
   * - ``cls_top_{SS,TT,FF}.lib``, ``cls_slice_{SS,TT,FF}.lib``
     - new, written from the 3.0 layouts with the 740 ps constraints. Pins
       and arcs are those of 1.0.
   * - ``cls_top.v``, ``cls_slice.v``
     - new
   * - ``cls_top_{SS,TT,FF}.spef``, ``cls_slice_{SS,TT,FF}.spef``
     - added, the parasitics of each corner from the sign-off run of each
       level, which must have read the layout handed off
   * - ``cls_top.spef``, ``cls_slice.spef``
     - new, the flow's extraction, with which the stand-alone constraints
       and the flat excerpts are checked
   * - ``cls_{top,slice}_t6.{func,shift}.sdc``
     - stand-alone constraints at 740 ps with the slice budgets of 3.0
   * - ``cls_slice_t6.port_budgets.txt``
     - added, the slice port budgets as the constraints set them
   * - ``flat_boundaries_{func,shift}.txt``
     - new, from the 3.0 layouts

Sign-off extracts each level once, with the kit's one set of extraction
rules, and writes that extraction under the name of each corner. The three
SPEF files of a level therefore hold the same parasitics, and the corners
differ in their timing models.

What differs from release 2.0
-----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 3.0
   * - tuples in a slice and in the die
     - 8 and 32
     - 6 and 24
   * - SRAMs in a slice and in the die
     - 8 and 34
     - 7 and 30
   * - outline of the slice and of the die
     - 215.136 x 110.16 and 508.302 x 245.16 um
     - 189.648 x 110.16 and 457.326 x 245.16 um
   * - slice pin pitch, keys, middle and results
     - 16, 24 and 20 tracks
     - 14, 20 and 16 tracks
   * - slice pins
     - 4.812 to 209.292 um
     - 4.812 to 184.812 um
   * - slice budgets outside, keys and results
     - 375 and 290 ps
     - 390 and 340 ps
   * - M9 supply straps of the top, VDD and VSS
     - 101 and 102
     - 91 and 92
   * - bumps for each rail
     - 50
     - 45
   * - slice STATUS revision
     - 1
     - 2
   * - writes around a core reset
     - a header sampled in the first two ``ring_clk`` cycles after the
       fall of ``core_rst_n`` is taken and dropped
     - refused from the fall

The function, the core clock of 740 ps, one lookup every two cycles, the
latency of 17 cycles, the register map, the top's port budgets, the ring
and scan shift are those of 2.0.
