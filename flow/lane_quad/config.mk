# ==============================================================================
# config.mk  Lane partition flow settings
# ==============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/flow/common/config.mk

export DESIGN_NAME     = lane_quad
export DESIGN_NICKNAME = lane_quad

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------
COMMON_RTL           = clock_gate reset_sync sync_cell
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane_*.sv $(PROJECT_ROOT)/rtl/quad_*.sv) \
                         $(foreach module,$(COMMON_RTL) lane_quad,$(PROJECT_ROOT)/rtl/$(module).sv))
export SDC_FILE     ?= $(PROJECT_ROOT)/constraints/lane_quad_func.sdc

export ADDITIONAL_LEFS = $(MEMORY_LEF)
export ADDITIONAL_LIBS = $(MEMORY_LIB)
export GDS_ALLOW_EMPTY = fake.*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
export DIE_AREA  = 0 0 57 126
export CORE_AREA = 1.08 1.08 55.92 124.92

# The channels west of the memories hold no rows. Rows there would bring rails
# and their M2 to M5 via stacks under each strap, a wall across the channel
# that the memory pins' M4 nets cannot pass (DRT-0255).
export MACRO_ROWS_HALO_X = 6

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Pins are placed by script in the floorplan step, which also keeps the
# flow's own pin placer from moving them.
export FOOTPRINT_TCL       = $(FLOW_DIR)/lane_quad/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/lane_quad/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/lane_quad/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY = 0.62

# Detailed placement legalizes the bands around the port buffers, which
# global placement left on free sites beside their pins.
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/pin_hold.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/lane_quad/global_route_pre.tcl

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Six chains on rx_clk take scan_in[5:0], two on core_clk take scan_in[7:6].
export SCAN_CHAINS = rx_clk 0 5 core_clk 6 7
