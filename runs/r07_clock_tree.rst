r07: clock trees round the macro columns, and the slice's hold margin
=====================================================================

Two findings of r05 and r06 had one cause. A clock net that the tree
builder drew straight across a macro column was routed round the column's
end, because the SRAMs block M1 to M4 and M5 runs north to south. In r05
this gave one slice clock buffer input 103 ps of slew (116 ps at SS), on a
branch estimated at 24 um and routed over 171 um round the western Bloom
column. In r06 it gave neighbouring Bloom select flops up to 110 ps of skew
after global routing, and the hold repair of that stage then crowded the
channel mouths.

Fixes, in the slice's tree stage:

- Clock sinks deep in a macro channel are buffered at the channel's mouth
  before the tree is built (``flow/clock_channels.tcl``), and the stage log
  names every clock net that still detours through a mouth.
- The trees aim at 40 ps with at most 50 um between buffers, against the
  80 ps clock-path limit that all four SDC files now carry (derived in the
  specification, section Clocking).
- Leaf clusters span at most 18 um, less than a column with its halos
  (20.7 um), so no leaf net holds sinks on both sides of a column.
- Hold is repaired to 15 ps in the slice (specification, section Hold margin
  of the slice), against 8 ps before.

The first layout of the contested flag's RTL with the first three changes
but the leaf span (build trial3) went through a whole sign-off of both
levels. The slice failed one check, its top failed only ``levels`` for that
reason::

   FAIL  clocks       14 of 16 items passed, 364 s
           fail slew/func/TT: 108.96 ps (at most 60), u_ctrl.g_stage[2].value[15]$_DFF_P_/CLK; 3 of 4260 pins over
   SIGNOFF FAIL cls_slice (not signed off): 27 passed; failed: clocks
   SIGNOFF FAIL cls_top (not signed off): 28 passed; failed: levels

The leaf buffer ``clkbuf_leaf_0__05090_`` stood in the Bloom channel at
(74.2, 56.2) um and drove 80 flops there and three staging flops west of the
column at x = 50 um, over 138 um of wire round the column's south end. With
leaf clusters of at most 18 um (build trial4) no leaf net detours, and the
slice's clocks, slack, corners and electrical groups passed.

.. list-table:: Slice, sign-off figures
   :header-rows: 1

   * - figure
     - r05
     - trial3
     - trial4
   * - setup at SS
     - +88.1 ps
     - +99.4 ps
     - +93.8 ps
   * - hold at FF
     - +1.0 ps
     - +10.6 ps
     - +11.9 ps
   * - worst clock pin slew, TT
     - 103 ps (buffer input)
     - 109.0 ps (register)
     - under 60 ps (clocks passed)
   * - placed cells
     - 23,883
     - 25,941
     - not counted

The margin costs cells. Hold buffers after the tree rose from 1,131 to about
2,450, and the slice's utilization from 53.3% to 54.1%, inside the
floorplan check's 53% +- 1.5%. The top of trial3, on the trial3 slice, read
setup +67.6 ps and hold +9.1 ps, and its DRC group took 1,255 s.

Flat timing was suspected of missing the slices' parasitics. A session that
reads the top's SPEF and the slice's once for each instance, as
``scripts/flat_timing.tcl`` does, reported 0 unannotated drivers with both
corners loaded, so its figures stand.
