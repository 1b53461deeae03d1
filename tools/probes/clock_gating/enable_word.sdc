create_clock -name core_clk -period 941 [get_ports core_clk]
set_case_analysis 0 [get_ports {scan_mode scan_clk}]
set_input_delay 100 -clock core_clk [get_ports {enable data}]
set_output_delay 100 -clock core_clk [get_ports word]
