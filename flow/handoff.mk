# ==============================================================================
# handoff.mk  Hand-off views of each revision and the lane partition
# ==============================================================================

HANDOFF_DIR       ?= $(abspath $(BUILD))/handoff
HANDOFF_WORK      ?= $(HANDOFF_DIR)/work
HANDOFF_REVISIONS ?= A0 B0
HANDOFF_CORES     ?= 4

# Flow variant and final results of each revision of the top. The lane
# partition serves both revisions unchanged.
HANDOFF_VARIANT_A0        ?= base
HANDOFF_VARIANT_B0        ?= b0
HANDOFF_RESULTS_A0        ?= $(abspath $(BUILD))/$(TOP)/results/asap7/$(TOP)/$(HANDOFF_VARIANT_A0)
HANDOFF_RESULTS_B0        ?= $(abspath $(BUILD))/$(TOP)/results/asap7/$(TOP)/$(HANDOFF_VARIANT_B0)
HANDOFF_RESULTS_lane_quad ?= $(call results,lane_quad)

handoff_flow_lane_quad = FLOW_VARIANT=base
handoff_flow_A0        = FLOW_VARIANT=$(HANDOFF_VARIANT_A0) REVISION=A0
handoff_flow_B0        = FLOW_VARIANT=$(HANDOFF_VARIANT_B0) REVISION=B0

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
HANDOFF_EDGES   := north east south west

# ==============================================================================
# Sessions
# ==============================================================================
# Each session runs in the flow's environment of its level and variant, with
# its log under $(HANDOFF_WORK)/flow, so that the build folders are only read.
# Arguments: level, hand-off name (lane_quad, A0 or B0), script, log name and
# the script's settings.

handoff_session = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                    DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
                    PROJECT_ROOT=$(CURDIR) \
                    WORK_HOME=$(HANDOFF_WORK)/flow \
                    ABSTRACT_HOME=$(abspath $(BUILD)) \
                    NUM_CORES=$(HANDOFF_CORES) \
                    $(handoff_flow_$(2)) \
                    run RUN_SCRIPT=$(CURDIR)/scripts/$(3) RUN_LOG_NAME_STEM=handoff_$(4) $(5)

# One corner's views: level, hand-off name, corner
handoff_views = $(call handoff_session,$(1),$(2),handoff_views.tcl,views_$(3), \
                  HANDOFF_ODB=$(HANDOFF_RESULTS_$(2))/6_final.odb \
                  HANDOFF_CORNER=$(3) \
                  HANDOFF_SDC=$(CURDIR)/constraints/$(1)_func.sdc \
                  HANDOFF_OUT=$(HANDOFF_WORK)/$(2))

# One mode's constraints of the top: revision, mode
handoff_sdc = $(call handoff_session,$(TOP),$(1),handoff_sdc.tcl,sdc_$(2), \
                HANDOFF_ODB=$(HANDOFF_RESULTS_$(1))/6_final.odb \
                HANDOFF_SPEF=$(HANDOFF_WORK)/$(1)/$(TOP)_SS.spef \
                HANDOFF_SDC=$(CURDIR)/constraints/$(TOP)_$(2).sdc \
                HANDOFF_OUT=$(HANDOFF_WORK)/$(1)/$(TOP)_$(2).sdc)

# Check of a hand-off folder: level, hand-off name, folder, kind, netlist, log name
handoff_check = $(call handoff_session,$(1),$(2),handoff_check.tcl,$(6), \
                  HANDOFF_CHECK_DIR=$(3) HANDOFF_KIND=$(4) HANDOFF_NETLIST=$(5))

# The final layout and its GDS must exist before anything is written.
handoff_inputs = for file in $(addprefix $(HANDOFF_RESULTS_$(1))/,6_final.odb 6_final.gds); do \
                   test -s $$file || { echo "handoff-$(1): $$file is missing" >&2; exit 1; }; \
                 done

.PHONY: handoff handoff-lane_quad $(addprefix handoff-,$(HANDOFF_REVISIONS)) handoff-check-bad
handoff: handoff-lane_quad $(addprefix handoff-,$(HANDOFF_REVISIONS))

# ==============================================================================
# Lane partition
# ==============================================================================

handoff-lane_quad:
	$(call handoff_inputs,lane_quad)
	rm -rf $(HANDOFF_WORK)/lane_quad $(HANDOFF_DIR)/lane_quad
	$(call handoff_views,lane_quad,lane_quad,SS)
	$(call handoff_views,lane_quad,lane_quad,TT)
	$(call handoff_views,lane_quad,lane_quad,FF)
	mkdir -p $(HANDOFF_DIR)/lane_quad
	cp $(HANDOFF_RESULTS_lane_quad)/6_final.gds $(HANDOFF_DIR)/lane_quad/lane_quad.gds
	cp $(addprefix $(HANDOFF_WORK)/lane_quad/lane_quad,.lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)) \
	  $(HANDOFF_DIR)/lane_quad/
	$(call handoff_check,lane_quad,lane_quad,$(HANDOFF_DIR)/lane_quad,partition,$(HANDOFF_WORK)/lane_quad/lane_quad.v,check)

