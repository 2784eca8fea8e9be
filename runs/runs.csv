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
