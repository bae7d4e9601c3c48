r16: release 2.1 through the full pass and sign-off
====================================================

Both levels of release 2.1 were built from 2.0's sources with the spare
stage between the scan swap and global placement (``make spare-slice``,
``make spare-top``, 8 threads), signed off in whole runs with ``--record``,
and checked (``make checks-spare``). The layouts are those of
``runs/digests.txt`` (commit 39cd3de, whose flow is that of 4b28b1e). No
ECO stage was needed: both levels came out of routing with no router or
antenna violation and passed.

The spare stage
---------------

The first stage laid a square grid over the slice, took the largest pitch
that covered the standard-cell area and moved points that fell in a macro
to the nearest free square. It made 22 groups, and a first whole sign-off
of that slice passed every group but the record (setup +38.0 ps, hold
+11.7 ps). The spare check then showed that 15 of the 22 groups stood on
rows near y = 23 um instead of at their points: the stage paired
neighbouring rows from a list of row pieces, and above the wall's foot each
row is cut into one piece a channel, so the pieces beside one another lay
in other channels. 10,921 of 26,104 cells were beyond 25 um, the worst at
87.4 um. In the top the same stage stopped with no room for a group in the
channel between the slices.

The grid was replaced by a cover chosen on a 4 um grid of candidate points,
and the packing by rows taken in order of their distance from the point.

.. list-table:: Groups by way of choosing them (rule less 2 um)
   :header-rows: 1

   * - way
     - slice
     - top
   * - square grid, largest pitch that covers
     - 22 (pitch 32 um)
     - 23 (pitch 46 um)
   * - greedy, largest gain first
     - 26
     - 16
   * - fewest-reached square first, plain gain
     - 24
     - 23
   * - fewest-reached square first, gain weighted by reach
     - 21
     - 15

With plain gain the point that reached farthest won at the dead end of the
spine next to the west action SRAM, and the other corner of the end took
four more groups one after another. Weighting each square by the inverse of
the number of points that reach it covers both corners with one group.

The first top with 15 groups failed the spare check: two groups at the die's
east edge had spilt past the east action SRAM into the logic channel, so
their centres lay in the SRAM's halo, and 116 cells in the 2 um strip east
of the SRAM were 112.9 um away round it. Rows and spans are now taken only
within 3 um of the point, so such a group stacks up in the strip, and the
stage stops if a group's centre lies in a macro or halo. Both levels then
passed the check (worst 22.7 um in the slice, 46.4 um in the top).

Global routing beside 2.0
-------------------------

.. list-table:: Flow figures at global routing (5_1_grt), 2.0 and 2.1
   :header-rows: 1

   * - figure
     - 2.0 slice
     - 2.1 slice
     - 2.0 top
     - 2.1 top
   * - setup at SS, flow estimate
     - +2.9 ps
     - -22.8 ps (1 endpoint)
     - +42.1 ps
     - +15.0 ps
   * - hold at FF, flow
     - +15.0 ps
     - +15.0 ps
     - +8.6 ps
     - +8.7 ps
   * - overflow before the reroute passes
     - 895
     - 778
     - 0 after
     - 0 after
   * - tightest area, share of what detailed routing fills
     - 122%
     - 119%
     - 73%
     - 66%

