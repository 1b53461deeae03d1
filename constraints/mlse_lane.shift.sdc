# Times in ps, capacitances in fF (ASAP7 Liberty units).

# SCAN_CLK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 65 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift: both clock multiplexers select scan_clk, the clock gates are
# held open and every scan flip-flop takes its scan input.
set_case_analysis 1 [get_ports {scan_mode scan_en}]
# The functional clocks are stopped during shift, and the multiplexers do not
# select them anyway, so no path starts from them.
set_case_analysis 0 [get_ports {core_clk adc_fclk}]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORTS
# In shift every lane port is a scan_clk signal. A lane port reaches its top
# pin through wire and buffers alone, or a top register that shifts on the
# same clock, and the top keeps 3000 ps outside its own pins. With up to
# 1000 ps across the top, 4000 ps (40% of the period) lies outside the lane
# on each side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set shift_inputs [get_ports {scan_in* tbl_wr_en tbl_wr_level* tbl_wr_data* tbl_wr_keep* tbl_swap ctl_clear_overrun}]
set shift_outputs [get_ports {scan_out* frm_data* frm_valid tap_valid tap_pattern* tap_level* tbl_ready sts_overrun sts_bank sts_reset}]
set_input_delay {*}$outside -max 4000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 4000 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs
# The ADC bus stands still while its clock is stopped, and the capture
# registers take their scan inputs. It gets one fixed arrival, so that no hold
# repair for shift puts delay on these pins, which would widen the capture
# spread of functional mode.
set adc_inputs [get_ports adc_data*]
set_input_delay {*}$outside -max 4000 $adc_inputs
set_input_delay {*}$outside -min 4000 $adc_inputs
