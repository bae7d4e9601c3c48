run,level,commit,stage reached,WNS (ps),TNS (ns),hold WNS (ps),overflow,DRC,cells,std cell area (um2),utilization (%)
r01,cls_slice,a875e34,detailed placement,-492.4 predicted / -66.2 estimate,-166.0 / -1.35,+3.6 at SS (FF not run),not routed,not routed,29206 (3414 taps),4053,53.3
