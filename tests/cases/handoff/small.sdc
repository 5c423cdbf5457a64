create_clock -name clk -period 6.4500 [get_ports {clk}]
set_input_delay 3.5475 -clock [get_clocks {clk}] -max [get_ports {data_in}]
