# CLOCKS
create_clock -name core_clk -period 941.176 [get_ports core_clk]
create_clock -name adc_fclk -period 3103.03 [get_ports adc_fclk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 65 [get_clocks adc_fclk]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ADC INTERFACE
set adc_inputs [get_ports adc_data*]
set_input_delay -clock adc_fclk -max 952 $adc_inputs
set_input_delay -clock adc_fclk -min 600 $adc_inputs
set_input_delay -clock adc_fclk -clock_fall -max 952 -add_delay $adc_inputs
set_input_delay -clock adc_fclk -clock_fall -min 600 -add_delay $adc_inputs
set_output_delay -clock core_clk -max 400 [get_ports frm_valid]
set_output_delay -clock core_clk -min 0 [get_ports frm_valid]

# FIFO CROSSINGS
set_max_delay 941 -ignore_clock_latency -from [get_cells u_fifo.write_gray] -to [get_cells u_fifo.sync_stage1]
set_false_path -hold -from [get_cells u_fifo.write_gray] -to [get_cells u_fifo.sync_stage1]
