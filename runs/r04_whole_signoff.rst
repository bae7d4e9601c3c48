r04: first whole sign-off runs of both levels
=============================================

After r03 the top's misses were fixed in the flow: each SRAM clock pin got a
buffer pair of its own beside the pin (clock slew at TT from 144 ps to
26 ps), the M5-to-M8 supply stacks keep to eight rows (M6.W.2 and
V7.M7.EN.1 cleared), detailed routing starts at M2 (an M1 jog over a V0
broke V0.M1.AUX.3 in the slice), and the slice's timing views leave scan_en
free so that the top times the scan links into each slice. Both levels
were rebuilt from synthesis, and the sign-off command ran whole on each,
the slice first.

.. list-table::
   :header-rows: 1

   * - figure
     - cls_slice (slice_whole)
     - cls_top (top_whole)
   * - setup at SS
     - +88.1 ps
     - +81.1 ps
   * - hold at FF
     - +1.0 ps
     - +9.1 ps
   * - clock slew at TT
     - 36.4 ps
     - 25.8 ps
   * - power at TT, workload
     - 40.8 mW
     - 176.3 mW
   * - static drop
     - 0.41%
     - 32.1% (VDD), 85.2% (VSS)
   * - mutants caught
     - 22 of 30
     - 19 of 30
   * - bench, coverage, gate simulation
     - pass
     - pass

Every other check passed on both levels, DRC and LVS included. From the
top's log::

   PASS  gatesim      22 of 22 items passed
   PASS  power        4 of 4 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 32.085 % (at most 2), 225 mV at u_slice_sw (44.086, 62.26)
           fail drop/VSS: 85.152 % (at most 2), 596 mV at u_slice_sw (43.909, 62.279)
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL cls_top (not signed off): 25 passed; failed: ir; open: mutants, levels

Static drop
-----------

The feed points stood in one row of bumps along the spine. A 50 um grid of
bumps over the whole die (run top_ir2) brought the drop to 13.9% (VDD) and
21.6% (VSS), still worst inside the south-west slice, ten micrometres from a
bump. The loss therefore lies in the path from the top's mesh into the
slices, not in the distance to the bumps, and VSS loses more than VDD. The
cause is being traced in the via stacks between the top's M8 and the
slices' M5 straps. The top is not signed off on this item.

Mutants
-------

Both draws missed the 85% bar, because the testbench used few rules in few
tuples, banks, rows and slices, with small priorities. The survivors were
answered with a run that fills every slice, tuple and bank (full_table),
read frames with non-zero data words, and rule writes waiting on spills in
every slice. With that testbench the top's draw caught 29 of 30 and 20 of
20 in control logic (run mutants2). The whole runs above were made with the
earlier testbench.

Hold in the slice
-----------------

The slice's hold slack at FF is 1.0 ps (g_tuple[5].u_hash.hash[4] to
hash[20]). It passes, but flat timing of a block inside its top has read 4
to 6 ps worse than the block alone, so this path is the first to watch.

Clock slew inside the slice
---------------------------

make clock-slew-slice, which reads the slew at every pin of the clock tree
at TT, fails on one buffer input (clkbuf_leaf_0__05092_/A, 103 ps against
60 ps): the branch behind a clock gate has to go round an SRAM column,
which blocks M1 to M4, and detours about 170 um on M4 and M5. Register and
clock gate pins stay at or under 48.5 ps, which is what sign-off's clocks
check counts, and that check passes. No fix has been found yet.
