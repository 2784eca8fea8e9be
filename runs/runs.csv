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
