# Repairs price the power of lane 0's ports as traced in the workload, and
# 1% of that power is worth 1% of area. The setting ends with the session, so
# every stage that repairs sources this hook.
set_power_test -input_vcd $::env(POWER_TEST_VCD) -scope mlse_tb/dut/u_lane_0
set_opt_config -area_per_power 1
