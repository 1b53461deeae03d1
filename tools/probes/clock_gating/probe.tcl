# Synthesizes enable_word with clock gating asked for, once for each clock
# path, and prints the synthesis note that counts the clock gates.
# Called as: gatesyn probe.tcl LIBS CLOCK_PATH OUT
lassign $argv libs clock_path out
read_liberty {*}$libs
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DHL* DLL*}
read_rtl -top enable_word -parameter CLOCK_PATH=$clock_path [file join [file dirname [info script]] enable_word.sv]
set_register_policy keep
set_keep_registers
read_sdc [file join [file dirname [info script]] enable_word.sdc]
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 4
synthesize
write_netlist $out
