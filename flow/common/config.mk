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

# The flow's SDC_FILE is not kept past synthesis, so the placement checks
# read the constraints under a name of their own.
export CHECK_SDC_FILE = $(SDC_FILE)
