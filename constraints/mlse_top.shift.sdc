# Times in ps, capacitances in fF (ASAP7 Liberty units).

# SCAN_CLK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 65 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift: the core root multiplexer selects scan_clk, the cfg_clk gate and
# the other clock gates are held open, and every scan flip-flop takes its scan
# input. The lanes select scan_clk at their own roots.
set_case_analysis 1 [get_ports {scan_mode scan_en}]
# The functional clocks are stopped during shift, and the multiplexers do not
# select them anyway, so no path starts from them.
set_case_analysis 0 [get_ports {core_clk adc_fclk_*}]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The histogram SRAM has a typical view only.
set sram [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORTS
# In shift every port is a scan_clk signal, cfg_clk_out included, which
# carries scan_clk but clocks nothing outside in this mode. The tester gets
# 3000 ps (30% of the period) outside each top pin, which leaves 1000 ps
# across the top for the scan ports that pass straight to the lanes.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set shift_inputs [get_ports {scan_in* axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set shift_outputs [get_ports {cfg_clk_out scan_out* frm_data_* frm_valid_* axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]
set_input_delay {*}$outside -max 3000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 3000 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs
# The ADC buses stand still while their clocks are stopped, and the capture
# registers take their scan inputs. They get one fixed arrival, so that no
# hold repair for shift puts delay on these pins, which would widen the
# capture spread of functional mode.
set adc_inputs [get_ports adc_data_*]
set_input_delay {*}$outside -max 3000 $adc_inputs
set_input_delay {*}$outside -min 3000 $adc_inputs

# RESET PORTS
# The synchronized resets are held inactive in shift, but the reset ports
# still run to the lane pins, and cfg_rst_n still clears the flag that opens
# the AXI port. They are asynchronous and keep the datapath-only bounds of
# functional mode, with no hold check.
set reset_ports [get_ports {core_rst_n cfg_rst_n adc_rst_n_*}]
set_max_delay 941 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
set lane_resets [get_pins {u_lane_*/core_rst_n u_lane_*/adc_rst_n}]
set_max_delay 470 -ignore_clock_latency -to $lane_resets
set_false_path -hold -to $lane_resets
