# CLOCKS
create_clock -name core_clk -period 941.176 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
foreach lane {0 1 2 3 4 5 6 7} {
    create_clock -name adc_fclk_$lane -period 3103.03 [get_ports adc_fclk_$lane]
}
set_clock_uncertainty -setup 65 [get_clocks adc_fclk_*]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ADC INTERFACE
foreach lane {0 1 2 3 4 5 6 7} {
    set adc_inputs [get_ports adc_data_${lane}*]
    set_input_delay -clock adc_fclk_$lane -max 952 $adc_inputs
    set_input_delay -clock adc_fclk_$lane -min 600 $adc_inputs
    set_input_delay -clock adc_fclk_$lane -clock_fall -max 952 -add_delay $adc_inputs
    set_input_delay -clock adc_fclk_$lane -clock_fall -min 600 -add_delay $adc_inputs
}
set_output_delay -clock core_clk -max 400 [get_ports frm_valid_*]
set_output_delay -clock core_clk -min 0 [get_ports frm_valid_*]
