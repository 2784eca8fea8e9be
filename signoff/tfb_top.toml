include = "signoff/tfb_top.limits.toml"
design = "designs/tfb_top.json"
patience = 3

# axi_clk is core_clk divided by 2 at the clock generator, so the two keep a fixed phase.
related_clocks = [["core_clk", "axi_clk"]]

# Timing views and abstract of the placed partition (make top-link-views); -D link=DIR reads another set.
[vars]
link = "build/tfb_top/link"

[files]
synth = "build/tfb_top/1_synth.v"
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
gds = "build/tfb_link/6_final.gds"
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
