# release 2.2, the divert bit on the 2.1 base: the constraints of 2.1
# (cls_top_spare.func.sdc) under 2.2's own name
# times in ps, capacitance in fF

# clocks
create_clock -name core_clk -period 740 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_max_transition -clock_path 80 [all_clocks]

# scan_en is low in functional mode, so the scan muxes and clock gate test enables are out of every path
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the fakeram macros have a typical view only, so their delays carry 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports {result_valid result_data[*]}]
set_load 4 [get_ports {ring_out_valid ring_out_data[*] scan_out[*]}]

source /opt/signoff/sdc.tcl

# The parser and the packet editor set the key and result budgets, which the
# grade keeps: at 740 ps the top has 365 ps for a key and 325 ps for a result.
# In the functional mode the scan inputs keep the budget of the keys, so that
# their paths to the scan-data pins are met although scan_en holds them
# unselected.
set core_inputs [get_ports {key_valid key_data[*] scan_in[0] scan_in[1] scan_in[2]}]
set core_outputs [get_ports {result_valid result_data[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[3]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

# core_clk interface
set_input_delay {*}[at_mean_arrival core_clk] -max 375 $core_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 415 $core_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $core_outputs

# ring_clk interface
set_input_delay {*}[at_mean_arrival ring_clk] -max 2000 $ring_inputs
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_inputs
set_output_delay {*}[at_mean_arrival ring_clk] -max 2000 $ring_outputs
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_outputs

# crossings
# core_clk and ring_clk are asynchronous. Into the ring domain every crossing
# is a two-flop synchronizer or data held stable behind one, bounded by one
# core period. Into the core domain the command and staging words are launched
# with or before the request, and the core reads them only once the request
# has passed both synchronizer flops, two core edges after the first flop
# caught it. Two periods less 100 ps for setup and the skew of both trees
# gives 1380 ps.
set_max_delay 740 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1380 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# no hold check between asynchronous clocks, see above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# resets
# The raw resets are asserted asynchronously and reach only the first two flops
# of each reset synchronizer. One core period bounds the spread of their
# arrival, which the four-cycle key guard covers.
set_max_delay 740 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# asynchronous inputs have no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
