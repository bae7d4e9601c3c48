# release 2.2, the divert bit on the 2.1 base: the constraints of 2.1
# (cls_slice_spare.func.sdc) under 2.2's own name. DIVERT crosses from
# ring_clk into its two-flop synchroniser on core_clk under the
# ring-to-core bound below.
# times in ps, capacitance in fF

# clocks
create_clock -name core_clk -period 740 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_max_transition -clock_path 80 [all_clocks]

# scan_en is low in functional mode, so the scan muxes and clock gate test enables are out of every path
# The timing views leave it free, so that the top can time the scan links
# between slices; the top holds scan_en itself.
if {![info exists ::slice_views]} {
  set_case_analysis 0 [get_ports scan_en]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the fakeram macros have a typical view only, so their delays carry 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# drivers and loads
# The timing views are written with ::slice_views set, so that no arc counts
# the driver that the top already times.
if {![info exists ::slice_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# port budgets at 740 ps
# Of the 715 ps left after uncertainty, a key needs about 180 ps inside the
# slice (pin buffer, wire to S0, setup, skew) and 220 ps in the top (station
# clock to output and up to 110 um of buffered wire), and a result 270 ps
# inside (output register to the pin) and 130 ps in the top. The 315 ps to
# spare on each side are split evenly: 375 ps outside on the keys, 290 ps on
# the results. The scan inputs of chains 0 to 2 take the keys' budget in the
# functional mode, and that of chain 3 the ring's.
set core_inputs [get_ports {key_valid key_data[*] scan_in[0] scan_in[1] scan_in[2]}]
set core_outputs [get_ports {result_valid result_data[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[3]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

# core_clk interface
set_input_delay {*}[at_mean_arrival core_clk] -max 375 $core_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 290 $core_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $core_outputs

# ring_clk interface
# The ring hops pass through the top without a register, so each budget of
# the pair covers the longest hop (ne to sw, about 300 um) besides both slices.
set_input_delay {*}[at_mean_arrival ring_clk] -max 3000 $ring_inputs
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_inputs
set_output_delay {*}[at_mean_arrival ring_clk] -max 3000 $ring_outputs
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
