source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/strap_offset.tcl
set results $::env(RESULTS_DIR)
read_db $results/2_1_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M1 and M2 follow the rails and M5 straps join them in the spine, the
# channels and the east column. M8 and M9 form a dense mesh over the whole
# die, each rail every 5 um on both layers, and via stacks join M8 to the M5
# straps. The M9 straps are the supply pins. The M5 offset is derived from
# the action SRAMs, which stand elsewhere than in 1.0.
# A slice draws its current at the middle of its M5 pins, half way up the
# slice, so a VSS and a VDD strap of M8 straddle that line (y = 55.08 in the
# south row and 190.08 in the north row, 27 pitches apart). The bump rows sit
# on M8 straps of their own rail. The M8 width and offset keep every strap
# off the slice edges, where pdngen drops the vias, and clear of the ends of
# the M5 straps beside the east SRAM, or fully over them: a partial overlap
# gives a stack with more rows of V7 than of V6.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
set m5_offset [strap_offset fakeram7_2048x39 5.4 0.312 2.0]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width 1.3 -spacing 1.0 -pitch 5.0 -offset 3.93
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.25
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The default via arrays break the kit's cut spacing: V6 cuts in the stacks
# from M5 stand 34 nm apart where 45 are asked, and V8 cuts need a pitch of
# 0.114 um.
# The stacks from M5 keep to eight rows of cuts. Filling a wide M8 strap
# gave M6 pads 1.54 um high, where M6 may be at most 0.64 um across
# (M6.W.2), and one more row of V7 than of V6, so that M7 did not enclose
# the end cuts of V7 (V7.M7.EN.1). Eight rows leave pads 0.6 um high and put
# every V7 cut over a V6 cut.
set stack_rows 8
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices
# Each slice's supply pins are its M5 straps, which the mesh reaches by stacks
# from M8.
define_pdn_grid -name slices -macro -cells cls_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_rows

# action SRAMs
define_pdn_grid -name action -macro -cells fakeram7_2048x39 -halo 2.0 -voltage_domains CORE
add_pdn_connect -grid action -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/2_2_pdn.odb
write_def $results/2_2_pdn.def
