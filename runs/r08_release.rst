r08: release 1.0 from one clean make signoff
============================================

Release 1.0 was built from a clean checkout of commit d29a06f, with an empty
build folder and 8 threads: ``make signoff SIGNOFF_FLAGS=--record`` (both
levels to GDS, the sign-off command on each, then the project's checks),
then ``make handoff`` and ``signoff run --release`` on both levels. The whole
``make signoff`` took 58.5 minutes, ``make handoff`` 3.2 minutes, and the
release runs of both levels about 40 minutes together.

A first clean run at 26c3242 gave SIGNOFF PASS on both levels, but three of
the project's fourteen checks failed. Both scan shift runs stopped on the
SRAM models' new write-spacing check, which scan shift trips by writing the
SRAMs at random, so the scan benches now leave it out (776a4a0). The slice's
clock slew check found three buffer inputs over the 80 ps clock-path limit,
on a gate output and two upper nets that the tree builder had run round a
column's end::

   over clkbuf_0__05090_/A                                             86.6 ps, limit 80 ps
   over clkbuf_4_1_0__05103__out_of_channel11692/A                     85.3 ps, limit 80 ps
   over clkbuf_0__05091_/A                                             80.4 ps, limit 80 ps

Their drivers were already an ICGx8DC and BUFx12f cells, so the wire itself
was the cause. After the tree, each net that still detours is now split at
the channel's mouth by a BUFx12f (c92334f). A buffer beside each driver, and
a downsizing by mistake, had each tipped the router's routability forecast,
and so did the split, at 4.1 violations a net after a first pass against
about 4. The slice routed clean anyway, in 13 minutes, so the forecast now
prints a warning and sign-off judges the routed layout (d29a06f).

.. list-table:: Release run
   :header-rows: 1

   * - figure
     - cls_slice
     - cls_top
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - release run
     - SIGNOFF PASS, 29 checks, record within 2%
     - SIGNOFF PASS, 30 checks, record within 2%
   * - setup at SS
     - +61.2 ps
     - +73.1 ps
   * - hold at FF
     - +10.8 ps
     - +10.1 ps
   * - static drop
     - 0.46% (3.2 mV)
     - 1.95% (13.6 mV)
   * - power at TT
     - 40.9 mW
     - 176.6 mW
   * - placed cells
     - 26,197
     - 4,904 (109,692 in the die)
   * - mutants
     - 29 of 30, control 20 of 20
     - 30 of 30, control 20 of 20
   * - DRC
     - 0 markers in 102 of 264 windows over three seeds
     - 0 markers in about 550 of 1,275 windows over three seeds

From the slice's and the top's logs::

   PASS  mutants      2 of 2 items passed, 832 s
           note: survivor 9 (all): rtl/cls_handshake_core.sv:28: u_ctrl.u_core_handshake.request_sync stuck at 1 in 'pending & request_sync', in the logic of u_ctrl.u_core_handshake.active
   SIGNOFF PASS cls_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 1437 s
           note: the deck ran on 255 of the die's 1275 windows; --seed draws others
   SIGNOFF PASS cls_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's checks, 14 passed and 0 failed: flat timing setup +56.1 ps at
SS and hold +10.2 ps at FF in both modes; the worst clock tree pin at
56.5 ps (slice) and 47.7 ps (top) at SS; the workload on the routed
netlists at 17 cycles with no spread; scan shift through every chain; no
unknown control output after reset; SLVT 3.4% of the die's cells; the
channel 11.988 um; slice utilization 54.1%; the drop of top and slice
together 2.41% against 3%.

The DRC deck checks a fifth of each die's windows, drawn by the seed. The
group was run twice more on each level with seeds 2 and 3. Counted by the
windows' contents, the slice's three draws covered 102 distinct windows of
264 and the top's about 550 of 1,275, with no marker outside the rules that
stock blocks also break. The other windows are unchecked by the deck.

The remaining survivor of the slice's mutant draw changes ``active`` only
in the cycle in which the synchronized request falls while a write is
pending. In the slice ``active`` gates only ENABLE, whose pending cycle
always falls while the synchronized request is high, since the ring-side
request lasts at least one 5 ns ring cycle, so no sequence that the
specification allows tells it apart.
