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
set SCAN_CHAIN_CLOCKS {adc_fclk core_clk core_clk core_clk core_clk core_clk core_clk core_clk}   ;# by chain

# PLACEMENT
set PLACE_DENSITY 0.66
set CAPTURE_ROWS 4                  ;# two flops a bit, two bit phases
set SETUP_SLACK_MARGIN 0
set PLACE_SEED 1
set PORT_BUFFER BUFx4_ASAP7_75t_L
set PORT_BUFFERS_KEPT {adc_rst_n core_rst_n}   ;# bounded by set_max_delay alone

# SPARE CELLS
set SPARE_GROUP {INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R BUFx2_ASAP7_75t_R SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R}
set SPARE_TIE TIELOx1_ASAP7_75t_R
set SPARE_COLUMNS 4
set SPARE_ROWS 9                    ;# 36 groups, 0.5% of the cell area
set SPARE_CLOCK_PORT core_clk
set SPARE_MACRO_HALO {0 0}

# CLOCK TREES
set CLOCK_MUX_ROW 5                 ;# rows between the edge and each clock multiplexer
set CLOCK_VT SL                     ;# clock trees, multiplexers and clock port buffers
# The tree builder sizes each cell by its load from these lists. A single
# BUFx12 list gave every gated branch a BUFx16f root and BUFx12 leaves of
# about 30 registers, and the tree took 4.05 of the lane's 22.74 mW.
set CLOCK_ROOT_BUFFER {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set CLOCK_BUFFERS {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set CTS_MAX_SKEW 40
set CTS_MAX_SLEW 60                 ;# at the slow corner, about 40 at typical
set CTS_CLUSTER_SIZE 50
set CTS_CLUSTER_DIAMETER 50
set USEFUL_SKEW_SLACK 15            ;# ps, worst path from an input port
set USEFUL_SKEW_ROOM 60             ;# ps, worst path out of the register
set USEFUL_SKEW_BUFFER BUFx2_ASAP7_75t_SL
set ADC_SPINE_BUFFER BUFx16f_ASAP7_75t_L
set ADC_RIB_BUFFER BUFx12_ASAP7_75t_L
set ADC_RIB_PITCH 3.456             ;# half the M5 strap pitch
set ADC_BALANCE_TOLERANCE 10        ;# ps, at the slow corner
set ADC_BALANCE_STAGES 8

# TIMING REPAIR
set POWER_RECOVERY_MARGIN 10         ;# ps of setup slack kept when cells are made smaller
set HOLD_SLACK_MARGIN 10

# ROUTING
set GLOBAL_ROUTE_ADJUSTMENT 0.2
set GLOBAL_ROUTE_LOW_LAYERS M2-M3    ;# the via stacks under the M5 straps already take their tracks
set GLOBAL_ROUTE_LOW_ADJUSTMENT 0.05

# FILL
# Each threshold has fillers of its own. Decap cells are left out, because after
# routing they can break the spacing to wires.
set FILL_CELLS {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
