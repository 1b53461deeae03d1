# Times in ps, capacitances in fF (ASAP7 Liberty units).

# CORE_CLK
create_clock -name core_clk -period 941.176 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ADC_FCLK
create_clock -name adc_fclk -period 3103.03 [get_ports adc_fclk]
set_clock_uncertainty -setup 65 [get_clocks adc_fclk]
set_clock_uncertainty -hold 10 [get_clocks adc_fclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: the clock multiplexers pass core_clk and adc_fclk, and the
# clock gates and scan flip-flops take their functional inputs.
set_case_analysis 0 [get_ports {scan_mode scan_en}]
# The tester holds scan_clk low outside scan shift, so it reaches no register here.
set_case_analysis 0 [get_ports scan_clk]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ADC INTERFACE
# Centre-aligned DDR: each word is launched by the edge before the one that
# captures it, so both edges carry 1552 - 600 = 952 ps max and 600 ps min,
# counted from the clock at the pin.
set adc_inputs [get_ports adc_data*]
set_input_delay -clock adc_fclk -max 952 $adc_inputs
set_input_delay -clock adc_fclk -min 600 $adc_inputs
set_input_delay -clock adc_fclk -clock_fall -max 952 -add_delay $adc_inputs
set_input_delay -clock adc_fclk -clock_fall -min 600 -add_delay $adc_inputs

# TOP INTERFACE
# Every lane output leaves a register and the top registers what the lane
# sends, so each core_clk path between the levels is split at the lane pin.
# The top side is clock-to-output, at most a multiplexer and up to about
# 330 um of wire between the strip centre and an outer lane, about 380 ps.
# Outputs leave 520 ps (55% of the period) to the top, and the lane keeps
# 941 - 520 - 30 = 391 ps for clock-to-output and the run to its north pins.
# Inputs leave 470 ps (50%) to the top, because the table write decodes the
# level into a 16-row read behind the pin, and the lane keeps 441 ps.
# Minimum delays are 0, so hold is closed in the lane without credit from
# the top. Budgets count from the mean core_clk arrival at the lane
# registers, to which the top tree is balanced.
source /opt/signoff/sdc.tcl
set top_side [at_mean_arrival core_clk]
set top_inputs [get_ports {tbl_wr_en tbl_wr_level* tbl_wr_data* tbl_wr_keep* tbl_swap ctl_clear_overrun}]
set top_outputs [get_ports {frm_data* frm_valid tap_valid tap_pattern* tap_level* tbl_ready sts_overrun sts_bank sts_reset}]
set_input_delay {*}$top_side -max 470 $top_inputs
set_input_delay {*}$top_side -min 0 $top_inputs
set_output_delay {*}$top_side -max 520 $top_outputs
set_output_delay {*}$top_side -min 0 $top_outputs

# SCAN PORTS
# Chain 0 holds the adc_fclk registers and chains 1 to 7 the core_clk ones.
# The scan ports keep the split of shift mode, 40% of the chain's clock
# period outside the lane, counted like the other ports from the mean clock
# arrival at the lane's registers.
set adc_chain_in [get_ports {scan_in[0]}]
set adc_chain_out [get_ports {scan_out[0]}]
set adc_side [at_mean_arrival adc_fclk]
set_input_delay {*}$adc_side -max 1241 $adc_chain_in
set_input_delay {*}$adc_side -min 0 $adc_chain_in
set_output_delay {*}$adc_side -max 1241 $adc_chain_out
set_output_delay {*}$adc_side -min 0 $adc_chain_out
set core_chains_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_chains_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$top_side -max 376 $core_chains_in
set_input_delay {*}$top_side -min 0 $core_chains_in
set_output_delay {*}$top_side -max 376 $core_chains_out
set_output_delay {*}$top_side -min 0 $core_chains_out

# RESET PORTS
# adc_rst_n and core_rst_n are asynchronous and reach only the clear pins of
# the reset synchronizers and of the FIFO pointer synchronizers. They get a
# datapath-only bound instead of a timing check against a clock, and no hold
# check, because the synchronizer stages absorb a release near a clock edge.
# The top spends half a core_clk period to reach the lane pins and the lane
# the other half, so that an assertion reaches both FIFO sides and the
# datapath within one cycle.
set reset_ports [get_ports {adc_rst_n core_rst_n}]
set_max_delay 470 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# FIFO CROSSINGS
# adc_fclk and core_clk are asynchronous. Every path between them starts in the
# FIFO write side and gets a datapath-only bound of one core_clk period
# instead of a cut, and no hold check.
# The Gray write pointer changes one bit per entry. The bound keeps the four
# bits within one core_clk capture interval, so a pointer is never seen torn.
set_max_delay 941 -ignore_clock_latency -from [get_cells u_fifo.write_gray*] -to [get_cells u_fifo.g_pointer_sync*.u_sync.stage1*]
set_false_path -hold -from [get_cells u_fifo.write_gray*] -to [get_cells u_fifo.g_pointer_sync*.u_sync.stage1*]
# The write-side reset state is a level that the read side synchronizes
# before it trusts the pointer.
set_max_delay 941 -ignore_clock_latency -from [get_cells u_adc_reset.u_sync.stage2*] -to [get_cells u_fifo.u_ready_sync.stage1*]
set_false_path -hold -from [get_cells u_adc_reset.u_sync.stage2*] -to [get_cells u_fifo.u_ready_sync.stage1*]
# An entry is read no earlier than two core_clk edges after its pointer
# changed, and it was written no later than that pointer, so storage that
# settles within one core_clk period is stable when it is read.
set_max_delay 941 -ignore_clock_latency -from [get_cells u_fifo.g_entry*.stored*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_fifo.g_entry*.stored*] -to [get_clocks core_clk]
