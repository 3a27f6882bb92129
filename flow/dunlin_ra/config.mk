# ==============================================================================
# config.mk  Top-level flow settings, partitions as hardened blocks
# ==============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_ROOT)/flow/common/config.mk

export DESIGN_NAME     = dunlin_ra
export DESIGN_NICKNAME = dunlin_ra

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------
# lane_quad and ra_engine are not read as RTL. Synthesis takes them from
# their Liberty views as black boxes.
COMMON_RTL           = clock_gate reset_sync sync_cell
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/top_*.sv)) \
                       $(foreach module,$(COMMON_RTL) dunlin_ra,$(PROJECT_ROOT)/rtl/$(module).sv)
export SDC_FILE     ?= $(PROJECT_ROOT)/constraints/dunlin_ra_func.sdc

# ------------------------------------------------------------------------------
# Partition views
# ------------------------------------------------------------------------------
# Views of placed partitions carry ideal clocks and estimated wires, so every
# top-level timing figure built on them is an estimate.
ABSTRACT_HOME ?= $(abspath $(WORK_HOME)/..)
PARTITIONS     = lane_quad ra_engine
abstract       = $(foreach level,$(PARTITIONS),$(ABSTRACT_HOME)/$(level)/abstract/$(level)$(1))

export ADDITIONAL_LEFS = $(call abstract,.lef)
export ADDITIONAL_LIBS = $(call abstract,_slow.lib)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(call abstract,_fast.lib)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
export DIE_AREA  = 0 0 437 150
export CORE_AREA = 0.54 0.54 436.428 149.31

# Partitions by lower-left corner (um) and orientation, quads in instance
# name order, and areas as x1 y1 x2 y2 (um). Quads 2 and 3 are mirrored to
# face the engine.
export QUAD_PLACES  = 6 4 R0  71 4 R0  309 4 MY  374 4 MY
export ENGINE_PLACE = 136 10 R0
export KEEPOUT_AREA = 252.2 0 272.2 25
export COLUMN_AREA  = 252 0 301 150

# The engine owns M1 to M6 and the quads M1 to M5, so east-west nets cross
# the quads on M6 and pass the engine in the corridor beneath it.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export FOOTPRINT_TCL    = $(FLOW_DIR)/dunlin_ra/floorplan.tcl
export PDN_TCL          = $(FLOW_DIR)/dunlin_ra/pdn.tcl
export MACRO_PLACE_HALO = 1 1

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY = 0.55

# Timing-driven placement stops in the resizer while it rebuffers the scan
# enable net across the die (RSZ-2008), so the top is placed by wirelength
# and repaired after legalization.
export GPL_TIMING_DRIVEN = 0

# The core reset synchronizer is moved to this spot (um) in the top logic
# column after global placement.
export RESET_SYNC_PLACE      = 262 30
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/dunlin_ra/global_place_post.tcl

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
export SCAN_CHAINS = core_clk 56 57
