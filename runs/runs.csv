run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,util_pct,note
top_place_abstract,top,synth,0.28,,,,,,,"synthesis estimate; 8120 cells, 2423 flops; partition abstract"
top_place_abstract,top,global_place,1.515,0.000,-0.351,0.096,,220032,14.5,"ideal clocks; partition abstract"
top_place_abstract,top,scan_stitch,-0.845,-0.845,-0.283,,,220076,14.5,"4 chains of 606 max, 2 lockup latches; trace bus unrepaired"
top_place_abstract,top,detail_place,1.993,0.000,-0.346,,,227562,15.0,"ideal clocks; hold at SRAM write port left to CTS"
channel_first_place_standin,rhe_channel,synth,0.07,,,,,595164,,"synthesis estimate; 34755 cells, 33233 logic, 6835 flops; stand-in hammer list"
channel_first_place_standin,rhe_channel,global_place,0.29,0.000,,0.100,,720937,47,"ideal clocks; chains over 1000 (1367)"
channel_first_place_standin,rhe_channel,place,0.97,0.000,-0.49,,,731283,48,"ideal clocks, before hold repair; 159 SRAM pin buffers"
channel_first_place_standin,rhe_channel,place,0.34,0.000,-0.50,,,726293,48,"comparison: rows cut from the halo, no SRAM pin buffers; 20 cap and 2 slew misses"
channel_first_place,rhe_channel,synth,0.02,,,,,595165,,"synthesis estimate; 34846 cells, 33361 logic, 6835 flops"
channel_first_place,rhe_channel,global_place,-0.02,-0.02,,0.099,,721478,47,"ideal clocks; chains over 1000 (1367), stitch stops"
channel_first_place,rhe_channel,place,0.81,0.000,-0.50,,,731506,48,"ideal clocks, before hold repair; chain limit raised to 1400 in a scratch copy"
channel_route_scratch,rhe_channel,route,0.48,0.000,0.07,233,36,773444,50,"6835-flop RTL in scratch; Metal2-5 held back 65/50/15/15%; 34 shorts and 2 spacing faults of Metal1 rails against the SRAMs"
channel_route_v1,rhe_channel,cts,0.24,0.000,0.05,,,624398,50,"4861 flops; scan_en setup timed in the flow: 4877 endpoints repaired, 9001 cells resized"
channel_route_v1,rhe_channel,route,0.31,0.000,0.04,0,0,627241,51,"adjustments 20/10/5/0%; rows 1 um off the SRAMs"
channel_route_v1,rhe_channel,final,0.31,0.000,0.06,0,0,627241,51,"sign-off subset passed: setup +0.153, hold +0.051; 213 hold cells 1958 um2"
channel_route_v2,rhe_channel,place,0.74,0.000,-0.34,,,593884,49,"ideal clocks; 4861 flops, 154 SRAM pin buffers"
channel_route_v2,rhe_channel,cts,0.68,0.000,0.05,,,618119,50,"scan_en setup cut in the flow; insertion 1.32-1.65 ns at slow by the tree builder; 117 hold cells"
channel_route_v2,rhe_channel,route,0.60,0.000,0.04,0,0,620069,50,"extracted; 7 diodes, 100 jumpers; 133 hold cells"
channel_route_v2,rhe_channel,final,0.60,0.000,0.07,0,0,620069,50,"DRC: 101 well-spacing markers at the SRAM east edges (NW.b1, NBL.c, NBL.d), rows 1 um off; LVS passed; sign-off setup +0.512, hold +0.060; insertion 1.671 ns, skew 0.172 (0.383 with SRAM pins) at slow; 250 hold cells 2201 um2 (0.35%)"
channel_route_v2,rhe_channel,shift,13.12,0.000,0.07,,,620069,50,"scan shift on the final layout"
top_place_views,top,synth,0.10,,,,,,,"synthesis estimate; 8101 cells, 2423 flops; partition views from final.odb"
top_place_views,top,global_place,2.771,0.000,-0.455,0.096,,228186,13.2,"ideal top clocks; die 4524.00 x 2037.42"
top_place_views,top,scan_stitch,1.393,0.000,-0.368,,,228230,13.2,"4 chains of 606 max, 2 lockup latches"
top_place_views,top,detail_place,2.408,0.000,-0.411,,,236805,13.7,"worst per clock: dfi 2.677, host 2.766, trace 2.690; hold left to CTS"
channel_route,rhe_channel,place,0.68,0.000,-0.33,,,595595,49,"ideal clocks; rows 4 um off the SRAMs"
channel_route,rhe_channel,cts,0.61,0.000,0.05,,,625463,50,"8 levels, 1444 clock buffers; 62 hold cells"
channel_route,rhe_channel,route,0.43,0.000,0.06,0,0,626352,50,"extracted; 5 diodes, 91 jumpers; 39 hold cells"
channel_route,rhe_channel,final,0.43,0.000,0.07,0,0,626352,50,"insertion 1.558 ns, skew 0.151 (0.323 with SRAM pins) at slow; 101 hold cells 1045 um2 (0.17%); sign-off subset passed (setup +0.329, hold +0.057), DRC and LVS passed"
channel_route,rhe_channel,shift,13.03,0.000,0.07,,,626352,50,"scan shift on the final layout"
top_route_first,top,cts,0.54,0.000,-0.04,,,,,"earlier partition views; DFI outputs short of hold at fast (no cell possible on those nets); 321 hold cells"
top_route_first,top,route,0.42,0.000,-0.05,0,0,253122,14.8,"extracted, after the edge rows were removed (an earlier route left 4 Metal4 shorts of north pins to VDD); DFI outputs -0.05 slow, scan_in -0.04 shift"
top_route_first,top,final,0.42,0.000,-0.05,0,0,253122,14.8,"finish stopped on hold; partition rebuilt by make during the pass"
top_route,top,synth,0.06,,,,,,,"synthesis estimate; 8133 cells, 2423 flops; current partition views"
top_route,top,global_place,2.188,0.000,-0.443,0.099,,227063,13.2,"ideal clocks"
top_route,top,scan_stitch,1.467,0.000,-0.420,,,227107,13.2,"4 chains, 2 lockup latches"
top_route,top,detail_place,2.485,0.000,-0.422,,,233221,13.6,"ideal clocks; hold left to the tree stage"
top_route,top,cts,0.10,0.000,-0.05,,,247651,14.4,"both modes at both corners; 421 hold cells 6062 um2; DFI outputs -0.05 at fast on estimates"
top_route,top,route,0.43,0.000,0.02,0,0,256088,14.9,"extracted; 636 partition diodes; 212 + 7 hold cells on routes and extracted wires"
top_route,top,final,0.43,0.000,0.02,0,0,256088,14.9,"640 hold cells 8421 um2 (3.29%); dfi insertion 2.99 skew 0.21 (0.38 with SRAMs) over the hierarchy"
top_route,top,signoff,0.336,,0.019,,0,,,"slack, clocks, routing, antenna, placement, macros, grid, corners, sdc, constrained, exceptions pass; port_buffers (1664 ports, 1560 DFI) and parasitics (1560 DFI nets without wire) fail"
channel_route_u53,rhe_channel,final,0.73,0.000,0.06,0,0,632199,53,"core 1044.48 x 1564.92; density 0.56, Metal2 adjustment 0.15; insertion 1.625 ns, skew 0.370 with SRAM pins; 136 hold cells 1344 um2 (0.21%)"
top_route_53,top,synth,0.15,,,,,,,"synthesis estimate; 8097 cells, 2423 flops; partition at 53% utilization, die 4416.48 x 1995.84"
top_route_53,top,detail_place,2.751,0.000,-0.498,,,233996,14.0,"ideal clocks"
top_route_53,top,cts,1.84,0.000,-0.09,,,252002,15.1,"267 hold cells 3685 um2; DFI inputs short of hold at fast on estimates"
top_route_53,top,route,2.13,0.000,-0.06,0,0,256694,15.4,"extracted; 411 hold cells 5006 um2 (1.95%)"
top_route_53,top,final,2.13,0.000,-0.06,0,0,256694,15.4,"finish stopped: DFI inputs -0.06 at fast (top dfi registers 0.08 ns before the partition registers' mean); GDS streamed by hand, no sign-off"
top_route_53_trim,top,cts,0.86,0.000,-0.04,,,,,"one clock_trim buffer: partition registers 0.075 -> 0.017 ns after the top's at fast"
top_route_53_trim,top,route,1.25,0.000,-0.01,0,0,257890,15.4,"extracted; 472 hold cells 5877 um2 (2.28%)"
top_route_53_trim,top,final,1.25,0.000,-0.01,0,0,257890,15.4,"finish stopped: DFI inputs of u_channel0 and u_channel3 -0.006 at fast (TNS -0.02); dfi insertion 2.77 skew 0.23 (0.42)"
top_route_53_windows,top,cts,0.42,0.000,0.01,,,252857,15.1,"DFI windows centred at fast: 2 clock_trim steps on the top's branches, 1 on the pins of u_channel1 and u_channel2; 315 hold cells"
top_route_53_windows,top,route,0.74,0.000,0.02,0,0,258634,15.5,"extracted; 567 hold cells 6877 um2 (2.66%)"
top_route_53_windows,top,final,0.74,0.000,0.02,0,0,258634,15.5,"all scenes met; DFI hold fast 0.017 out / 0.016 in, slow 0.021 out; dfi insertion 2.90 skew 0.31 (0.50 with SRAMs)"
top_route_53_windows,top,signoff,0.687,,0.042,,0,,,"slack 45/45, clocks, routing, antenna, placement, grid, macros, corners, exceptions, constrained, sdc pass; port_buffers (1667 ports, 1560 DFI) and parasitics (1560 DFI nets) fail"
top_port_band_4rows,top,final,2.12,0.000,0.04,0,0,269896,,"port band of 4 rows: 1560 DFI buffers under the partition pins, 315 other port buffers; 478 hold cells 4997 um2 (1.85%); dfi insertion 2.83 skew 0.28 (0.47)"
top_port_band_4rows,top,signoff,1.648,,0.071,,0,,,"slack, clocks, electrical, parasitics, routing, antenna, placement, grid, macros pass"
top_port_band_2rows,top,final,1.80,0.000,0.03,0,0,,,"trial band of 2 rows; routed clean; 557 hold cells"
top_port_band,top,cts,0.51,0.000,0.02,,,,,"port band of 1 row; DFI windows centred at fast: 2 clock_trim buffers at u_channel1, 1 at u_channel0 and u_channel2; 336 hold cells"
top_port_band,top,route,1.19,0.000,0.05,0,0,,,"extracted; 396 hold cells 4837 um2 (1.80%)"
top_port_band,top,final,1.19,0.000,0.05,0,0,268816,,"all scenes met; DFI hold fast 0.047 out / 0.051 in, slow 0.066 out; dfi insertion 3.12 skew 0.34 (0.53 with SRAMs)"
top_port_band,top,signoff,1.051,,0.056,,0,,,"slack, clocks, electrical (port_buffers), parasitics, routing, antenna, placement, grid, macros pass"
rebuild_5b526dd,rhe_channel,final,0.73,0.000,0.06,0,0,632199,53,"clean build folder at commit 5b526dd (assertions held off until reset); same figures as channel_route_u53"
rebuild_5b526dd,top,final,1.19,0.000,0.05,0,0,268816,,"clean build folder at commit 5b526dd; same figures as top_port_band; 396 hold cells (1.80%)"
ch_whole,rhe_channel,signoff,0.360,,0.051,,0,632199,53.5,"whole run: 28 passed, record failed only on its stale pending row; gatesim 24/24; IR 0.065% from 861 crossing points; power 29.19 mW"
top_whole,top,signoff,1.051,,0.056,,0,268816,,"whole run: 29 passed, levels failed only on the partition's FAIL; gatesim 24/24; IR 1.26% from the die edge with partitions at 29.19 mW; power 142.02 mW"
ch_whole2,rhe_channel,signoff,0.360,,0.051,,0,632199,53.5,"SIGNOFF PASS, 29 passed; record 17 of 17 against ch_whole"
top_whole2,top,signoff,1.051,,0.056,,0,268816,,"SIGNOFF PASS, 31 passed; levels reads the partition PASS of ch_whole2; record 18 of 18"
ch_whole3,rhe_channel,signoff,0.360,,0.051,,0,632199,53.5,"SIGNOFF PASS, 29 passed, bench with the new mutant-catching steps; mutants 96.7% / 90%"
top_whole3,top,signoff,1.051,,0.056,,0,268816,,"SIGNOFF PASS, 31 passed, same bench; mutants 96.7% / 80%"
top_grid_a,top,signoff,1.086,,0.031,,,,,"6.0 um TopMetal2 and 4.0 um TopMetal1 straps; --only slack,electrical,power,ir; IR 0.670% VDD, 0.446% VSS (1.260% before)"
top_grid_b,top,signoff,,,,,,,,"grid and channels on the site grid; grid, electrical, slack, routing passed; power, ir and drc stopped unfinished by a shell restart"
top_views_c,top,signoff,0.919,,0.071,,,,,"partition views at each corner's RC; --only slack,electrical; flat timing dfi_clk setup 0.357, hold 0.022"
signoff_call1,rhe_channel,signoff,0.360,,0.051,,0,632199,53.5,"one make signoff call, clean clone of 4c2b5c3; SIGNOFF PASS, 30 passed"
signoff_call1,top,signoff,0.919,,0.071,,0,272325,,"same call; SIGNOFF FAIL on record only (wire length, excepted endpoints); 30 passed; IR 0.665%; figures then recorded"
signoff_call2,rhe_channel,signoff,0.360,,0.051,,0,632199,53.5,"one make signoff call, clean clone of f216ae2; SIGNOFF PASS, 30 passed; own checks pass"
signoff_call2,top,signoff,0.919,,0.071,,0,272325,,"same call; SIGNOFF PASS, 31 passed, record 18 of 18; IR 0.665% VDD, 0.446% VSS; hold repair 2.72%"
dfi_hold,rhe_channel,final,0.77,0.000,0.06,0,0,635201,54,"DFI min delays 60 ps tighter for the route stage's hold repair; 519 hold cells 4124 um2 (0.65%); insertion 1.626 ns, skew 0.182 slow"
dfi_hold,rhe_channel,signoff,0.423,,0.048,,,635201,,"--only slack,electrical; DFI hold at fast 0.113 in, 0.173 out; worst hold scan_in[4]; flat timing with the signed-off top: dfi_clk setup 0.420, DFI hold 0.078 in, 0.106 out"
spare_decap_a,rhe_channel,final,0.59,0.000,0.06,0,0,633781,54,"spares (25 clusters, 500 cells) and decap (1.90 nF) first built; sign-off partial stopped: a tie net had its tie cell's name, which the sign-off netlist reader refuses"
spare_decap_b,rhe_channel,final,0.59,0.000,0.06,0,0,633781,54,"tie nets renamed; sign-off partial: electrical fails on one Q pin at 327 fF against 300 at slow RC"
spare_decap_b,top,route,,,,0,56,,,"south-edge strap taken out with its TopMetal1 pads: 56 TopMetal1 Min Width violations at the port band rail's via stacks"
spare_decap_c,top,final,,,,0,0,272628,,"pads kept; routed clean; 200 spares, 3.19 nF decap; hold repair 2.35%"
spare_decap_d,rhe_channel,route,,,,1,,,,"capacitance margin 15% on global routes and DFI hold 60 ps: one gcell edge a track over beside the lowest SRAM; 12% left the same edge"
spare_decap_e,rhe_channel,final,0.65,0.000,0.08,0,0,632523,54,"Metal2 held back 0.10; routed clean; 500 spares (1.29%), 57,632 decap cells 1.90 nF; hold repair 0.43%"
spare_decap_e,top,final,1.07,0.000,0.06,0,0,270574,,"on the partition's new views; 200 spares (1.36%), 91,845 decap cells 3.19 nF; hold repair 1.66%; flat DFI hold at fast 0.097 in, 0.089 out"
spare_decap_e,top,signoff,,,,,,,,"all but the function checks: electrical fails, six scan enable buffer inputs at up to 2.609 ns against 2.507 at slow; slack passes"
spare_decap_f,top,final,1.20,0.000,0.06,0,0,269235,,"route stage repairs with 15% slew margin; routed clean; 200 spares, 3.20 nF decap; hold repair 1.68%"
ci11,both,ci,,,,,,,,".ci/run from a clean clone of 4d3c377 with an empty HOME: pass in 767 s, beside a sign-off run of the top"
signoff_call3,rhe_channel,signoff,0.349,,0.090,,0,632523,53.5,"one make signoff THREADS=8 call, clean clone of c5983a9, 99 min in all; SIGNOFF PASS, 30 passed (53 min); own checks pass"
signoff_call3,top,signoff,1.075,,0.085,,0,269235,,"same call; SIGNOFF PASS, 31 passed, record 18 of 18 (36 min); IR 0.655% VDD, 0.668% VSS; hold repair 1.68%; flat DFI hold 0.097 in, 0.088 out"
release11,rhe_channel,release,0.349,,0.090,,0,632523,,"make release-channel THREADS=6 on the build of signoff_call3, beside the call's top run: SIGNOFF PASS, 30 passed, 43 min"
release11,top,release,1.075,,0.085,,0,269235,,"make release-top THREADS=6 on the same build after the call: SIGNOFF PASS, 31 passed, 42 min"
handoff11,both,handoff,,,,,,,,"make handoff on the build of signoff_call3: pass in 479 s; models within 7.1 ps of flat timing; 12 SDC files within 0.000005 ns of sign-off per port group; spoiled file fails"
trial_1333_place,rhe_channel,synth,0.02,,,,,491852,,"DDR3-1333 grade (GRADE=1333, 6.000 ns); synthesis estimate; 32171 cells, 31361 logic, 4861 flops"
trial_1333_place,rhe_channel,place,-0.203,-9.50,-0.43,,,610195,51.7,"GRADE=1333, ideal clocks; 96 endpoints miss, all SRAM reads (1P -0.118, 2P -0.203); core 1047.36 x 1572.48 um, not the frozen outline; same placement at 7.272 ns +0.907"
trial_1333_place,rhe_channel,cts,-0.29,-8.04,0.05,,,638903,53.5,"GRADE=1333; the clock tree stage stops on slow setup (2P read), so no views and no top placement"
grade_files_1100,rhe_channel,slack,0.349,,0.090,,,,,"GRADE=1100 with the grade files: layouts to GDS and hand-off identical to the commit before them; signoff --only slack PASS, as release 1.1 (runs/trial_1333_place.rst)"
grade_files_1100,top,slack,1.075,,0.085,,,,,"same build; signoff --only slack PASS, as release 1.1"
trial_1333_place_b,rhe_channel,synth,,,,,,493793,,"rerun of trial_1333_place on the RTL with the DDR3-1333 fixes (813ae7a); 32265 cells, 31300 logic, 4861 flops"
trial_1333_place_b,rhe_channel,place,-0.21,-9.41,-0.43,,,610720,52,"GRADE=1333, ideal clocks; 96 endpoints miss, all SRAM reads (1P -0.127, 2P -0.205); north outputs +0.023; core not the frozen outline"
trial_1333_place_c,rhe_channel,synth,,,,,,493793,,"trial on the fixed RTL in the frozen outline (87dc266); 32265 cells, 31300 logic, 4861 flops; would ask for a core of 1048.80 x 1572.48 um"
trial_1333_place_c,rhe_channel,place,-0.29,-12.76,-0.43,,,615820,52,"GRADE=1333, ideal clocks, frozen core 1044.48 x 1564.92 um; 125 endpoints miss: SRAM reads (1P -0.294, 2P -0.225) and 29 context timers (-0.204)"
signoff_call4,rhe_channel,signoff,0.277,,0.052,,0,641969,53.8,"one make signoff THREADS=8 call, clean clone of ce8bef8 (RTL with the DDR3-1333 fixes); SIGNOFF PASS, 30 passed"
signoff_call4,top,signoff,1.137,,0.092,,0,269640,,"same call; SIGNOFF FAIL on record only (excepted_endpoints 5068 against 5082: seven antenna diodes fewer); 30 passed; figure renewed with --record --only exceptions"
signoff_call5,rhe_channel,signoff,0.277,,0.052,,0,641969,53.8,"one make signoff THREADS=8 call, clean clone of 7aa598e; SIGNOFF PASS, 30 passed (58 min); own checks pass"
signoff_call5,top,signoff,1.137,,0.092,,0,269640,,"same call; SIGNOFF PASS, 31 passed, record 18 of 18 (39 min); IR 0.655% VDD, 0.667% VSS; hold repair 3.35%; flat DFI hold 0.065 in, 0.099 out"
rtl_1333_place_a,rhe_channel,place,-0.29,-12.76,-0.43,,,615820,52,"GRADE=1333, ideal clocks, frozen core, RTL of b483ff1: repeats trial_1333_place_c in every class; 125 endpoints miss (SRAM reads, 29 context timers at -0.204); 246 register endpoints under +0.35"
rtl_1333_place_b,rhe_channel,place,-0.50,-25.22,-0.10,,,613369,52,"open timers and end of discarding re-pipelined; timers gone from the misses, neighbor answer into the banks left at -0.496 beside a 2P read at -0.504"
rtl_1333_place_d,rhe_channel,place,-0.38,-10.49,-0.30,,,611529,52,"also inverse row map, next tag and room registered; 99 miss: SRAM reads and REOPEN_COUNT from in_flight (-0.076)"
rtl_1333_place_e,rhe_channel,synth,,,,,,495092,,"RTL of 00884bf, netlist identical at 2f658dc; 32320 cells, 31325 logic, 4888 flops (+27)"
rtl_1333_place_e,rhe_channel,place,-0.21,-9.36,-0.41,,,610629,52,"committed RTL; 96 miss, all SRAM reads (1P -0.098, 2P -0.211); read-tag +0.257, other +0.262, activate loop +0.528; 15 register endpoints under +0.35"
rtl_1333_measure_a,rhe_channel,place,0.41,0.00,-0.45,,,618222,53,"RTL of b483ff1 with the SRAM reads as two-cycle paths (measurement only); read-tag +0.440, other +0.410"
rtl_1333_measure_d,rhe_channel,place,0.45,0.00,-0.40,,,614923,52,"committed RTL, SRAM reads as two-cycle paths (measurement only); read-tag +0.532, other +0.450, activate loop +0.818"
rtl_1333_checks,rhe_channel,signoff,,,,,,,,"2f658dc: lock, design and bench pass at both levels and grades; partition mutants 96.7% / 85% at both grades, new survivor 104 (end of discarding); channel-equivalence equivalent"
closure_1333_a,rhe_channel,cts,0.16,0.00,0.05,,,,54,"GRADE=1333; capture flops fixed under the SRAM read-data pins, no buffer on read data; placement 1P +0.080, 2P -0.043; SRAM read clocks moved straight up the tree; 103 hold cells"
closure_1333_a,rhe_channel,route,,,,1,,,,"first global route: 1 gcell edge over by one track in the strip west of the SRAMs (flush with the core's west edge)"
closure_1333_b,rhe_channel,route,,,,57,,,,"region adjustment 0.5 on the strip west of the SRAMs: capacity 16 -> 2 tracks"
closure_1333_c,rhe_channel,route,,,,46,,,,"region adjustment 0.0 on the strip"
closure_1333_d,rhe_channel,route,,,,1,,,,"Metal2 held back 0.05 instead of 0.10: same edge, one track over"
closure_1333_e,rhe_channel,route,,,,1,,,,"SRAMs 7.2 um in from the west edge, rows in the strip: first route clean, 1 edge over after repair"
closure_1333_f,rhe_channel,route,,,,3,,,,"SRAMs 14.4 um in, rows in the strip: cells placed in the strip crowd it"
closure_1333_g0,rhe_channel,cts,,,,,,,,"SRAMs 7.2 um in, no rows in the strip; SRAM clocks two levels up with no own buffer: B_CLK slew 0.55 ns (limit 0.38), stage stopped"
closure_1333_g,rhe_channel,final,0.17,0.00,0.06,0,0,,55,"SRAMs 9.6 um in, no rows in the strip; read clocks on own buffers; skew with SRAM pins 0.558 ns"
closure_1333_g,top,final,0.46,0.00,0.03,0,0,,,"on closure_1333_g partition views; dfi_clk skew with SRAM pins 0.804 ns, over 0.8"
closure_1333_h,rhe_channel,route,,,,4,,,,"SRAM clock climb capped at 0.48 ns ahead of the latest register by levels: one level, 2P read +0.055 behind the tree; 4 edges over after repair"
closure_1333_i,rhe_channel,route,,,,,,,,"series buffers after the climb, full route when repair leaves overflow: stopped by an error in the fallback script"
closure_1333_j,rhe_channel,final,0.21,0.00,0.05,0,0,,55,"fallback fixed; skew with SRAM pins 0.464 ns, insertion 1.464 ns"
closure_1333_j,top,final,0.71,0.00,0.04,0,0,,,"dfi_clk insertion 2.936 ns, skew with SRAM pins 0.633 ns"
closure_1333_j_signoff,rhe_channel,signoff,0.148,,0.044,,0,652070,,"signoff run rhe_channel_1333 on the closure_1333_j layout: 29 passed, failed record only (no row for rhe_channel_1333 yet)"
closure_1333_k,rhe_channel,final,0.17,0.00,0.06,0,0,,55,"re-pipelined RTL (4,888 flops); skew with SRAM pins 0.407 ns, insertion 1.511 ns; hold repair 0.61%"
closure_1333_k,top,route,,,,1,,,,"top on the k partition views, SRAM halo 5 um: one gcell edge over at SRAM u_sram2's lower west corner"
closure_1333_l,top,final,0.54,0.00,0.06,0,0,267339,,"top SRAM halo 10 um; dfi_clk insertion 3.064 ns, skew with SRAM pins 0.661 ns; hold repair 2.22%"
signoff_record6,rhe_channel,signoff,0.937,,0.054,,0,647137,54.4,"whole run with --record on the closure_1333_k layout, -j 7 beside the 1333 chain; SIGNOFF PASS, 29 passed; power 28.32 mW, IR 0.076%"
signoff_record6,rhe_channel_1333,signoff,0.053,,0.054,,0,647137,54.4,"same layout at 6.000 ns; SIGNOFF PASS, 29 passed; power 33.15 mW, IR 0.092%; worst path u_regs.override_phy[4][9] -> g_bank[6].u_bank.act_request"
signoff_record6,top,signoff,1.642,,0.050,,0,267339,,"turriff_rhe on the closure_1333_l layout; SIGNOFF PASS, 30 passed; power 137.87 mW, IR 0.659%"
signoff_record6,top_1333,signoff,0.408,,0.050,,0,267339,,"turriff_rhe_1333; SIGNOFF PASS, 30 passed; power 159.90 mW, IR 0.766%; partitions at 33.150 mW"
signoff_call6,rhe_channel,signoff,0.937,,0.054,,0,647137,54.4,"one make signoff THREADS=14 call, clean clone of 982878e; SIGNOFF PASS, 30 passed (66 min, beside the 1333 partition); same DEFs and netlists as signoff_record6"
signoff_call6,rhe_channel_1333,signoff,0.053,,0.054,,0,647137,54.4,"same call; SIGNOFF PASS, 30 passed (66 min)"
signoff_call6,top,signoff,1.642,,0.050,,0,267339,,"same call; SIGNOFF PASS, 31 passed (at 128 min); flat timing at 1,100 MT/s not completed in the call (Makefile fault, fixed in 6d0bf52), passed after on the same layout: setup 1.284, DFI hold 0.111 in, 0.112 out"
signoff_call6,top_1333,signoff,0.408,,0.050,,0,267339,,"same call; SIGNOFF PASS, 31 passed (at 128 min); own checks at DDR3-1333 pass by 134 min; flat setup 0.050, DFI hold 0.111 in, 0.112 out"
top_antenna_strict,top,antenna,,,,,0,,,"kit antenna deck with the higher-metal exemption taken out, on the merged top GDS of signoff_call6's layout; 0 items in 31 categories, 5,084 s at one thread; a probe layout with a gate protected only on Metal2 is flagged by it and passed by the kit's deck"
signoff_call7,rhe_channel,signoff,0.937,,0.054,,0,647137,54.4,"one make signoff THREADS=14 call, clean clone of 8fe4a50, ended on its own in 8,062 s; SIGNOFF PASS, 30 passed (65 min); final DEFs equal to signoff_call6's"
signoff_call7,rhe_channel_1333,signoff,0.053,,0.054,,0,647137,54.4,"same call; SIGNOFF PASS, 30 passed (71 min)"
signoff_call7,top,signoff,1.642,,0.050,,0,267339,,"same call; SIGNOFF PASS, 31 passed (126 min); flat timing at 1,100 MT/s: setup 1.284, DFI hold 0.111 in, 0.112 out"
signoff_call7,top_1333,signoff,0.408,,0.050,,0,267339,,"same call; SIGNOFF PASS, 31 passed (127 min); own checks at both grades pass by 134.4 min; flat setup 0.050, DFI hold 0.111 in, 0.112 out"
release_call7,rhe_channel,release,0.937,,0.054,,0,647137,54.4,"make -j4 release THREADS=3 on signoff_call7's build (8fe4a50); SIGNOFF PASS with the release bars, 30 passed; whole make release 6,773 s"
release_call7,rhe_channel_1333,release,0.053,,0.054,,0,647137,54.4,"same make release; SIGNOFF PASS, 30 passed"
release_call7,top,release,1.642,,0.050,,0,267339,,"same make release; SIGNOFF PASS, 31 passed"
release_call7,top_1333,release,0.408,,0.050,,0,267339,,"same make release; SIGNOFF PASS, 31 passed"
handoff_call7,both,handoff,,,,,,,,"make handoff on signoff_call7's build: pass in 903 s; model against flat worst 7.4 ps, delivered SDC against sign-off worst 0.000388 ns"
ci18,ci,ci,,,,,,,,"clean clone of ab0134b, empty HOME, idle machine; .ci/run passed in 1,138 s"
mends_a,rhe_channel,place,-0.043,-2.71,,,,,53,"first mended RTL (d4cc690); 2P SRAM reads -0.043 at 64 endpoints as in release 2.0"
mends_a,rhe_channel,cts,0.13,0.00,0.05,,,,55,"propagated clocks, estimated wires"
mends_a,rhe_channel,route,,,,5,,,,"first global route: five edges one or two tracks over the held-back capacity beside the register file, each with free tracks"
mends_b,rhe_channel,final,-0.046,,,0,0,,55,"Metal2 and Metal3 held back 0.05; +0.10 on nominal RC, -0.046 at 3 endpoints at sign-off's maximum RC"
mends_c,rhe_channel,final,-0.033,,,0,0,,55,"route repair keeps 0.15 ns; +0.20 on nominal RC, -0.033 at 2 endpoints at maximum RC (nb_req_row into the neighbor finder)"
mends_d,rhe_channel,route,,,,9,,,,"setup repair on global routes at 1.12 times the layer capacitance: 6,891 cells resized, 1,163 buffers, nine edges over after a full route; stopped"
mends_e,rhe_channel,eco,,,,,,,,"the router's own routed repair with late capacitance raised 12%: nothing repaired, next extraction could not be written"
mends_f,rhe_channel,eco,,,,,,,,"the router's own routed repair on nominal extraction with 0.25 ns in hand: round taken back for too little gain"
mends_g,rhe_channel,eco,0.087,0.000,0.060,0,0,,55,"ECO stage: sizing on the route's parasitics at maximum RC, one cell sized, two nets routed again; sign-off slack at 6.000 ns +0.088, hold +0.060"
top_mends_a,top,final,,,,0,0,,,"release 2.0's top flow: sign-off electrical failed, 6.158 ns slew at a trace flop's SCE behind a scan-enable tree buffer sized to buf_1 and moved 4 mm"
top_mends_b,top,final,0.039,,0.043,0,0,,,"tree buffers and their nets dont_touch; sign-off slack at 6.000 ns, electrical passed; flat timing at 6.000 ns +0.038"
signoff_call8,rhe_channel,signoff,0.750,,0.060,,0,661318,55.3,"make signoff THREADS=14 from a clean clone of 1374970; SIGNOFF PASS, 30 passed, at 37 min; final DEF equal byte for byte to the main build's"
signoff_call8,rhe_channel_1333,signoff,0.088,,0.060,,0,661318,55.3,"same call; SIGNOFF PASS, 30 passed, at 36 min"
signoff_call8,top,signoff,1.273,,0.043,,0,328773,,"same call; SIGNOFF PASS, 31 passed, at 63 min"
signoff_call8,top_1333,signoff,0.039,,0.043,,0,328773,,"same call; SIGNOFF PASS, 31 passed, at 64 min; own checks stopped the call at 66.7 min on the top's dfi_clk skew with SRAM pins, 0.866 ns against 0.8; the checks after it passed when run by hand on the call's build"
ci19,ci,ci,,,,,,,,"clean clone of 6a4b29c, empty HOME, idle machine; .ci/run passed in 678 s"
top_skew_a,top,final,-0.023,,,0,0,328120,,"skew-bound clock trims at the partition pins (one buffer each); dfi_clk skew with SRAM pins 0.719 ns (was 0.866); sign-off slack at 6.000 ns -0.023 ns at 4 endpoints (command FIFO read pointer into cfg_req_wdata), at 7.272 ns passed; hold repair 2.91%"
top_skew_b,top,final,0.058,,0.051,0,0,328094,,"ECO stage on the routed top at maximum RC, 6 cells sized, 11 nets routed again; sign-off slack at 6.000 ns +0.058, at 7.272 ns +1.292; skew 0.719 ns; hold repair 2.90%"
signoff_call9,rhe_channel,signoff,0.750,,0.060,,0,661318,55.3,"clean clone of 9671280, make signoff THREADS=14; SIGNOFF PASS, 30 passed, at 43 min"
signoff_call9,rhe_channel_1333,signoff,0.088,,0.060,,0,661318,55.3,"same call; SIGNOFF PASS, 30 passed, at 42 min"
signoff_call9,top,signoff,1.292,,0.051,,0,328094,,"same call; SIGNOFF PASS, 31 passed, at 72 min"
signoff_call9,top_1333,signoff,0.058,,0.051,,0,328094,,"same call; SIGNOFF PASS, 31 passed, at 73 min; every own check passed (dfi_clk skew with SRAM pins 0.719 ns), make ended with 0 at 76.6 min"
release3,all,release,,,,,,,,"make -j4 release THREADS=3 on signoff_call9's build at 9671280: SIGNOFF PASS with --release on all four configurations, 3352 s"
handoff3,all,handoff,,,,,,,,"make handoff on signoff_call9's build: pins, models against flat timing (worst 10.2 ps), delivered SDC against sign-off (0.000156 ns), spoiled inputs failing; 497 s"
ci20,ci,ci,,,,,,,,"clean clone of 38658de, empty HOME, idle machine; .ci/run passed in 673 s"
