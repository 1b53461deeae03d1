# Sourced by tools/synth.tcl before synthesis, for make probe-lane-clock-gating.
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 4
