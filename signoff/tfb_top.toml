include = "signoff/tfb_top.limits.toml"
design = "designs/tfb_top.json"
patience = 3

# axi_clk is core_clk divided by 2 at the clock generator, so the two keep a fixed phase.
related_clocks = [["core_clk", "axi_clk"]]

# Views of the routed partition (make top-link-views) and its layout; -D link=DIR or -D link_gds=FILE reads others,
# -D synth=FILE the netlist that a layout was made from, and -D layout=DIR a copy of the top's final database and GDS.
[vars]
link = "build/tfb_top/link"
link_gds = "build/tfb_link/6_final.gds"
synth = "build/tfb_top/1_synth.v"
layout = "build/tfb_top"

[files]
synth = "$synth"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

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

# STRUCTURE
# The AXI4-Lite slave answers OKAY (00) or SLVERR (10) only, and of the register map only ID (0x54464201) sets bits
# 31:24 of the read data (Interface, Register map).
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rdata[24]", "s_axi_rdata[25]", "s_axi_rdata[27]",
    "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "response bit 0 is 0 in OKAY and SLVERR; read-data bits 24, 25, 27, 29 and 31 are 0 in every register"

# Address bits 1:0 are ignored, the writable fields lie in bits 15:0 (strobes 1:0), and protection is not decoded
# (Interface, Register map).
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
    "s_axi_awprot[0]", "s_axi_awprot[1]", "s_axi_awprot[2]", "s_axi_arprot[0]", "s_axi_arprot[1]", "s_axi_arprot[2]",
    "s_axi_wstrb[2]", "s_axi_wstrb[3]",
    "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]",
    "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
    "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "word-aligned registers, writable fields in bits 15:0 only, and the protection type is not decoded"

# CROSSINGS
# The master is reset by axi_rst_n itself, so the slave clears the state of an access in progress, its response
# valids among it, at the first axi_clk edge that samples the input low (Interface, Resets of one domain). These
# registers take the input as a synchronous reset under its 8.68 ns bound; the synchronized reset follows four edges
# later and holds them until the register bank can take requests again.
[[crossing]]
scheme = "other"
from = ["axi_rst_n"]
# Synthesis names the slave's registers that drive a port or a top-level net after that net (s_axi_arready,
# s_axi_rvalid, read_request and the like) and not under u_axi_slave.
to = ["u_axi_slave.*", "read_request", "s_axi_*"]
modes = ["func"]
reason = "axi_rst_n clears the AXI slave's channel registers directly, since an access that it cuts gets no response; the synchronizer's reset follows and holds them"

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

# One timing view of the partition serves both modes, so its pins carry arcs against core_clk and against scan_clk,
# and this check takes them for a clock-mux domain of their own. In the functional mode scan_mode is 0 and each
# partition's clock muxes select core_clk (Clocks and modes): these are core_clk paths, which the functional SDC
# times. The partition's own crossings are checked in its own run.
[[crossing]]
scheme = "other"
from = ["u_link*.evt_crc", "u_link*.evt_frame", "u_link*.evt_gap", "u_link*.evt_lock_loss", "u_link*.evt_orbit",
    "u_link*.evt_protocol", "u_link*.evt_sync", "u_link*.wr_flags", "u_link*.wr_orbit", "u_link*.wr_data",
    "u_link*.stat_lock", "u_link*.wr_frame_end", "u_link*.wr_last", "u_link*.wr_req", "u_link*.wr_words"]
modes = ["func"]
reason = "partition outputs on core_clk in the functional mode; one view serves both modes, so its pins carry scan_clk arcs as well"

[[crossing]]
scheme = "other"
from = ["u_core.g_link[*].u_write_port.wr_gnt", "core_rst_sync_n", "cfg_link_enable"]
to = ["u_link*.wr_gnt", "u_link*.core_rst_sync_n", "u_link*.cfg_enable"]
modes = ["func"]
reason = "core_clk registers into partition inputs that are on core_clk in the functional mode; the view carries scan_clk arcs as well"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops and are stitched into chains 32 to 47 during placement"

