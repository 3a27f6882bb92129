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

# ==============================================================================
# Top of revision B0
# ==============================================================================
# The top's A0 flow with REVISION=B0: the 420 x 141 um outline and the B0
# engine's views, in the b0 flow variant. The quads' views are A0's.

b0_top_results = $(abspath $(BUILD))/$(TOP)/results/asap7/$(TOP)/b0

B0_TOP_STAGES := synth floorplan place cts route final
.PHONY: $(addprefix b0-,$(addsuffix -$(TOP),$(B0_TOP_STAGES) global-route eco signoff picture-routed)) \
        b0-flat-timing

$(foreach stage,$(B0_TOP_STAGES),$(eval b0-$(stage)-$(TOP): ; $$(call orfs,$(TOP),$$(call b0_flow,$(subst final,finish,$(stage))))))

b0-global-route-$(TOP):
	$(call orfs,$(TOP),$(call b0_flow,$(b0_top_results)/5_1_grt.odb))

b0_top_eco_stamp = $(b0_top_results)/5_4_eco.stamp

b0-eco-$(TOP): b0-route-$(TOP)
	if [ ! -e $(b0_top_eco_stamp) ] || \
	   [ $(b0_top_results)/5_3_fillcell.odb -nt $(b0_top_eco_stamp) ]; then \
	  $(call orfs,$(TOP),$(call b0_flow,run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco)) && \
	  $(call orfs,$(TOP),$(call b0_flow,run RUN_SCRIPT=$(CURDIR)/flow/common/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_apply)) && \
	  touch $(b0_top_eco_stamp); \
	fi

b0-signoff-$(TOP):
	$(call signoff_run,$(TOP)_b0,full-$(TOP)_b0) --record

b0-picture-routed-$(TOP):
	python3 scripts/routed_picture.py --gds $(b0_top_results)/6_final.gds \
	  --width 2400 --out $(abspath $(BUILD))/$(TOP)/$(TOP)_b0_routed.png

# Flat timing of B0: its top and engine, and the A0 quads
b0-flat-timing:
	FLAT_RESULTS_$(TOP)=$(b0_top_results) FLAT_RESULTS_ra_engine=$(b0_results) \
	  FLAT_OUT=$(abspath $(BUILD))/flat_b0 BUILD=$(BUILD) scripts/flat_timing.sh

b0-check-targets-$(TOP):
	CHECK_REVISION=B0 $(call check_targets,$(TOP),$(b0_top_results)/$(CHECK_STAGE).odb)
