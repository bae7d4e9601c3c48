source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(NETLIST_DB)
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(NETLIST_FILE)
