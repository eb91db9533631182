# Hold cell classes: clocks of the test case

create_clock -name core_clk -period 833.25 [get_ports core_clk]
create_clock -name rx_clk -period 3333 [get_ports rx_clk]
set_clock_groups -asynchronous -allow_paths -group core_clk -group rx_clk
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock core_clk 0 [get_ports {in_data scan_in}]
set_output_delay -clock core_clk 0 [get_ports out_data]
