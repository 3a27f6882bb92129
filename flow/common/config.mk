# ==============================================================================
# config.mk  Flow settings shared by the partitions
# ==============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_DIR = $(PROJECT_ROOT)/flow

export PLATFORM     = asap7
export ASAP7_USE_VT = LVT RVT SLVT

# ------------------------------------------------------------------------------
# Memory macro
# ------------------------------------------------------------------------------
# The register file ships with a typical view only, which is read at both
# corners and derated by 10% in the constraints.
MEMORY_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
MEMORY_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MEMORY_MASTERS = fakeregfile_128x64

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# scan_en and test_mode stay free in the flow, so that shift paths are timed
# and repaired at the functional clocks.
export SCAN_CONTROLS_FREE = 1

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The stock adder map and ABC's fine pass give slow logic at 1 GHz, so both
# are left out and the delay script maps the whole netlist.
# slang reads the SystemVerilog that Yosys's own reader refuses (a return
# inside a case in a function).
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_AREA                = 0

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
export MACRO_ROWS_HALO_X  = 1
export MACRO_ROWS_HALO_Y  = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_replace.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1
export POST_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/common/global_place_post.tcl
export POST_DETAIL_PLACE_TCL   = $(FLOW_DIR)/common/detail_place_post.tcl

# Port buffers stand at their pins and boundary registers in a band along
# their edge (flow/common/boundary_band.tcl), in the partitions. A band's
# depth holds its cells at half its area, and is at least 2 um.
export BOUNDARY_BANDS     = 1
export BOUNDARY_BAND_FILL = 0.5
export BOUNDARY_BAND_MIN  = 2

# The flow's SDC_FILE is not kept past synthesis, so the placement checks and
# the second read after the clock tree take the constraints under a name of
# their own.
export CHECK_SDC_FILE = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Timing is repaired after the tree only once the constraints have been read
# again, since the port budgets count from the tree's mean arrival.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/common/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/common/cts_post.tcl

# The boundary registers get clock leaves of their own once the tree is
# built, each padded to the latest (flow/common/leaf_balance.tcl).
export BOUNDARY_LEAF_BALANCE = 1

# A register farther than CLOCK_PIN_REACH (um) from the buffer of its clock
# net moves to a sibling of that buffer placed beside it (cts_post.tcl). The
# engine sets it; the quads' farthest register lies 41.5 um from its buffer.

# Hold inside a partition reads 4 to 6 ps worse in flat timing than alone, so
# the margin covers that and the extraction's difference.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 5

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/stage_report.tcl

export PRE_FILLCELL_TCL = $(FLOW_DIR)/common/fill_pre.tcl

# The slew repair on the routed database (flow/common/eco_slew.tcl, run by
# hand with eco-slew-LEVEL and not yet part of the ECO stage) takes the
# nets over the libraries' limit less ECO_SLEW_MARGIN percent, and buffers
# them on estimated wires to the limit less ECO_SLEW_REPAIR percent.
export ECO_SLEW_MARGIN = 10
export ECO_SLEW_REPAIR = 30

# The repaired nets are routed with every other net held (flow/common/
# eco_slew_route.tcl), in rounds of ECO_SLEW_ROUTE_PASSES router passes, at
# most ECO_SLEW_ROUTE_ROUNDS of them.
export ECO_SLEW_ROUTE_PASSES = 5
export ECO_SLEW_ROUTE_ROUNDS = 4

# ------------------------------------------------------------------------------
# Final report and views
# ------------------------------------------------------------------------------
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/common/final_report_post.tcl
export TYPICAL_LIB_FILES     = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Slew limits in ps on the pins of a level's timing view, carried as each
# pin's max_transition (flow/common/view_transition.tcl): the budget at every
# input, and the libraries' limit at every output. They hold for the
# partitions' views, which the top is built and signed off on, their
# placement abstracts and the hand-off views.
export VIEW_INPUT_TRANSITION  = 150
export VIEW_OUTPUT_TRANSITION = 320
