source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/2_1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# a VDD and a VSS strap (0.12 um wide, 0.072 um apart) every 5.4 um are the
# slice's supply pins
source $::env(FLOW_DIR)/strap_offset.tcl
set pitch 5.4
set halo 2.0
set offset [strap_offset {fakeram_256x64 fakeram_256x128} $pitch 0.312 $halo]

define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram_256x128} -halo $halo -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/2_2_pdn.odb
write_def $::env(RESULTS_DIR)/2_2_pdn.def
