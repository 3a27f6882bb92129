# ==============================================================================
# flat.mk  Flat timing across the levels and core_clk skew between them
# ==============================================================================

FLAT_BAD    ?= $(abspath $(BUILD))/flat-bad
flat_results = $(or $(FLAT_RESULTS_$(1)),$(call results,$(1)))

.PHONY: flat-timing flat-timing-bad
flat-timing:
	BUILD=$(BUILD) scripts/flat_timing.sh

# Each bad result is timed in the functional mode at the slow corner alone.
flat_bad_run = FLAT_MODES=func FLAT_CORNERS=slow FLAT_OUT=$(FLAT_BAD)/$(1) BUILD=$(BUILD) $(2) \
                 scripts/flat_timing.sh > $(FLAT_BAD)/$(1).log 2>&1

# The engine's SPEF left out must fail the annotation check. A load on the
# core_clk pin of u_quad3 must fail its skew to the top, and lift that skew
# above the same pair of its mirror twin u_quad2 by more than the 30 ps limit,
# with every net still annotated. A load on one of the engine's data pins must
# fail the slew check at a pin of that net.
flat-timing-bad:
	mkdir -p $(FLAT_BAD)
	python3 tests/cases/flat_timing_bad.py spef-left-out $(call flat_results,ra_engine) $(FLAT_BAD)/ra_engine
	$(call flat_bad_run,annotation,FLAT_RESULTS_ra_engine=$(FLAT_BAD)/ra_engine); \
	  status=$$?; cat $(FLAT_BAD)/annotation.log; \
	  test $$status -ne 0 && \
	  grep -q '^FAIL func slow: parasitics: [0-9]* loaded nets unannotated' $(FLAT_BAD)/annotation.log && \
	  echo "flat-timing-bad: the engine without parasitics fails annotation as expected"
	python3 tests/cases/flat_timing_bad.py clock-load $(call flat_results,dunlin_ra) $(FLAT_BAD)/dunlin_ra \
	  --pin u_quad3:core_clk --load 60
	$(call flat_bad_run,skew,FLAT_RESULTS_dunlin_ra=$(FLAT_BAD)/dunlin_ra); \
	  status=$$?; cat $(FLAT_BAD)/skew.log; \
	  test $$status -ne 0 && \
	  ! grep -q 'parasitics' $(FLAT_BAD)/skew.log && \
	  grep -q '^SKEW FAIL slow [-0-9.]* top -> u_quad3 ' $(FLAT_BAD)/skew.log && \
	  awk '$$1 == "SKEW" && $$5 == "top" && $$7 == "u_quad3" { slowed = $$4 } \
	       $$1 == "SKEW" && $$5 == "top" && $$7 == "u_quad2" { twin = $$4 } \
	       END { print "top -> u_quad3 " slowed " ps, top -> u_quad2 " twin " ps"; exit !(slowed - twin > 30) }' \
	    $(FLAT_BAD)/skew.log && \
	  echo "flat-timing-bad: the loaded clock pin fails skew as expected"
	python3 tests/cases/flat_timing_bad.py pin-load $(call flat_results,dunlin_ra) $(FLAT_BAD)/slew \
	  --pin 'u_engine:q0_col_data[10]' --load 300
	$(call flat_bad_run,slew,FLAT_RESULTS_dunlin_ra=$(FLAT_BAD)/slew); \
	  status=$$?; cat $(FLAT_BAD)/slew.log; \
	  test $$status -ne 0 && \
	  ! grep -q 'parasitics' $(FLAT_BAD)/slew.log && \
	  grep -q '^SLEW FAIL func slow [0-9]* pins over 320 ps' $(FLAT_BAD)/slew.log && \
	  grep -q '^SLEWPIN func slow u_engine/' $(FLAT_BAD)/slew/summary.txt && \
	  echo "flat-timing-bad: the loaded data pin fails slew as expected"
