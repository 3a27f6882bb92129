# ==============================================================================
# proofs.mk  Proofs that decide mutants which no bench run can catch
# ==============================================================================
# Each proof is one SBY task, named FILE.TASK after proofs/FILE.sby. A proof
# passes only when SBY reports PASS: a failure, an undecided proof, a
# time-out or an error fails the target. Each bad task checks its proof's
# property against a change that is not equivalent, or a property that is
# false, and passes only when SBY finds the counterexample.

PROOF_WORK    ?= $(abspath $(BUILD))/proofs
PROOF_TIMEOUT ?= 1800

PROOF_TASKS     := counter_gate.errors counter_gate.events lane_marker.lock quad_status.held \
                   quad_status.unstable engine_align.selects system.read_enable system.engine_release
PROOF_BAD_TASKS := counter_gate.errors_bad lane_marker.lock_bad quad_status.held_bad quad_status.unstable_bad \
                   engine_align.selects_bad system.read_enable_bad system.engine_release_bad

proof_file = $(firstword $(subst ., ,$(1)))
proof_task = $(lastword $(subst ., ,$(1)))
proof_run  = timeout $(PROOF_TIMEOUT) sby -f -d $(PROOF_WORK)/$(1) proofs/$(call proof_file,$(1)).sby \
               $(call proof_task,$(1))

.PHONY: prove-mutants prove-mutants-bad
prove-mutants: $(addprefix prove-,$(PROOF_TASKS))
prove-mutants-bad: $(addprefix prove-bad-,$(PROOF_BAD_TASKS))

prove-bad-%:
	mkdir -p $(PROOF_WORK)
	$(call proof_run,$*) > $(PROOF_WORK)/$*.log 2>&1; \
	  status=$$?; tail -n 4 $(PROOF_WORK)/$*.log; \
	  test $$status -eq 2 && grep -q 'failed assertion' $(PROOF_WORK)/$*.log && \
	  echo "prove-bad-$*: fails as expected"

prove-%:
	mkdir -p $(PROOF_WORK)
	$(call proof_run,$*) > $(PROOF_WORK)/$*.log 2>&1; \
	  status=$$?; tail -n 2 $(PROOF_WORK)/$*.log; \
	  test $$status -eq 0 && grep -q 'DONE (PASS, rc=0)' $(PROOF_WORK)/$*.log
