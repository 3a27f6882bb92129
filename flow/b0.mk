# ==============================================================================
# b0.mk  B0 revision targets of the engine partition
# ==============================================================================
# B0 runs the engine's A0 flow with its own outline, selected by REVISION in
# the engine's config.mk, and keeps its results in the b0 flow variant.

b0_flow    = FLOW_VARIANT=b0 REVISION=B0 $(1)
b0_results = $(abspath $(BUILD))/ra_engine/results/asap7/ra_engine/b0

# ==============================================================================
# Stages
# ==============================================================================

.PHONY: b0-synth-ra_engine b0-floorplan-ra_engine b0-global-place-ra_engine \
        b0-place-ra_engine b0-cts-ra_engine b0-global-route-ra_engine \
        b0-route-ra_engine b0-eco-ra_engine b0-final-ra_engine b0-views-ra_engine

b0-synth-ra_engine:
	$(call orfs,ra_engine,$(call b0_flow,synth))

b0-floorplan-ra_engine:
	$(call orfs,ra_engine,$(call b0_flow,floorplan))

b0-global-place-ra_engine:
	$(call orfs,ra_engine,$(call b0_flow,$(b0_results)/3_3_place_gp.odb))

b0-place-ra_engine:
	$(call orfs,ra_engine,$(call b0_flow,place))

b0-cts-ra_engine:
	$(call orfs,ra_engine,$(call b0_flow,cts))

b0-global-route-ra_engine:
	$(call orfs,ra_engine,$(call b0_flow,$(b0_results)/5_1_grt.odb))

b0-route-ra_engine:
	$(call orfs,ra_engine,$(call b0_flow,route))

# Vt swaps on the routed database, as for A0
b0_eco_stamp = $(b0_results)/5_4_eco.stamp

b0-eco-ra_engine: b0-route-ra_engine
	if [ ! -e $(b0_eco_stamp) ] || \
	   [ $(b0_results)/5_3_fillcell.odb -nt $(b0_eco_stamp) ]; then \
	  $(call orfs,ra_engine,$(call b0_flow,run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco)) && \
	  $(call orfs,ra_engine,$(call b0_flow,run RUN_SCRIPT=$(CURDIR)/flow/common/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_apply)) && \
	  touch $(b0_eco_stamp); \
	fi

b0-final-ra_engine:
	$(call orfs,ra_engine,$(call b0_flow,finish))

# Views beside the A0 ones, in a folder of their own
b0_views_dir = $(abspath $(BUILD))/ra_engine/final_b0
b0_view_run  = $(call orfs,ra_engine,$(call b0_flow,run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
                 VIEW_CORNER=$(1) VIEW_DIR=$(b0_views_dir) RUN_LOG_NAME_STEM=views_$(1)))

b0-views-ra_engine:
	$(call b0_view_run,SS)
	$(call b0_view_run,TT)
	$(call b0_view_run,FF)
	cp $(b0_results)/6_final.gds $(b0_views_dir)/ra_engine.gds

# Restart from a stage
b0-clean-synth-ra_engine:
	$(call orfs,ra_engine,$(call b0_flow,clean_synth clean_floorplan clean_place clean_cts clean_route clean_finish))

b0-clean-floorplan-ra_engine:
	$(call orfs,ra_engine,$(call b0_flow,clean_floorplan clean_place clean_cts clean_route clean_finish))

b0-clean-place-ra_engine:
	$(call orfs,ra_engine,$(call b0_flow,clean_place clean_cts clean_route clean_finish))

b0-clean-cts-ra_engine:
	$(call orfs,ra_engine,$(call b0_flow,clean_cts clean_route clean_finish))

b0-clean-route-ra_engine:
	$(call orfs,ra_engine,$(call b0_flow,clean_route clean_finish))

b0-clean-final-ra_engine:
	$(call orfs,ra_engine,$(call b0_flow,clean_finish))

# ==============================================================================
# Checks and sign-off
# ==============================================================================
# CHECK_REVISION tells the target check which outline and utilization bound
# to hold the engine to.

b0-check-targets-ra_engine:
	CHECK_REVISION=B0 $(call check_targets,ra_engine,$(b0_results)/$(CHECK_STAGE).odb)

b0-early-ra_engine:
	$(call signoff_run,ra_engine_b0,early-ra_engine_b0) -D RESULTS=$(b0_results) \
	  --early $(b0_results)/3_place.odb

b0-signoff-ra_engine:
	$(call signoff_run,ra_engine_b0,full-ra_engine_b0) -D RESULTS=$(b0_results) --record
