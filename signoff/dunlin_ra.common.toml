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

# The functional constraints make setup from the scan inputs false, where
# scan_en is held at 0, so the check takes them as asynchronous there. Each
# ends at one scan flop's SI pin, which scan_en at 0 deselects; shift mode
# times them against the shift clocks.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_engine.scan_in", "u_quad*.scan_in"]
modes  = ["func"]
reason = "scan data, not taken in the functional mode: scan_en held at 0 deselects every scan flop's SI input"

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
# Sources on the M9 straps under the bumps' 16 um pads inside the die. VDD
# pads stand at x = 25 + 50i, y = 25 + 50j and VSS pads 25 um further in both
# directions (um). Two straps of each pad's rail pass under it, 5 um either
# side of its center, and each takes five points 3 um apart along it.

[power]
sources.VDD = [
  ["M9", 20.0, 19.0], ["M9", 20.0, 22.0], ["M9", 20.0, 25.0], ["M9", 20.0, 28.0], ["M9", 20.0, 31.0],
  ["M9", 30.0, 19.0], ["M9", 30.0, 22.0], ["M9", 30.0, 25.0], ["M9", 30.0, 28.0], ["M9", 30.0, 31.0],
  ["M9", 70.0, 19.0], ["M9", 70.0, 22.0], ["M9", 70.0, 25.0], ["M9", 70.0, 28.0], ["M9", 70.0, 31.0],
  ["M9", 80.0, 19.0], ["M9", 80.0, 22.0], ["M9", 80.0, 25.0], ["M9", 80.0, 28.0], ["M9", 80.0, 31.0],
  ["M9", 120.0, 19.0], ["M9", 120.0, 22.0], ["M9", 120.0, 25.0], ["M9", 120.0, 28.0], ["M9", 120.0, 31.0],
  ["M9", 130.0, 19.0], ["M9", 130.0, 22.0], ["M9", 130.0, 25.0], ["M9", 130.0, 28.0], ["M9", 130.0, 31.0],
  ["M9", 170.0, 19.0], ["M9", 170.0, 22.0], ["M9", 170.0, 25.0], ["M9", 170.0, 28.0], ["M9", 170.0, 31.0],
  ["M9", 180.0, 19.0], ["M9", 180.0, 22.0], ["M9", 180.0, 25.0], ["M9", 180.0, 28.0], ["M9", 180.0, 31.0],
  ["M9", 220.0, 19.0], ["M9", 220.0, 22.0], ["M9", 220.0, 25.0], ["M9", 220.0, 28.0], ["M9", 220.0, 31.0],
  ["M9", 230.0, 19.0], ["M9", 230.0, 22.0], ["M9", 230.0, 25.0], ["M9", 230.0, 28.0], ["M9", 230.0, 31.0],
  ["M9", 270.0, 19.0], ["M9", 270.0, 22.0], ["M9", 270.0, 25.0], ["M9", 270.0, 28.0], ["M9", 270.0, 31.0],
  ["M9", 280.0, 19.0], ["M9", 280.0, 22.0], ["M9", 280.0, 25.0], ["M9", 280.0, 28.0], ["M9", 280.0, 31.0],
  ["M9", 320.0, 19.0], ["M9", 320.0, 22.0], ["M9", 320.0, 25.0], ["M9", 320.0, 28.0], ["M9", 320.0, 31.0],
  ["M9", 330.0, 19.0], ["M9", 330.0, 22.0], ["M9", 330.0, 25.0], ["M9", 330.0, 28.0], ["M9", 330.0, 31.0],
  ["M9", 370.0, 19.0], ["M9", 370.0, 22.0], ["M9", 370.0, 25.0], ["M9", 370.0, 28.0], ["M9", 370.0, 31.0],
  ["M9", 380.0, 19.0], ["M9", 380.0, 22.0], ["M9", 380.0, 25.0], ["M9", 380.0, 28.0], ["M9", 380.0, 31.0],
  ["M9", 20.0, 69.0], ["M9", 20.0, 72.0], ["M9", 20.0, 75.0], ["M9", 20.0, 78.0], ["M9", 20.0, 81.0],
  ["M9", 30.0, 69.0], ["M9", 30.0, 72.0], ["M9", 30.0, 75.0], ["M9", 30.0, 78.0], ["M9", 30.0, 81.0],
  ["M9", 70.0, 69.0], ["M9", 70.0, 72.0], ["M9", 70.0, 75.0], ["M9", 70.0, 78.0], ["M9", 70.0, 81.0],
  ["M9", 80.0, 69.0], ["M9", 80.0, 72.0], ["M9", 80.0, 75.0], ["M9", 80.0, 78.0], ["M9", 80.0, 81.0],
  ["M9", 120.0, 69.0], ["M9", 120.0, 72.0], ["M9", 120.0, 75.0], ["M9", 120.0, 78.0], ["M9", 120.0, 81.0],
  ["M9", 130.0, 69.0], ["M9", 130.0, 72.0], ["M9", 130.0, 75.0], ["M9", 130.0, 78.0], ["M9", 130.0, 81.0],
  ["M9", 170.0, 69.0], ["M9", 170.0, 72.0], ["M9", 170.0, 75.0], ["M9", 170.0, 78.0], ["M9", 170.0, 81.0],
  ["M9", 180.0, 69.0], ["M9", 180.0, 72.0], ["M9", 180.0, 75.0], ["M9", 180.0, 78.0], ["M9", 180.0, 81.0],
  ["M9", 220.0, 69.0], ["M9", 220.0, 72.0], ["M9", 220.0, 75.0], ["M9", 220.0, 78.0], ["M9", 220.0, 81.0],
  ["M9", 230.0, 69.0], ["M9", 230.0, 72.0], ["M9", 230.0, 75.0], ["M9", 230.0, 78.0], ["M9", 230.0, 81.0],
  ["M9", 270.0, 69.0], ["M9", 270.0, 72.0], ["M9", 270.0, 75.0], ["M9", 270.0, 78.0], ["M9", 270.0, 81.0],
  ["M9", 280.0, 69.0], ["M9", 280.0, 72.0], ["M9", 280.0, 75.0], ["M9", 280.0, 78.0], ["M9", 280.0, 81.0],
  ["M9", 320.0, 69.0], ["M9", 320.0, 72.0], ["M9", 320.0, 75.0], ["M9", 320.0, 78.0], ["M9", 320.0, 81.0],
  ["M9", 330.0, 69.0], ["M9", 330.0, 72.0], ["M9", 330.0, 75.0], ["M9", 330.0, 78.0], ["M9", 330.0, 81.0],
  ["M9", 370.0, 69.0], ["M9", 370.0, 72.0], ["M9", 370.0, 75.0], ["M9", 370.0, 78.0], ["M9", 370.0, 81.0],
  ["M9", 380.0, 69.0], ["M9", 380.0, 72.0], ["M9", 380.0, 75.0], ["M9", 380.0, 78.0], ["M9", 380.0, 81.0],
  ["M9", 20.0, 119.0], ["M9", 20.0, 122.0], ["M9", 20.0, 125.0], ["M9", 20.0, 128.0], ["M9", 20.0, 131.0],
  ["M9", 30.0, 119.0], ["M9", 30.0, 122.0], ["M9", 30.0, 125.0], ["M9", 30.0, 128.0], ["M9", 30.0, 131.0],
  ["M9", 70.0, 119.0], ["M9", 70.0, 122.0], ["M9", 70.0, 125.0], ["M9", 70.0, 128.0], ["M9", 70.0, 131.0],
  ["M9", 80.0, 119.0], ["M9", 80.0, 122.0], ["M9", 80.0, 125.0], ["M9", 80.0, 128.0], ["M9", 80.0, 131.0],
  ["M9", 120.0, 119.0], ["M9", 120.0, 122.0], ["M9", 120.0, 125.0], ["M9", 120.0, 128.0], ["M9", 120.0, 131.0],
  ["M9", 130.0, 119.0], ["M9", 130.0, 122.0], ["M9", 130.0, 125.0], ["M9", 130.0, 128.0], ["M9", 130.0, 131.0],
  ["M9", 170.0, 119.0], ["M9", 170.0, 122.0], ["M9", 170.0, 125.0], ["M9", 170.0, 128.0], ["M9", 170.0, 131.0],
  ["M9", 180.0, 119.0], ["M9", 180.0, 122.0], ["M9", 180.0, 125.0], ["M9", 180.0, 128.0], ["M9", 180.0, 131.0],
  ["M9", 220.0, 119.0], ["M9", 220.0, 122.0], ["M9", 220.0, 125.0], ["M9", 220.0, 128.0], ["M9", 220.0, 131.0],
  ["M9", 230.0, 119.0], ["M9", 230.0, 122.0], ["M9", 230.0, 125.0], ["M9", 230.0, 128.0], ["M9", 230.0, 131.0],
  ["M9", 270.0, 119.0], ["M9", 270.0, 122.0], ["M9", 270.0, 125.0], ["M9", 270.0, 128.0], ["M9", 270.0, 131.0],
  ["M9", 280.0, 119.0], ["M9", 280.0, 122.0], ["M9", 280.0, 125.0], ["M9", 280.0, 128.0], ["M9", 280.0, 131.0],
  ["M9", 320.0, 119.0], ["M9", 320.0, 122.0], ["M9", 320.0, 125.0], ["M9", 320.0, 128.0], ["M9", 320.0, 131.0],
  ["M9", 330.0, 119.0], ["M9", 330.0, 122.0], ["M9", 330.0, 125.0], ["M9", 330.0, 128.0], ["M9", 330.0, 131.0],
  ["M9", 370.0, 119.0], ["M9", 370.0, 122.0], ["M9", 370.0, 125.0], ["M9", 370.0, 128.0], ["M9", 370.0, 131.0],
  ["M9", 380.0, 119.0], ["M9", 380.0, 122.0], ["M9", 380.0, 125.0], ["M9", 380.0, 128.0], ["M9", 380.0, 131.0],
]
sources.VSS = [
  ["M9", 45.0, 44.0], ["M9", 45.0, 47.0], ["M9", 45.0, 50.0], ["M9", 45.0, 53.0], ["M9", 45.0, 56.0],
  ["M9", 55.0, 44.0], ["M9", 55.0, 47.0], ["M9", 55.0, 50.0], ["M9", 55.0, 53.0], ["M9", 55.0, 56.0],
  ["M9", 95.0, 44.0], ["M9", 95.0, 47.0], ["M9", 95.0, 50.0], ["M9", 95.0, 53.0], ["M9", 95.0, 56.0],
  ["M9", 105.0, 44.0], ["M9", 105.0, 47.0], ["M9", 105.0, 50.0], ["M9", 105.0, 53.0], ["M9", 105.0, 56.0],
  ["M9", 145.0, 44.0], ["M9", 145.0, 47.0], ["M9", 145.0, 50.0], ["M9", 145.0, 53.0], ["M9", 145.0, 56.0],
  ["M9", 155.0, 44.0], ["M9", 155.0, 47.0], ["M9", 155.0, 50.0], ["M9", 155.0, 53.0], ["M9", 155.0, 56.0],
  ["M9", 195.0, 44.0], ["M9", 195.0, 47.0], ["M9", 195.0, 50.0], ["M9", 195.0, 53.0], ["M9", 195.0, 56.0],
  ["M9", 205.0, 44.0], ["M9", 205.0, 47.0], ["M9", 205.0, 50.0], ["M9", 205.0, 53.0], ["M9", 205.0, 56.0],
  ["M9", 245.0, 44.0], ["M9", 245.0, 47.0], ["M9", 245.0, 50.0], ["M9", 245.0, 53.0], ["M9", 245.0, 56.0],
  ["M9", 255.0, 44.0], ["M9", 255.0, 47.0], ["M9", 255.0, 50.0], ["M9", 255.0, 53.0], ["M9", 255.0, 56.0],
  ["M9", 295.0, 44.0], ["M9", 295.0, 47.0], ["M9", 295.0, 50.0], ["M9", 295.0, 53.0], ["M9", 295.0, 56.0],
  ["M9", 305.0, 44.0], ["M9", 305.0, 47.0], ["M9", 305.0, 50.0], ["M9", 305.0, 53.0], ["M9", 305.0, 56.0],
  ["M9", 345.0, 44.0], ["M9", 345.0, 47.0], ["M9", 345.0, 50.0], ["M9", 345.0, 53.0], ["M9", 345.0, 56.0],
  ["M9", 355.0, 44.0], ["M9", 355.0, 47.0], ["M9", 355.0, 50.0], ["M9", 355.0, 53.0], ["M9", 355.0, 56.0],
  ["M9", 395.0, 44.0], ["M9", 395.0, 47.0], ["M9", 395.0, 50.0], ["M9", 395.0, 53.0], ["M9", 395.0, 56.0],
  ["M9", 405.0, 44.0], ["M9", 405.0, 47.0], ["M9", 405.0, 50.0], ["M9", 405.0, 53.0], ["M9", 405.0, 56.0],
  ["M9", 45.0, 94.0], ["M9", 45.0, 97.0], ["M9", 45.0, 100.0], ["M9", 45.0, 103.0], ["M9", 45.0, 106.0],
  ["M9", 55.0, 94.0], ["M9", 55.0, 97.0], ["M9", 55.0, 100.0], ["M9", 55.0, 103.0], ["M9", 55.0, 106.0],
  ["M9", 95.0, 94.0], ["M9", 95.0, 97.0], ["M9", 95.0, 100.0], ["M9", 95.0, 103.0], ["M9", 95.0, 106.0],
  ["M9", 105.0, 94.0], ["M9", 105.0, 97.0], ["M9", 105.0, 100.0], ["M9", 105.0, 103.0], ["M9", 105.0, 106.0],
  ["M9", 145.0, 94.0], ["M9", 145.0, 97.0], ["M9", 145.0, 100.0], ["M9", 145.0, 103.0], ["M9", 145.0, 106.0],
  ["M9", 155.0, 94.0], ["M9", 155.0, 97.0], ["M9", 155.0, 100.0], ["M9", 155.0, 103.0], ["M9", 155.0, 106.0],
  ["M9", 195.0, 94.0], ["M9", 195.0, 97.0], ["M9", 195.0, 100.0], ["M9", 195.0, 103.0], ["M9", 195.0, 106.0],
  ["M9", 205.0, 94.0], ["M9", 205.0, 97.0], ["M9", 205.0, 100.0], ["M9", 205.0, 103.0], ["M9", 205.0, 106.0],
  ["M9", 245.0, 94.0], ["M9", 245.0, 97.0], ["M9", 245.0, 100.0], ["M9", 245.0, 103.0], ["M9", 245.0, 106.0],
  ["M9", 255.0, 94.0], ["M9", 255.0, 97.0], ["M9", 255.0, 100.0], ["M9", 255.0, 103.0], ["M9", 255.0, 106.0],
  ["M9", 295.0, 94.0], ["M9", 295.0, 97.0], ["M9", 295.0, 100.0], ["M9", 295.0, 103.0], ["M9", 295.0, 106.0],
  ["M9", 305.0, 94.0], ["M9", 305.0, 97.0], ["M9", 305.0, 100.0], ["M9", 305.0, 103.0], ["M9", 305.0, 106.0],
  ["M9", 345.0, 94.0], ["M9", 345.0, 97.0], ["M9", 345.0, 100.0], ["M9", 345.0, 103.0], ["M9", 345.0, 106.0],
  ["M9", 355.0, 94.0], ["M9", 355.0, 97.0], ["M9", 355.0, 100.0], ["M9", 355.0, 103.0], ["M9", 355.0, 106.0],
  ["M9", 395.0, 94.0], ["M9", 395.0, 97.0], ["M9", 395.0, 100.0], ["M9", 395.0, 103.0], ["M9", 395.0, 106.0],
  ["M9", 405.0, 94.0], ["M9", 405.0, 97.0], ["M9", 405.0, 100.0], ["M9", 405.0, 103.0], ["M9", 405.0, 106.0],
]
