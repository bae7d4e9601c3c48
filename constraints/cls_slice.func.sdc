# times in ps, capacitance in fF

# clocks
create_clock -name core_clk -period 833 [get_ports core_clk]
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
# The slice's timing views are written with ::slice_views set, so that no arc
# counts the driver that the top already times.
if {![info exists ::slice_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# port budgets
# Every slice port is registered inside the slice, so each budget splits one
# period between a top register and a slice register. Of the 808 ps left after
# uncertainty, the slice needs about 180 ps from a key pin to S0 (pin buffer,
# wire, setup and 30 ps of skew) and 270 ps from its output register to a
# result pin, as placed. The farthest key pin lies about 110 um of wire from
# its spine station (K0 at the west end for the west slices, K1 at the spine
# middle for the east ones), and the farthest result pin about 70 um from R1
# or RS in the east column. At about 1 ps/um of buffered wire, 80 ps clock to
# output and 30 ps of skew and OCV, the top needs 220 ps before a key pin and
# 130 ps after a result pin, setup included. Both directions leave about
# 400 ps, which is split evenly: 420 ps outside on inputs, 330 ps on outputs.
# The ring hops run from slice to slice through the top without a register,
# so a ring budget pair must cover the longest hop (ne to sw, about 300 um)
# besides both slices: 3000 ps each way leaves 1000 ps for that wire.
set core_inputs [get_ports {key_valid key_data[*] scan_in[0] scan_in[1] scan_in[2]}]
set core_outputs [get_ports {result_valid result_data[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[3]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

# core_clk interface
set_input_delay {*}[at_mean_arrival core_clk] -max 420 $core_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 330 $core_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $core_outputs

# ring_clk interface
set_input_delay {*}[at_mean_arrival ring_clk] -max 3000 $ring_inputs
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_inputs
set_output_delay {*}[at_mean_arrival ring_clk] -max 3000 $ring_outputs
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 $ring_outputs

# crossings
# core_clk and ring_clk are asynchronous. Every crossing is a two-flop
# synchronizer or data held stable behind one, so its wire only has to settle
# within one core period, the shorter of the two, and hold does not apply.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# no hold check between asynchronous clocks, see above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# resets
# The raw resets are asserted asynchronously and reach only the first two flops
# of each reset synchronizer. One core period bounds the spread of their
# arrival, which the four-cycle key guard covers.
set_max_delay 833 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# asynchronous inputs have no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
