r11: the grade closed at 740 ps by restructuring
=================================================

The first run (r10) failed setup by 63 ps at global routing on two kinds of
path, both of them placement and buffering faults. The core reset ran from
its synchronizer through a slew-repair chain of eight buffers that went east
to the far rule bank and back west, into an AND2 that four Bloom pairs and
``stage_valid[2]`` shared over 100 um. The scheduler's ``bank_read_row``
register took its row from ``row_s3`` over a wire three and a half times
its distance. Neither path had more logic than at 833 ps.

Fix
---

The fixes were taken in the plan's order. The constraints came first
(r10): the crossing bound into the core domain from the handshake, and the
scan inputs kept at the keys' budget. Then, since the failing paths were
chains and detours rather than slow cells, the next step was the router's
own restructuring before any SLVT or upsizing that repair does not choose
by slack: every layout stage of the grade runs the router at its high
effort (``tools/timing_settings_1350.tcl``, commit 19088e0). At that effort
setup repair rebuilds the cones of failing endpoints and places the new
cells again. SLVT and sizes stay with repair, which chooses them by slack.
No RTL change was needed.

In the signed-off slice the core reset leaves its synchronizer through two
large SLVT inverters (``rebuffer5270``, ``rebuffer5271``) in place of the
chain, and the shared AND2 was rebuilt (``remap1913``) with two BUFx12f
cells that carry it to the Bloom pairs. The first run's worst path keeps
+254.0 ps at SS on sign-off's parasitics::

   u_core_reset.rst_n$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)     66.1  327.5
   _23496_/Y, rebuffer5270/Y, rebuffer5271/Y (INVx6/INVx8 SLVT)   73.9  401.4
   load_slew852/Y (BUFx2_ASAP7_75t_L)                     63.1  464.5
   remap1913/Y (AND2x2_ASAP7_75t_L)                       42.6  507.1
   rebuffer5392/Y, rebuffer5393/Y (BUFx12f_ASAP7_75t_L)  154.5  661.6
   g_bloom[3].u_pair.test_even$_SDFF_PP0_/D                4.9  666.6
   slack (MET)                                                 254.0

On the first run's netlist and constraints the change alone took global
routing from -63.4 ps to +19.2 ps (flow estimate), with no failing endpoint
and the same utilization. With the committed constraints (scan inputs
timed) the grade slice ended global routing at +2.9 ps, and detailed
routing took 3 minutes (1.0: 19 minutes) and left no router violation.
The build is deterministic: two builds of commit 5ef1e52's flow gave the
same DEF.

Results
-------

Both levels were signed off on the layouts of commit a9052a5, each in a
whole run with ``--record``, which wrote their rows in
``runs/signoff.csv``. From the slice's run::

   PASS  slack        42 of 42 items passed, 123 s
   PASS  frozen       4 of 4 items passed, 113 s
   PASS  ir           2 of 2 items passed, 860 s
   PASS  mutants      2 of 2 items passed, 934 s
   SIGNOFF PASS cls_slice_1350: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Slice, worst slack of each path group on sign-off's parasitics (``make group-slack-1350``)
   :header-rows: 1

   * - group
     - 1.1 slice timed at 740 ps (reference)
     - 2.0 slice
   * - core_clk setup at SS
     - -15.4 ps (Bloom hit into ``bank_read_row``)
     - +30.5 ps (Bloom SRAM read into ``hit``)
   * - core_clk hold at FF
     - +11.1 ps
     - +9.7 ps
   * - ring_clk setup at SS
     - +1097.1 ps
     - +957.9 ps
   * - ring_clk hold at FF
     - +10.8 ps
     - +12.8 ps
   * - crossings' bound (path delay) at SS
     - +607.8 ps of 1380 ps
     - +540.3 ps of 1380 ps
   * - asynchronous (raw resets) at SS
     - +731.0 ps
     - +729.4 ps

.. list-table:: Slice, before and after
   :header-rows: 1

   * - figure
     - 1.0 release (r08)
     - 2.0
   * - setup at SS, sign-off
     - +61.2 ps at 833 ps
     - +30.5 ps at 740 ps
   * - hold at FF, sign-off
     - +10.8 ps
     - +9.7 ps
   * - placed cells
     - 26,197
     - 25,807
   * - standard-cell area
     - 4,289.5 um2
     - 4,229.7 um2
   * - utilization (check ``utilization-slice``)
     - 54.1%
     - 53.83%
   * - SLVT
     - 3.5% of the slice's cells
     - 4.0%
   * - static drop (limit 0.8% in 1.0, 0.6% in 2.0)
     - 0.46%
     - 0.38% (2.6 mV)
   * - power at TT
     - 40.9 mW
     - 45.4 mW
   * - worst clock-tree pin slew at SS
     - 56.5 ps
     - 62.4 ps
   * - mutants
     - 29 of 30, control 20 of 20
     - 29 of 30, control 20 of 20

