source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS_DIR)
read_db $results/2_1_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M1 and M2 follow the rails and M5 straps join them in the spine, the
# channels and the east column. The mesh is M8 and M9 over the whole die,
# each rail every 50 um so that one bump feeds each strap, and via stacks join
# it to the M5 straps. The M9 straps are the supply pins. The offsets keep
# every M5 strap clear of the SRAM edges and every M8 strap clear of the slice
# edges, where pdngen drops the vias.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.8
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 15.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The default via arrays break the kit's cut spacing: V6 cuts in the stacks
# from M5 stand 34 nm apart where 45 are asked, and V8 cuts need a pitch of
# 0.114 um.
# The stacks from M5 keep to eight rows of cuts. Filling the 1.6 um M8 strap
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
