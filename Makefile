# ==============================================================================
# Makefile  Partition flow targets, one per stage and level
# ==============================================================================

FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build
LEVELS    := lane_quad ra_engine
# Threads per level, pinned: a run repeats exactly only at the same count.
NUM_CORES_lane_quad := 6
NUM_CORES_ra_engine := 7
NUM_CORES_dunlin_ra := 8

# The platform overwrites DONT_USE_CELLS from a config, so the list is given on
# make's command line. DFFHQx4 has no scan twin and is kept out of synthesis.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
         PROJECT_ROOT=$(CURDIR) \
         WORK_HOME=$(abspath $(BUILD))/$(1) \
         NUM_CORES=$(NUM_CORES_$(1)) \
         DONT_USE_CELLS="$(DONT_USE)" \
         $(2)

results = $(abspath $(BUILD))/$(1)/results/asap7/$(1)/base

# ==============================================================================
# Stages
# ==============================================================================

.PHONY: synth floorplan place cts route final views
synth:     $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place:     $(addprefix place-,$(LEVELS))
cts:       $(addprefix cts-,$(LEVELS))
route:     $(addprefix route-,$(LEVELS))
final:     $(addprefix final-,$(LEVELS))
views:     $(addprefix views-,$(LEVELS))

synth-%:
	$(call orfs,$*,synth)

floorplan-%:
	$(call orfs,$*,floorplan)

global-place-%:
	$(call orfs,$*,$(call results,$*)/3_3_place_gp.odb)

place-%:
	$(call orfs,$*,place)

cts-%:
	$(call orfs,$*,cts)

# Global route alone, to judge overflow and timing before detailed routing
global-route-%:
	$(call orfs,$*,$(call results,$*)/5_1_grt.odb)

route-%:
	$(call orfs,$*,route)

# The ECO stage on the routed database, which rewrites 5_route.odb from the
# filled routing:
# 1. Vt swaps for timing and for the slew of routed nets (flow/common/eco.tcl
#    and eco_apply.tcl).
# 2. In a partition, buffers on the long wires of the setup misses that the
#    swaps leave, and delay cells ahead of the hold misses that they leave
#    (flow/common/eco_setup.tcl plans them on the extracted database,
#    eco_setup_apply.tcl places them on the database as routed), routed
#    alone with every other net held (flow/common/eco_slew_route.tcl).
#    Without such a miss nothing changes. It was not tried at the top.
# The slew repair with new wiring (flow/common/eco_slew.tcl, then the same
# routing) is not part of it: in record L2 its routing of 18 and more nets
# did not finish, and it runs by hand with eco-slew-LEVEL.
# A stamp newer than the filled routing marks it done.
# Arguments: level, extra make arguments of the flow, results folder.
#
# The slew swaps take the drivers of nets with a load within ECO_SLEW_SWAP
# percent of the slew limit.
ECO_SWAP_ARGS := ECO_SLEW_SWAP=5
#
# Setup slack under which an endpoint's path is looked at, the wire delay
# over which its longest wire is buffered (ps), the reach of the loads that
# move to the buffer (um), and the buffer. Hold slack under which a register
# data pin gets a delay cell, the setup slack that it needs for one (ps),
# and the cell. The ECO's routing releases the held nets corner to corner
# within ECO_ROUTE_CLEARANCE um of its wires, over up to
# ECO_SLEW_ROUTE_ROUNDS rounds.
ECO_ROUTE_ARGS := ECO_ROUTE_CLEARANCE=0.04 ECO_SLEW_ROUTE_ROUNDS=10
ECO_SETUP_ARGS := ECO_SETUP_MARGIN=5 ECO_SETUP_WIRE=30 ECO_SETUP_CLUSTER=20 \
                  ECO_SETUP_BUFFER=BUFx6f_ASAP7_75t_SL \
                  ECO_HOLD_MARGIN=3 ECO_HOLD_GUARD=60 ECO_HOLD_BUFFER=HB1xp67_ASAP7_75t_R \
                  ECO_ROUTE_STEM=5_4_setup $(ECO_ROUTE_ARGS)
