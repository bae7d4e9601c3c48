# the slice's functional constraints with a clock-path limit under what its trees reach
source constraints/cls_slice.func.sdc
set_max_transition -clock_path 20 [all_clocks]
