=============================
Irwell-CLS integration notes
=============================

Irwell-CLS is delivered as one hard macro, ``cls_top``, of 508.302 x
245.16 um. It contains four placed copies of the hardened slice ``cls_slice``
and two action SRAMs. A line card carries eight of these, one per 400GbE
port, with their control rings chained.

Views
=====

``make handoff`` collects the views of the routed design in
``build/handoff``.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - ``cls_top.gds``
     - the top's layout with the four slices merged in; the SRAMs are the
       kit's abstract cells
   * - ``cls_top.v``
     - the top's netlist, with ``cls_slice`` as a module of its own
       (``cls_slice.v``)
   * - ``cls_top.spef``, ``cls_slice.spef``
     - extracted parasitics of each level; the slice's file is read once for
       each instance (``read_spef -path u_slice_nw`` and so on)
   * - ``cls_slice.lef``, ``cls_slice_{SS,TT,FF}.lib``
     - the slice's abstract and timing views, one corner a file
   * - ``cls_top.func.sdc``, ``cls_top.shift.sdc``
     - the constraints of both modes

Ports and pins
==============

The ports, their widths and their formats are given in the Irwell-CLS
interface, section Ports. The key pins lie on the west edge at the spine,
the result pins on the east edge, ring, clock and reset pins on the south
edge in the channel between the south slices, and the scan pins on the north
edge in the channel between the north slices. Signal pins are on M4 to
M6. The supply nets are VDD and VSS.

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
     - TT (ns)
     - FF (ns)
   * - ``core_clk``
     - 0.427
     - 0.325
     - 0.266
   * - ``ring_clk``
     - 0.345
     - 0.260
     - 0.210

These figures come from the sign-off run of the routed top (run top_r1). The
registers on both sides of every slice port see the same clock to within
12 ps at SS, so timing across the levels is flat timing of ordinary
register paths. The slice's own port budgets keep 420 ps (key inputs) and
330 ps (result outputs) of each cycle outside the slice, and 3.0 ns of each
ring cycle, in all four placed contexts.

Resets and the ring
===================

Both resets are asynchronous, active low, and must be held low for the
minimum length that the interface gives, section Resets. Keys and ring words
presented during a reset are dropped. The ring output of one classifier
feeds the ring input of the next, and the hop count of a frame runs on from
one classifier to the next, five nodes to a classifier.

Power
=====

The top's mesh is on M8 and M9. Each rail is fed at one point on every M9
strap under a bump, with the bumps of each rail 50 um apart along the
spine; the points are listed in the sign-off configuration of the top. The
static drop budget is 2.2% of the supply in the top and 0.8% in a slice, 3%
in all.
