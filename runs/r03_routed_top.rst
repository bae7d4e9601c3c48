r03: the top routed on the routed slice views
=============================================

The top was taken from detailed placement through its clock trees, global
and detailed routing, fill and a GDS merged with the slice's GDS, on the
routed slice's LEF and per-corner Liberty views.

Two changes were forced by the router. None of the 184 pins of the
mirrored south slices had an access point (DRT-0073): the pins are 0.084 um
M5 stubs, and with the platform's M6 track offset no via fits inside them in
the MX orientation. An M6 offset of 0.052 um is the only one that reaches
the pins of both rows. The supply stacks from M5 to M8 took a cut pitch of
0.078 um, which moved V6 spacing from 34 nm to 46 nm.

The slice clock pins are buffered so that they arrive early by the routed
slice's own latency to its port registers (237.6 ps for core_clk and
189.5 ps for ring_clk at SS). Every pin landed within 4 ps of its target,
and the registers on the two sides of each slice port see the same clock
to within 12 ps at SS.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - note
   * - clock tree, before repair
     - +41.0
     - -52.2
     - 215 hold endpoints
   * - clock tree, after repair
     - +11.7
     - +8.0
     - 700 hold buffers
   * - global route, after repair
     - +77.7
     - +8.2
     - no overflow
   * - detailed route
     - +83.1
     - +9.6
     - 0 router violations
   * - sign-off (run top_r1)
     - +87.0
     - +9.5
     -

Flat timing of the routed top with the four routed slices and their SPEF
(run checks_r1): func setup +69.8 ps at SS and hold +5.4 ps at FF; shift
setup +142.4 ps and hold +5.4 ps. The worst setup path is inside the slices
(u_scheduler.bank_read_row); the worst hold is a slice scan link.

Sign-off on the top failed these items (run top_r1)::

   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 144.13 ps (at most 60), u_result_resolve.resolved_index[5]$_DFF_P_/CLK; 8 of 1019 pins over
   FAIL  constrained  17 of 19 items passed
           fail endpoints/func: 16 endpoints are unconstrained: u_key_intake.data[8]$_DFF_P_/SI, ... u_slice_ne/scan_in[0] ...
   FAIL  drc          3 of 6 items passed
           fail rule/M6.W.2: 232 of 'Max. vertical width of M6 : 640nm'
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...'
           fail rule/V7.M7.EN.1: 25 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
   FAIL  crossings, sdc: nothing listed yet for the top

The slew comes from one leaf buffer that drives both action SRAM clock
pins and twelve flops spread over 62 um. The unconstrained endpoints are
the scan links into and out of the slices: the slice's views were written
with scan_en held at 0, so they carry no scan arcs. The slice's views now
leave scan_en free, the crossings and scan-in budgets are listed, and the
clock-tree and power-stack fixes are under way. Power and IR drop did not
run, because the workload on the final netlist did not build at that time.
