# ==============================================================================
# config.mk  Engine partition flow settings
# ==============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/flow/common/config.mk

export DESIGN_NAME     = ra_engine
export DESIGN_NICKNAME = ra_engine

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------
COMMON_RTL           = clock_gate reset_sync sync_cell
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/engine_*.sv) \
                         $(foreach module,$(COMMON_RTL) ra_engine,$(PROJECT_ROOT)/rtl/$(module).sv))
export SDC_FILE     ?= $(PROJECT_ROOT)/constraints/ra_engine_func.sdc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# REVISION (A0 unless given) selects the outline, and each revision builds
# into its own FLOW_VARIANT, so that a B0 run never overwrites the A0
# results. B0 loses 9 um of height at the north edge and gains 2 um of the
# channel to the east.
ifeq ($(or $(REVISION),A0)-$(or $(FLOW_VARIANT),base),A0-base)
export DIE_AREA  = 0 0 98 136
export CORE_AREA = 1.08 1.08 96.92 134.92
else ifeq ($(REVISION)-$(FLOW_VARIANT),B0-b0)
export DIE_AREA  = 0 0 100 127
export CORE_AREA = 1.08 1.08 98.92 125.92
else
$(error REVISION A0 builds with FLOW_VARIANT=base and B0 with b0, not '$(REVISION)' with '$(FLOW_VARIANT)')
endif

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

export FOOTPRINT_TCL      = $(FLOW_DIR)/ra_engine/pins.tcl
export PDN_TCL            = $(FLOW_DIR)/ra_engine/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/ra_engine/floorplan_post.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY = 0.58

# Detailed placement legalizes the bands around the port buffers, which
# global placement left on free sites beside their pins.
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/pin_hold.tcl

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
export SCAN_CHAINS = core_clk 0 23

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Most of the engine's 10,000 flops end a scan chain at SI, straight from the
# previous flop's QN. At 10 ps of margin nearly all of them need delay, which
# exceeds the resizer's buffer budget, so the engine keeps only the 6 ps that
# flat timing at the top takes off hold.
export HOLD_SLACK_MARGIN = 6

# The first routed engine had 159 crossbar pins up to 0.40 ns of slew against
# the library's 0.32 ns, and missed setup by 7 ps on the host_col_ready input
# path. Repair leaves room for the routed wires.
export SLEW_MARGIN        = 30
export SETUP_SLACK_MARGIN = 15

# Registers more than 45 um from the buffer of their clock net move to a
# sibling of that buffer beside them: in the B0 engine such pins missed the
# clock slew limit at TT (record C5).
export CLOCK_PIN_REACH = 45

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# The repairs of this stage legalize with the port buffers at their pins, as
# those after the tree do (flow/common/pin_hold.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/pin_hold.tcl
