include = "signoff/tfb_link.limits.toml"
design = "designs/tfb_link.json"

[files]
synth = "build/tfb_link/1_synth.v"
odb = "build/tfb_link/6_final.odb"
gds = "build/tfb_link/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/tfb_link.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/tfb_link.sdc"]

# PORT BUDGETS
# Link inputs against rx_clk at the pin.
[[timing.port]]
name = ["rx_data*", "rx_header*"]
modes = ["func"]
input_ns = [1.0, 4.5]
against = "pin"
driver = "sg13g2_buf_4"

# Inputs from the top's flops: 3.0 ns outside, the rest of the period inside.
[[timing.port]]
name = ["wr_gnt", "cfg_enable", "core_rst_sync_n"]
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"

# Outputs from the partition's flops: 6.0 ns outside for the top's wire and write steering.
[[timing.port]]
name = ["wr_*", "stat_lock", "evt_*"]
modes = ["func"]
output_ns = [0.0, 6.0]
load_ff = 20.0

# Clocks, the link reset and the scan ports in the functional mode.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Every port in scan shift, against scan_clk.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# MACROS
# The partition holds no macro. The top's bench, which tests it in place, needs the page buffer's SRAM.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# CROSSINGS
# The crossing search leaves out the shift mode, so the link reset has an entry for the functional mode alone.
[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
modes = ["func"]
reason = "the link reset is asynchronous and enters rx_clk through a two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_read.u_write_sync.d", "read_pointer", "rx_request", "rx_cleared", "core_request", "core_cleared"]
gated_by = ["u_fifo_read.held", "u_fifo_write.held", "rx_reset_n", "u_fifo_read.stretch"]
reason = "Gray FIFO pointers and the request and cleared bits of the reset handshake, each into a two-flop synchronizer that its own domain's reset or hold clears"

[[crossing]]
scheme = "synchroniser"
from = ["lock_late"]
reason = "block lock is a level that holds for many cycles, into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["entries"]
reason = "a FIFO entry is read only after the synchronized write pointer shows it written"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop becomes its scan twin at the floorplan, and the chains are stitched after global placement"

# POWER
# The workload run stalls out_ready after its full-rate part, and only that part gives the activity.
[power]
workload = "test=workload"
to_ns = "full_rate_end_ns"
