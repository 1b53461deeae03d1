# PLATFORM
set PLACE_SITE asap7sc7p5t
set ASAP7_USE_VT {LVT RVT SLVT}
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* *_ASAP7_75t_SL}
set TAP_CELL_NAME TAPCELL_ASAP7_75t_L

# FLOORPLAN
set CORE_UTILIZATION 58
set CORE_ASPECT_RATIO 2.0
set CORE_MARGIN_X 0.864
set CORE_MARGIN_Y 1.08
set LANE_GRID_X 1.728               ;# site, M1, M3, M5 and M7 pitches in step
set TAPCELL_DISTANCE 25             ;# kit rule 30 um

# ROUTING LAYERS
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6
set MIN_CLK_ROUTING_LAYER M4

# POWER GRID
set PDN_RAIL_WIDTH 0.018
set PDN_M5_WIDTH 0.12
set PDN_M5_SPACING 0.072
set PDN_M5_PITCH 6.912              ;# 8 ADC pin pitches
set PDN_M5_OFFSET 2.94
set PDN_M6_WIDTH 0.288
set PDN_M6_SPACING 0.096
set PDN_M6_PITCH 5.76               ;# 90 M6 tracks
set PDN_M6_OFFSET 0.336
set PDN_PIN_LAYER M6

# M6 RESERVATION
set RESERVE_M6_FIRST_TRACK 30       ;# counted from each strap window
set RESERVE_M6_TRACKS 30

# PINS
set PIN_LAYER M5
set ADC_PIN_PITCH 0.864             ;# 18 M5 tracks
set NORTH_PIN_PITCH 0.288
set PIN_LENGTH 0.48
set NORTH_PINS_WEST {scan_in* scan_out* scan_en scan_mode scan_clk frm_data[0:31] tap_* sts_* ctl_* core_rst_n}
set NORTH_PINS_EAST {tbl_wr_en tbl_wr_level* tbl_wr_keep* tbl_wr_data* tbl_swap tbl_ready frm_valid frm_data[32:63]}

# SCAN
set SCAN_KEEP_PATTERNS {*.stage1$* *.stage2$* *.stage3$* *.stage4$*}

# PLACEMENT
set PLACE_DENSITY 0.66
set CAPTURE_ROWS 4                  ;# two flops a bit, two bit phases
set SETUP_SLACK_MARGIN 0
set PLACE_SEED 1