# POWER
# The chip's supply reaches the block where its TopMetal2 straps and ring end at the east and west edges, so the
# drop is taken from those ends. The lists are printed by scripts/power_sources.tcl from the top's floorplan.
# The workload run stalls out_ready after its full-rate part, and only that part gives the activity.
[power]
workload = "test=workload"
to_ns = "full_rate_end_ns"
sources.VDD = [["TopMetal2", 6.3, 4.9], ["TopMetal2", 6.3, 70.3], ["TopMetal2", 6.3, 145.9],
    ["TopMetal2", 6.3, 221.5], ["TopMetal2", 6.3, 297.1], ["TopMetal2", 6.3, 372.7], ["TopMetal2", 6.3, 448.3],
    ["TopMetal2", 6.3, 523.9], ["TopMetal2", 6.3, 599.5], ["TopMetal2", 6.3, 675.1], ["TopMetal2", 6.3, 750.7],
    ["TopMetal2", 6.3, 826.3], ["TopMetal2", 6.3, 901.9], ["TopMetal2", 6.3, 977.5], ["TopMetal2", 6.3, 1053.1],
    ["TopMetal2", 6.3, 1128.7], ["TopMetal2", 6.3, 1204.3], ["TopMetal2", 6.3, 1279.9], ["TopMetal2", 6.3, 1355.5],
    ["TopMetal2", 6.3, 1431.1], ["TopMetal2", 6.3, 1506.7], ["TopMetal2", 6.3, 1582.3], ["TopMetal2", 6.3, 1657.9],
    ["TopMetal2", 6.3, 1733.5], ["TopMetal2", 6.3, 1809.1], ["TopMetal2", 6.3, 1884.7], ["TopMetal2", 6.3, 1960.3],
    ["TopMetal2", 6.3, 2043.9], ["TopMetal2", 3702.7, 4.9], ["TopMetal2", 3702.7, 70.3], ["TopMetal2", 3702.7, 145.9],
    ["TopMetal2", 3702.7, 221.5], ["TopMetal2", 3702.7, 297.1], ["TopMetal2", 3702.7, 372.7],
    ["TopMetal2", 3702.7, 448.3], ["TopMetal2", 3702.7, 523.9], ["TopMetal2", 3702.7, 599.5],
    ["TopMetal2", 3702.7, 675.1], ["TopMetal2", 3702.7, 750.7], ["TopMetal2", 3702.7, 826.3],
    ["TopMetal2", 3702.7, 901.9], ["TopMetal2", 3702.7, 977.5], ["TopMetal2", 3702.7, 1053.1],
    ["TopMetal2", 3702.7, 1128.7], ["TopMetal2", 3702.7, 1204.3], ["TopMetal2", 3702.7, 1279.9],
    ["TopMetal2", 3702.7, 1355.5], ["TopMetal2", 3702.7, 1431.1], ["TopMetal2", 3702.7, 1506.7],
    ["TopMetal2", 3702.7, 1582.3], ["TopMetal2", 3702.7, 1657.9], ["TopMetal2", 3702.7, 1733.5],
    ["TopMetal2", 3702.7, 1809.1], ["TopMetal2", 3702.7, 1884.7], ["TopMetal2", 3702.7, 1960.3],
    ["TopMetal2", 3702.7, 2043.9]]
sources.VSS = [["TopMetal2", 6.3, 32.5], ["TopMetal2", 6.3, 108.1], ["TopMetal2", 6.3, 183.7],
    ["TopMetal2", 6.3, 259.3], ["TopMetal2", 6.3, 334.9], ["TopMetal2", 6.3, 410.5], ["TopMetal2", 6.3, 486.1],
    ["TopMetal2", 6.3, 561.7], ["TopMetal2", 6.3, 637.3], ["TopMetal2", 6.3, 712.9], ["TopMetal2", 6.3, 788.5],
    ["TopMetal2", 6.3, 864.1], ["TopMetal2", 6.3, 939.7], ["TopMetal2", 6.3, 1015.3], ["TopMetal2", 6.3, 1090.9],
    ["TopMetal2", 6.3, 1166.5], ["TopMetal2", 6.3, 1242.1], ["TopMetal2", 6.3, 1317.7], ["TopMetal2", 6.3, 1393.3],
    ["TopMetal2", 6.3, 1468.9], ["TopMetal2", 6.3, 1544.5], ["TopMetal2", 6.3, 1620.1], ["TopMetal2", 6.3, 1695.7],
    ["TopMetal2", 6.3, 1771.3], ["TopMetal2", 6.3, 1846.9], ["TopMetal2", 6.3, 1922.5], ["TopMetal2", 6.3, 1998.1],
    ["TopMetal2", 13.3, 11.9], ["TopMetal2", 13.3, 2036.9], ["TopMetal2", 3695.7, 11.9],
    ["TopMetal2", 3695.7, 2036.9], ["TopMetal2", 3702.7, 32.5], ["TopMetal2", 3702.7, 108.1],
    ["TopMetal2", 3702.7, 183.7], ["TopMetal2", 3702.7, 259.3], ["TopMetal2", 3702.7, 334.9],
    ["TopMetal2", 3702.7, 410.5], ["TopMetal2", 3702.7, 486.1], ["TopMetal2", 3702.7, 561.7],
    ["TopMetal2", 3702.7, 637.3], ["TopMetal2", 3702.7, 712.9], ["TopMetal2", 3702.7, 788.5],
    ["TopMetal2", 3702.7, 864.1], ["TopMetal2", 3702.7, 939.7], ["TopMetal2", 3702.7, 1015.3],
    ["TopMetal2", 3702.7, 1090.9], ["TopMetal2", 3702.7, 1166.5], ["TopMetal2", 3702.7, 1242.1],
    ["TopMetal2", 3702.7, 1317.7], ["TopMetal2", 3702.7, 1393.3], ["TopMetal2", 3702.7, 1468.9],
    ["TopMetal2", 3702.7, 1544.5], ["TopMetal2", 3702.7, 1620.1], ["TopMetal2", 3702.7, 1695.7],
    ["TopMetal2", 3702.7, 1771.3], ["TopMetal2", 3702.7, 1846.9], ["TopMetal2", 3702.7, 1922.5],
    ["TopMetal2", 3702.7, 1998.1]]
