# ==============================================================================
# dunlin_ra.common.toml  Top-level sign-off settings of both revisions
# ==============================================================================
# Each revision's own file sets RESULTS, the flow's results folder,
# ENGINE_VIEWS, the folder of the engine's views, and ENGINE_RUN, the folder
# of the engine's own sign-off run.

include = "signoff/dunlin_ra.limits.toml"
design  = "designs/dunlin_ra.json"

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
report = "build/signoff/full-lane_quad/report.json"

[macro.lib]
slow    = "build/lane_quad/final/lane_quad_SS.lib"
typical = "build/lane_quad/final/lane_quad_TT.lib"
fast    = "build/lane_quad/final/lane_quad_FF.lib"

[[macro]]
name = "ra_engine"
lef  = "$ENGINE_VIEWS/ra_engine.lef"
gds  = "$ENGINE_VIEWS/ra_engine.gds"
report = "$ENGINE_RUN/report.json"

[macro.lib]
slow    = "$ENGINE_VIEWS/ra_engine_SS.lib"
typical = "$ENGINE_VIEWS/ra_engine_TT.lib"
fast    = "$ENGINE_VIEWS/ra_engine_FF.lib"

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

# ==============================================================================
# Port budgets
# ==============================================================================

# Scan ports in the functional mode, where the tester neither drives nor
# samples them. The partitions' views time their scan pins whatever scan_en
# holds, so the ports keep a budget, 20% of the period, since the chains of
# quad 3 begin and end 400 um from the west edge.
[[timing.port]]
name       = ["scan_*", "test_mode"]
modes      = ["func"]
input_pct  = [0, 20]
output_pct = [0, 20]

# ==============================================================================
# Crossings
# ==============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "the core reset pin is asynchronous and is taken by the reset synchronizer"

# The quads take both behind their own request synchronizer, whose structure
# the quad's own sign-off judges.
[[crossing]]
scheme = "other"
from   = ["g_config_channel[*].u_config_channel.cfg_req"]
to     = ["u_quad*.cfg_req"]
reason = "request toggle into the quad's rx domain, taken there by a two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["g_config_channel[*].u_config_channel.cfg_spacing"]
to     = ["u_quad*.cfg_spacing"]
reason = "spacing held stable from the request toggle until the synchronized acknowledge returns, and loaded in the quad only behind its request synchronizer"

# ==============================================================================
# Unread inputs
# ==============================================================================

[[allow]]
what   = "unread_input"
names  = ["mgmt_in_tdata[16]", "mgmt_in_tdata[17]", "mgmt_in_tdata[18]", "mgmt_in_tdata[19]",
          "mgmt_in_tdata[20]", "mgmt_in_tdata[21]", "mgmt_in_tdata[22]", "mgmt_in_tdata[23]",
          "mgmt_in_tdata[24]", "mgmt_in_tdata[25]", "mgmt_in_tdata[26]", "mgmt_in_tdata[27]"]
reason = "bits 27 to 16 of a request header (status and reserved) are ignored, and no writable register has a field above bit 15"

# ==============================================================================
# Scan
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after the floorplan; scan_en and test_mode are low in the functional mode, and test_mode only opens the clock gates and bypasses the reset synchronizers"

# ==============================================================================
# Power
# ==============================================================================
# Sources on the M9 straps under the bumps' 16 um pads inside the die, five
# points a pad along the strap. VDD pads stand at x = 25 + 50i, y = 25 + 50j
# and VSS pads 25 um further in both directions (um).