The one failing endpoint of the 2.1 slice (``make spare-endpoints-slice
ENDPOINT_STAGE=5_1_grt``, -32.4 ps on the endpoint script's estimate) is
``u_scheduler.row_s3[53]`` into ``u_scheduler.bank_read_row[29]``, a Bloom
to scheduler path with 88.9 ps of clock skew against it and a route of
423 um over 167 um. Detailed routing took it to +33.9 ps, and it is the
slice's worst setup path at sign-off (+32.0 ps). The congestion maps
(``make congestion-images-spare``, doc/images/cls_*_spare_congestion.png)
read as 2.0's: the slice's demand sits in the band under the SRAM wall and
in the channel between rule banks 0 and 1, and the fixed groups show as no
hot spot. Gcells over 100% fell from 0.43% to 0.38% horizontal and from
0.22% to 0.13% vertical. The top is light (worst area 66%).

Sign-off
--------

::

   SIGNOFF PASS cls_slice_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cls_top_spare: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table:: Sign-off of each level (whole runs with ``--record``)
   :header-rows: 1

   * - figure
     - ``cls_slice_spare``
     - ``cls_top_spare``
   * - setup at SS, 740 ps, 5% OCV, 25 ps uncertainty
     - +32.1 ps (2.0: +30.5)
     - +41.6 ps (2.0: +52.0)
   * - hold at FF, 8 ps uncertainty
     - +11.6 ps (2.0: +9.7)
     - +10.0 ps (2.0: +7.3)
   * - static drop (limit)
     - 0.376% VDD, 0.341% VSS (0.6%)
     - 2.154% VDD, 2.179% VSS (2.4%)
   * - power at TT
     - 45.69 mW (2.0: 45.37)
     - 197.66 mW (2.0: 196.09)
   * - standard-cell area
     - 4,322.2 um2 (2.0: 4,229.7)
     - 729.5 um2 (2.0: 698.8)
   * - mutants, all (bar 85%)
     - 29 of 30 (96.7%)
     - 30 of 30
   * - mutants, control (bar 70%)
     - 20 of 20
     - 20 of 20
   * - coverage, lines and branches
     - 100% (421, 106)
     - 100% (520, 153)
   * - DRC deck, default draw
     - 53 of 264 windows, no judged marker
     - 255 of 1,275 windows, no judged marker
   * - throughput and latency
     - 2.000 cycles per lookup, 17 cycles, spread 0
     - 675.68 lookups per microsecond, 17 cycles, spread 0

The [frozen] check held ports, pins, pin order and outline to the routed
2.0 levels. Equivalence (groups equiv and rtl) compared both levels with
2.0's sources and passed. No exception is needed for the spare flops: a
tied ``D`` is a constant to timing, and the groups constrained, exceptions
and sdc passed with 2.1's constraints, which are 2.0's. The slice's one
surviving mutant is the ``request_sync`` mutant of every release.

The slice's worst paths by group (``make group-slack-spare``): core_clk
setup +32.0 ps (``u_scheduler.row_s3[53]`` into ``bank_read_row[29]``),
hold +11.6 ps, ring_clk setup +1,061.9 ps and hold +13.3 ps, the crossings'
bound +501.3 ps, the raw resets +734.0 ps.

Checks of the project
---------------------

``make checks-spare`` passed 16 of 16 on the final layouts and the sign-off
runs' reports and parasitics.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - spares, slice
     - 21 groups, 378 cells, 630 inputs on their own tie cells, 336 outputs open, 42 flops on their domains' trees and on no chain, 26,197 cells within 25 um (worst 22.7 um)
   * - spares, top
     - 15 groups, 270 cells, 30 flops, 5,329 cells within 50 um (worst 46.4 um)
   * - flat timing, func
     - setup +33.9 ps at SS, hold +10.6 ps at FF
   * - flat timing, shift
     - setup +472.2 ps at SS, hold +10.6 ps at FF
   * - clock-path slew, SS, TT and FF, both modes
     - worst 68.4 ps (slice), 63.2 ps (top)
   * - SLVT
     - 2.1% of the slice, 1.5% of the top, 2.1% of the die (110,117 cells)
   * - utilization of the slice
     - 54.22%
   * - static drop, summed
     - 0.376% + 2.179% = 2.555%
   * - scan shift, four-state, gate-level latency
     - four chains of 2.0's lengths at each level; 0 unknown control outputs; 17 cycles, spread 0

The clock slew check first failed on the 2.1 slice: it counts the drivers
that the parasitics leave unannotated, and the 336 open spare outputs are
such drivers, with no net to annotate. It now leaves outputs on no net out
of that count, and ``spare-slew-annotation-case`` sees it fail on the slice
with one net's parasitics taken out.

Rebuilds
--------

The spare stage is reached through a placement source that the placement
scripts of both levels now read, and the scan stitch's clean-up leaves
``dont_touch`` cells. A clean clone of commit ef366a3 rebuilt 1.0, 2.0 and
3.0 (``make slice top``, ``grade-slice grade-top``, ``t6-slice t6-top``)
with those changes and compared each with runs/digests.txt: 6 of 6 files
equal for each. The 2.1 layouts and databases built at 4 and at 8 threads
in two build folders were equal byte for byte. The DRC draws of seeds 2 and
3 and the release run are recorded in run record r17.
