r06: the contested flag, and a hash offset that did not route
=============================================================

The contested flag (Irwell-CLS specification, section Rule collisions) was
added to the RTL at 5be7e17. Before the change, the new runs
``collision_directed`` and ``collision_full`` failed on the frozen RTL in
both of the ways the review predicted, a stored rule on a contested word
read as another tuple, and a rule left out gave a lower rule with overflow
clear::

   MISMATCH for the key of cycle 14385: expected {tag 9049 action 5814902834 index 3be hit 1 overflow 0}, got {tag 9049 action 0000000000 index 000 hit 0 overflow 0}
   MISMATCH for the key of cycle 14393: expected {tag f377 action 551800477e index 3e8 hit 1 overflow 1}, got {tag f377 action 551800477e index 3e8 hit 1 overflow 0}
   collision_full: ideal check: key bff37928...8a gives {tag bff3 ... hit 0 overflow 0} without overflow, the ideal classifier hit 1 index cba

With the flag, both pass, as do the twelve sign-off runs. The slice was laid
out with the flow of r05 in a build of its own (trial1). Synthesis gave 20,944
cells against 20,930, global routing passed, and the flow's last report read
setup +45.0 ps at SS and hold +4.77 ps at FF. Detailed routing took 1,041 s
against 241 to 353 s before, because global routing had left 2,067 gcell
tracks over 115% near (120.8, 25.1) um, at the mouth of the first rule
channel, where r05 had 429 near the Bloom channel's mouth.

The review of the flag also proposed a hash offset for each tuple, so that
zero masked keys would not share word {0, 0}. With it (e809952) the slice
overflowed global routing at the same mouth::

   [WARNING GRT-9012] 10% of the die asks for more than detailed routing can fill, up to 134% near (125.4, 22.8) um.
     With 2255 tracks over 115% and 23 gcell edges short of free tracks
   [ERROR GRT-0116] Global routing finished with congestion.

Global routing counted 874 nets crossing the strip under the first rule
bank, the only gap between the western half and the rule channels, against
1,036 tracks. Three placements were tried at global route, each for a reason
read from the reports, and none passed:

.. list-table::
   :header-rows: 1

   * - change
     - result at global route
   * - target density 0.45 in place of 0.5
     - first route passed, repair then left an overflow of 1,736
   * - rule mask copy held east of the first rule bank by a region
     - 4,881 hold buffers after the tree, 215% at the worst gcell
   * - cells under the first rule bank held to 40%
     - route passed with 0 edges short, then 473 hold buffers of the global
       route stage crowded the channel mouths and the routability check
       failed

The hold buffers of the global route stage pointed to the cause. After the
tree, hold had been repaired on placement estimates, where the tree's wires
run straight across the macro columns. Routed globally, a leaf net that
crossed the Bloom column went round its end (clkbuf_leaf_7 at 81 ps at FF),
so neighbouring Bloom select flops saw up to 110 ps of skew and 139 endpoints
fell below 8 ps of hold, the worst at -71 ps. The repair then added 500 to
800 buffers in the crowded mouths. The clock tree is therefore the first
fix (r07). The hash offset was taken out again (5522d53), and the zero-key
collision is stated in the specification with its software remedy.
