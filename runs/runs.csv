run,level,commit,stage reached,WNS (ps),TNS (ns),hold WNS (ps),overflow,DRC,cells,std cell area (um2),utilization (%)
r01,cls_slice,a875e34,detailed placement,-492.4 predicted / -66.2 estimate,-166.0 / -1.35,+3.6 at SS (FF not run),not routed,not routed,29206 (3414 taps),4053,53.3
r02,cls_slice,252c9b8,GDS and sign-off (all groups but function),+84.6 sign-off (+69.8 flow),0,+4.8 sign-off (+5.4 flow),0 after repair,0 router; DRC deck clean in 53 of 264 windows,24252 placed (3422 taps and fill apart),4126,53
r03,cls_top,b480e4a,GDS and sign-off (all groups but function),+87.0 sign-off (+83.1 flow),0,+9.5 sign-off (+9.6 flow),0,0 router; 258 DRC markers in 255 of 1275 windows,5139 placed top cells (5839 taps and fill apart),707,82.2 with the slices
r04,cls_slice,8f01508,whole sign-off (slice_whole),+88.1 sign-off,0,+1.0 sign-off,0,0 router; 0 DRC in 53 of 264 windows,23883 placed,4105,53.3
r04,cls_top,8f01508,whole sign-off (top_whole),+81.1 sign-off,0,+9.1 sign-off,0,0 router; 0 DRC in 255 of 1275 windows,5072 placed top cells,,82.2 with the slices
r05,cls_slice,a382a11,whole sign-off PASS (cls_slice),+88.1 sign-off,0,+1.0 sign-off,0,0 router; 0 DRC in 53 of 264 windows,23883 placed,4105,53.3
r05,cls_top,a382a11,whole sign-off PASS (cls_top),+65.8 sign-off,0,+10.1 sign-off,0,0 router; 0 DRC in 255 of 1275 windows,5128 placed top cells,705,82.2 with the slices
r06,cls_slice,5be7e17,detailed route (trial1),+45.0 flow,0,+4.8 flow,0 (2067 tracks over 115%),0 router,20944 synthesized,,
r06,cls_slice,e809952,global route (trial2),not reached,,,"GRT-0116, 23 gcell edges short",not routed,21014 synthesized,,
r07,cls_slice,5be7e17 + tree fixes,whole sign-off (trial3),+99.4 sign-off,0,+10.6 sign-off,0,0 router; 0 DRC in 53 of 264 windows,25941 placed,4296,54.1
r07,cls_top,5be7e17 + tree fixes,whole sign-off (trial3),+67.6 sign-off,0,+9.1 sign-off,0,0 router; 0 DRC in 255 of 1275 windows,,698,82.2 with the slices
r07,cls_slice,7c825bc,clocks slack corners (trial4),+93.8 sign-off,0,+11.9 sign-off,0,0 router,,,
r08,cls_slice,26c3242,make signoff from a clean checkout (first),+93.8 sign-off,0,+11.9 sign-off,0,0 router; 0 DRC in 53 of 264 windows,26039 in the netlist,,54.1
r08,cls_slice,d29a06f,make signoff from a clean checkout (release),+61.2 sign-off,0,+10.8 sign-off,0,0 router; 0 DRC in 102 of 264 windows over three seeds,26197 placed,4290,54.1
r08,cls_top,d29a06f,make signoff from a clean checkout (release),+73.1 sign-off,0,+10.1 sign-off,0,0 router; 0 DRC in about 550 of 1275 windows over three seeds,4904 placed top cells,691,82.2 with the slices
r09,cls_slice,95a175a,make signoff from a clean checkout: 1.0 rebuilt and signed off; 1.1 slice ECO signed off but for its nets_rerouted goal,+60.8 sign-off (1.1),0,+10.8 sign-off (1.1),0,0 router; 0 DRC in 53 of 264 windows,26305 placed (108 added by the ECO),4305,54.1
r09,cls_slice,8aee0b1,1.1 slice signed off under the release bars on the same build,+60.8 sign-off,0,+10.8 sign-off,0,0 router; 0 DRC in 53 of 264 windows,26305 placed,4305,54.1
r09,cls_top,8aee0b1,1.1 top (1.0 layout with the 1.1 slice) signed off on the same build,+72.7 sign-off,0,+10.1 sign-off,0,0 router; 0 DRC in 255 of 1275 windows,4904 placed top cells,691,82.2 with the slices
r09,cls_slice,1c81278,make signoff SIGNOFF_FLAGS=--release from a clean checkout: 1.0 and 1.1 all PASS,+60.8 sign-off (1.1),0,+10.8 sign-off (1.1),0,0 router; 0 DRC in 53 of 264 windows,26305 placed,4305,54.1
r09,cls_top,1c81278,make signoff SIGNOFF_FLAGS=--release from a clean checkout: 1.0 and 1.1 all PASS,+72.7 sign-off (1.1),0,+10.1 sign-off (1.1),0,0 router; 0 DRC in 255 of 1275 windows,4904 placed top cells,691,82.2 with the slices
r10,cls_slice,a6d860d,2.0 first run through global routing (740 ps; scan inputs not timed),-63.4 flow estimate,-0.37,+15.0 flow,786 before reroute passes; forecast routes (121% tightest),not routed,,,53.9
r10,cls_top,a6d860d,2.0 first run through global routing on the slice's global-route views,+48.8 estimate,0,,forecast routes (68% tightest),not routed,,,82.2 with the slices
r10,cls_slice,a6d860d,1.1 routed slice timed at 740 ps with the 2.0 constraints (reference),-15.4 on 1.1 sign-off parasitics,-0.05,+11.1,0,0,26305 placed,4305,54.1
r11,cls_slice,a9052a5,2.0 whole sign-off with --record (high-effort flow),+30.5 sign-off,0,+9.7 sign-off,0,0 router; 0 DRC in 53 of 264 windows,25807 placed,4230,53.8
r11,cls_top,a9052a5,2.0 whole sign-off with --record,+52.0 sign-off,0,+7.3 sign-off,0,0 router; 0 DRC in 255 of 1275 windows,4910 placed top cells,699,82.2 with the slices
r12,cls_slice,bc45c41,make signoff SIGNOFF_FLAGS=--release from a clean checkout: 1.0 1.1 and 2.0 all PASS,+30.5 sign-off (2.0),0,+9.7 sign-off (2.0),0,0 router; 0 DRC in 53 of 264 windows (three seeds on r11's layout),25807 placed,4230,53.8
r12,cls_top,bc45c41,make signoff SIGNOFF_FLAGS=--release from a clean checkout: 1.0 1.1 and 2.0 all PASS,+52.0 sign-off (2.0),0,+7.3 sign-off (2.0),0,0 router; 0 DRC in 255 of 1275 windows (three seeds on r11's layout),4910 placed top cells,699,82.2 with the slices
r13,cls_slice_t6,dbe7ea9,trial through global routing on the fixed outline 189.648 x 110.16 um,+49.1 estimate,0,+15.0 estimate,none reported,not routed,20298 at global routing (2980 taps apart),3418,53.75
r13,cls_top_t6,dbe7ea9,trial through global routing on the views of the slice's global route,+75.3 estimate,0,+8.3 estimate at FF,none reported,not routed,4318 top cells at global routing,646,81.3 with the slices
r13,cls_slice_t6,dbe7ea9,trial slice routed in detail and finished; sign-off slack and electrical only,+48.3 sign-off (+47.0 flow),0,+15.3 sign-off (+15.5 flow),0,0 router; deck not run,21153 routed (taps and fill apart),3485,54.07
r14,cls_slice_t6,0eeed9e,3.0 whole sign-off with --record,+48.3 sign-off,0,+15.3 sign-off,0,0 router; 0 DRC in 46 of 228 windows (three seeds),21153 placed,3485,54.07
r14,cls_top_t6,0eeed9e,3.0 whole sign-off with --record; first run on a top placed with the trial's views replaced,+38.9 sign-off (first run +37.8),0,+9.8 sign-off,0,0 router; 0 DRC in 230 of 1150 windows,4724 placed top cells,679,81.3 with the slices
r15,cls_slice_t6,a8f9cd4,make signoff SIGNOFF_FLAGS=--release from a clean checkout: 3.0 1.0 1.1 and 2.0 all PASS,+48.3 sign-off (3.0),0,+15.3 sign-off (3.0),0,0 router; 0 DRC in 46 of 228 windows (three seeds on r14's layout),21153 placed,3485,54.07
r15,cls_top_t6,a8f9cd4,make signoff SIGNOFF_FLAGS=--release from a clean checkout: 3.0 1.0 1.1 and 2.0 all PASS,+38.9 sign-off (3.0),0,+9.8 sign-off (3.0),0,0 router; 0 DRC in 230 of 1150 windows (three seeds on r14's layout),4724 placed top cells,679,81.3 with the slices
r16,cls_slice_spare,ef366a3,first 2.1 slice (square grid of 22 groups) through whole sign-off; the spare check found the groups off their points,+38.0 sign-off,0,+11.7 sign-off,0,0 router,26104 placed,,
r16,cls_slice_spare,39cd3de,2.1 whole sign-off with --record (21 groups),+32.1 sign-off (-22.8 flow at global route; 2.0 +2.9),0,+11.6 sign-off,778 before reroute passes; 0 after,0 router; 0 DRC in 53 of 264 windows,26197 placed (25819 + 378 spares),4322,54.22
r16,cls_top_spare,39cd3de,2.1 whole sign-off with --record (15 groups),+41.6 sign-off (+15.0 flow at global route; 2.0 +42.1),0,+10.0 sign-off,0,0 router; 0 DRC in 255 of 1275 windows,5329 placed top cells (5059 + 270 spares),730,82.2 with the slices
r17,cls_slice_t6,5d82669,make signoff SIGNOFF_FLAGS=--release from a clean checkout stopped after five configurations: 3.0 and 1.0 and the 1.1 slice PASS,+48.3 sign-off (3.0),0,+15.3 sign-off (3.0),0,0 router; DRC as r15,21153 placed,3485,54.07
r17,cls_top_t6,5d82669,make signoff SIGNOFF_FLAGS=--release from a clean checkout stopped after five configurations: 3.0 and 1.0 and the 1.1 slice PASS,+38.9 sign-off (3.0),0,+9.8 sign-off (3.0),0,0 router; DRC as r15,4724 placed top cells,679,81.3 with the slices
r17,cls_slice_spare,5d82669,DRC draws with seeds 2 and 3 on the 2.1 slice (r16's layout rebuilt to its digests),+32.1 sign-off (r16),0,+11.6 sign-off (r16),0,0 router; 0 DRC in 53 of 264 windows for each seed,26197 placed (25819 + 378 spares),4322,54.22
r17,cls_top_spare,5d82669,DRC draws with seeds 2 and 3 on the 2.1 top (r16's layout rebuilt to its digests),+41.6 sign-off (r16),0,+10.0 sign-off (r16),0,0 router; 0 DRC in 255 of 1275 windows for each seed,5329 placed top cells (5059 + 270 spares),730,82.2 with the slices
r18,cls_slice_spare,967709f,make signoff SIGNOFF_FLAGS=--release with SIGNOFF_RELEASES 2.1 then 2.0 from a clean checkout: 2.1 PASS and its digests equal,+32.1 sign-off,0,+11.6 sign-off,0,0 router; 0 DRC in 53 of 264 windows,26197 placed (25819 + 378 spares),4322,54.22
r18,cls_top_spare,967709f,make signoff SIGNOFF_FLAGS=--release with SIGNOFF_RELEASES 2.1 then 2.0 from a clean checkout: 2.1 PASS and its digests equal,+41.6 sign-off,0,+10.0 sign-off,0,0 router; 0 DRC in 255 of 1275 windows,5329 placed top cells (5059 + 270 spares),730,82.2 with the slices
r18,cls_slice_1350,3664af3,second command on r18's build with SIGNOFF_RELEASES 2.0: 1.0 and 2.0 at their digests and 2.0 PASS,+30.5 sign-off,0,+9.7 sign-off,0,0 router; 0 DRC in 53 of 264 windows,25807 placed,4230,53.8
r18,cls_top_1350,3664af3,second command on r18's build with SIGNOFF_RELEASES 2.0: 1.0 and 2.0 at their digests and 2.0 PASS,+52.0 sign-off,0,+7.3 sign-off,0,0 router; 0 DRC in 255 of 1275 windows,4910 placed top cells,699,82.2 with the slices
r19,cls_slice_divert,f0e7ff7,ECO stage on the routed 2.1 slice (metal only) and whole sign-off with --record: PASS,+32.0 sign-off,0,+11.6 sign-off,0,0 router markers on the branches; 0 DRC in the default draw and seeds 44 69 21 10,26197 placed (25819 + 378 spares of which 22 used),4322,54.22
r19,cls_top_divert,f0e7ff7,2.1's top layout with the 2.2 slice in its GDS and whole sign-off with --record: PASS,+41.6 sign-off,0,+10.0 sign-off,0,0 router; 0 DRC in 255 of 1275 windows for the default draw and seeds 2 and 3,5329 placed top cells (5059 + 270 spares),730,82.2 with the slices
r20,cls_slice_t6,40e768d,new layout of 3.0 from the mended sources and whole sign-off: FAIL (static drop 0.674% over 0.6%; gate-level runs from one random start); not kept,+76.4 sign-off,0,+15.0 sign-off,0,0 router; 0 DRC in 46 of 228 windows,not kept,3456.1,not kept
r20,cls_slice_t6,9010a10,ECO of the refusal on the released 3.0 slice (2 cells added) and whole sign-off with --release: PASS,+48.3 sign-off,0,+15.3 sign-off,0,0 router; 0 DRC in 46 of 228 windows,21155 placed,3484.8,54.07
r20,cls_top_t6,9010a10,ECO of the refusal on the released 3.0 top (2 cells added) and whole sign-off with --release: PASS,+38.8 sign-off,0,+9.8 sign-off,0,0 router; 0 DRC in 230 of 1150 windows,4726 placed top cells,679.4,81.3 with the slices
r20,cls_slice_divert,9010a10,metal-only ECO on the routed 2.1 slice (26 spares) and whole sign-off with --release: PASS,+32.0 sign-off,0,+11.6 sign-off,0,0 router markers on the branches; 0 DRC in the default draw and seeds 44 69 21 10 104 105 108 (every changed window checked),26197 placed (25819 + 378 spares of which 26 used),4322.2,54.22
r20,cls_top_divert,9010a10,metal-only ECO on the routed 2.1 top (3 spares) and whole sign-off with --release: PASS,+41.6 sign-off,0,+10.0 sign-off,0,0 router markers on the branches; 0 DRC in 255 of 1275 windows,5329 placed top cells (5059 + 270 spares of which 3 used),729.5,82.2 with the slices
