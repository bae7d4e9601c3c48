# the port budgets still call the arrival procs, which a stand-alone file must not need
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_input_delay {*}[at_mean_arrival core_clk] -max 420 [get_ports {key_valid key_data[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -max 330 [get_ports {result_valid result_data[*]}]
