# release 2.2, the divert bit on the 2.1 base: the constraints of 2.1
# (cls_top_spare.shift.sdc) under 2.2's own name
# times in ps, capacitance in fF

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_max_transition -clock_path 80 [all_clocks]

# scan_en is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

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

# chains 0 to 2 shift on core_clk and chain 3 on ring_clk
set core_inputs [get_ports {key_valid key_data[*] scan_in[0] scan_in[1] scan_in[2]}]
set core_outputs [get_ports {result_valid result_data[*] scan_out[0] scan_out[1] scan_out[2]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[3]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[3]}]

# core_clk interface
set_input_delay {*}[at_mean_arrival core_clk] -max 3000 $core_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 3000 $core_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $core_outputs

# ring_clk interface
set_input_delay {*}[at_mean_arrival ring_clk] -max 3000 $ring_inputs
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_inputs
set_output_delay {*}[at_mean_arrival ring_clk] -max 3000 $ring_outputs
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_outputs

# crossings
# The tester runs both clocks from one source, but the design keeps them
# asynchronous, so the functional bounds stay (one core period into the ring
# domain, 1380 ps into the core domain) and hold does not apply.
set_max_delay 740 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1380 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# no hold check between asynchronous clocks, see above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# resets
# The raw resets are asserted asynchronously and reach only the first two flops
# of each reset synchronizer. The functional core period bounds their spread.
set_max_delay 740 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# asynchronous inputs have no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
