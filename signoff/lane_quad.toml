# ==============================================================================
# lane_quad.toml  Lane partition sign-off configuration
# ==============================================================================

include = "signoff/lane_quad.limits.toml"
design  = "designs/lane_quad.json"

# Results folder of the flow, which -D RESULTS=... can point elsewhere
[vars]
RESULTS = "build/lane_quad/results/asap7/lane_quad/base"

[files]
synth = "$RESULTS/1_2_yosys.v"
odb   = "$RESULTS/6_final.odb"
gds   = "$RESULTS/6_final.gds"

# Longest bound on a crossing or an asynchronous input, one core period
[timing]
max_delay_ns = 1.0

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/lane_quad_func.sdc"]
vars = { INPUT_DRIVER = "BUFx4_ASAP7_75t_L" }

[[mode]]
name = "shift"
sdc  = ["constraints/lane_quad_shift.sdc"]
vars = { INPUT_DRIVER = "BUFx4_ASAP7_75t_L" }

# ==============================================================================
# Memory
# ==============================================================================

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

# ==============================================================================
# Port budgets
# ==============================================================================
# Each path between partitions is split between the two partitions and the
# top's wiring, within one core period. cfg_spacing, cfg_req and rx_rst_n are
# asynchronous, and their set_max_delay stands in for a budget.

# 1.0 ns at the top's port and 100 ps for the top's buffer and wire, counted
# from rx_clk at its pin, where the top times the quad's view
[[timing.port]]
name     = ["rx_data*"]
modes    = ["func"]
input_ns = [0.0, 1.1]
against  = "pin"

[[timing.port]]
name     = ["core_rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.7]

[[timing.port]]
name     = ["rd_adv", "align_hold"]
modes    = ["func"]
input_ns = [0.0, 0.8]

[[timing.port]]
name      = ["col_*", "avail*", "overflow*", "block_lock*", "am_lock*", "lane_num*",
             "writing*", "rx_up", "err_count*", "cfg_ack"]
modes     = ["func"]
output_ns = [0.0, 0.8]

# Scan ports in the functional mode, timed only where the flow frees scan_en
[[timing.port]]
name       = ["scan_*", "test_mode"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Tester timing in scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# ==============================================================================
# Crossings
# ==============================================================================

[[crossing]]
scheme = "reset"
from   = ["rx_rst_n"]
modes  = ["func"]
reason = "the rx reset pin is asynchronous and is taken by the reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["cfg_req", "*hold", "g_lane*.u_rx.*block_lock", "g_lane*.u_rx.*am_lock",
          "g_lane*.u_rx.*writing", "g_lane*.u_rx.*wcount*", "g_lane*.u_rx.*error_*", "*ack"]
to     = ["*_sync.stage1"]
reason = "request toggle, alignment hold, lock and write flags, Gray write and error counts, acknowledge toggle"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_reset_sync.stage2_n"]
to     = ["u_status.u_rx_up_sync.stage1"]
reason = "the synchronized rx reset is reported to the core as rx_up through a synchronizer of its own"

[[crossing]]
scheme = "qualified"
from   = ["cfg_spacing"]
to     = ["*spacing"]
reason = "the top holds the spacing stable from its request toggle until the synchronized acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["g_lane*.u_rx.*lane_num"]
to     = ["*lane_num"]
reason = "lane numbers are loaded only while rx_up is 1 and the synchronized marker lock has been high for two core cycles; the rx side changes a lane number only as its marker lock rises or when the rx reset clears it, after rx_up has fallen"

# The enable of the header and marker flag registers comes from rd_adv, which
# the engine issues only for columns that every lane's synchronized write
# count has passed.
[[crossing]]
scheme = "other"
from   = ["g_lane*.u_headers.*"]
to     = ["u_read.header", "u_read.marker_flag"]
reason = "the read side addresses only entries whose write count has passed the Gray synchronizers, several core cycles after they were written; the marker flag is written with the entry at address 0 and read only with it"

# ==============================================================================
# Scan
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after the floorplan; scan_en and test_mode are low in the functional mode, and test_mode only opens the clock gates and bypasses the reset synchronizers"
