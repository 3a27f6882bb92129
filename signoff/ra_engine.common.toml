# ==============================================================================
# ra_engine.common.toml  Engine partition sign-off settings of both revisions
# ==============================================================================
# Each revision's own file sets RESULTS, the flow's results folder.

include = "signoff/ra_engine.limits.toml"
design  = "designs/ra_engine.json"

[files]
synth = "$RESULTS/1_2_yosys.v"
odb   = "$RESULTS/6_final.odb"
gds   = "$RESULTS/6_final.gds"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/ra_engine_func.sdc"]
vars = { INPUT_DRIVER = "BUFx4_ASAP7_75t_L" }

[[mode]]
name = "shift"
sdc  = ["constraints/ra_engine_shift.sdc"]
vars = { INPUT_DRIVER = "BUFx4_ASAP7_75t_L" }

# ==============================================================================
# Memory model
# ==============================================================================
# The lane quads around the engine in the bench hold the register files.

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# ==============================================================================
# Port budgets
# ==============================================================================
# Each path between partitions is split between the two partitions and the
# top's wiring, within one core period.

[[timing.port]]
name     = ["core_rst_n", "q*_col_*", "q*_avail*", "q*_overflow*", "q*_block_lock*",
            "q*_am_lock*", "q*_lane_num*", "q*_writing*", "cfg_low*", "cfg_high*",
            "cfg_ready", "realign_cmd"]
modes    = ["func"]
input_ns = [0.0, 0.7]

[[timing.port]]
name     = ["host_col_ready"]
modes    = ["func"]
input_ns = [0.0, 0.545]

[[timing.port]]
name      = ["q*_rd_adv"]
modes     = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = ["q*_align_hold", "running", "ev_*"]
modes     = ["func"]
output_ns = [0.0, 0.8]

[[timing.port]]
name      = ["host_col_data*", "host_col_valid", "host_col_am"]
modes     = ["func"]
output_ns = [0.0, 0.515]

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
# Scan
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after the floorplan; scan_en and test_mode are low in the functional mode, and test_mode only opens the clock gates and bypasses the reset synchronizers"
