# Times in ps, capacitances in fF (ASAP7 Liberty units).

# CORE_CLK
create_clock -name core_clk -period 941.176 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# CFG_CLK
# The register block clock is the output of the clock gate on the core root,
# which the toggle register opens for every other core_clk pulse: it rises
# with core_clk edge 1, falls with edge 2 and rises again with edge 5.
set cfg_gate [get_pins u_clocking.u_cfg_gate.u_icg/GCLK]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges {1 2 5} $cfg_gate
# cfg_clk_out forwards cfg_clk to the AXI master, whose budgets count from
# the clock at this port.
create_generated_clock -name cfg_clk_out -source $cfg_gate -master_clock cfg_clk -edges {1 2 3} [get_ports cfg_clk_out]
set_clock_uncertainty -setup 40 [get_clocks {cfg_clk cfg_clk_out}]
set_clock_uncertainty -hold 10 [get_clocks {cfg_clk cfg_clk_out}]

# ADC_FCLK_L
foreach lane {0 1 2 3 4 5 6 7} {
    create_clock -name adc_fclk_$lane -period 3103.03 [get_ports adc_fclk_$lane]
}
set_clock_uncertainty -setup 65 [get_clocks adc_fclk_*]
set_clock_uncertainty -hold 10 [get_clocks adc_fclk_*]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: the clock multiplexers pass the functional clocks, and the
# clock gates and scan flip-flops take their functional inputs.
set_case_analysis 0 [get_ports {scan_mode scan_en}]
# The tester holds scan_clk low outside scan shift, so it reaches no register here.
set_case_analysis 0 [get_ports scan_clk]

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

# ADC INTERFACE
# Centre-aligned DDR: each word is launched by the edge before the one that
# captures it, so both edges carry 1552 - 600 = 952 ps max and 600 ps min,
# counted from the clock at the pin.
foreach lane {0 1 2 3 4 5 6 7} {
    set adc_inputs [get_ports adc_data_${lane}*]
    set_input_delay -clock adc_fclk_$lane -max 952 $adc_inputs
    set_input_delay -clock adc_fclk_$lane -min 600 $adc_inputs
    set_input_delay -clock adc_fclk_$lane -clock_fall -max 952 -add_delay $adc_inputs
    set_input_delay -clock adc_fclk_$lane -clock_fall -min 600 -add_delay $adc_inputs
}

# FRAMER INTERFACE
# The framer gets 400 ps, counted from the mean core_clk arrival at the
# registers of the top. The framer output registers share that arrival,
# because the strip is balanced to the lane registers.
source /opt/signoff/sdc.tcl
set framer_side [at_mean_arrival core_clk]
set framer_outputs [get_ports {frm_data_* frm_valid_*}]
set_output_delay {*}$framer_side -max 400 $framer_outputs
set_output_delay {*}$framer_side -min 0 $framer_outputs

# REGISTER PORT
# The AXI master is clocked by cfg_clk_out and takes 940 ps on each side.
set axi_inputs [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]
set_input_delay -clock cfg_clk_out -max 940 $axi_inputs
set_input_delay -clock cfg_clk_out -min 0 $axi_inputs
set_output_delay -clock cfg_clk_out -max 940 $axi_outputs
set_output_delay -clock cfg_clk_out -min 0 $axi_outputs

# SCAN PORTS
# Bit 8L of each bus is chain 0 of lane L, on its adc_fclk. The other lane
# chains and the top chains (bits 64 to 67) are core_clk registers. The scan
# ports keep the split of shift mode, 30% of the chain's clock period
# outside the top.
set core_chains_in {}
set core_chains_out {}
foreach bit {64 65 66 67} {
    lappend core_chains_in scan_in\[$bit\]
    lappend core_chains_out scan_out\[$bit\]
}
foreach lane {0 1 2 3 4 5 6 7} {
    set adc_chain_in [get_ports scan_in\[[expr {8 * $lane}]\]]
    set adc_chain_out [get_ports scan_out\[[expr {8 * $lane}]\]]
    set_input_delay -clock adc_fclk_$lane -max 931 $adc_chain_in
    set_input_delay -clock adc_fclk_$lane -min 0 $adc_chain_in
    set_output_delay -clock adc_fclk_$lane -max 931 $adc_chain_out
    set_output_delay -clock adc_fclk_$lane -min 0 $adc_chain_out
    foreach chain {1 2 3 4 5 6 7} {
        lappend core_chains_in scan_in\[[expr {8 * $lane + $chain}]\]
        lappend core_chains_out scan_out\[[expr {8 * $lane + $chain}]\]
    }
}
set_input_delay {*}$framer_side -max 282 [get_ports $core_chains_in]
set_input_delay {*}$framer_side -min 0 [get_ports $core_chains_in]
set_output_delay {*}$framer_side -max 282 [get_ports $core_chains_out]
set_output_delay {*}$framer_side -min 0 [get_ports $core_chains_out]

# RESET PORTS
# core_rst_n, cfg_rst_n and adc_rst_n_L are asynchronous and reach only the
# clear pins of reset synchronizers, here and in the lanes. They get a
# datapath-only bound instead of a timing check against a clock, and no hold
# check, because the synchronizer stages absorb a release near a clock edge.
# The bound is one core_clk period to the synchronizers of the top, so that an
# assertion reaches all of them within one cycle.
set reset_ports [get_ports {core_rst_n cfg_rst_n adc_rst_n_*}]
set_max_delay 941 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
# A lane has no timing check at its reset pins. The period is split there:
# half to reach the lane pins, half inside the lane.
set lane_resets [get_pins {u_lane_*/core_rst_n u_lane_*/adc_rst_n}]
set_max_delay 470 -ignore_clock_latency -to $lane_resets
set_false_path -hold -to $lane_resets
