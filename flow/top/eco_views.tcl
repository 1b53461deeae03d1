source [file join [file dirname [info script]] platform.tcl]
set final $::env(FINAL_DIR)
file mkdir $final

# TOP WITH THE ECO'D LANE
# The routed top of 1.1 is read as it stands against the lane's new abstract,
# and written again as the top of 1.2. Nothing in it is edited.
read_def $::env(TOP_DEF)
write_def $final/mlse_top.def
write_verilog -remove_cells [concat $FILL_CELLS $TAP_CELL_NAME] $final/mlse_top.v
write_verilog -include_pwr_gnd $final/mlse_top.pg.v
