include = "signoff/tfb_top.limits.toml"
design = "designs/tfb_top.json"
patience = 3

# axi_clk is core_clk divided by 2 at the clock generator, so the two keep a fixed phase.
related_clocks = [["core_clk", "axi_clk"]]

# Views of the routed partition (make top-link-views) and its layout; -D link=DIR or -D link_gds=FILE reads others,
# and -D synth=FILE the netlist that a layout was made from.
[vars]
link = "build/tfb_top/link"
link_gds = "build/tfb_link/6_final.gds"
synth = "build/tfb_top/1_synth.v"

[files]
synth = "$synth"
odb = "build/tfb_top/6_final.odb"
gds = "build/tfb_top/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/tfb_top_clocks.sdc", "sdc/tfb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/tfb_top_clocks.sdc", "sdc/tfb_top_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "tfb_link"
lef = "$link/tfb_link.lef"
gds = "$link_gds"
lib = { slow = "$link/tfb_link_slow.lib", typical = "$link/tfb_link_typ.lib", fast = "$link/tfb_link_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each into a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rx_rst_n0", "rx_rst_n1", "rx_rst_n2", "rx_rst_n3"]
modes = ["func"]
reason = "each link reset goes straight to its partition, whose own synchronizer is checked in the partition's run"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n", "rx_rst_n0", "rx_rst_n1", "rx_rst_n2", "rx_rst_n3"]
modes = ["shift"]
reason = "in scan shift every flop runs on scan_clk and the resets are held inactive by the tester"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops and are stitched into chains 32 to 47 during placement"

# POWER
# The chip's supply reaches the block where its TopMetal2 straps and ring end at the east and west edges, so the
# drop is taken from those ends.
[power]
workload = "test=workload"
sources.VDD = [["TopMetal2", 10.0, 4.9], ["TopMetal2", 10.0, 70.3], ["TopMetal2", 10.0, 145.9],
    ["TopMetal2", 10.0, 221.5], ["TopMetal2", 10.0, 297.1], ["TopMetal2", 10.0, 372.7], ["TopMetal2", 10.0, 448.3],
    ["TopMetal2", 10.0, 523.9], ["TopMetal2", 10.0, 599.5], ["TopMetal2", 10.0, 675.1], ["TopMetal2", 10.0, 750.7],
    ["TopMetal2", 10.0, 826.3], ["TopMetal2", 10.0, 901.9], ["TopMetal2", 10.0, 977.5], ["TopMetal2", 10.0, 1053.1],
    ["TopMetal2", 10.0, 1128.7], ["TopMetal2", 10.0, 1204.3], ["TopMetal2", 10.0, 1279.9],
    ["TopMetal2", 10.0, 1355.5], ["TopMetal2", 10.0, 1431.1], ["TopMetal2", 10.0, 1506.7],
    ["TopMetal2", 10.0, 1582.3], ["TopMetal2", 10.0, 1657.9], ["TopMetal2", 10.0, 1733.5],
    ["TopMetal2", 10.0, 1809.1], ["TopMetal2", 10.0, 1884.7], ["TopMetal2", 10.0, 1941.8],
    ["TopMetal2", 3490.0, 4.9], ["TopMetal2", 3490.0, 70.3], ["TopMetal2", 3490.0, 145.9],
    ["TopMetal2", 3490.0, 221.5], ["TopMetal2", 3490.0, 297.1], ["TopMetal2", 3490.0, 372.7],
    ["TopMetal2", 3490.0, 448.3], ["TopMetal2", 3490.0, 523.9], ["TopMetal2", 3490.0, 599.5],
    ["TopMetal2", 3490.0, 675.1], ["TopMetal2", 3490.0, 750.7], ["TopMetal2", 3490.0, 826.3],
    ["TopMetal2", 3490.0, 901.9], ["TopMetal2", 3490.0, 977.5], ["TopMetal2", 3490.0, 1053.1],
    ["TopMetal2", 3490.0, 1128.7], ["TopMetal2", 3490.0, 1204.3], ["TopMetal2", 3490.0, 1279.9],
    ["TopMetal2", 3490.0, 1355.5], ["TopMetal2", 3490.0, 1431.1], ["TopMetal2", 3490.0, 1506.7],
    ["TopMetal2", 3490.0, 1582.3], ["TopMetal2", 3490.0, 1657.9], ["TopMetal2", 3490.0, 1733.5],
    ["TopMetal2", 3490.0, 1809.1], ["TopMetal2", 3490.0, 1884.7], ["TopMetal2", 3490.0, 1941.8]]
sources.VSS = [["TopMetal2", 10.0, 11.9], ["TopMetal2", 10.0, 32.5], ["TopMetal2", 10.0, 108.1],
    ["TopMetal2", 10.0, 183.7], ["TopMetal2", 10.0, 259.3], ["TopMetal2", 10.0, 334.9], ["TopMetal2", 10.0, 410.5],
    ["TopMetal2", 10.0, 486.1], ["TopMetal2", 10.0, 561.7], ["TopMetal2", 10.0, 637.3], ["TopMetal2", 10.0, 712.9],
    ["TopMetal2", 10.0, 788.5], ["TopMetal2", 10.0, 864.1], ["TopMetal2", 10.0, 939.7], ["TopMetal2", 10.0, 1015.3],
    ["TopMetal2", 10.0, 1090.9], ["TopMetal2", 10.0, 1166.5], ["TopMetal2", 10.0, 1242.1],
    ["TopMetal2", 10.0, 1317.7], ["TopMetal2", 10.0, 1393.3], ["TopMetal2", 10.0, 1468.9],
    ["TopMetal2", 10.0, 1544.5], ["TopMetal2", 10.0, 1620.1], ["TopMetal2", 10.0, 1695.7],
    ["TopMetal2", 10.0, 1771.3], ["TopMetal2", 10.0, 1846.9], ["TopMetal2", 10.0, 1922.5],
    ["TopMetal2", 10.0, 1934.8], ["TopMetal2", 3490.0, 11.9], ["TopMetal2", 3490.0, 32.5],
    ["TopMetal2", 3490.0, 108.1], ["TopMetal2", 3490.0, 183.7], ["TopMetal2", 3490.0, 259.3],
    ["TopMetal2", 3490.0, 334.9], ["TopMetal2", 3490.0, 410.5], ["TopMetal2", 3490.0, 486.1],
    ["TopMetal2", 3490.0, 561.7], ["TopMetal2", 3490.0, 637.3], ["TopMetal2", 3490.0, 712.9],
    ["TopMetal2", 3490.0, 788.5], ["TopMetal2", 3490.0, 864.1], ["TopMetal2", 3490.0, 939.7],
    ["TopMetal2", 3490.0, 1015.3], ["TopMetal2", 3490.0, 1090.9], ["TopMetal2", 3490.0, 1166.5],
    ["TopMetal2", 3490.0, 1242.1], ["TopMetal2", 3490.0, 1317.7], ["TopMetal2", 3490.0, 1393.3],
    ["TopMetal2", 3490.0, 1468.9], ["TopMetal2", 3490.0, 1544.5], ["TopMetal2", 3490.0, 1620.1],
    ["TopMetal2", 3490.0, 1695.7], ["TopMetal2", 3490.0, 1771.3], ["TopMetal2", 3490.0, 1846.9],
    ["TopMetal2", 3490.0, 1922.5], ["TopMetal2", 3490.0, 1934.8]]