[power]
sources.VDD = [
  ["M9", 25.0, 19.0], ["M9", 25.0, 22.0], ["M9", 25.0, 25.0], ["M9", 25.0, 28.0], ["M9", 25.0, 31.0],
  ["M9", 75.0, 19.0], ["M9", 75.0, 22.0], ["M9", 75.0, 25.0], ["M9", 75.0, 28.0], ["M9", 75.0, 31.0],
  ["M9", 125.0, 19.0], ["M9", 125.0, 22.0], ["M9", 125.0, 25.0], ["M9", 125.0, 28.0], ["M9", 125.0, 31.0],
  ["M9", 175.0, 19.0], ["M9", 175.0, 22.0], ["M9", 175.0, 25.0], ["M9", 175.0, 28.0], ["M9", 175.0, 31.0],
  ["M9", 225.0, 19.0], ["M9", 225.0, 22.0], ["M9", 225.0, 25.0], ["M9", 225.0, 28.0], ["M9", 225.0, 31.0],
  ["M9", 275.0, 19.0], ["M9", 275.0, 22.0], ["M9", 275.0, 25.0], ["M9", 275.0, 28.0], ["M9", 275.0, 31.0],
  ["M9", 325.0, 19.0], ["M9", 325.0, 22.0], ["M9", 325.0, 25.0], ["M9", 325.0, 28.0], ["M9", 325.0, 31.0],
  ["M9", 375.0, 19.0], ["M9", 375.0, 22.0], ["M9", 375.0, 25.0], ["M9", 375.0, 28.0], ["M9", 375.0, 31.0],
  ["M9", 25.0, 69.0], ["M9", 25.0, 72.0], ["M9", 25.0, 75.0], ["M9", 25.0, 78.0], ["M9", 25.0, 81.0],
  ["M9", 75.0, 69.0], ["M9", 75.0, 72.0], ["M9", 75.0, 75.0], ["M9", 75.0, 78.0], ["M9", 75.0, 81.0],
  ["M9", 125.0, 69.0], ["M9", 125.0, 72.0], ["M9", 125.0, 75.0], ["M9", 125.0, 78.0], ["M9", 125.0, 81.0],
  ["M9", 175.0, 69.0], ["M9", 175.0, 72.0], ["M9", 175.0, 75.0], ["M9", 175.0, 78.0], ["M9", 175.0, 81.0],
  ["M9", 225.0, 69.0], ["M9", 225.0, 72.0], ["M9", 225.0, 75.0], ["M9", 225.0, 78.0], ["M9", 225.0, 81.0],
  ["M9", 275.0, 69.0], ["M9", 275.0, 72.0], ["M9", 275.0, 75.0], ["M9", 275.0, 78.0], ["M9", 275.0, 81.0],
  ["M9", 325.0, 69.0], ["M9", 325.0, 72.0], ["M9", 325.0, 75.0], ["M9", 325.0, 78.0], ["M9", 325.0, 81.0],
  ["M9", 375.0, 69.0], ["M9", 375.0, 72.0], ["M9", 375.0, 75.0], ["M9", 375.0, 78.0], ["M9", 375.0, 81.0],
  ["M9", 25.0, 119.0], ["M9", 25.0, 122.0], ["M9", 25.0, 125.0], ["M9", 25.0, 128.0], ["M9", 25.0, 131.0],
  ["M9", 75.0, 119.0], ["M9", 75.0, 122.0], ["M9", 75.0, 125.0], ["M9", 75.0, 128.0], ["M9", 75.0, 131.0],
  ["M9", 125.0, 119.0], ["M9", 125.0, 122.0], ["M9", 125.0, 125.0], ["M9", 125.0, 128.0], ["M9", 125.0, 131.0],
  ["M9", 175.0, 119.0], ["M9", 175.0, 122.0], ["M9", 175.0, 125.0], ["M9", 175.0, 128.0], ["M9", 175.0, 131.0],
  ["M9", 225.0, 119.0], ["M9", 225.0, 122.0], ["M9", 225.0, 125.0], ["M9", 225.0, 128.0], ["M9", 225.0, 131.0],
  ["M9", 275.0, 119.0], ["M9", 275.0, 122.0], ["M9", 275.0, 125.0], ["M9", 275.0, 128.0], ["M9", 275.0, 131.0],
  ["M9", 325.0, 119.0], ["M9", 325.0, 122.0], ["M9", 325.0, 125.0], ["M9", 325.0, 128.0], ["M9", 325.0, 131.0],
  ["M9", 375.0, 119.0], ["M9", 375.0, 122.0], ["M9", 375.0, 125.0], ["M9", 375.0, 128.0], ["M9", 375.0, 131.0],
]
sources.VSS = [
  ["M9", 50.0, 44.0], ["M9", 50.0, 47.0], ["M9", 50.0, 50.0], ["M9", 50.0, 53.0], ["M9", 50.0, 56.0],
  ["M9", 100.0, 44.0], ["M9", 100.0, 47.0], ["M9", 100.0, 50.0], ["M9", 100.0, 53.0], ["M9", 100.0, 56.0],
  ["M9", 150.0, 44.0], ["M9", 150.0, 47.0], ["M9", 150.0, 50.0], ["M9", 150.0, 53.0], ["M9", 150.0, 56.0],
  ["M9", 200.0, 44.0], ["M9", 200.0, 47.0], ["M9", 200.0, 50.0], ["M9", 200.0, 53.0], ["M9", 200.0, 56.0],
  ["M9", 250.0, 44.0], ["M9", 250.0, 47.0], ["M9", 250.0, 50.0], ["M9", 250.0, 53.0], ["M9", 250.0, 56.0],
  ["M9", 300.0, 44.0], ["M9", 300.0, 47.0], ["M9", 300.0, 50.0], ["M9", 300.0, 53.0], ["M9", 300.0, 56.0],
  ["M9", 350.0, 44.0], ["M9", 350.0, 47.0], ["M9", 350.0, 50.0], ["M9", 350.0, 53.0], ["M9", 350.0, 56.0],
  ["M9", 400.0, 44.0], ["M9", 400.0, 47.0], ["M9", 400.0, 50.0], ["M9", 400.0, 53.0], ["M9", 400.0, 56.0],
  ["M9", 50.0, 94.0], ["M9", 50.0, 97.0], ["M9", 50.0, 100.0], ["M9", 50.0, 103.0], ["M9", 50.0, 106.0],
  ["M9", 100.0, 94.0], ["M9", 100.0, 97.0], ["M9", 100.0, 100.0], ["M9", 100.0, 103.0], ["M9", 100.0, 106.0],
  ["M9", 150.0, 94.0], ["M9", 150.0, 97.0], ["M9", 150.0, 100.0], ["M9", 150.0, 103.0], ["M9", 150.0, 106.0],
  ["M9", 200.0, 94.0], ["M9", 200.0, 97.0], ["M9", 200.0, 100.0], ["M9", 200.0, 103.0], ["M9", 200.0, 106.0],
  ["M9", 250.0, 94.0], ["M9", 250.0, 97.0], ["M9", 250.0, 100.0], ["M9", 250.0, 103.0], ["M9", 250.0, 106.0],
  ["M9", 300.0, 94.0], ["M9", 300.0, 97.0], ["M9", 300.0, 100.0], ["M9", 300.0, 103.0], ["M9", 300.0, 106.0],
  ["M9", 350.0, 94.0], ["M9", 350.0, 97.0], ["M9", 350.0, 100.0], ["M9", 350.0, 103.0], ["M9", 350.0, 106.0],
  ["M9", 400.0, 94.0], ["M9", 400.0, 97.0], ["M9", 400.0, 100.0], ["M9", 400.0, 103.0], ["M9", 400.0, 106.0],
]
