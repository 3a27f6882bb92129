# ==============================================================================
# targets.mk  Top-level targets and partition abstracts
# ==============================================================================

TOP        := dunlin_ra
PARTITIONS := lane_quad ra_engine

abstract_dir    = $(abspath $(BUILD))/$(1)/abstract
abstract_files  = $(addprefix $(call abstract_dir,$(1))/$(1),.lef _slow.lib _fast.lib)
ABSTRACT_FILES := $(foreach level,$(PARTITIONS),$(call abstract_files,$(level)))

# A partition's views come from its placement, or from its floorplan until
# it is placed.
abstract_source = $(firstword $(wildcard $(call results,$(1))/3_place.odb) \
                    $(call results,$(1))/2_floorplan.odb)

# ==============================================================================
# Partition abstracts
# ==============================================================================
# One session a corner: with both corners loaded, the fast view would take
# the slow clock-to-output.

.PHONY: abstracts $(addprefix abstract-,$(PARTITIONS))
abstracts: $(addprefix abstract-,$(PARTITIONS))

abstract_run = $(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/abstract.tcl \
                 CORNERS=$(2) ABSTRACT_LEF=$(3) \
                 ABSTRACT_ODB=$(call abstract_source,$(1)) \
                 ABSTRACT_SDC=$(CURDIR)/constraints/$(1)_func.sdc \
                 ABSTRACT_DIR=$(call abstract_dir,$(1)) \
                 RUN_LOG_NAME_STEM=abstract_$(2))

$(addprefix abstract-,$(PARTITIONS)): abstract-%:
	$(call abstract_run,$*,slow,1)
	$(call abstract_run,$*,fast,0)

# ==============================================================================
# Top stages
# ==============================================================================
# The stages take their recipes from the partition rules. The top reads the
# partitions' final views once both exist, and the views of their placements
# until then.
final_files      = $(addprefix $(abspath $(BUILD))/$(1)/final/$(1),.lef .gds _SS.lib _TT.lib _FF.lib)
FINAL_VIEW_FILES := $(foreach level,$(PARTITIONS),$(call final_files,$(level)))

ifneq ($(words $(wildcard $(FINAL_VIEW_FILES))),$(words $(FINAL_VIEW_FILES)))
$(addsuffix -$(TOP),synth floorplan global-place place): | $(ABSTRACT_FILES)
endif

$(ABSTRACT_FILES):
	@echo "$@ is missing: run make abstracts first." >&2
	@exit 1

# ==============================================================================
# Top reports
# ==============================================================================

.PHONY: report-$(TOP) route-check-$(TOP) picture-$(TOP)

# Top logic column, cell mix and timing at the slow corner
report-$(TOP):
	$(call orfs,$(TOP),run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/report.tcl \
	  REPORT_ODB=3_place.odb RUN_LOG_NAME_STEM=report_top)

# Quick global route of the placement, partitions as obstructions
route-check-$(TOP):
	$(call orfs,$(TOP),run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/route_check.tcl \
	  RUN_LOG_NAME_STEM=route_check)

# Picture of the placed top, wide enough to show the top logic column
picture-$(TOP):
	$(call orfs,$(TOP),run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl \
	  ODB_FILE=$(call results,$(TOP))/3_place.odb DEF_FILE=$(call results,$(TOP))/3_place.def)
	python3 scripts/layout_picture.py --def $(call results,$(TOP))/3_place.def \
	  $(foreach lef,$(PICTURE_LEFS) $(filter %.lef,$(ABSTRACT_FILES)),--lef $(lef)) \
	  --width 2400 --out $(abspath $(BUILD))/$(TOP)/$(TOP)_placed.png

# ==============================================================================
# core_clk latency table
# ==============================================================================
# The final top with the partitions' views at SS and at TT, each tap's trunk
# arrival, pads and pin arrival, and the partitions' own latency from the
# files that their view sessions wrote. CLOCK_REVISION_RESULTS and
# CLOCK_VIEW_HOME point it at another revision.

CLOCK_WORK             ?= $(abspath $(BUILD))/clock
CLOCK_REVISION_RESULTS ?= $(call results,$(TOP))
clock_libraries         = $(shell $(call orfs,$(TOP),print-$(1)) | sed -n 's/^$(1): *//p')
clock_run               = CLOCK_CORNER=$(1) CLOCK_VIEW_CORNER=$(2) CLOCK_RESULTS=$(CLOCK_REVISION_RESULTS) \
                            CLOCK_VIEWS=$(abspath $(BUILD)) CLOCK_SDC=$(CURDIR)/constraints/$(TOP)_func.sdc \
                            CLOCK_LIBS="$(call clock_libraries,$(3))" \
                            sta -no_init -no_splash -exit scripts/clock_table.tcl > $(CLOCK_WORK)/$(1).log 2>&1

.PHONY: clock-table
clock-table:
	mkdir -p $(CLOCK_WORK)
	$(call clock_run,SS,SS,SLOW_LIB_FILES) && $(call clock_run,TT,TT,TYPICAL_LIB_FILES)
	grep -h '^CLOCK ' $(CLOCK_WORK)/SS.log $(CLOCK_WORK)/TT.log | tee $(CLOCK_WORK)/table.txt
