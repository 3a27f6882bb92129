# ==============================================================================
# dunlin_ra.toml  Top-level sign-off configuration
# ==============================================================================

include = "signoff/dunlin_ra.limits.toml"
design  = "designs/dunlin_ra.json"

# Results folder of the flow, which -D RESULTS=... can point elsewhere
[vars]
RESULTS = "build/dunlin_ra/results/asap7/dunlin_ra/base"

[files]
synth = "$RESULTS/1_2_yosys.v"
odb   = "$RESULTS/6_final.odb"
gds   = "$RESULTS/6_final.gds"

# Longest bound on an asynchronous input or a configuration channel, one core period
[timing]
max_delay_ns = 1.0

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/dunlin_ra_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dunlin_ra_shift.sdc"]

# ==============================================================================
# Hardened partitions and memory
# ==============================================================================
# Each partition's views are written by its own flow, one corner a session.

[[macro]]
name = "lane_quad"
lef  = "build/lane_quad/final/lane_quad.lef"
gds  = "build/lane_quad/final/lane_quad.gds"

[macro.lib]
slow    = "build/lane_quad/final/lane_quad_SS.lib"
typical = "build/lane_quad/final/lane_quad_TT.lib"
fast    = "build/lane_quad/final/lane_quad_FF.lib"

[[macro]]
name = "ra_engine"
lef  = "build/ra_engine/final/ra_engine.lef"
gds  = "build/ra_engine/final/ra_engine.gds"

[macro.lib]
slow    = "build/ra_engine/final/ra_engine_SS.lib"
typical = "build/ra_engine/final/ra_engine_TT.lib"
fast    = "build/ra_engine/final/ra_engine_FF.lib"

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

# ==============================================================================
# Port budgets
# ==============================================================================

# Scan ports in the functional mode, timed only where the flow frees scan_en
[[timing.port]]
name       = ["scan_*", "test_mode"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

# ==============================================================================
# Crossings
# ==============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "the core reset pin is asynchronous and is taken by the reset synchronizer"

# ==============================================================================
# Scan
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after the floorplan; scan_en and test_mode are low in the functional mode, and test_mode only opens the clock gates and bypasses the reset synchronizers"
