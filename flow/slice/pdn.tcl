source $::env(FLOW_DIR)/libraries.tcl
set results $::env(RESULTS_DIR)
read_db $results/2_1_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M1 and M2 follow the rails. The M5 straps run north to south over the whole
# slice, across the M4 supply pins of the SRAMs, and are the slice's supply
# pins, which the top joins from above. The offset keeps every strap pair at
# least 0.2 um from the macro edges and from the row ends at their halos,
# where it would cover only part of an SRAM's M4 pins or lose its rail vias.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM grid
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram_256x128} -halo 2.0 -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/2_2_pdn.odb
write_def $results/2_2_pdn.def