The area of the fixes is negative: the grade slice has 60 um2 less cell
area than 1.0, because the rebuilt cones replaced the buffer chains that
1.0's repair had left. The one mutant that survives is the one of 1.0 and
1.1 (``request_sync`` stuck at 1 in the core handshake, equivalent under
every sequence that the specification allows).

The slice's hold at FF, +9.7 ps, is 0.3 ps under the 10 ps that the slice
keeps for flat timing inside the top (Irwell-CLS specification, section
Hold margin of the slice). Flat timing of the grade reads hold +10.4 ps at
FF on the flow's parasitics, so the margin was not needed there, but it is
thinner than in 1.0.

The top was built on the grade slice's views with the 1.0 floorplan, tree
and mesh, and signed off in one whole run::

   PASS  ir           2 of 2 items passed, 494 s
   PASS  drc          3 of 3 items passed, 1401 s
           note: the deck ran on 255 of the die's 1275 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS cls_top_1350: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table:: Top and die, before and after
   :header-rows: 1

   * - figure
     - 1.1 (r09)
     - 2.0
   * - setup at SS, sign-off
     - +72.7 ps at 833 ps
     - +52.0 ps at 740 ps
   * - hold at FF, sign-off
     - +10.1 ps
     - +7.3 ps
   * - lookups per microsecond (goal at least 675)
     - 600.2
     - 675.7
   * - flat setup at SS / hold at FF, ``func``
     - +55.9 / +10.2 ps
     - +26.2 / +10.4 ps
   * - flat setup through the top's key, result and scan pins
     - +93.1, +75.6, +67.7 ps
     - +47.5, +52.7, +57.8 ps
   * - static drop of the top / both levels (limits 2.4% and 3%)
     - 1.95% / 2.41%
     - 2.16% / 2.54%
   * - power at TT
     - 176.6 mW
     - 196.1 mW
   * - placed cells, top / die
     - 4,904 / 110,124
     - 4,910 / 108,138
   * - SLVT share of the die
     - 3.4%
     - 4.0% (slice 4.0%, top 3.3%)
   * - worst clock-tree pin slew at SS, top
     - 47.7 ps
     - 56.0 ps
   * - mutants and coverage
     - 30 of 30, 100% of lines and branches
     - 30 of 30, 100% of lines and branches

The project's checks on the grade's layouts (``make checks-1350``) passed
14 of 14: flat timing in both modes at SS and FF, clock-path slew under
80 ps at every tree pin at SS, TT and FF (worst 62.4 ps in the slice,
56.0 ps in the top), scan shift through every chain, no unknown control
output after reset, the workload on the routed netlists at 17 cycles with
no spread at 740 ps, SLVT per level and for the die, the 11.988 um channels,
slice utilization and both floorplans, and the drop of both levels
together. The flat boundary excerpts are ``r11_flat_boundaries_func.txt``
and ``r11_flat_boundaries_shift.txt``.

The scan inputs in ``func`` meet the keys' budget: the worst, from the
top's ``scan_in`` into NW, keeps +57.8 ps at SS where the 1.1 layout missed
by 25.3 ps. The top's hold at FF, +7.3 ps, is the thinnest margin of the
grade (1.1: +10.1 ps). The top's mesh was not changed, since its drop
stayed 0.24 points under its share.

Steps of the plan that were not needed: no SLVT was assigned beyond what
repair chose by slack (4.0% of the slice's cells and 3.3% of the top's),
no clock arrival was moved at a failing register, the key and result
registers kept the places that the 1.0 floorplan gives them (the top's key,
result and scan pins kept +47.5, +52.7 and +57.8 ps), and no upsizing or
RTL change was made outside repair. No endpoint failed after detailed
routing, so no ECO stage on the routed database was needed. The drop was read from the sign-off
runs of the routed layouts, which the flow reached a few minutes after
placement, and not estimated separately at placement.

Not run here: the DRC deck covered the default draw of windows (53 of 264
in the slice, 255 of 1275 in the top); ``make drc-draws`` runs two more
seeds on each grade level and on the 1.1 slice.
