r02: the reworked slice routed and signed off in part
=====================================================

The slice RTL was reworked after r01 (bank-local picks, write grants and
spill read commands from flops beside each SRAM, predecoded Bloom selects,
clock-gated mask words), the full-adder cell was barred in the slice's
synthesis so the hash maps to XOR2 trees, and the flow was extended through
clock tree, global and detailed routing, fill and GDS. The flow's timing aim
changed from a forecast with crosstalk margins to the plain table-based
reading, because sign-off times the extracted layout from the Liberty tables
alone.

Changes that the layout forced
------------------------------

The first global route overflowed at the mouths of the 14 um channels: about
700 nets had to leave the first rule channel where 662 tracks were counted,
and about 870 the Bloom channel. The channels were widened to 22 um (Bloom)
and 18 um (rule banks), and cells below the channel mouths were held to 40%
density during global placement. That cut the predicted first-pass router
violations from 9,492 to 2,687, and the global route then ended with no
overflow. Abutting macro backs left 20 nm slivers with five M4 spacing
violations, so macro backs keep a 0.432 um gap and stacked Bloom SRAMs a
0.54 um gap.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - note
   * - detailed placement
     - +105.3
     -
     - 52% utilization
   * - clock tree
     - +123.4
     - +8.0
     - core tree 238 to 250 ps, skew 11.6 ps
   * - global route
     - +9.0
     - +8.05
     - no overflow
   * - detailed route
     - +69.8
     - +5.4
     - 0 router violations, 0 antenna violations, 259 s
   * - sign-off (extracted)
     - +84.6
     - +4.8
     - run slice_r1

Placed, the slice holds 24,252 cells without taps and fill: 4,248 flops,
133 clock gates, 310 clock buffers and 3,013 repair buffers and inverters.
TUPLES stays at 8. Nine tuples would add about 1,500 cells and a fifth Bloom
SRAM, which breaks the 34 macros of the requirement for no gain in nearness
to 25,000.

Sign-off
--------

The sign-off command ran every group but function on the routed slice
(logic, timing, layout, decks, project). From its log::

   PASS  structure    6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  crossings    1 of 2 items passed
   FAIL  sdc          13 of 21 items passed
   ERROR power        0 of 1 items passed
   ERROR ir           0 of 1 items passed
   figures: setup_slack_ns=0.084646 hold_slack_ns=0.004841 cell_area_um2=4125.6

Crossings failed because none was listed, and sdc because the slice's own
port budgets were not stated in its configuration. Both were added and a
rerun of those two checks passed (run slice_sdc). Power and IR drop could not
run, because the workload of the testbench stops on the final netlist at
time 0.1 ns ("reset asserted at a clock edge"), a check of the testbench's
own that the netlist's reset timing trips. The DRC deck ran on 53 of the
die's 264 windows, as the command samples them. The function group (bench,
coverage, mutants, gate simulation) was not run, because the testbench does
not yet build in a usable time.