# ==============================================================================
# Revisions of the top
# ==============================================================================

handoff_files = $(TOP).lef $(TOP).v \
                $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef) \
                $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_clocks_$(corner).rpt) \
                $(foreach mode,$(HANDOFF_MODES),$(TOP)_$(mode).sdc) \
                $(foreach edge,$(HANDOFF_EDGES),$(TOP)_pins_$(edge).csv)

$(addprefix handoff-,$(HANDOFF_REVISIONS)): handoff-%:
	$(call handoff_inputs,$*)
	rm -rf $(HANDOFF_WORK)/$* $(HANDOFF_DIR)/$*
	$(call handoff_views,$(TOP),$*,SS)
	$(call handoff_views,$(TOP),$*,TT)
	$(call handoff_views,$(TOP),$*,FF)
	$(call handoff_sdc,$*,func)
	$(call handoff_sdc,$*,shift)
	mkdir -p $(HANDOFF_DIR)/$*
	cp $(HANDOFF_RESULTS_$*)/6_final.gds $(HANDOFF_DIR)/$*/$(TOP).gds
	cp $(addprefix $(HANDOFF_WORK)/$*/,$(handoff_files)) $(HANDOFF_DIR)/$*/
	$(call handoff_check,$(TOP),$*,$(HANDOFF_DIR)/$*,revision,$(HANDOFF_DIR)/$*/$(TOP).v,check)

# ==============================================================================
# Failing case of the check
# ==============================================================================
# A copy of a revision's folder with the abstract 9 um short, the fast view
# written from the slow libraries, rx2_clk ideal in the functional
# constraints, a shift budget counted from a register pin that does not exist
# and the first west pin missing from its list. Each must fail, and nothing
# else.

HANDOFF_BAD_REVISION ?= $(firstword $(HANDOFF_REVISIONS))
handoff_bad_source    = $(HANDOFF_DIR)/$(HANDOFF_BAD_REVISION)
handoff_bad           = $(HANDOFF_WORK)/bad/$(HANDOFF_BAD_REVISION)

handoff-check-bad:
	test -s $(handoff_bad_source)/$(TOP).v
	rm -rf $(handoff_bad)
	mkdir -p $(handoff_bad)
	ln -s $(handoff_bad_source)/* $(handoff_bad)/
	rm $(handoff_bad)/$(TOP).lef $(handoff_bad)/$(TOP)_FF.lib $(handoff_bad)/$(TOP)_func.sdc \
	  $(handoff_bad)/$(TOP)_shift.sdc $(handoff_bad)/$(TOP)_pins_west.csv
	awk '$$1 == "SIZE" { $$4 = $$4 - 9 } { print }' $(handoff_bad_source)/$(TOP).lef > $(handoff_bad)/$(TOP).lef
	sed 's/^library ($(TOP)_SS)/library ($(TOP)_FF)/' $(handoff_bad_source)/$(TOP)_SS.lib > $(handoff_bad)/$(TOP)_FF.lib
	grep -v '^set_propagated_clock \[get_clocks {rx2_clk}\]$$' $(handoff_bad_source)/$(TOP)_func.sdc \
	  > $(handoff_bad)/$(TOP)_func.sdc
	sed '0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_pins {u_missing\/CLK}]/' \
	  $(handoff_bad_source)/$(TOP)_shift.sdc > $(handoff_bad)/$(TOP)_shift.sdc
	sed '2d' $(handoff_bad_source)/$(TOP)_pins_west.csv > $(handoff_bad)/$(TOP)_pins_west.csv
	$(call handoff_check,$(TOP),$(HANDOFF_BAD_REVISION),$(handoff_bad),revision,$(handoff_bad)/$(TOP).v,check_bad) \
	  > $(handoff_bad).log 2>&1; \
	  status=$$?; grep -e '^FAIL' -e '^HANDOFF' $(handoff_bad).log; \
	  test $$status -ne 0 && \
	  grep -q '^FAIL lef: SIZE [0-9.]* BY [0-9.]*, the layout is ' $(handoff_bad).log && \
	  grep -q '^FAIL lib corners: insertion delay of .* not falling' $(handoff_bad).log && \
	  grep -q '^FAIL sdc func: clock rx2_clk is not propagated' $(handoff_bad).log && \
	  grep -q '^FAIL sdc shift: 1 objects not found, such as pins u_missing/CLK' $(handoff_bad).log && \
	  grep -q '^FAIL pins listed: 1 missing' $(handoff_bad).log && \
	  ! grep '^FAIL' $(handoff_bad).log | grep -v -e '^FAIL lef: SIZE' -e '^FAIL lib corners:' \
	    -e '^FAIL sdc func: clock rx2_clk' -e '^FAIL sdc shift: 1 objects' -e '^FAIL pins listed:' && \
	  echo "handoff-check-bad: the short abstract, the slow fast view, the ideal clock, the missing register pin and the unlisted pin fail as expected"
