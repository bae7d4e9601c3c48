r01: first synthesis and placement of the slice
===============================================

The first full-size slice RTL (TUPLES = 8) was synthesized at SS and taken
through floorplan, power grid, scan swap, global placement, scan stitch and
repair with detailed placement. The floorplan is the planned one: 215.136 x
110.16 um, eight SRAMs along the north edge in three facing pairs of
columns, pins on the south edge.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - flops
     - area (um2)
   * - synthesis (registers kept)
     - 21,503
     - 3,908
     - 11,541 with 8,427 of SRAMs
   * - detailed placement
     - 29,206 with 3,414 taps and 4,092 repair buffers and inverters
     - 3,908
     - 12,580 with the SRAMs

Placed, without taps, the slice holds 25,792 cells, close to the planned
25,000, so TUPLES stays at 8 for now. The count is taken again after the
rework below, and TUPLES is decided on that figure.

Timing
------

.. list-table::
   :header-rows: 1

   * - reading
     - WNS (ps)
     - TNS (ns)
   * - router's forecast of sign-off
     - -492.4
     - -166.0
   * - plain placement estimate
     - -66.2
     - -1.35

The forecast counts coupling on long wires, which the plain estimate leaves
out. The two differ most on long, high fan-out nets. The flow repairs
against the forecast.

Failing path groups, from the forecast:

.. list-table::
   :header-rows: 1

   * - group
     - worst (ps)
     - cause
   * - bank compare to the pick registers
     - -492
     - 14 to 22 gates and up to 430 um of wire gather four banks into one
       merge, with selects decoded from stage valid bits
   * - key to hash registers
     - -341
     - XOR trees mapped onto full-adder cells, about 640 ps of logic
   * - write request to rule banks
     - -307
     - held write data, row and bank gated by the combinational write valid,
       one net reaching about 512 SRAM pins
   * - Bloom bit number to hit
     - -242
     - 11 gates after the read, select decode folded behind the data
   * - spill queue to far banks
     - -100 to -200
     - read controls formed in the scheduler and carried 500 to 670 um

Fix
---

The pick is rebuilt as a per-bank accumulation with one cross-bank pick in
the last stage. Write grants, spill read commands and the Bloom selects
come from flops beside their SRAM, and held write data goes to the SRAM
ungated. The hash mapping is a synthesis setting. Hold at FF and the
clock tree were not run at this stage.