eco_setup_run = $(if $(filter $(TOP),$(1)),true, \
                  $(call orfs,$(1),$(2) $(ECO_SETUP_ARGS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_setup.tcl \
                    RUN_LOG_NAME_STEM=5_4_eco_setup) && \
                  $(call orfs,$(1),$(2) $(ECO_SETUP_ARGS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_setup_apply.tcl \
                    RUN_LOG_NAME_STEM=5_4_eco_setup_apply) && \
                  $(call orfs,$(1),$(2) $(ECO_SETUP_ARGS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_slew_route.tcl \
                    RUN_LOG_NAME_STEM=5_4_eco_setup_route))
eco_run = if [ ! -e $(3)/5_4_eco.stamp ] || [ $(3)/5_3_fillcell.odb -nt $(3)/5_4_eco.stamp ]; then \
            cp $(3)/5_3_fillcell.odb $(3)/5_route.odb && \
            $(call orfs,$(1),$(2) $(ECO_SWAP_ARGS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco) && \
            $(call orfs,$(1),$(2) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_apply) && \
            $(call eco_setup_run,$(1),$(2)) && \
            touch $(3)/5_4_eco.stamp; \
          fi

eco-%: route-%
	$(call eco_run,$*,,$(call results,$*))

# The slew repair by hand, on a routed database that the ECO stage has not
# yet rewritten (record L2)
eco-slew-%:
	$(call orfs,$*,run RUN_SCRIPT=$(CURDIR)/flow/common/eco_slew.tcl RUN_LOG_NAME_STEM=5_4_eco_slew)
	$(call orfs,$*,$(ECO_ROUTE_ARGS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_slew_route.tcl RUN_LOG_NAME_STEM=5_4_eco_slew_route)

# Fill, the final report with extraction, and the GDS
final-%:
	$(call orfs,$*,finish)

gds-%:
	$(call orfs,$*,gds)

# Views for the top, one openroad session a corner, and the GDS beside them
views_dir = $(abspath $(BUILD))/$(1)/final
view_run  = $(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
              VIEW_CORNER=$(2) VIEW_DIR=$(call views_dir,$(1)) RUN_LOG_NAME_STEM=views_$(2))

views-%:
	$(call view_run,$*,SS)
	$(call view_run,$*,TT)
	$(call view_run,$*,FF)
	cp $(call results,$*)/6_final.gds $(call views_dir,$*)/$*.gds

# Restart from a stage: its results and everything after them are removed.
clean-synth-%:
	$(call orfs,$*,clean_synth clean_floorplan clean_place clean_cts clean_route clean_finish)

clean-floorplan-%:
	$(call orfs,$*,clean_floorplan clean_place clean_cts clean_route clean_finish)

clean-place-%:
	$(call orfs,$*,clean_place clean_cts clean_route clean_finish)

clean-cts-%:
	$(call orfs,$*,clean_cts clean_route clean_finish)

clean-route-%:
	$(call orfs,$*,clean_route clean_finish)

clean-final-%:
	$(call orfs,$*,clean_finish)

# ==============================================================================
# Reports
# ==============================================================================

report-global-place-%:
	$(call orfs,$*,run RUN_SCRIPT=$(CURDIR)/scripts/placed_report.tcl \
	  REPORT_ODB=3_3_place_gp.odb RUN_LOG_NAME_STEM=report_global_place)

report-place-%:
	$(call orfs,$*,run RUN_SCRIPT=$(CURDIR)/scripts/placed_report.tcl \
	  REPORT_ODB=3_place.odb RUN_LOG_NAME_STEM=report_detail_place)

# Picture of the placed partition, from a DEF of its placement
picture-%:
	$(call orfs,$*,run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl \
	  ODB_FILE=$(call results,$*)/3_place.odb DEF_FILE=$(call results,$*)/3_place.def)
	python3 scripts/layout_picture.py --def $(call results,$*)/3_place.def \
	  $(foreach lef,$(PICTURE_LEFS),--lef $(lef)) --out $(abspath $(BUILD))/$*/$*_placed.png

# Picture of a routed level from its GDS, with the partitions merged at the top
picture-routed-%:
	python3 scripts/routed_picture.py --gds $(call results,$*)/6_final.gds \
	  --width $(if $(filter $(TOP),$*),2400,1200) --out $(abspath $(BUILD))/$*/$*_routed.png

PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_LEF)/fakeregfile_128x64.lef

# ==============================================================================
# Target checks
# ==============================================================================

CHECK_WORK    ?= $(abspath $(BUILD))/check
check_targets  = CHECK_LEVEL=$(1) CHECK_ODB=$(2) openroad -exit -no_init scripts/check_targets.tcl

.PHONY: check-targets check-targets-bad check-targets-top-bad
check-targets: $(addprefix check-targets-,$(LEVELS) dunlin_ra)

check-targets-%:
	$(call check_targets,$*,$(call own_db,$*))

# A placed quad with one pin on the wrong edge and one chain split must fail
# the pin and chain checks, and nothing else counts as the expected failure.
check-targets-bad:
	mkdir -p $(CHECK_WORK)
	BAD_SOURCE=$(call results,lane_quad)/3_place.odb BAD_ODB=$(CHECK_WORK)/lane_quad_bad.odb \
	  openroad -exit -no_init tests/cases/check_targets_bad.tcl
	$(call check_targets,lane_quad,$(CHECK_WORK)/lane_quad_bad.odb) > $(CHECK_WORK)/lane_quad_bad.log; \
	  status=$$?; cat $(CHECK_WORK)/lane_quad_bad.log; \
	  test $$status -ne 0 && \
	  grep -q '^FAIL pins: rd_adv on north' $(CHECK_WORK)/lane_quad_bad.log && \
	  grep -q '^FAIL chains: chain [0-9]* breaks' $(CHECK_WORK)/lane_quad_bad.log && \
	  echo "check-targets-bad: the misplaced pin and the split chain fail as expected"

# A placed top with quad 1 moved 4 um into its channel, one column flop moved
# into the keep-out, the scan_out[0] nets of quads 0 and 2 swapped and the
# first flops of chains 56 and 57 swapped must fail with exactly these seven
# findings. Failures that the source database shows already are set aside, so
# both runs list every failure and must reach the last check.
top_bad = $(CHECK_WORK)/$(TOP)_bad

check-targets-top-bad:
	mkdir -p $(CHECK_WORK)
	BAD_SOURCE=$(call own_db,$(TOP)) BAD_ODB=$(top_bad).odb \
	  openroad -exit -no_init tests/cases/check_targets_top_bad.tcl
	CHECK_ALL_FAILURES=1 $(call check_targets,$(TOP),$(call own_db,$(TOP))) > $(top_bad)_source.log || true
	CHECK_ALL_FAILURES=1 $(call check_targets,$(TOP),$(top_bad).odb) > $(top_bad).log; \
	  status=$$?; \
	  grep '^FAIL' $(top_bad)_source.log | sort > $(top_bad)_source.fail; \
	  grep '^FAIL' $(top_bad).log | sort > $(top_bad).fail; \
	  comm -13 $(top_bad)_source.fail $(top_bad).fail > $(top_bad)_new.fail; \
	  comm -23 $(top_bad)_source.fail $(top_bad).fail > $(top_bad)_gone.fail; \
	  echo "New failures on the bad top:"; cat $(top_bad)_new.fail; \
	  echo "Failures of the source gone from the bad top:"; cat $(top_bad)_gone.fail; \
	  test $$status -ne 0 && \
	  grep -q '^\(PASS\|FAIL\) chains:' $(top_bad)_source.log && \
	  grep -q '^\(PASS\|FAIL\) chains:' $(top_bad).log && \
	  test ! -s $(top_bad)_gone.fail && \
	  test $$(wc -l < $(top_bad)_new.fail) -eq 7 && \
	  grep -q '^FAIL partitions: u_quad1 at ' $(top_bad)_new.fail && \
	  grep -q '^FAIL channels: u_quad1 to u_engine is ' $(top_bad)_new.fail && \
	  grep -q '^FAIL keepout: .* lies in the keep-out$$' $(top_bad)_new.fail && \
	  grep -qF 'FAIL wiring: u_quad0/scan_out[0] reaches scan_out[16], expected scan_out[0]' $(top_bad)_new.fail && \
	  grep -qF 'FAIL wiring: u_quad2/scan_out[0] reaches scan_out[0], expected scan_out[16]' $(top_bad)_new.fail && \
	  grep -qF 'FAIL chains: chain 56 ends on scan_out[57]' $(top_bad)_new.fail && \
	  grep -qF 'FAIL chains: chain 57 ends on scan_out[56]' $(top_bad)_new.fail && \
	  echo "check-targets-top-bad: the moved quad, the cell in the keep-out and the crossed scan paths fail as expected"

# ==============================================================================
# Top level
# ==============================================================================

include flow/dunlin_ra/targets.mk
include flow/checks.mk
include flow/flat.mk
include flow/pins.mk
include flow/handoff.mk
include flow/b0.mk
include flow/proofs.mk

# ==============================================================================
# Sign-off
# ==============================================================================
# Every run of signoff gets its own folder, since a run empties its folder.

SIGNOFF_CORES ?= 4
signoff_run    = signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) --out $(abspath $(BUILD))/signoff/$(2)

bench-%:
	$(call signoff_run,$*,bench-$*) --only lock,design,bench,coverage

mutants-%:
	$(call signoff_run,$*,mutants-$*) --only mutants

early-lane_quad early-ra_engine: early-%:
	$(call signoff_run,$*,early-$*) --early $(call results,$*)/3_place.odb

# The top is judged on its synthesized netlist, with the partitions as blocks
early-dunlin_ra:
	$(call signoff_run,dunlin_ra,early-dunlin_ra) --early $(call results,dunlin_ra)/1_2_yosys.v

# ==============================================================================
# Sign-off
# ==============================================================================
# A whole run of the command, both modes, on a level's final layout

.PHONY: signoff
signoff:
	scripts/signoff.sh

signoff-%:
	$(call signoff_run,$*,full-$*) --record

# The release bars on a level, once a run of its own has recorded its figures
release-%:
	$(call signoff_run,$*,release-$*) --release

# A top's figures recorded ahead of its release run, without the decks: every
# check that gives one of the figures that the record compares
RECORD_CHECKS = lock,bench,size,placement,routing,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals
record-%:
	$(call signoff_run,$*,record-$*) --only $(RECORD_CHECKS) --record

# ==============================================================================
# Continuous integration
# ==============================================================================

.PHONY: ci
ci:
	scripts/ci.sh
