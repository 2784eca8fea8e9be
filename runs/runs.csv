run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2,cells,ties
fifo_depth,tfb_link FIFO_DEPTH=8,synth,,,,,,299107,15265,4061
fifo_depth,tfb_link FIFO_DEPTH=8,place,0.009,0.000,0.050,,,369718,16796,4053
fifo_depth,tfb_link FIFO_DEPTH=10,synth,,,,,,306676,15489,4203
fifo_depth,tfb_link FIFO_DEPTH=10,place,-0.020,-0.040,0.052,,,379977,17135,4195
fifo_depth,tfb_link FIFO_DEPTH=16,synth,,,,,,336187,17071,4599
fifo_depth,tfb_link FIFO_DEPTH=16,place,-0.004,-0.004,0.051,,,416363,18862,4591
top_place_1,tfb_top,synth,,,,,,829755,51187,12329
top_place_1,tfb_top,place,-2.589,-11.381,-2.043,,,1029478,57356,12313
top_place_2,tfb_top,synth,,,,,,831339,51198,12422
top_place_2,tfb_top,place,-1.095,-6.864,-1.561,,,1035694,57535,12406
top_place_3,tfb_top,place,-0.338,-0.517,-0.707,,,1035019,57522,12406
tfb_link_clock_tree,tfb_link FIFO_DEPTH=16 buf_16 tree,cts,-1.518,-289.458,0.090,,,551227,23724,
tfb_link_clock_tree,tfb_link FIFO_DEPTH=16,cts,0.208,0.000,0.084,,,446391,19644,
tfb_link_route,tfb_link FIFO_DEPTH=10,place,0.055,0.000,0.051,,,370511,16081,
tfb_link_route,tfb_link FIFO_DEPTH=10,cts,0.115,0.000,0.088,,,412547,18229,
tfb_link_route,tfb_link FIFO_DEPTH=10,global_route,-0.484,-33.813,0.058,0,,412547,18229,
tfb_link_route,tfb_link FIFO_DEPTH=10,route,0.078,0.000,0.027,0,0,415594,18483,
tfb_link_route,tfb_link FIFO_DEPTH=10,final,0.531,0.000,0.004,,0,415594,18483,
tfb_link_signoff,tfb_link FIFO_DEPTH=10 first run,signoff,0.285,,-0.168,,0,415594,18483,
tfb_link_signoff,tfb_link FIFO_DEPTH=10,place,0.064,0.000,0.054,,,376109,16844,
tfb_link_signoff,tfb_link FIFO_DEPTH=10,cts,-0.010,-0.023,0.092,,,414619,18788,
tfb_link_signoff,tfb_link FIFO_DEPTH=10,global_route,-0.500,-52.793,0.078,0,,414619,18788,
tfb_link_signoff,tfb_link FIFO_DEPTH=10,route,0.242,0.000,0.019,0,0,416203,18943,
tfb_link_signoff,tfb_link FIFO_DEPTH=10,final,0.419,0.000,0.085,,0,416203,18943,4195
tfb_link_signoff,tfb_link FIFO_DEPTH=10 second run,signoff,0.226,,0.035,,0,416203,18943,4195
top_place_4,tfb_top,place,-0.865,-5.568,-0.709,,,,,
top_place_5,tfb_top,synth,,,,,,835662,51457,12441
top_place_5,tfb_top,place,-0.068,-0.195,-0.707,,,1056482,59738,
top_cts_1,tfb_top,cts,-2.950,-5.196,-0.082,,,1260097,73332,
top_cts_2,tfb_top,cts,-0.400,-3.407,-0.033,,,1252201,72872,
tfb_link_signoff,tfb_link FIFO_DEPTH=10 three antenna rounds,route,0.242,0.000,0.019,0,0,416214,18945,
tfb_link_signoff,tfb_link FIFO_DEPTH=10 three antenna rounds,final,0.420,0.000,0.086,,0,416214,18945,4195
tfb_link_signoff,tfb_link FIFO_DEPTH=10 third run,signoff,0.227,,0.035,,0,416214,18945,4195
tfb_link_signoff,tfb_link FIFO_DEPTH=10 fourth run,signoff,0.227,,0.035,,0,416214,18945,4195
top_route_1,tfb_top,groute,,,,,,,,
top_route_2,tfb_top scratch without non-default rules,groute,,,,22932,,,,
top_route_3,tfb_top scratch with adjustments of 0.10 and 0.05,groute,,,,6194,,,,
top_floorplan_1,tfb_top scratch on the floorplan of top_place_5,place,-0.268,-0.279,-0.707,,,1055177,59690,
top_place_6,tfb_top,synth,,,,,,836727,51518,12441
top_place_6,tfb_top,place,-0.107,-0.468,-0.700,,,1055729,59764,
top_route_4,tfb_top scratch on top_place_6,groute,,,,0,,,,
top_cts_3,tfb_top,cts,-0.306,-0.515,0.000,,,1231635,71922,
top_route_5,tfb_top scratch on top_cts_3,groute,,,,,,,,
top_route_6,tfb_top scratch on top_cts_3 without non-default rules,groute,,,,169,,,,
top_route_7,tfb_top scratch on top_cts_3 without non-default rules 50 iterations,groute,,,,197,,,,
tfb_link_signoff,tfb_link FIFO_DEPTH=10 four waiting frame ends,signoff,0.007,,0.083,,0,423693,19310,4195
tfb_link_rebuild,tfb_link FIFO_DEPTH=10 from an empty build,place,-0.079,-1.199,0.053,,,384384,17292,4278
tfb_link_rebuild,tfb_link FIFO_DEPTH=10 from an empty build,cts,0.027,0.000,0.088,,,421024,19089,4278
tfb_link_rebuild,tfb_link FIFO_DEPTH=10 from an empty build,global_route,-0.561,-57.808,0.083,0,,421024,19089,4278
tfb_link_rebuild,tfb_link FIFO_DEPTH=10 from an empty build,route,0.135,0.000,0.035,0,0,423367,19292,4278
tfb_link_rebuild,tfb_link FIFO_DEPTH=10 from an empty build,final,0.367,0.000,0.083,,0,423367,19292,4278
tfb_link_rebuild,tfb_link FIFO_DEPTH=10 from an empty build,signoff,0.055,,0.085,,0,423367,19292,4278
top_place_7,tfb_top control band 419.6 um,synth,,,,,,,51518,12441
top_place_7,tfb_top control band 419.6 um,place,0.000,0.000,-0.698,,,1054439,59715,12441
top_cts_4,tfb_top no tree NDR and port repeaters,cts,0.111,0.000,0.019,,,1254173,72958,12441
top_route_8,tfb_top global routes of top_cts_4,groute,-2.407,-77.340,-0.681,0,,1254173,72958,12441
top_route_9,tfb_top repair on the first global routes and routed again,groute,-0.878,-6.699,-0.233,0,,1272734,74391,12441
top_route_10,tfb_top detailed routes with global-route parasitics,route,-0.874,-3.672,-0.895,0,0,1273257,74391,12441
top_route_10,tfb_top detailed routes extracted,route,-3.519,-254.774,-0.697,0,0,1273257,74391,12441
top_eco_1,tfb_top timing ECO on top_route_10 stopped in detailed routing (DRT-0206),eco,-1.030,-3.6,0.050,,,,,
top_eco_2,tfb_top timing ECO with every changed net rerouted stopped in antenna repair (GRT-0183),eco,-1.030,-3.6,0.050,,0,,,
top_eco_3,tfb_top timing ECO with trunk rules dropped before antenna repair stopped in the supply check (PSM-0069),eco,-1.030,-3.6,0.050,,0,,,
top_signoff_1,tfb_top signoff run on top_route_10,signoff,-4.704,,-0.849,,0,,,
top_eco_4,tfb_top timing ECO on top_route_10 without the supply-shape removal (final extraction),eco,-2.961,-21.757,0.021,,0,,,
top_signoff_2,tfb_top signoff run on top_eco_4 stopped after 23 minutes (8 trunk nets open; func hold met),signoff,-4.084,,,,,,,
top_eco_5,tfb_top ECO with trunk rules off first and clock mux/gate/chain/weak-driver edits (final extraction),eco,-0.530,-5.088,-0.021,,0,,,
top_signoff_3,tfb_top signoff run on top_eco_5 (DRC not finished),signoff,-1.080,,-0.014,,,,,
top_signoff_4,tfb_top whole signoff run with --record on top_eco_5 (DRC finished),signoff,-1.080,,-0.014,,0,,,
top_place_8,tfb_top density 0.50 with partition views for both modes,place,-0.533,-4.640,-0.692,,,,59839,
top_cts_6,tfb_top fanout split and port repeaters without clock ports,cts,0.106,0.000,0.084,,,,,
top_route_11,tfb_top global routes of top_cts_6 (repair with margins stopped),groute,-11.610,-106.177,-0.316,,,,,
top_cts_7,tfb_top repair_design margins in the clock stage,cts,0.085,0.000,0.088,,,,74866,
top_cts_8,tfb_top gate clones per band,cts,0.091,0.000,0.070,,,,,
top_route_12,tfb_top global routes of top_cts_8 repaired and routed again,groute,-2.084,-13.302,-0.336,0,,,,
top_cts_9,tfb_top scan_clk balanced to the partitions,cts,0.091,0.000,0.071,,,,,
top_place_9,tfb_top density 0.60 with partition views for both modes,place,0.000,0.000,-0.698,,,1054439,59715,
top_cts_10,tfb_top tree of top_cts_9 on top_place_9,cts,0.133,0.000,0.086,,,1264581,73648,
top_route_13,tfb_top global routes of top_cts_10 stopped with overflow (GRT-0116),groute,,,,199,,,,
top_route_14,tfb_top global routes with a region adjustment above the partitions (stopped on GRT-0114),groute,,,,,,,,
top_route_15,tfb_top global routes of top_cts_10 without trunk rules stopped with overflow (GRT-0116),groute,,,,188,,,,
top_route_16,tfb_top first global routes of top_cts_10 with Metal4 and Metal5 at 5%,groute,-2.297,-16.383,-0.230,0,,,,
top_route_16,tfb_top repaired on the global routes and routed again,groute,-0.248,-0.453,-0.195,0,,,,
top_route_16,tfb_top antenna repair on the global routes (stage result),groute,-0.244,-0.549,-0.185,0,,,,
top_timing_4,tfb_top slack/sdc/constrained/exceptions/clocks with views for both modes on top_eco_5,signoff,-1.080,,-0.252,,,,,
top_rc_1,tfb_top read-mux path of top_eco_5 on the flow's nominal SPEF,sta,-0.425,,,,,,,
top_rc_1,tfb_top read-mux path of top_eco_5 on sign-off's slow SPEF (capacitance x1.12),sta,-1.080,,,,,,,
top_antenna_strict_1,tfb_top stricter antenna deck on the GDS of top_eco_5 (22 gate polygons),drc,,,,,22,,,
top_skew_1,tfb_top transport registers on the extraction of the routed rebuild (slow; worst data input),sta,-2.651,,,,,,,
top_eco_6,tfb_top ECO on the routed rebuild with sign-off's RC corners: stopped at its global routes (GRT-0116 171 overflow),eco,,,,171,,,,
top_eco_7,tfb_top ECO with congested global routes allowed: detailed routing to 0 violations then stopped in the first antenna round (DRT-0352; 175 nets),eco,,,,171,0,,,
top_t1_1,tfb_top RTL with the read path's lane selects: design/bench/mutants/coverage pass (mutants 28 of 30 and 18 of 20; lines 99.81% branches 99.75%),rtl,,,,,,,,
top_eco_8,tfb_top ECO with the antenna rounds split off: stopped during detailed routing for the RTL change T1,eco,,,,,,,,
top_place_10,tfb_top RTL of 6d95fcf with estimates at sign-off's RC corners (ideal clocks),place,-0.717,-2.702,-0.698,,,5521146,59992,
top_cts_11,tfb_top tree on top_place_10 (RTL of 6d95fcf; estimates at sign-off's RC corners),cts,0.111,0.000,0.071,,,5741846,74505,
top_shift_1,tfb_top shift-mode hold repair on the clock stage of top_cts_11 (estimates; 17 buffers),eco,22.797,0.000,0.056,,,,,
top_shift_2,tfb_top shift-mode hold session on the routed top_route_16 (old RTL; 209 endpoints; 76 buffers),eco,,,0.050,,,,,
top_clock_slew_1,tfb_top clock-pin slew at typical on the global routes of the new build (estimates; 15 pins over 150 ps; worst 396 ps),groute,,,,,,,,
top_clock_slew_2,tfb_top ECO clock-pin step on the routed top_route_16 (old RTL; 42 pins over 0.17 ns at slow buffered),eco,,,,,,,,
top_route_17,tfb_top global routes of top_cts_11 after repair (RTL of 6d95fcf; sign-off's RC corners),groute,-0.241,-2.935,-0.057,0,,,,
top_route_17,tfb_top detailed routing of top_route_17 (28 passes and two antenna rounds to 0),route,,,,,0,,,
top_eco_9,tfb_top ECO antenna and final stages on top_route_17 (flow of d18b135; final report on nominal extraction),final,-0.462,-12.301,-0.040,,0,,,
top_signoff_5,tfb_top signoff without DRC on top_eco_9 (FAIL: crossings levels antenna-row clocks-row; open slack electrical record),signoff,-1.113,-52.07,-0.006,,0,1318717,76860,
top_sta_3,tfb_top flat timing of both netlists on top_signoff_5 (func slow setup; fast hold),sta,-1.193,-112.167,-0.026,,,,,
tfb_link_signoff_2,tfb_link whole signoff run on the RTL of 6d95fcf (SIGNOFF PASS),signoff,0.055,,0.085,,0,423370,,
top_crossings_1,tfb_top crossings and levels on top_eco_9 with the partition pins listed (pass but the crossings pending row),signoff,,,,,,,,
top_eco_10,tfb_top second ECO round with its antenna and final stages (flow of 433dda0; final report on nominal extraction),final,-0.802,-60.860,0.023,11,0,,,
top_sta_4,tfb_top flat timing of both netlists on top_signoff_6 (func slow setup; fast hold),sta,-1.336,-153.772,0.023,,,,,
top_eco_trial_1,tfb_top trial third ECO round with partition-pin and SRAM-input buffers (own STA at sign-off's RC scaling),trial,-1.037,-95.42,0.063,,0,,,
link_trial_1,tfb_link trial with output buffers at drive 8 (partition final report),trial,0.504,0.000,0.065,,0,,,
link_trial_1_top,tfb_top database of top_signoff_6 timed with the views of link_trial_1 (own STA; func slow setup; fast hold),trial,0.022,0.000,-0.133,,,,,
top_scan_flush_3,tfb_top scan flush of the final netlists of top_eco_10 (48 chains; 786 shifts; 0 failed),check,,,,,,,,
top_signoff_6,tfb_top whole signoff run with --record on top_eco_10 (SIGNOFF OPEN: slack electrical pending; DRC LVS pass),signoff,-0.991,-93.11,0.053,,0,1322667,77138,
top_gray_1,tfb_top Gray-bus report read flat on the netlists and parasitics of tfb_link_signoff_2 and top_signoff_6 (20 sections a corner; slow longest 0.753 ns spread 0.219 ns FIFO read 1.615 ns; fast 0.306 0.089 0.598 ns; PASS),check,,,,,,,,
top_units_1,tfb_top cells by module with the hierarchy kept (make unit-cells) on the RTL of 6d95fcf: 35109 logic cells,synth,,,,,,884822,58114,12632
top_units_2,tfb_top cells by module with the hierarchy kept after the slot base and AXI slave changes: 34157 logic cells,synth,,,,,,877024,57162,12632
top_synth_count,tfb_top flat synthesis after the slot base and AXI slave changes: 28414 logic cells (28979 before),synth,,,,,,831491,51018,12454
top_count_1,tfb_top RTL with the slot base and AXI slave changes: design/bench/mutants/coverage pass (bench 21 of 21; mutants 29 of 30 and 18 of 20; lines 99.81% branches 99.75%),rtl,,,,,,,,
handoff_1,tfb_top and tfb_link hand-off of top_eco_10 and tfb_link_rebuild (make handoff as found; own STA of the hand-off files in func at slow with the platform cell Liberty),handoff,-0.991,-93.107,0.179,,,,,
top_cts_12,tfb_top designed core_clk tree on top_place_10 (bands and columns by query; 12 cells below the mux; estimates at sign-off's RC corners),cts,0.122,0.000,0.087,,,5753518,73757,
top_clock_1,tfb_top flat clock report of top_cts_11 with its placement estimates (core_clk skew 1.121 ns slow FAIL; 0.631 ns fast),sta,,,,,,,,
top_cts_13,tfb_top top_cts_12 with the clock stage's nets apart from their buffers' names (same tree),cts,0.122,0.000,0.087,,,5753518,73757,
top_clock_2,tfb_top flat clock report of top_cts_13 with its placement estimates (core_clk skew 0.497 ns slow; 0.251 ns fast; PASS),sta,,,,,,,,
top_repair_1,tfb_top repair of the global placement of top_place_10 with sg13g2_buf_1 left out (ideal clocks),place,0.024,0.000,,,,,,
top_place_11,tfb_top write-port register file with buf_1 left out and repair margins of 20% (ideal clocks),place,0.038,0.000,-0.708,,,,61202,12438
top_place_11,tfb_top quick global route of top_place_11 without repair,groute,-1.409,-50.354,,,,,,
top_place_12,tfb_top pin buffers and scan buffers at the SRAM write data (ideal clocks),place,0.012,0.000,,,,,61446,12438
top_place_12,tfb_top quick global route of top_place_12 without repair,groute,-0.955,-63.942,,0,,,,
top_place_13,tfb_top SRAM output registers beside A_DOUT (ideal clocks),place,0.021,0.000,-0.707,,,5590618,61501,12438
top_place_13,tfb_top quick global route of top_place_13 without repair,groute,-1.601,-31.708,,15,,,,
top_place_10,tfb_top quick global route of top_place_10 without repair,groute,-1.903,-61.553,,0,,,,
tfb_link_outline_1,tfb_link in 840.96 x 752.22 um with the port band (RTL of 6d95fcf),place,0.037,0.000,0.047,,,386964,,
tfb_link_outline_1,tfb_link in 840.96 x 752.22 um with the port band,cts,-0.413,-1.622,0.093,,,,,
tfb_link_outline_1,tfb_link in 840.96 x 752.22 um with the port band,route,0.198,0.000,0.038,0,0,,,
tfb_link_outline_1,tfb_link in 840.96 x 752.22 um with the port band,final,0.637,0.000,0.085,,0,,,
tfb_link_signoff_3,tfb_link whole signoff run on tfb_link_outline_1 (SIGNOFF FAIL: electrical; goals pass),signoff,0.309,,0.025,,0,425105,,
tfb_link_outline_2,tfb_link with scan input buffers and 20% repair margins,place,0.025,0.000,0.091,,,387095,,
tfb_link_outline_2,tfb_link with scan input buffers and 20% repair margins,cts,-0.409,-1.603,0.093,,,423497,,
tfb_link_outline_2,tfb_link with scan input buffers and 20% repair margins,route,0.188,0.000,0.040,0,0,425591,,
tfb_link_outline_2,tfb_link with scan input buffers and 20% repair margins,final,0.548,0.000,0.086,,0,425591,19289,
top_cts_14,tfb_top designed tree with clock wires estimated on Metal4 and Metal5 and the partition H along the top of the control band,cts,0.075,0.000,0.089,,,5750695,73582,
top_clock_3,tfb_top flat clock report of top_cts_14 with its placement estimates (core_clk skew 0.488 ns slow; 0.269 ns fast; PASS),sta,,,,,,,,
top_groute_trial_1,tfb_top first global routes of top_cts_11 without repair; flat clock report core_clk skew 1.383 ns slow 0.858 fast (FAIL),groute,-0.839,,-0.331,,,,,
top_groute_trial_2,tfb_top first global routes of top_cts_13 without repair; flat clock report core_clk skew 1.037 ns slow 0.530 fast (FAIL at slow),groute,-0.886,,-0.016,,,,,
top_groute_trial_3,tfb_top first global routes of top_cts_14 without repair; flat clock report core_clk skew 0.815 ns slow 0.373 fast (FAIL at slow),groute,-1.004,,-0.045,,,,,
top_cts_p13,tfb_top clock stage on top_place_13 (clock.tcl of ec96274; 4 threads),cts,-3.659,-18.174,0.087,,,5811254,,
top_place_14,tfb_top G1/G2 channel held to 80% density in global placement (ideal clocks),place,0.019,0.000,-0.707,,,5589533,61433,12438
top_place_14,tfb_top quick global route of top_place_14 without repair,groute,-1.215,-18.855,,0,,,,
top_cts_p14,tfb_top clock stage on top_place_14 (clock.tcl of ec96274; 4 threads; 4952 hold buffers),cts,-1.593,-8.336,0.059,,,5833394,,
top_place_base,tfb_top on the new partition views and the RTL of C6 with the top flow of 454ee1b (ideal clocks; stopped in the global routes),place,-0.389,-1.123,-0.694,,,,,
top_place_15,tfb_top merged placement hooks (8691385) and designed tree on the 752.22 um partition (ideal clocks),place,-0.570,-0.570,-0.708,,,,,
top_cts_15,tfb_top designed tree (621a591) on top_place_15 (1969 hold buffers; RSZ-0062),cts,-0.636,-5.140,-0.068,,,,,
top_clock_c15,tfb_top flat clock report of top_cts_15 with its estimates (core_clk skew 1.068 ns slow FAIL; top flops 3.580 to 4.383 ns),sta,,,,,,,,
top_route_19,tfb_top global routes of top_cts_15 (stopped: the clock stage was not good enough to route),groute,,,,,,,,
top_place_16,tfb_top placement hooks with the channel limit (14fd435) on the 752.22 um partition (ideal clocks),place,-0.227,-0.227,-0.707,,,5426052,60167,
tfb_link_signoff_4,tfb_link whole signoff run on tfb_link_outline_2 with the bench of 6d95fcf (SIGNOFF PASS; die area 632587 um2),signoff,0.268,,0.031,,0,425590,,
tfb_link_signoff_5,tfb_link whole signoff run on tfb_link_outline_2 with the four-clock bench and power window of this build (SIGNOFF PASS),signoff,0.268,,0.031,,0,425590,,
top_function_1,tfb_top signoff --only lock design bench mutants coverage on the RTL of C6 and the four-clock bench (bench 21 of 21; mutants 29 of 30 and 18 of 20; lines 99.81% branches 99.75%),rtl,,,,,,,,
top_place_16,tfb_top quick global route of top_place_16 without repair (0 overflow; wr_* routes 132 at most 43 um; worst A_DIN slew 0.221 ns),groute,-1.806,-27.667,,0,,,,
top_cts_13,tfb_top clock stage on top_place_14 (clock.tcl of ec96274; 4 threads; 4952 hold buffers),cts,-1.593,-8.336,0.059,,,5833394,,
top_cts_16,tfb_top clock stage on top_place_16 (clock.tcl unchanged; 8 threads; 1914 hold cells),cts,-0.527,-6.787,0.094,,,5664672,73271,
top_clock_4,tfb_top flat clock report of top_cts_16 with its placement estimates (core_clk skew 0.637 ns slow; 0.291 ns fast; PASS),sta,,,,,,,,
top_place_17,tfb_top SRAM write-data registers drive their pins through a dlygate4sd3_1 beside them (ideal clocks),place,-0.733,-0.786,-0.480,,,5439073,60977,
top_cts_17,tfb_top clock stage on top_place_17 with partitions matched by their latest flop (1203 hold cells; 768 delay cells placed),cts,-0.680,-10.838,0.094,,,5665298,73348,
top_clock_5,tfb_top flat clock report of top_cts_17 with its placement estimates (core_clk skew 0.546 ns slow; 0.257 ns fast; PASS),sta,,,,,,,,
top_cts_18,tfb_top top_cts_17 with SRAMs matched to the latest SRAM and gate enables buffered by location (1208 hold cells; 768 delay cells placed),cts,-0.186,-1.751,0.094,,,5663611,73317,
top_clock_6,tfb_top flat clock report of top_cts_18 with its placement estimates (core_clk skew 0.448 ns slow; 0.237 ns fast; PASS),sta,,,,,,,,
top_groute_trial_4,tfb_top first global routes of top_cts_18 without repair; GRT-0116 congestion after 30 iterations (overflow not reported; skew on the routes not measured),groute,,,,,,,,
top_place_18,tfb_top placement of the merged flow at 487d1dc (same as top_place_17),place,-0.733,-0.786,-0.480,,,,,
top_cts_19,tfb_top clock stage of the merged flow at 487d1dc on top_place_18 (same as top_cts_18),cts,-0.186,-1.751,0.094,,,5663611,73317,
top_clock_7,tfb_top flat clock report of top_cts_19 with its estimates and the partition of tfb_link_signoff_5 (core_clk skew 0.448 ns slow; insertion 4.181 ns; PASS both corners),sta,,,,,,,,
top_route_20,tfb_top global routes of top_cts_19 (GRT-0116 after 30 extra iterations; overflow 2478 over G1 and the G1/G2 channel and G2),groute,,,,2478,,,,
top_exp_1,tfb_top trial with the SRAM output registers left to global placement (own worktree; not in the flow),place,-0.803,-1.075,-0.486,,,,,
top_exp_1,tfb_top trial clock stage,cts,-0.429,-11.566,0.093,,,5676566,73784,
top_exp_1,tfb_top trial quick global route of its clock stage (10 iterations; 3 A_DOUT pins over capacitance),groute,-0.451,-6.328,,47,,,,
top_place_21,tfb_top placement with a buf_4 on each SRAM A_DOUT and the output registers left to global placement,place,-0.280,-0.280,-0.491,,,5447699,61584,
top_cts_21,tfb_top clock stage on top_place_21 (read paths +0.839 ns at worst),cts,-0.133,-2.808,0.094,,,5682938,74333,
top_route_21,tfb_top global routes of top_cts_21 with repair and antenna diodes (0 overflow; worst out_ready into the output lanes' clock gates),groute,-1.065,-55.881,-0.009,0,,5688316,74868,
top_place_22,tfb_top placement with the north outputs' buffers and registers under their pins,place,-0.392,-0.392,-0.482,,,5445428,61480,
top_cts_22,tfb_top clock stage on top_place_22,cts,0.127,0.000,0.092,,,5656277,73367,
top_clock_8,tfb_top flat clock report of top_cts_22 with its estimates and the partition of tfb_link_outline_2 (core_clk skew 0.430 ns slow; insertion 4.147 ns; PASS both corners),sta,,,,,,,,
top_route_22,tfb_top global routes of top_cts_22 with repair and antenna diodes (0 overflow),groute,-0.141,-1.536,-0.040,0,,5659672,73696,
top_route_22,tfb_top detailed routing of top_route_22 (0 violations after the passes and two antenna rounds; figures on global-route estimates),route,0.013,0.000,-0.319,,0,5660157,,
top_clock_9,tfb_top flat clock report on the ECO stage's extraction of top_route_22 (core_clk skew 1.273 ns and insertion 5.417 ns at slow FAIL; 0.523 / 2.168 ns at fast),sta,,,,,,,,
top_eco_11,tfb_top first ECO round on top_route_22 (extraction before it: setup -2.026 ns at slow; repair reached -0.104 ns on estimates; stopped in detailed routing with DRT-0206),eco,-2.026,-25.83,-0.426,,,,,
tfb_link_signoff_6,tfb_link whole signoff run on the partition built again from its sources (SIGNOFF PASS; 29 checks),signoff,0.268,,0.031,,0,425591,19289,
top_place_23,tfb_top placement of build 23 (repeats top_place_22),place,-0.392,-0.392,-0.482,,,5445428,61480,
top_cts_23,tfb_top clock stage on top_place_23 with clock nets estimated at 0.22 fF/um,cts,0.111,0.000,0.089,,,5657195,73716,
top_clock_10,tfb_top flat clock report of top_cts_23 with its estimates and the partition of tfb_link_signoff_6 (core_clk skew 0.408 ns slow; insertion 4.645 ns; PASS both corners),sta,,,,,,,,
top_route_23,tfb_top global routes of top_cts_23 with repair and antenna diodes (0 overflow),groute,-0.287,-0.370,-0.078,0,,5660245,73757,
top_route_23,tfb_top detailed routing of top_route_23 (0 violations after the passes and two antenna rounds; figures on global-route estimates),route,0.041,0.000,-0.381,,0,,,
top_eco_12,tfb_top first ECO round on top_route_23 (extraction before it: setup -1.946 ns at slow; stopped in detailed routing with DRT-0206 on s_axi_rdata[9]),eco,-1.946,-34.300,-0.256,,,,,
tfb_link_signoff_7,tfb_link whole signoff run on the partition built again for build 24 (SIGNOFF PASS; 29 checks),signoff,0.268,,0.031,,0,425591,19289,
top_place_24,tfb_top placement of build 24 (repeats top_place_23),place,-0.392,-0.392,-0.482,,,,,
top_cts_24,tfb_top clock stage of build 24 (repeats top_cts_23),cts,0.111,0.000,0.089,,,,,
top_route_24,tfb_top global routes of build 24 (repeats top_route_23; 0 overflow),groute,-0.287,-0.370,-0.078,0,,,,
top_route_24,tfb_top detailed routing of build 24 (0 violations after two antenna rounds; figures on global-route estimates),route,0.041,0.000,-0.381,,0,,,
top_clock_11,tfb_top flat clock report on the extraction of top_route_24 (core_clk skew 1.137 ns and insertion 5.315 ns at slow FAIL; 0.505 / 2.140 ns at fast),sta,,,,,,,,
top_eco_13,tfb_top first ECO round on top_route_24 with kept wires (stopped by hand in detailed routing; its list of rerouted nets leaves out s_axi_rdata[9]),eco,-1.946,-34.300,-0.256,,,,,
top_eco_14,tfb_top first ECO round on top_route_24 routing every net again (3 Metal5 shorts left; its first antenna round stopped with DRT-0206 on s_axi_rdata[9]),eco,-1.946,-34.300,-0.256,,3,,,
top_cts_trial_mux,tfb_top trial clock stage on top_place_24 with a trunk buffer behind each clock mux (core_clk skew 0.542 ns and insertion 4.527 ns on estimates),cts,0.122,0.000,0.089,,,,,
top_place_25,tfb_top placement of build 25 with the east and west port buffers beside their pins (own worktree; 6 threads),place,0.009,0.000,-0.503,,,,,
top_cts_25,tfb_top clock stage of build 25,cts,0.135,0.000,0.088,,,,,
top_route_25,tfb_top global routes of build 25 (0 overflow),groute,0.021,0.000,-0.049,0,,,,
top_route_25,tfb_top detailed routing of build 25 (0 violations after three antenna rounds; figures on global-route estimates),route,-0.074,-0.139,-0.144,,0,,,
top_eco_15,tfb_top first ECO round on top_route_25 routing every net again (extraction before it; 0 violations after detailed routing),eco,-1.456,-47.269,-0.123,,0,,,
top_place_26,tfb_top placement of build 26 (flow of build 25 with the mux trunk buffers; 8 threads; repeats top_place_25),place,0.009,0.000,-0.503,,,,,
top_cts_26,tfb_top clock stage of build 26 with a trunk buffer behind each clock mux,cts,0.137,0.000,0.090,,,,,
top_route_26,tfb_top global routes of build 26 (0 overflow),groute,-0.460,-7.938,-0.082,0,,,,
top_route_26,tfb_top detailed routing of build 26 (0 violations after three antenna rounds; figures on global-route estimates),route,-0.133,-1.009,-0.322,,0,,,
top_clock_12,tfb_top flat clock report on the extraction of top_route_26 (core_clk skew 1.047 ns FAIL and insertion 5.024 ns at slow; 0.464 / 2.057 ns at fast),sta,,,,,,,,
top_eco_16,tfb_top second ECO round of build 25 (extraction before it; 0 violations after detailed routing and two antenna rounds),eco,-2.576,-379.009,0.048,,0,,,
top_final_25,tfb_top final stage of build 25 (flow's nominal extraction; hold at fast),final,-0.392,-2.935,-0.018,,0,,,
top_sta_5,tfb_top flat timing on build 25's final databases with the flow's nominal extraction (func setup -0.392 ns slow; func hold -0.017 ns and shift hold -0.008 ns fast),sta,-0.392,-2.935,-0.017,,,,,
top_clock_13,tfb_top flat clock report on build 25's final databases (core_clk skew 0.950 ns FAIL and insertion 4.911 ns at slow; 0.495 / 2.195 ns at fast),sta,,,,,,,,
top_signoff_7,tfb_top whole sign-off on build 25's final layout (stopped in DRC after 58 min; parasitics FAIL on link_wr_data[720]; 14 slew pins at slow and scan_in[32:33] unbuffered; func setup -0.728 ns slow over 86 endpoints; shift hold -0.0125 ns fast),signoff,-0.728,-15.090,-0.012,,,,,
top_eco_17,tfb_top third ECO round on build 25 keeping the wires of unchanged nets (before the fixes of f4c2c1b; extraction before it; 0 violations after 4 min of detailed routing),eco,-0.895,-34.736,0.042,,0,,,
top_final_25_r3a,tfb_top final stage after top_eco_17 (flow's nominal extraction; hold at fast),final,-0.445,-3.723,-0.094,,0,,,
top_eco_19,tfb_top third ECO round on build 25 with the fixes of f4c2c1b (extraction before it; 144 cells and 334 nets routed again; 0 violations),eco,-0.895,-34.641,0.042,,0,,,
top_final_25_r3,tfb_top final stage after top_eco_19 (flow's nominal extraction; hold at fast),final,-0.610,-0.610,-0.009,,0,,,
top_signoff_8,tfb_top whole sign-off on top_final_25_r3 (stopped after 23 min for the next round; parasitics and hold pass; 4 slew pins at slow on one nand4_1 net; func setup -1.261 ns slow over 4 endpoints),signoff,-1.261,-1.675,,,,,,
top_eco_20,tfb_top fourth ECO round (extraction before it; 32 cells and 79 nets routed again; 0 violations),eco,-1.334,-2.980,0.051,,0,,,
top_final_25_r4,tfb_top final stage after top_eco_20 (flow's nominal extraction; hold at fast),final,0.114,0.000,-0.008,,0,,,
top_eco_21,tfb_top fifth ECO round (extraction before it; stopped with Signal 11 in a pin swap of the setup repair),eco,-0.289,-1.651,0.052,,,,,
top_eco_22,tfb_top fifth ECO round without pin swaps (stopped with Signal 11 in a rebuffer of the setup repair),eco,-0.289,-1.651,0.052,,,,,
top_sta_6,tfb_top own checks on top_final_25_r4 with sign-off's netlists and parasitics of both levels (flat func setup -0.289 ns slow; shift hold -0.012 ns fast; core_clk skew 1.036 ns and insertion 5.192 ns slow FAIL; Gray buses; link inputs and EM pass),sta,-0.289,-1.651,-0.012,,,,,
top_scan_flush_4,tfb_top scan flush on top_final_25_r4 (48 chains; 786 shifts; 0 failed),check,,,,,,,,
handoff_2,hand-off of tfb_link_signoff_7 and top_final_25_r4 with top_signoff_9's extraction (every view and report; manifest),handoff,,,,,,,,
top_clock_whatif_1,tfb_top what-if on top_final_25_r4 in one timing session (not routed): buf_16 behind the core_clk mux and band 0's trunk buffers as buf_16 (WNS -0.40 ns; TNS -1.17 ns; hold -0.05 ns at fast),sta,-0.40,-1.17,-0.05,,,,,
top_eco_23,tfb_top fifth ECO round with the setup repair limited to sizing (stopped with Signal 11 in the global router's callback from a cell swap),eco,-0.289,-1.651,0.052,,,,,
top_eco_24,tfb_top fifth ECO round as top_eco_23 on the fourth round's database before its antenna check (the same stop),eco,-0.289,-1.651,0.052,,,,,
top_signoff_9,tfb_top whole sign-off on top_final_25_r4 (SIGNOFF FAIL: 28 pass; slack open; electrical fails on its stale pending row only; DRC 0 markers; LVS 11 of 11; IR 0.62%; 178.9 mW),signoff,-0.124,-0.255,0.074,,0,,,
top_place_27,tfb_top placement of build 27 (flow of commit 0023291; 8 input ports buffered),place,0.009,0.000,-0.503,,,,,
top_cts_27,tfb_top clock stage of build 27 (trunk buffer behind each clock mux),cts,0.138,0.000,0.090,,,,,
top_route_27,tfb_top global routes of build 27 (0 overflow; 8.59 m),groute,-0.167,-0.724,-0.007,0,,,,
top_route_27,tfb_top detailed routing of build 27 (0 violations; figures on estimates before the ECO),route,-0.019,-0.019,-0.323,,0,,,
top_eco_25,tfb_top fifth ECO round with repeaters to far loads from 400 um (extraction before it; 16 cells and 56 nets routed again; 0 violations),eco,-0.289,-1.651,0.052,,0,,,
top_final_25_r5,tfb_top final stage after top_eco_25 (flow's nominal extraction; hold at fast),final,0.114,0.000,-0.011,,0,,,
top_signoff_quick_1,tfb_top sign-off of parasitics; electrical and slack only on top_final_25_r5 (electrical and parasitics pass; setup -0.085 ns slow on 1 endpoint; hold +0.073 ns),signoff,-0.085,-0.085,0.073,,,,,
top_clock_13,tfb_top flat clock report on the flow's nominal extraction of top_route_27 (core_clk skew 0.921 ns FAIL and insertion 4.703 ns at slow; fast passes),sta,,,,,,,,
top_clock_balance_1,tfb_top trial of the clock balance stage (columns and partitions) on top_route_27 (58 delay buffers; 71 nets routed again; 0 violations; own clock report on its extraction: skew 0.614 ns and insertion 4.686 ns at slow; flat setup -0.871 ns at slow before any ECO),clock,-0.871,-6.221,-0.077,,0,,,
top_clock_balance_2,tfb_top clock balance stage with the branch level on top_route_27 (measure only: no branch moved; 60 delay buffers; stage's estimate skew 0.593 ns),clock,,,,,,,,
top_signoff_10,tfb_top whole sign-off on top_final_25_r5 (SIGNOFF OPEN: 29 pass; slack open: setup -0.085 ns slow on 1 endpoint; DRC 0 markers in 5750 s; LVS 11 of 11; IR 0.62%; power 178.9 mW),signoff,-0.085,-0.085,0.073,,0,1351130,,
top_sta_7,tfb_top own checks on sign-off's netlists and parasitics of top_final_25_r5 (top_signoff_10): Gray; link inputs; EM 0.771 / 0.181 pass; flat func setup -0.194 ns slow (TNS -0.372 ns); shift hold -0.014 ns fast; core_clk skew 1.036 ns and insertion 5.192 ns slow FAIL,sta,-0.194,-0.372,-0.014,,,,,
top_scan_flush_5,tfb_top scan flush on top_final_25_r5 (48 chains; 786 shifts; 0 failed),check,,,,,,,,
top_clock_balance_3,tfb_top clock balance stage (5_5_clock) of build 27 after its second ECO round (64 delay buffers: 26 columns; 2 SRAMs; 3 in front of the partitions; 79 nets routed again; 0 violations; estimates before routing: setup -0.980 ns slow; hold -0.117 ns slow),clock,-0.980,-3.600,-0.117,,0,,,
top_clock_14,tfb_top flat clock report on the flow's nominal extraction of top_clock_balance_3 (core_clk skew 0.628 ns and insertion 4.707 ns at slow; PASS both corners),sta,,,,,,,,
handoff_3,hand-off of tfb_link_signoff_7 and top_final_25_r5 with top_signoff_10's extraction (every view and report; manifest; in an empty hand-off folder after a first try kept handoff_2's files),handoff,,,,,,,,
top_eco_26,tfb_top first ECO round of build 27 (setup -1.485 ns slow before; -1.145 ns TNS -3.33 ns after; estimates),eco,-1.145,-3.33,,,,,,
top_eco_27,tfb_top second ECO round of build 27 (worst page_tail of link 2 to the free list's release_page[20]; link 0 wr_gnt -0.36 ns),eco,-0.980,-3.17,,,,,,
top_eco_28,tfb_top third ECO round of build 27 after the clock balance (setup -0.975 ns before; one endpoint left: release_page[20]; 0 routing violations; rounds 4 and 5 lost with the build machine),eco,,,,,0,,,
top_function_2,tfb_top bench; mutants and coverage on the RTL with the descriptor queue's tail page register (commit 821ee2c): bench 21 of 21; mutants 2 of 2; coverage 3 of 3; same survivors as top_function_1,function,,,,,,,,
tfb_link_signoff_8,tfb_link whole signoff run on the partition built again from its sources on a new build machine (SIGNOFF PASS; 29 checks; the flow's final timing as tfb_link_outline_2),signoff,0.268,,0.031,,0,425591,19289,
top_place_28,tfb_top placement of build 28 (the descriptor queue's tail page register; 12 threads; 50996 cells after synthesis),place,-0.001,-0.001,-0.506,,,,,
top_cts_28,tfb_top clock stage of build 28,cts,0.140,0.000,0.094,,,,,
top_route_28,tfb_top global routes of build 28 (0 overflow; 8.63 m),groute,-0.060,-0.089,0.019,0,,,,
top_route_28,tfb_top detailed routing of build 28 (0 violations after its antenna round; 12 threads; figures on estimates before the ECO),route,-0.013,-0.013,-0.381,,0,,,
top_clock_15,tfb_top flat clock report and flat timing on the flow's nominal extraction of top_route_28 before any ECO (core_clk skew 0.929 ns and insertion 4.580 ns at slow; fast passes; flat func setup -0.751 ns TNS -29.97 ns at slow),sta,-0.751,-29.972,,,,,,
top_eco_29,tfb_top first ECO round of build 28 (setup -1.473 ns TNS -173.85 ns slow before on the routed top's extraction; after it -0.214 ns TNS -1.088 ns on the extraction of its result; hold +0.053 ns fast; 1012 cells; every net routed again),eco,-0.214,-1.088,0.053,,0,,,
top_eco_30,tfb_top second ECO round of build 28 with its antenna rounds (0 routing violations; figures not read),eco,,,,,0,,,
top_clock_balance_4,tfb_top clock balance stage of build 28 (ERROR before any change: no register or SRAM below the column buffer clock_band0_split3_7_1; build 28 stops at 5_5_antenna),clock,,,,,,,,
top_eco_30,tfb_top second ECO round of build 28 with its antenna rounds (0 routing violations; on the extraction of its result setup -0.035 ns TNS -0.170 ns slow; hold +0.024 ns fast),eco,-0.035,-0.170,0.024,,0,,,
top_clock_balance_5,tfb_top clock balance stage of build 28 with the removal of tree buffers without a sink (commit 5830619): 1 buffer removed; 55 delay buffers; own measure 0.988 to 0.597 ns; 70 nets routed again with 0 violations; on the extraction of its result setup -0.033 ns TNS -0.180 ns; hold +0.015 ns,clock,-0.033,-0.180,0.015,,0,,,
top_clock_16,tfb_top flat clock report and flat timing on the flow's nominal extraction of top_clock_balance_5 (core_clk skew 0.575 ns and insertion 4.544 ns at slow; 0.318 / 2.035 ns at fast; PASS both corners),sta,,,,,,,,
top_eco_31,tfb_top third ECO round of build 28 (kept wires; on the extraction of its result setup -0.032 ns TNS -0.081 ns slow at clock gate enables of the output stage; hold +0.051 ns fast),eco,-0.032,-0.081,0.051,,0,,,
top_eco_32,tfb_top fourth ECO round of build 28 (on the extraction of its result setup -2.015 ns TNS -39.11 ns: net _16421_ of link 2's descriptor queue routed again at 0.239 pF against 0.006 pF),eco,-2.015,-39.110,0.051,,0,,,
top_eco_33,tfb_top fifth ECO round of build 28 (far-load span 400 um; its weak-driver buf_8 for _55477_ legalized 158 um away; the flow's final report on its result: setup -0.785 ns TNS -11.60 ns slow over 27 paths all through that buffer; hold +0.033 ns fast),eco,-0.785,-11.599,0.033,,0,,,
top_repeaters_1,tfb_top stage 5_12_repeaters and its antenna stage on build 28 (commit 09f57fa): 60 repeaters moved beside their drivers; 3552 cells freed; 1244 nets routed again with 0 violations; the flow's final report: setup -1.983 ns on 1 endpoint (tail_page[7] of link 2 behind the nand2_1 _66409_ at 0.529 pF); hold +0.019 ns fast,eco,-1.983,-1.983,0.019,,0,,,
top_final_28,tfb_top final database of build 28 after 5_12_repeaters and 5_13_antenna (the flow's final report: setup -1.983 ns on 1 endpoint; hold +0.019 ns fast; GDS written),final,-1.983,-1.983,0.019,,0,,,
top_signoff_11,tfb_top whole signoff run on top_final_28 (slack OPEN: setup -2.731 ns slow on 1 of 22212 endpoints; electrical FAIL: 32 slew and 1 capacitance pins at slow; hold +0.067 ns; LVS 11 of 11; DRC not ended when recorded),signoff,-2.731,-2.731,0.067,,,,,
top_sta_8,tfb_top own checks on top_signoff_11's netlists and parasitics (flat func setup -2.846 ns slow FAIL; shift hold +0.037 ns fast; core_clk skew 0.644 ns and insertion 4.743 ns slow PASS; Gray buses; link inputs; EM 0.857 PASS),sta,-2.846,-3.047,0.037,,,,,
top_repeaters_2,tfb_top trial: second pass of eco_repeaters.tcl with ECO_SPEF on top_final_28's extraction (3 weak drivers with a buf_8 within 4 um; 12 repeaters moved again; routed with 0 violations; not timed),eco,,,,,0,,,
tfb_link_signoff_9,tfb_link whole signoff run on the partition built again from its sources at 12 threads for build 29 (SIGNOFF PASS; 29 checks; gatesim 24 of 24 with the top's RTL and its restored queue assertions; figures equal to tfb_link_signoff_8),signoff,0.268,,0.031,,0,425591,19289,
top_synth_29,tfb_top synthesis of build 29 (RTL of commit aae0225: the AXI slave's channel registers also reset by axi_rst_n at the pin; 51380 cells against 50996 of build 28 with the same sequential area),synth,,,,,,837536,51380,
top_place_29,tfb_top placement of build 29 (12 threads; one endpoint: read_data[0] of the register bank behind the read mux from the AXI slave's read_address; two o21ai_1 driving 0.088 and 0.116 pF),place,-0.742,-0.742,-0.510,,,,,
top_cts_29,tfb_top clock stage of build 29,cts,0.141,0.000,0.093,,,,,
top_route_29,tfb_top global routes of build 29 (0 overflow; 8.77 m; worst tail_page[3] of link 1 and the free list's bitmap),groute,-0.368,-2.555,0.008,0,,,,
top_route_29,tfb_top detailed routing of build 29 (0 violations after its antenna rounds; 12 threads; 49 min from global routing; figures on global-route estimates before the ECO),route,-0.372,-0.576,-0.217,,0,,,
top_function_3,tfb_top make ci in a clean clone of commit ce0f673 (RTL of aae0225 with the AXI reset-cut cases in reset_axi and the queue assertions): bench 21 of 21; mutants 29 of 30 and 18 of 20 with the same three survivors; lines 99.81% branches 99.76%; partition flow through placement and early sign-off of both levels pass; the model tests passed once pytest was installed (19 of 19); check-placed and its failing case pass,function,,,,,,,,
top_xprop_29,make xprop on the RTL of commit aae0225: four-state reset simulation of both levels (11 and 9 control outputs over 600 core cycles after the release; 0 unknown),function,,,,,,,,
top_quick_29_r1,tfb_top signoff run --only parasitics electrical slack on build 29's first ECO round and its antenna rounds (5_3_antenna; final database and GDS made in a scratch folder with flow/lib/final.tcl at 3 threads): setup -0.348 ns at slow on 4 endpoints (link 3's write port into group 0's arbiter); hold +0.064 ns; electrical FAIL (34 slew and 1 capacitance pins at slow); the stage had left 4 shorts of link_wr_data[522] with u_link2,signoff,-0.348,-0.680,0.064,,,,,
top_eco_34,tfb_top first ECO round of build 29 (304 weak drivers with a buf_8 beside them; 1101 new moved or resized cells; every net routed again; 48 min; its antenna stage left 4 shorts of link_wr_data[522] against u_link2; flow's measure of the result -0.462 ns TNS -2.218 ns),eco,-0.462,-2.218,0.039,,4,,,
top_eco_35,tfb_top second ECO round of build 29 (8 weak drivers with a buf_8 beside them; 26 nets with far loads and 42 repeaters; 225 new moved or resized cells; every net routed again; 47 min; its routing again ended with 4 shorts of link_wr_data[522] against u_link2; its antenna stage ended with 0 violations),eco,,,,,0,,,
top_clock_balance_6,tfb_top clock balance stage of build 29 (84 delay buffers; own measure skew 1.089 -> 0.599 ns at slow; 99 nets routed again; result -1.673 ns TNS -18.07 ns on the flow's measure: link 2's frame_entry behind an xnor2_1 driving 0.207 pF),clock,-1.673,-18.073,-0.036,,,,,
top_eco_36,tfb_top third ECO round of build 29 (9 weak drivers with a buf_8 beside them; 4 repeaters on 8 nets with far loads; 140 new moved or resized cells; 306 nets routed again with kept wires; 0 violations after its antenna stage; flow's measure of the result -0.752 ns TNS -2.931 ns; 5 slew and 1 capacitance violations),eco,-0.752,-2.931,0.034,,0,,,
top_quick_29_r3,tfb_top signoff run --only parasitics electrical slack on build 29's third ECO round and its antenna stage (5_7_antenna; final database and GDS in a scratch folder): setup -0.627 ns at slow on 5 endpoints (link 2's page_head[3] into its write port's frame_pages[1]); hold +0.069 ns; electrical FAIL (5 slew pins at slow up to 3.81 ns at long_route_buffer_715504/A; 1 capacitance pin: group 0 arbiter's write_row[12] at 337.7 fF),signoff,-0.627,-0.768,0.069,,,,,
top_eco_37,tfb_top fourth ECO round of build 29 (4 weak drivers with a buf_8 beside them; 27 new moved or resized cells; 60 nets routed again with kept wires; 0 violations; flow's measure of the result after its antenna stage -1.227 ns TNS -9.438 ns; 4 slew violations),eco,-1.227,-9.438,0.051,,0,,,
top_quick_29_r4,tfb_top signoff run --only parasitics electrical slack on build 29's fourth ECO round and its antenna stage (5_9_antenna; scratch final database and GDS): setup -1.108 ns at slow on 10 endpoints (the same path as after the third round); hold +0.073 ns; electrical FAIL (4 slew pins at slow up to 3.94 ns at long_route_buffer_415549/A),signoff,-1.108,-7.710,0.073,,,,,
top_eco_38,tfb_top fifth ECO round of build 29 (2 weak drivers with a buf_8 beside them; 6 repeaters on 6 nets with far loads; 19 new moved or resized cells; 46 nets routed again with kept wires; 0 violations; its result not yet measured when these records were written),eco,,,,,0,,,
top_eco_39,tfb_top repeater stage of build 29 (5_12_repeaters on the fifth round's result; 1579 nets routed again among kept wires; detailed routing at 47 to 143 violations after 25 passes in 50 min; stopped; the stage was taken out of the build),eco,,,,,143,,,
top_eco_40,tfb_top trial: the third round's 306 nets routed again from its saved database before detailed routing with no extra global-route iterations (overflow 1185); detailed routing stuck at 1009 violations after 16 passes; stopped,eco,,,,1185,1009,,,
top_eco_41,tfb_top trial: as top_eco_40 with 5 extra global-route iterations (overflow 351); detailed routing stuck at 485 to 602 violations after 24 passes; stopped,eco,,,,351,535,,,
top_detour_1,tfb_top trial of flow/tfb_top/detour.tcl on build 29's third round result (5_7_antenna; 3 threads; 4 detoured nets on failing or near-failing paths routed again without extra global-route iterations; 0 violations after 7 passes; antenna stage; flow's measure -0.238 ns TNS -1.822 ns against -0.752 / -2.931 before; 0 slew and 1 capacitance violations; no net detoured again),eco,-0.238,-1.822,0.034,,0,,,
top_detour_2,tfb_top 5_15_detour of build 29 at 12 threads on the third round's selected result (4 nets routed again; 0 violations; after its antenna stage the flow's measure -0.238 ns TNS -1.822 ns; 0 slew and 1 capacitance violations),eco,-0.238,-1.822,0.034,,0,,,
top_eco_42,tfb_top 5_17_eco of build 29 (1 weak driver with a buf_8 beside it; buffers at far loads of 2 nets; 22 new moved or resized cells; 48 nets routed again with kept wires; 0 violations),eco,,,,,0,,,
top_detour_3,tfb_top first run of 5_19_detour of build 29 (1 net routed again among the SRAMs' supply straps; 13 shorts to VDD and VSS on Metal5 left after 48 passes; the antenna stage after it did not route; measure of that result +0.037 ns hold +0.051 ns; its final database not signed off),eco,0.037,0.000,0.051,,13,,,
top_signoff_12,"tfb_top whole signoff run --record on build 29's final database (flow of commit 1a52168; RTL of commit aae0225): 28 checks passed including DRC (3 of 3), LVS (11 of 11), levels and goals; verdict SIGNOFF FAIL on two: crossings FAIL (the axi_rst_n entry did not name the slave's registers that synthesis names after their nets: read_request and the s_axi_* response registers) and slack FAIL only on the stale pending row tfb_top:slack (every timing item passed); see top_closure for the other checks",signoff,0.241,0.000,0.073,,,,,
top_signoff_13,tfb_top signoff run --only crossings slack electrical on the same layout with the corrected crossing entry and the stale row removed (commit b254017): crossings PASS 7 of 7; electrical PASS 19 of 19; slack PASS 30 of 30: setup +0.241 ns at slow (link 1's page_valid into group 0's write_row[29]) and hold +0.073 ns at fast; verdict PARTIAL,signoff,0.241,0.000,0.073,,,,,
top_sta_9,make sta-checks on build 29's and the partition's sign-off netlists and parasitics (top_signoff_12; tfb_link signoff): flat timing PASS (func slow setup +0.010 ns; hold +0.051 ns at fast; shift passes); Gray report PASS (0.801 / 0.166 ns slow); link inputs PASS; EM PASS (top 0.771; partition 0.181); clock report FAIL at slow: core_clk insertion 5.100 ns against 5.1 ns; skew 0.658 ns,check,0.010,0.000,0.051,,,,,
top_scan_flush_5,tfb_top scan flush on build 29's final database (48 chains; 788 shifts; 0 failed),check,,,,,,,,
handoff_4,"make handoff HANDOFF from build 29 (views, netlists, SPEF, SDC and reports of both levels with a manifest; sign-off netlist and parasitics of top_signoff_12; the manifest lists the clock report FAIL at slow: core_clk insertion 5.100 ns)",handoff,,,,,,,,
top_function_4,make ci THREADS=2 in a clean clone of commit eb949e6 (bench; mutants; coverage; partition flow through placement with its checks; signoff --early at both levels; model tests; placed-design check and its failing cases): every step passed,ci,,,,,,,,
top_signoff_14,tfb_top whole signoff run -j 12 --record on build 29's final database before the trim with the configuration of commit e06141e: SIGNOFF PASS; 30 checks passed including DRC; LVS 11 of 11; crossings; slack (setup +0.241 ns slow; hold +0.073 ns fast); electrical; routing; IR; gatesim; levels and goals,signoff,0.241,0.000,0.073,,,,,
top_trim_1,tfb_top first run of flow/tfb_top/clock_trim.tcl on build 29's 5_21_select with a target of 5.0 ns: its measure read the partitions' latest sink at 4.801 ns midway (view clock tree paths 1.482 / 1.847 ns) where the clock report reads 5.100 ns late; took out no delay buffer; stopped before routing,eco,,,,,,,,
top_trim_2,tfb_top 5_22_trim and 5_23_antenna of build 29 at 12 threads (commit 6b13b97; target 4.7 ns midway): clock_balance_8415437 taken out (0.117 ns; partitions' latest 4.801 to 4.683 ns midway); fanout8350 fanout8349 fanout8348 made buf_8; 5 nets routed again; 0 violations; no antenna; flow's measure setup +0.035 ns hold +0.051 ns 0 slew 0 capacitance,eco,0.035,0.000,0.051,,0,,,
top_final_29t,tfb_top 6_final of build 29 after the trim (final stage's report; SDC read before its extraction): setup +0.459 ns hold +0.022 ns at slow; hold +0.053 ns at fast,final,0.459,0.000,0.022,,,,,
top_sta_trim_1,make clock-report and flat-timing on the trimmed top's flow netlist and nominal SPEF (6_final.v; 6_final.spef) with the partition's sign-off netlist and parasitics: clock report PASS (core_clk 0.612 / 4.847 ns slow); flat timing PASS (func slow +0.103 ns; hold +0.022 ns),check,0.103,0.000,0.022,,,,,
top_sta_10,make sta-checks on build 29's trimmed layout (sign-off netlists and parasitics of top_signoff_15 and tfb_link signoff): flat timing PASS (func slow +0.035 ns; hold +0.051 ns fast; shift hold +0.044 ns fast); clock report PASS (core_clk skew 0.643 ns insertion 5.074 ns slow; 0.290 / 2.074 ns fast); Gray report PASS (0.801 / 0.166 ns slow); link inputs PASS; EM PASS (top 0.771; partition 0.181),check,0.035,0.000,0.051,,,,,
top_scan_flush_6,tfb_top scan flush on build 29's trimmed final database (48 chains; 788 shifts; 0 failed),check,,,,,,,,
top_signoff_15,tfb_top whole signoff run -j 12 --record on build 29's final database after the clock insertion trim (flow of commit 6b13b97; RTL of commit aae0225; 1 h 28 min): SIGNOFF PASS; 30 checks passed including DRC 3 of 3; LVS 11 of 11; crossings; slack (setup +0.241 ns slow; hold +0.073 ns fast); electrical 19 of 19; routing; IR 0.62%; power 179.42 mW; gatesim; levels and goals,signoff,0.241,0.000,0.073,,0,,,
top_function_5,make ci THREADS=2 in a clean clone of commit 6b13b97 (bench; mutants; coverage; partition flow through placement with its checks; signoff --early at both levels; model tests; placed-design check and its failing cases): every step passed,ci,,,,,,,,
handoff_5,make handoff from build 29 after the trim (TOP_SIGNOFF top_signoff_15; HANDOFF_DIR build/handoff_5; commit 6b13b97 with the documentation changes of the next commit): views; netlists; SPEF; SDC and reports of both levels with a manifest; both final databases traced to SIGNOFF PASS runs; clock-tree and Gray-bus reports PASS at slow and fast; the same byte for byte as top_sta_10,handoff,,,,,,,,
top_function_6,make ci THREADS=2 in a clean clone of commit 1a98346 (empty pending list; same steps as top_function_5): every step passed,ci,,,,,,,,
