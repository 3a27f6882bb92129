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
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/dunlin_ra_func.sdc

# The flow's constraints source the project's, so the period is not in them.
export ABC_CLOCK_PERIOD_IN_PS = 1000

# scan_en and test_mode are held low by case analysis, as in the functional
# mode of sign-off. Left free once the tree is built, each counts from a
# register's clock arrival under a bound that ignores clock latency, which
# shows 1.5 ns of false setup miss into the quads' rx domains.
export SCAN_CONTROLS_FREE = 0

# ------------------------------------------------------------------------------
# Revision
# ------------------------------------------------------------------------------
# B0 (REVISION=B0, flow variant b0) gives the north 9 um of the block to the
# host-side encoder. The quads and every pin below y = 130 um stay where they
# are, and the engine is its own B0 build, 127 um tall. The core's top edge
# lies on the last whole row.
REVISION ?= A0
ifeq ($(REVISION),B0)
BLOCK_HEIGHT              = 141
CORE_TOP                  = 140.13
VIEW_FOLDER_ra_engine     = final_b0
ABSTRACT_FOLDER_ra_engine = abstract_b0
else
BLOCK_HEIGHT              = 150
CORE_TOP                  = 149.31
VIEW_FOLDER_ra_engine     = final
ABSTRACT_FOLDER_ra_engine = abstract
endif
VIEW_FOLDER_lane_quad     = final
ABSTRACT_FOLDER_lane_quad = abstract

# ------------------------------------------------------------------------------
# Partition views
# ------------------------------------------------------------------------------
# The routed partitions' final views are read once both exist. Until then
# the views of their placements stand in, with ideal clocks and estimated
# wires, so every top-level timing figure built on them is an estimate.
ABSTRACT_HOME ?= $(abspath $(WORK_HOME)/..)
PARTITIONS     = lane_quad ra_engine
final_view     = $(foreach level,$(PARTITIONS),$(ABSTRACT_HOME)/$(level)/$(VIEW_FOLDER_$(level))/$(level)$(1))
abstract       = $(foreach level,$(PARTITIONS),$(ABSTRACT_HOME)/$(level)/$(ABSTRACT_FOLDER_$(level))/$(level)$(1))
FINAL_VIEWS   := $(call final_view,.lef) $(call final_view,.gds) \
                 $(foreach corner,SS TT FF,$(call final_view,_$(corner).lib))

ifeq ($(words $(wildcard $(FINAL_VIEWS))),$(words $(FINAL_VIEWS)))
export PARTITION_VIEWS = final
export ADDITIONAL_LEFS = $(call final_view,.lef)
export ADDITIONAL_LIBS = $(call final_view,_SS.lib)
export ADDITIONAL_GDS  = $(call final_view,.gds)
FAST_VIEWS             = $(call final_view,_FF.lib)
TYPICAL_VIEWS          = $(call final_view,_TT.lib)
else
export PARTITION_VIEWS = abstract
export ADDITIONAL_LEFS = $(call abstract,.lef)
export ADDITIONAL_LIBS = $(call abstract,_slow.lib)
FAST_VIEWS             = $(call abstract,_fast.lib)
TYPICAL_VIEWS          = $(call abstract,_slow.lib)
endif

export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(FAST_VIEWS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TYPICAL_VIEWS)

# The partitions' own register files have no layout, nor have the partitions
# until their final views exist.
ifeq ($(PARTITION_VIEWS),final)
export GDS_ALLOW_EMPTY = fake.*
else
export GDS_ALLOW_EMPTY = fake.*|lane_quad|ra_engine
endif

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
export DIE_AREA  = 0 0 420 $(BLOCK_HEIGHT)
export CORE_AREA = 0.54 0.54 419.418 $(CORE_TOP)

# Partitions by lower-left corner (um) and orientation, quads in instance
# name order, and areas as x1 y1 x2 y2 (um). Quads 2 and 3 are mirrored to
# face the engine.
export QUAD_PLACES  = 6 4 R0  71 4 R0  292 4 MY  357 4 MY
export ENGINE_PLACE = 136 10 R0
export KEEPOUT_AREA = 242 0 262 25
export COLUMN_AREA  = 242 0 284 $(BLOCK_HEIGHT)

# The engine owns M1 to M6 and the quads M1 to M5, so east-west nets cross
# the quads on M6 and pass the engine in the corridor beneath it.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export FOOTPRINT_TCL      = $(FLOW_DIR)/dunlin_ra/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/dunlin_ra/floorplan_post.tcl
export PDN_TCL            = $(FLOW_DIR)/dunlin_ra/pdn.tcl
export MACRO_PLACE_HALO   = 1 1

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY = 0.55

# The top places its port buffers by its own hook and has no bands: with the
# partitions' bands and seated port buffers, its placement overflowed the
# channels around the engine at global route (record L2).
export BOUNDARY_BANDS = 0

# Timing-driven placement stops in the resizer while it rebuffers the scan
# enable net across the die (RSZ-2008), so the top is placed by wirelength
# and repaired after legalization.
export GPL_TIMING_DRIVEN = 0

# The core reset synchronizer is moved to this spot (um) in the top logic
# column after global placement.
export RESET_SYNC_PLACE      = 262 30
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/dunlin_ra/global_place_post.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/dunlin_ra/resize_post.tcl

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
export SCAN_CHAINS = core_clk 56 57

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The tree builder clocks the top's registers alone. The post-tree step lays
# the core_clk trunk, a spine of strong buffers one step (um) apart, and the
# rx clock routes, pads the top's early leaves, and pads each partition tap
# against its boundary registers' latency from the partition's views.
export PRE_CTS_TCL        = $(FLOW_DIR)/dunlin_ra/cts_pre.tcl
export POST_CTS_TCL       = $(FLOW_DIR)/dunlin_ra/cts_post.tcl
export CLOCK_SPINE_STEP   = 70
export CLOCK_SPINE_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_RETURN_TAPS  = u_quad0 u_quad1
export CLOCK_RETURN_FROM  = corridor_east

# The taps are balanced again on the global route's wires.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/dunlin_ra/global_route_pre.tcl

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Slew is repaired on placement estimates, and the routed top carried 30 pins
# up to 90 ps over the 320 ps limit on the long nets between the partitions
# and the column. The margin leaves room for the routed wires.
export SLEW_MARGIN = 30

# The slew repair on the routed database (flow/common/eco_slew.tcl, by hand)
# takes only nets over the limit itself: the tops' worst routed pin stood at
# 313.6 ps in release run R4 and needed none, and the partitions' 10% stays
# for the engine's crossbar nets.
export ECO_SLEW_MARGIN = 0

# Hold on the management request inputs is repaired with this much margin
# (ps) beyond their budget, through the constraints.
export PORT_HOLD_MARGIN = 15

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report (PSM-0021).
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/dunlin_ra/final_report_pre.tcl
