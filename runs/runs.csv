run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
lane_place_first,,lane,global_place,5.9,0,,,,8462,43593,SS ideal clocks and estimated wires; hold not judged before the tree
lane_place_first,,lane,place,25.8,0,,,,8480,43652,SS ideal clocks and estimated wires; worst path tbl_wr_level to u_table.pending_row
lane_scan_inputs,,lane,global_place,20.1,0,,,,,,scan inputs on scan_en; 13-engine sweep netlist; equal to the synthesized netlist
lane_engine_free,,lane,global_place,16.3,0,,,,8550,,13-engine sweep netlist; engines placed freely
lane_engine_columns,,lane,global_place,-92.4,-2339.1,,,,8698,47858,engine registers fenced in two columns; detailed placement failed
top-fp-stub,406f74b+tree,top,place,40.2,0.0,2.3,,,710.2,3317,"stand-in netlist and SDC, provisional lane view, SS only; halo, channel and M7 strap faults fixed (top_floorplan.rst)"
top-halo-1p08,406f74b+tree,top,place,55.4,0.0,3.4,2,,1615.5,10150,"scratch synthesis of rtl/top, provisional lane view, SS only; SRAM pin-side halo 1.08 um; overflow from a global-route trial"
top-halo-2p16,406f74b+tree,top,place,20.6,0.0,3.6,1,,1623.9,10325,"as top-halo-1p08 with a 2.16 um halo"
top-strip-22p9,406f74b+tree,top,place,48.0,0.0,3.5,43,,1616.9,10186,"strip 22.86 um (SRAM gaps 0.54 um): M6 over lane 3 at 121%"
top-strip-23p9,406f74b+tree,top,place,85.6,0.0,3.5,3,,1636.1,10211,"strip 23.94 um (SRAM gaps 1.08 um), kept"
top-place-1,406f74b+tree,top,place,99.9,0.0,-12.5,3,,1732.6,11164,"lane abstract 86.4 x 167.04, scratch rtl/top synthesis, stand-in SDC, SS setup and FF hold before CTS; IR estimate 10.15% at the top row (top_place.rst)"
top-place-2,406f74b+tree,top,place,35.0,0.0,-9.6,1,,1735.0,11173,"top row 0.81 um below the north pins; IR estimate 0.55% (VDD, 40 mW a lane); utilization 19.75% against 54% (R6)"
top-place-3,406f74b+tree,top,place,53.2,0.0,-10.8,44,,1738.0,11074,"top func SDC, scratch rtl/top synthesis, lane abstract 86.4 x 167.04; overflow beside SRAM 4 (top_floorplan.rst)"
top-sram-m6,406f74b+tree,top,place,67.0,0.0,-10.8,13,,1738.3,11108,as top-place-3 with the SRAM grid's M6 straps 5.76 um apart
top-place-4,406f74b+tree,top,place,98.8,0.0,-11.9,1,,1733.2,10991,"gap above the SRAMs 1.62 um, strip 24.39 um; IR estimate 0.64% (VDD, 40 mW a lane); utilization 19.42% against 54% (R6)"
top-scan-place,,top,place,96.6,0.0,-12.3,,,1894.4,11087,"first inputs; scan swap and stitch, 4 chains of 493 to 494 flops; FF hold before the tree (top_scan.rst)"
top-cts-1,,top,cts,9.3,0.0,-6.0,,,,13975,"BUFx12 H-tree and strip tree; lane pins 425 ps at SS on placement estimates (top_cts.rst)"
top-cts-2,,top,cts,25.3,0.0,-16.0,,,,,"BUFx16f H-tree and roots; lane pins 358 ps; shift FF hold at cfg_clk_out"
top-cts-3,,top,cts,26.2,0.0,11.4,,,,,"scan_clk H-tree, cfg_clk_out behind three stages"
top-route-1,,top,route,8.1,0.0,-32.2,2,0,,16379,"balance on placement estimates only; hierarchy spread 109.5 ps; shift budgets read without scenes (top_route.rst)"
top-route-2,,top,global_route,-45.4,-230.3,,,,,,"budgets fixed, no balance on global route; 3983 hold buffers, setup repair taken back"
top-route-3,,top,route,24.6,0.0,4.9,3,0,,14935,"balance on global route; hierarchy 53.2 ps"
top-eco-1,,top,eco,25.2,0.0,16.9,,0,2359.5,16174,"ECO on top-route-3: balance on extracted wires, hold margin; 2303 nets routed again"
top-scan-reorder,,top,final,75.6,0.0,17.1,,0,,15474,"clusters of 40, chains grouped by clock leaf; ECO inserted 1234 hold buffers"
top-hold-missed,,top,final,102.6,0.0,15.1,1,0,2024.3,12577,"hold repair pads only ends under the margin; ECO 48 hold buffers, 99 nets"
top-htree-low,,top,final,48.6,0.0,15.1,2,0,,12572,"lane H-tree 6 um lower; hot spot unchanged; taken back"
top-inputs-2,e802190+tree,top,final,80.1,0.0,15.1,6,0,2047.0,12700,"second inputs (LVT and RVT netlist, new lane abstract); strip tree 7 to 8 levels, lane pins 376 ps"
top-strip-htree,e802190+tree,top,final,53.9,0.0,3.4,,0,2102.1,13532,"strip H-tree, balance on placement estimates; ECO hold repair before the clock round was routed"
top-strip-grt,e802190+tree,top,final,74.2,0.0,2.3,5,0,2105.8,13169,"balance and repair on a global route at the tree, ECO in two rounds; cfg_clk_out shift hold 2.3 ps"
top-strip-4out,e802190+tree,top,final,24.4,0.0,15.5,,0,,14188,"four cfg_clk_out stages; balance stopped 72 ps apart without a root buffer, 2294 hold buffers"
top-final,e802190+tree,top,place,61.0,0.0,1.0,,,1919.1,11451,"second inputs; ideal clocks"
top-final,e802190+tree,top,cts,34.8,0.0,15.1,,,2064.7,12849,"root buffer, lane and strip H-trees; on a global route"
top-final,e802190+tree,top,global_route,35.8,0.0,15.3,0,,2067.1,12886,"2 to 3 tracks over the 25% hold-back, none over the tracks"
top-final,e802190+tree,top,route,48.6,0.0,5.3,,0,2067.1,12886,"extracted"
top-final,e802190+tree,top,eco,63.4,0.0,13.0,,0,2085.0,13114,"one cfg delay buffer out, 229 hold buffers, 481 nets routed again"
top-final,e802190+tree,top,final,63.3,0.0,15.1,,0,2085.0,13114,"filled; lane pins 333 to 337 ps, spread 3.9 ps, hierarchy 42.1 ps at SS; GDS with lane and SRAM as LEF views"
lane_cts_clk_nets,e802190+tree,lane,cts,,,,,,,,"inverter netlist; tree builder given the core root net alone; gated nets unbuffered, 607.7 to 751.0 ps of tree latency (lane_clock_tree.rst)"
lane_cts_stock,e802190+tree,lane,cts,,,,,,,,"inverter netlist; stock trees over both clocks rebuilt the fishbone; core insertion 350.7 to 375.1 ps at SS; 1739 hold buffers"
lane_cts_tree_clocks,e802190+tree,lane,cts,-7.2,-42.3,10.2,,,8763.7,46077,"inverter netlist; trees on clocks at the multiplexer and gate outputs, clusters of 30; core insertion 360.2 to 384.8 ps"
lane_cts_cluster50,e802190+tree,lane,cts,0.7,0.0,10.2,,,8707.4,45577,"inverter netlist; clusters of 50, slew aim 60 ps, LVT multiplexer; core insertion 316.5 to 342.4 ps; capture spread 90.3 ps"
lane_grt_025,e802190+tree,lane,global_route,2.8,0.0,10.4,4,,8743.1,45836,"inverter netlist; 25% held back; overflow beside the M5 strap at x 65.15 um (lane_grt_overflow.rst)"
lane_grt_020,e802190+tree,lane,global_route,,,,2,,,,"inverter netlist; 20% held back; stopped by the overflow check"
lane_grt_m2,e802190+tree,lane,global_route,7.2,0.0,10.3,0,,8720.8,45745,"inverter netlist; M2 5%, others 20%"
lane_route_inverter,e802190+tree,lane,route,11.9,0.0,7.2,,0,8720.8,45745,"inverter netlist; detailed route in 16 s; ECO then hold 10.4 ps, 8 nets routed again, 0 violations"
lane_cts_slvt,e802190+tree,lane,cts,0.6,0.0,10.2,,,8702.1,45192,"SDFL netlist; SLVT tree and multiplexers; core insertion 248.0 to 270.0 ps; capture spread 20.0 ps"
lane_grt_m2,e802190+tree,lane,global_route,,,,2,,,,"SDFL netlist; M2 5%, others 20%; two M3 edges over beside the strap"
lane_route_1,e802190+tree,lane,final,11.4,0.0,10.2,0,0,8714.8,45351,"SDFL netlist, M2 and M3 5%; no port buffers; sign-off electrical failed on 72 ports (lane_port_buffers.rst)"
lane_route_3,e802190+tree,lane,final,5.4,0.0,10.1,0,0,8722.8,45733,"buffer_ports; sign-off electrical failed on adc_fclk, adc_rst_n, core_clk, scan_clk"
lane_route_4,e802190+tree,lane,global_route,,,,1,,,,"clock and reset ports buffered; the repairs' incremental route left one edge over"
lane_route_5,e802190+tree,lane,final,-7.8,-65.0,10.3,0,0,8704.5,45538,"all 220 port buffers dont_touch; table port buffers could not be sized"
lane_route_6,e802190+tree,lane,place,24.0,0.0,,,,8494,,"SDFL netlist; chains stitched; 212 port buffers, 7 kept "
lane_route_6,e802190+tree,lane,cts,0.7,0.0,10.2,,,8664.5,45399,"core insertion 273.1 to 296.9 ps at SS, skew 23.9 ps; capture spread 21.8 ps"
lane_route_6,e802190+tree,lane,global_route,8.0,0.0,8.1,0,,8713.6,45692,"routed again in full after the repairs"
lane_route_6,e802190+tree,lane,route,13.5,0.0,9.0,,0,8713.6,45692,"extracted; 0 antenna violations"
lane_route_6,e802190+tree,lane,eco,13.5,0.0,10.4,0,0,8713.8,45695,"3 hold buffers, 6 nets routed again"
lane_route_6,e802190+tree,lane,final,13.5,0.0,10.4,,0,8713.8,45695,"filled; core insertion 262.6 to 287.4 ps, skew 24.8 ps; capture spread 20.5 ps at SS, 15.7 at FF; sign-off slack and electrical passed (setup 24.6 ps, hold 9.7 ps)"
lane_signoff_1,1798e84,lane,signoff,24.6,0,9.7,,0,8651.5,45695,"first whole sign-off run: slack, clocks, routing, DRC, LVS pass; netlist name clash on clk_adc_rib_N stops rtl, equiv, power and IR (lane_signoff_1.rst)"
top_signoff_1,1798e84,top,signoff,-153.1,-3113,-64.6,,1184,,13114,"first whole sign-off run on the top laid out against the placed lane view: netlist name, LVS against the routed lane GDS, ADC port buffers and EOL keep-out markers fail (top_signoff_1.rst)"
lane_route_7,e802190+tree,lane,final,2.6,0.0,10.3,0,0,8666.2,45500,"same inputs and scripts as lane_route_6; cts stage at -26.2 ps; run-to-run spread (lane_route.rst)"
lane_route_8,921502e+tree,lane,place,22.9,0.0,,,,8494,,"scan ports of func counted from the mean arrival; distinct fishbone net names "
lane_route_8,921502e+tree,lane,cts,-20.3,-20.3,10.1,,,8645.1,45335,"worst scan_in[0] to the first falling-edge capture flop; core insertion 267.3 to 290.4 ps"
lane_route_8,921502e+tree,lane,global_route,-12.2,-13.3,8.2,0,,8696.7,45599,"same end; routed again in full after the repairs"
lane_route_8,921502e+tree,lane,route,6.9,0.0,7.9,,0,8696.7,45599,"extracted; 0 antenna violations"
lane_route_8,921502e+tree,lane,eco,6.9,0.0,10.3,0,0,8697.1,45604,"5 hold buffers, 14 nets routed again"
lane_route_8,921502e+tree,lane,final,6.9,0.0,10.3,,0,8697.1,45604,"filled; core insertion 258.1 to 279.7 ps, skew 21.6 ps; capture spread 21.1 ps at SS, 16.8 at FF; sign-off slack and electrical passed (setup 16.6 ps, hold 8.8 ps)"
lane_route,921502e+tree,lane,place,22.9,0.0,,,,8494,,"balanced fishbone; run in build/lane/run9 and copied to build/lane/pnr (lane_route.rst)"
lane_route,921502e+tree,lane,cts,-7.9,-76.1,10.1,,,8677.3,45232,"64 delay buffers in the ribs; adc_fclk registers within 38.6 ps; capture spread 42.4 ps"
lane_route,921502e+tree,lane,global_route,-4.5,-32.3,8.8,0,,8689.4,45386,"worst the table write decode; routed again in full after the repairs"
lane_route,921502e+tree,lane,route,5.4,0.0,7.6,,0,8689.4,45386,"extracted; 0 antenna violations"
lane_route,921502e+tree,lane,eco,5.4,0.0,10.2,0,0,8690.0,45394,"8 hold buffers, 16 nets routed again"
lane_route,921502e+tree,lane,final,5.4,0.0,10.2,,0,8690.0,45394,"filled; core insertion 258.3 to 280.4 ps, skew 22.1 ps; adc_fclk 227.2 to 265.2 ps; capture spread 41.2 ps at SS, 15.4 at FF; sign-off slack and electrical passed (setup 9.4 ps, hold 9.7 ps)"
lane_rebuild,eb7f8f5,lane,final,5.4,0.0,10.2,,0,8690.0,45394,"clean checkout, 8 threads: identical to lane_route (lane_signoff_2.rst)"
lane_signoff_2,f5ad32a,lane,signoff,9.4,0.0,9.7,,0,8627.7,45394,"SIGNOFF PASS: 27 passed; IR 0.74%, power 22.4 mW, utilization 62.3% (lane_signoff_2.rst)"
top_route_2,ea951c1,top,place,56.3,0.0,-6.2,,,2011.8,12840,"lanes above a 2.304 um band of 528 ADC port buffers; every port buffered (top_route_2.rst)"
top_route_2,ea951c1,top,cts,2.8,0.0,15.7,,,2137.1,14081,"SLVT H-tree kept from the repairs; balanced to the latest arrival of each branch"
top_route_2,ea951c1,top,route,58.6,0.0,-3.4,,0,2152.1,14101,"extracted"
top_route_2,ea951c1,top,eco,97.7,0.0,15.2,,0,2153.2,14117,"19 hold buffers"
top_route_2,ea951c1,top,final,97.5,0.0,7.1,,0,2153.2,14117,"lane pins 219.4 to 223.8 ps, largest insertion 504.4 ps at SS; hold 7.1 ps in shift at FF"
top_signoff_2,f5ad32a,top,signoff,109.9,0.0,15.3,,22594,1839.0,14117,"FAIL on drc alone (V6 cut pitch in the rail stacks, M4 spacing to the SRAM view's obstruction); 28 passed, IR 1.56% (top_signoff_2.rst)"
top_route_3,bc7100c+e408af8,top,final,8.9,0.0,13.2,,0,2153.2,14117,"78 nm rail stack cut pitch; scan H-tree balanced to the core_clk pins (238.2 and 237.1 ps at SS); largest insertion 505.5 ps"
top_signoff_3,245ebf8,top,signoff,22.8,0.0,15.1,,418,1770.7,13299,"FAIL on drc alone: M4.S.2 at SRAM pins 24 nm from the SRAM LEF's own rail ends; 28 passed (top_signoff_3.rst)"
top_margin_try1,a7687bc,top,cts,8.7,0.0,15.4,,,2090.9,13270,"trial of the 40 ps repair margin on global routes, on the lane_rebuild views (top_margin.rst)"
top_margin_try1,a7687bc,top,global_route,66.5,0.0,10.0,0,,2092.4,13272,
top_margin_try1,a7687bc,top,route,48.7,0.0,-6.1,,0,2092.4,13272,
top_margin_try1,a7687bc,top,eco,74.8,0.0,10.2,,0,2095.0,13308,
top_margin_try1,a7687bc,top,final,74.7,0.0,13.2,,0,2095.0,13308,"sign-off --only slack +86.1 / +14.6 ps"
lane_route_8,d6fe8df,lane,cts,-7.0,-78.9,10.1,,,8733.8,45409,"36 spare cell groups; worst tbl_wr_level to u_table.pending_row (spare_cells.rst)"
lane_route_8,d6fe8df,lane,global_route,-6.6,-50.6,9.1,,,8746.8,45567,
lane_route_8,d6fe8df,lane,route,-2.6,-9.0,8.3,,0,8746.8,45567,
lane_route_8,d6fe8df,lane,final,-1.1,-2.5,10.3,,0,8747.1,45574,"not carried on"
top_route_4,d6fe8df,top,cts,0.5,0.0,15.3,,,2095.6,13420,"8 spare groups, SRAMs streamed empty; on the lane_route_8 views"
top_route_4,d6fe8df,top,global_route,45.6,0.0,15.3,,,2113.8,13498,
top_route_4,d6fe8df,top,route,21.3,0.0,6.3,,0,2113.8,13498,
top_route_4,d6fe8df,top,final,50.4,0.0,15.7,,0,2113.6,13497,"sign-off --only drc,lvs: lvs passed, drc stopped at 75 of 292 windows"
lane_route_9,3d5ca52,lane,cts,4.9,0.0,10.2,,,8727.2,45463,"late clock on 40 pending_row registers (spare_cells.rst)"
lane_route_9,3d5ca52,lane,global_route,1.5,0.0,7.7,,,8773.5,45791,
lane_route_9,3d5ca52,lane,route,5.2,0.0,8.9,,0,8773.5,45791,
lane_route_9,3d5ca52,lane,final,5.2,0.0,10.3,,0,8774.1,45800,"same databases as a rebuild from a copy of lane_route_8's clock tree"
top_route_5,eaf7d1d,top,cts,31.7,0.0,15.2,,,2132.3,14201,"40 ps repair margin on global routes; on the lane_route_9 views"
top_route_5,eaf7d1d,top,global_route,30.1,0.0,15.6,,,2140.1,14216,
top_route_5,eaf7d1d,top,route,19.5,0.0,2.2,,0,2140.1,14216,
top_route_5,eaf7d1d,top,final,46.2,0.0,15.4,,0,2151.9,14367,
lane_signoff_3,d961e1a,lane,signoff,15.3,0.0,8.2,,0,8711.8,45800,"SIGNOFF PASS, 27 checks; IR 0.836% fed at the top's 224 sites a net; make signoff from a clean checkout (release_run.rst)"
top_signoff_4,d961e1a,top,signoff,58.2,0.0,10.4,,0,1837.7,14367,"SIGNOFF PASS, 29 checks; SRAMs streamed empty; IR 1.557% (release_run.rst)"
top_route_6,15ca814,top,cts,40.8,0.0,15.5,,,2121.1,14092,"channels closed around the H-tree buffers from the tree stage on (release_run_2.rst)"
top_route_6,15ca814,top,global_route,6.8,0.0,15.2,,,2135.6,14141,
top_route_6,15ca814,top,route,-11.3,-11.3,4.8,,0,2135.6,14141,
top_route_6,15ca814,top,final,14.3,0.0,15.2,,0,2148.5,14310,
lane_signoff_4,15ca814,lane,signoff,15.3,0.0,8.2,,0,8711.8,45800,"SIGNOFF PASS, 27 checks; lane_route_9 again, with the ideal-clock reset arcs in its views; release bars PASS, 28 checks (release_run_2.rst)"
top_signoff_5,15ca814,top,signoff,27.9,0.0,11.9,,0,1834.2,14310,"SIGNOFF PASS, 29 checks; IR 1.557%; release bars PASS, 30 checks (release_run_2.rst)"
power_cts_sizes,b5eea53,lane,final,8.0,0.0,10.4,,0,8766.1,46082,"flow variant: tree cells BUFx4 to BUFx12; estimate 22.33 mW against 22.97 (power_1_0.rst)"
power_C1,b5eea53,lane,final,17.9,0.0,10.2,,0,8741.7,45983,"flow variant: tree and root cells sized by load, power recovery at global route; estimate 21.98 mW (power_1_0.rst)"
power_C2,b5eea53,lane,final,18.4,0.0,10.1,,0,8732.4,46103,"flow variant: C1 with clock-aware global placement; estimate 22.41 mW, insertion up 48 ps (power_1_0.rst)"
power_D1,b5eea53,lane,final,4.2,0.0,10.3,,0,8784.7,46398,"flow variant: C1 with 25 um clusters; estimate 22.57 mW (power_1_0.rst)"
power_D2,b5eea53,lane,final,9.1,0.0,10.3,,0,8722.4,46009,"flow variant: C1 with 100 um clusters; estimate 22.54 mW (power_1_0.rst)"
power_D3,b5eea53,lane,final,18.8,0.0,10.2,,0,8741.2,46249,"flow variant: C1 with power-priced repairs on lane 0's port trace; estimate 21.84 mW; taken into 1.1 (power_1_0.rst)"
power_D4,b5eea53,lane,global_route,,,,15,,,,"flow variant: D3 with double spacing on every clock net; stopped at 15 gcell edges over (power_1_0.rst)"
power_D5,b5eea53,lane,final,20.2,0.0,10.2,,0,8717.8,45984,"flow variant: D3 at 4% area for 1% power; estimate 21.93 mW (power_1_0.rst)"
lane_route_10,162642e,lane,cts,3.2,0.0,10.2,,,8688.8,45890,"release 1.1: clock cells sized by load, power-priced repairs (release_run_3.rst)"
lane_route_10,162642e,lane,global_route,11.4,0.0,7.6,0,,8740.1,46233,
lane_route_10,162642e,lane,route,18.8,0.0,6.3,,0,8740.1,46233,
lane_route_10,162642e,lane,final,18.8,0.0,10.2,,0,8741.2,46249,"same database as power_D3"
top_route_7,162642e,top,cts,16.2,0.0,15.3,,,,,"on the lane_route_10 views; top scripts unchanged (release_run_3.rst)"
top_route_7,162642e,top,global_route,42.9,0.0,15.4,0,,,,
top_route_7,162642e,top,route,19.3,0.0,5.9,,0,,,
top_route_7,162642e,top,final,45.2,0.0,15.2,,0,,13936,
lane_signoff_5,162642e,lane,signoff,23.2,0.0,9.1,,0,8678.9,46249,"SIGNOFF OPEN on the 1.1 power goal alone (21.64 mW against 20.9), 25 passed; IR 0.797% (release_run_3.rst)"
top_signoff_6,162642e,top,signoff,60.9,0.0,13.4,,0,1810.9,13936,"SIGNOFF OPEN on the 1.1 power goal (213.83 mW against 208.0) and on levels, 26 passed; IR 1.559% (release_run_3.rst)"
power_E1,162642e,lane,global_route,,,,1,,,,"flow variant: 1.1 flow with double spacing on the 254 clock nets that run in nearly every cycle; stopped at 1 gcell edge over (power_1_0.rst)"
power_P75,2bf868f,lane,global_route,,,,1,,,,"flow variant: 1.1 flow with placement density 0.75 in place of 0.66; global placement HPWL 264,232 to 254,272 um (-3.8%), routed wirelength 485,728 to 478,509 um (-1.5%), stopped at 1 gcell edge over; rejected (power_1_0.rst)"
power_E2,cb6bba6,lane,final,11.0,0.0,10.1,,0,8740.5,46108,"flow variant: E1 (double spacing on the 254 running clock nets) with a global-route adjustment of 0.15 in place of 0.2 on M2 to M6; routes; estimate 21.82 mW against 21.86 for power_E2b and 21.85 for lane_route_10; rejected (power_1_0.rst)"
power_E2b,cb6bba6,lane,final,16.9,0.0,10.1,,0,8742.5,46136,"flow variant: 1.1 flow with a global-route adjustment of 0.15 in place of 0.2 on M2 to M6, the control for power_E2; estimate 21.86 mW (power_1_0.rst)"
lane_route_11,8cbb730,lane,cts,0.7,0.0,10.2,,,8787.2,46633,"release 1.1: survivor registers behind eight clock gates an engine (RTL); 1.1 flow unchanged (release_run_4.rst)"
lane_route_11,8cbb730,lane,global_route,5.4,0.0,8.1,0,,8827.3,46923,
lane_route_11,8cbb730,lane,route,13.8,0.0,9.5,,0,8827.3,46923,
lane_route_11,8cbb730,lane,final,13.8,0.0,10.3,,0,8827.5,46925,"byte-identical to a rebuild of the same commit in the project's build folder"
top_route_8,8cbb730,top,cts,7.7,0.0,15.3,,,,13822,"on the lane_route_11 views; top scripts unchanged (release_run_4.rst)"
top_route_8,8cbb730,top,global_route,57.0,0.0,15.3,0,,,13926,"2 gcell edges over the adjusted capacity, all with free tracks, as in top_route_7"
top_route_8,8cbb730,top,route,44.6,0.0,14.2,,0,,13926,
top_route_8,8cbb730,top,final,71.1,0.0,15.6,,0,,13927,
lane_signoff_6,8cbb730,lane,signoff,21.4,0.0,9.2,,0,8765.1,46925,"SIGNOFF PASS, 26 passed; 17.07 mW against 20.9; IR 0.548% (release_run_4.rst)"
top_signoff_7,8cbb730,top,signoff,80.7,0.0,14.2,,0,1810.2,13927,"SIGNOFF PASS, 28 passed; 177.41 mW against 208.0; IR 1.554% (release_run_4.rst)"
lane_eco_1,caaf6e4,lane,eco,13.8,0.0,10.3,,0,8827.5,46925,"release 1.2: output hold on spare cells of lane_route_11, 13 touched nets, 200 um on M2 to M4 (eco_lane.rst)"
lane_signoff_7,caaf6e4,lane,signoff,20.1,0.0,9.2,,0,8765.1,46925,"SIGNOFF FAIL on electrical (slew 474 ps at SS on output_hold_n, limit 320) and record (no row yet); frozen 11 of 11, nets_rerouted 13; 17.08 mW (eco_lane.rst)"
lane_eco_2,da15eff,lane,eco,13.8,0.0,10.3,,0,8827.5,46925,"two spare buffers on output_hold_n, 17 touched nets, 224 um on M2 to M4; worst slew of the change 170 ps (eco_lane.rst)"
top_signoff_8,221ce4e,top,signoff,80.7,0.0,14.2,,0,1810.2,13927,"SIGNOFF FAIL: frozen (start equal to the final DEF), levels (the lane run judged another GDS), goals and record; every other check passed (eco_lane.rst)"
lane_signoff_8,72d859f,lane,signoff,20.2,0.0,9.2,,0,8765.1,46925,"SIGNOFF PASS, 27 passed (ECO configuration); frozen 11 of 11, nets_rerouted 17, no cell added, removed, resized or moved; 17.08 mW; IR 0.548% (release_run_5.rst)"
top_signoff_9,72d859f,top,signoff,80.7,0.0,14.2,,0,1810.2,13927,"SIGNOFF PASS, 29 passed (ECO configuration); 177.42 mW against 208.0; IR 1.554%; DEF equal to 1.1's (release_run_5.rst)"
top_route_9,c6055b4,top,cts,20.9,0.0,15.2,,,,14273,"release 1.3: top synthesized from the release sources, on the lane_eco_2 views; scan control nets repaired on global routes (release_run_6.rst)"
top_route_9,c6055b4,top,global_route,59.2,0.0,15.3,0,,,14304,"up to 22 gcell edges over the adjusted capacity, none short of tracks"
top_route_9,c6055b4,top,route,46.7,0.0,-8.6,,0,,14304,"hold repaired in the ECO stage"
top_route_9,c6055b4,top,final,75.6,0.0,15.2,,0,,14355,"byte-identical to a layout of the same commit in the project's build folder"
lane_signoff_9,c6055b4,lane,signoff,20.2,0.0,9.2,,0,8765.1,46925,"SIGNOFF PASS, 27 passed (mlse_lane_eco); every figure as in lane_signoff_8 (release_run_6.rst)"
top_signoff_10,c6055b4,top,signoff,95.3,0.0,14.2,,0,1849.7,14355,"SIGNOFF PASS, 28 passed (mlse_top on the release sources); 177.44 mW against 208.0; IR 1.552% (release_run_6.rst)"
top_timing_trial_1,f9a66dc,top,signoff,95.3,0.0,-3.9,,,,14355,"sign-off timing alone on top_route_9 with the lane views of both modes: hold/shift/FF fails by 3.921 ps at scan_in[35] to u_lane_4/scan_in[3], 2 of 5557 endpoints (release_run_7.rst)"
top_trial_modes_1,,top,final,27.9,0.0,14.3,,0,,13989,"uncommitted trial: the views of both modes from the floorplan on; timing-driven placement moved and setup fell from 75.6 ps; not kept (release_run_7.rst)"
top_route_10,ed5e21f,top,cts,27.1,0.0,15.2,,,,14264,"release 1.3.1: placement of top_route_9 byte for byte; lane views of both modes from the clock tree on (release_run_7.rst)"
top_route_10,ed5e21f,top,global_route,53.4,0.0,12.6,0,,,14270,"up to 9 gcell edges over the adjusted capacity, none short of tracks"
top_route_10,ed5e21f,top,route,40.8,0.0,-3.7,,0,,14270,"hold repaired in the ECO stage"
top_route_10,ed5e21f,top,final,69.6,0.0,14.2,,0,,14283,"byte-identical to a layout of the same scripts in the project's build folder"
lane_signoff_10,ed5e21f,lane,signoff,20.2,0.0,9.2,,0,8765.1,46925,"SIGNOFF PASS, 27 passed (mlse_lane_eco); every figure as in lane_signoff_9 (release_run_7.rst)"
top_signoff_11,ed5e21f,top,signoff,79.8,0.0,15.1,,0,1851.4,14283,"SIGNOFF PASS, 28 passed (mlse_top, lane views of both modes); shift hold at FF 15.1 ps with the lanes' scan_clk arcs timed; 177.44 mW; IR 1.551% (release_run_7.rst)"
