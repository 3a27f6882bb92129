# ==============================================================================
# b0.mk  Revision B0 of the engine and the top
# ==============================================================================
# B0 runs the A0 flows with REVISION=B0, which selects the 420 x 141 um top,
# the 100 x 127 um engine and the B0 engine's views, and keeps its results in
# the b0 flow variant. The quads are A0's.

b0_flow    = FLOW_VARIANT=b0 REVISION=B0 $(1)
b0_results = $(abspath $(BUILD))/$(1)/results/asap7/$(1)/b0
B0_LEVELS := ra_engine $(TOP)

# ==============================================================================
# Stages
# ==============================================================================
# b0-STAGE-LEVEL for synth, floorplan, place, cts, route and final, and
# b0-clean-STAGE-LEVEL to restart from a stage.

B0_STAGES := synth floorplan place cts route final
b0_stage   = $(subst final,finish,$(1))

b0_clean_synth     = synth floorplan place cts route finish
b0_clean_floorplan = floorplan place cts route finish
b0_clean_place     = place cts route finish
b0_clean_cts       = cts route finish
b0_clean_route     = route finish
b0_clean_final     = finish

$(foreach level,$(B0_LEVELS),$(foreach stage,$(B0_STAGES), \
  $(eval b0-$(stage)-$(level): ; $$(call orfs,$(level),$$(call b0_flow,$(call b0_stage,$(stage))))) \
  $(eval b0-clean-$(stage)-$(level): ; $$(call orfs,$(level),$$(call b0_flow,$(addprefix clean_,$(b0_clean_$(stage))))))))

b0-global-place-%:
	$(call orfs,$*,$(call b0_flow,$(call b0_results,$*)/3_3_place_gp.odb))

b0-global-route-%:
	$(call orfs,$*,$(call b0_flow,$(call b0_results,$*)/5_1_grt.odb))

# Vt swaps on the routed database, as for A0
b0-eco-%: b0-route-%
	$(call eco_run,$*,$(call b0_flow),$(call b0_results,$*))

# The engine's views beside the A0 ones, in a folder of their own
b0_views_dir = $(abspath $(BUILD))/ra_engine/final_b0
b0_view_run  = $(call orfs,ra_engine,$(call b0_flow,run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
                 VIEW_CORNER=$(1) VIEW_DIR=$(b0_views_dir) RUN_LOG_NAME_STEM=views_$(1)))

b0-views-ra_engine:
	$(call b0_view_run,SS)
	$(call b0_view_run,TT)
	$(call b0_view_run,FF)
	cp $(call b0_results,ra_engine)/6_final.gds $(b0_views_dir)/ra_engine.gds

b0-picture-routed-ra_engine:
	python3 scripts/routed_picture.py --gds $(call b0_results,ra_engine)/6_final.gds \
	  --width 1200 --out $(abspath $(BUILD))/ra_engine/ra_engine_b0_routed.png

b0-picture-routed-$(TOP):
	python3 scripts/routed_picture.py --gds $(call b0_results,$(TOP))/6_final.gds \
	  --width 2400 --out $(abspath $(BUILD))/$(TOP)/$(TOP)_b0_routed.png

# ==============================================================================
# Checks and sign-off
# ==============================================================================
# CHECK_REVISION tells the target check which outlines, utilization bound and
# channels to hold B0 to.

b0-check-targets-%:
	CHECK_REVISION=B0 $(call check_targets,$*,$(call b0_results,$*)/$(CHECK_STAGE).odb)

b0-early-ra_engine:
	$(call signoff_run,ra_engine_b0,early-ra_engine_b0) --early $(call b0_results,ra_engine)/3_place.odb

b0-signoff-%:
	$(call signoff_run,$*_b0,full-$*_b0) --record

# Flat timing of B0: its top and engine, and the A0 quads
b0-flat-timing:
	FLAT_RESULTS_$(TOP)=$(call b0_results,$(TOP)) FLAT_RESULTS_ra_engine=$(call b0_results,ra_engine) \
	  FLAT_OUT=$(abspath $(BUILD))/flat_b0 BUILD=$(BUILD) scripts/flat_timing.sh

# Distance from each B0 engine pin to its cell
b0-check-pin-cells-ra_engine:
	$(call pin_cells,$(call b0_results,ra_engine)/$(CHECK_STAGE).odb,$(PIN_REACH))

# Scan shift through every chain and the SLVT share of the B0 engine and top,
# which are placed, stitched and repaired anew
.PHONY: b0-own-checks
b0-own-checks: $(foreach level,$(B0_LEVELS),b0-check-scan-shift-$(level) b0-check-vt-mix-$(level))

b0-check-scan-shift-%:
	scripts/check_scan_shift.sh $* $(call b0_results,$*)/$(CHECK_STAGE).odb $(OWN_WORK)/scan-b0-$*

b0-check-vt-mix-%:
	$(call vt_mix,$(call b0_results,$*)/$(CHECK_STAGE).odb,$(SLVT_LIMIT))
