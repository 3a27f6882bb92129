# ==============================================================================
# checks.mk  Project checks beside sign-off, each with a failing case
# ==============================================================================
# Each check-NAME-bad target passes only when its check fails on the bad
# input, and for the reason that the input was made to show.

OWN_WORK    ?= $(abspath $(BUILD))/own
CHECK_STAGE ?= 3_place
SLVT_LIMIT  ?= 28

own_db = $(call results,$(1))/$(CHECK_STAGE).odb

.PHONY: own-checks own-checks-bad
own-checks: check-scan-shift check-vt-mix check-reset-x check-latency check-pin-cells
own-checks-bad: check-scan-shift-bad check-scan-shift-top-bad check-vt-mix-bad check-reset-x-bad check-latency-bad \
                check-pin-cells-bad

# ==============================================================================
# Scan shift through every chain
# ==============================================================================

.PHONY: check-scan-shift check-scan-shift-bad check-scan-shift-top-bad
check-scan-shift: $(addprefix check-scan-shift-,$(LEVELS) dunlin_ra)

check-scan-shift-%:
	scripts/check_scan_shift.sh $* $(call own_db,$*) $(OWN_WORK)/scan-$*

# The first flop on scan_in[0] and the last flop of the netlist trade scan
# inputs, which breaks chain 0 and one more.
check-scan-shift-bad:
	mkdir -p $(OWN_WORK)
	scripts/check_scan_shift.sh lane_quad $(call own_db,lane_quad) $(OWN_WORK)/scan-bad \
	  tests/cases/scan_shift_bad.py > $(OWN_WORK)/scan-bad.log 2>&1; \
	  status=$$?; cat $(OWN_WORK)/scan-bad.log; \
	  test $$status -ne 0 && \
	  grep -q '^swapped SI nets scan_in\[0\] and ' $(OWN_WORK)/scan-bad.log && \
	  grep -q '^FAIL chain 0 on rx_clk: ' $(OWN_WORK)/scan-bad.log && \
	  grep -q '^SCAN FAIL: [0-9]* of [0-9]* chains' $(OWN_WORK)/scan-bad.log && \
	  echo "check-scan-shift-bad: the two broken chains fail as expected"

# The top shifts only chains 56 and 57, with the partitions as empty modules.
# The bad top of the target checks has the first flops of the two chains
# trading scan inputs, so each returns the other's pattern.
check-scan-shift-top-bad:
	mkdir -p $(OWN_WORK)
	BAD_SOURCE=$(call own_db,$(TOP)) BAD_ODB=$(OWN_WORK)/$(TOP)_bad.odb \
	  openroad -exit -no_init tests/cases/check_targets_top_bad.tcl
	scripts/check_scan_shift.sh $(TOP) $(OWN_WORK)/$(TOP)_bad.odb $(OWN_WORK)/scan-top-bad \
	  > $(OWN_WORK)/scan-top-bad.log 2>&1; \
	  status=$$?; cat $(OWN_WORK)/scan-top-bad.log; \
	  test $$status -ne 0 && \
	  grep -q '^partition bits 0 to 55: not shifted here' $(OWN_WORK)/scan-top-bad.log && \
	  grep -q '^FAIL chain 56 on core_clk: .* gives scan_in\[57\] back' $(OWN_WORK)/scan-top-bad.log && \
	  grep -q '^FAIL chain 57 on core_clk: .* gives scan_in\[56\] back' $(OWN_WORK)/scan-top-bad.log && \
	  grep -q '^SCAN FAIL: 2 of 2 chains' $(OWN_WORK)/scan-top-bad.log && \
	  echo "check-scan-shift-top-bad: the two crossed top chains fail as expected"

# ==============================================================================
# SLVT share
# ==============================================================================

vt_mix = CHECK_ODB=$(1) CHECK_SLVT_PERCENT=$(2) openroad -exit -no_init -threads 4 scripts/check_vt_mix.tcl

.PHONY: check-vt-mix check-vt-mix-bad
check-vt-mix: $(addprefix check-vt-mix-,$(LEVELS) dunlin_ra)

check-vt-mix-%:
	$(call vt_mix,$(call own_db,$*),$(SLVT_LIMIT))

check-vt-mix-bad:
	mkdir -p $(OWN_WORK)
	$(call vt_mix,$(call own_db,lane_quad),10) > $(OWN_WORK)/vt-bad.log 2>&1; \
	  status=$$?; cat $(OWN_WORK)/vt-bad.log; \
	  test $$status -ne 0 && \
	  grep -q '^VT FAIL: SLVT [0-9]* of [0-9]* cells, .* (limit 10%' $(OWN_WORK)/vt-bad.log && \
	  echo "check-vt-mix-bad: the 10% limit fails as expected"

# ==============================================================================
# Four-state reset simulation
# ==============================================================================

.PHONY: check-reset-x check-reset-x-bad
check-reset-x:
	scripts/check_reset_x.sh rtl $(OWN_WORK)/reset

# A copy of the RTL whose alignment state register has lost its reset
check-reset-x-bad:
	rm -rf $(OWN_WORK)/reset-bad-rtl
	mkdir -p $(OWN_WORK)/reset-bad-rtl
	cp rtl/*.sv $(OWN_WORK)/reset-bad-rtl/
	sed -i '/^ *state <= HOLD;$$/d' $(OWN_WORK)/reset-bad-rtl/engine_align.sv
	! cmp -s rtl/engine_align.sv $(OWN_WORK)/reset-bad-rtl/engine_align.sv
	scripts/check_reset_x.sh $(OWN_WORK)/reset-bad-rtl $(OWN_WORK)/reset-bad > $(OWN_WORK)/reset-bad.log 2>&1; \
	  status=$$?; cat $(OWN_WORK)/reset-bad.log; \
	  test $$status -ne 0 && \
	  grep -q '^FAIL u_engine.running: unknown' $(OWN_WORK)/reset-bad.log && \
	  echo "check-reset-x-bad: the unreset state register fails as expected"

# ==============================================================================
# Latency from memory read to the host port
# ==============================================================================

# The limit is 9 cycles at LOOKAHEAD 2 and one more for each further column,
# so the engine's LOOKAHEAD of 1 is held to 8.
LATENCY_LIMIT ?= 8

.PHONY: check-latency check-latency-bad
check-latency:
	scripts/check_latency.sh $(OWN_WORK)/latency $(LATENCY_LIMIT)

check-latency-bad:
	mkdir -p $(OWN_WORK)
	scripts/check_latency.sh $(OWN_WORK)/latency-bad 4 > $(OWN_WORK)/latency-bad.log 2>&1; \
	  status=$$?; cat $(OWN_WORK)/latency-bad.log; \
	  test $$status -ne 0 && \
	  grep -q '^FAIL latency: up to [0-9]* cycles from memory read to the port, limit 4$$' $(OWN_WORK)/latency-bad.log && \
	  echo "check-latency-bad: the limit of 4 fails as expected"

# ==============================================================================
# Distance from each partition pin to its cell
# ==============================================================================

# The bound is the specification's, for port buffers held at their pins.
PIN_REACH ?= 5
pin_cells  = CHECK_ODB=$(1) CHECK_PIN_REACH=$(2) openroad -exit -no_init scripts/check_pin_cells.tcl

.PHONY: check-pin-cells check-pin-cells-bad
check-pin-cells: $(addprefix check-pin-cells-,$(LEVELS))

check-pin-cells-%:
	$(call pin_cells,$(call own_db,$*),$(PIN_REACH))

# The quad's rd_adv buffer moved 20 um from its pin
check-pin-cells-bad:
	mkdir -p $(OWN_WORK)
	BAD_SOURCE=$(call own_db,lane_quad) BAD_ODB=$(OWN_WORK)/lane_quad_pin_bad.odb \
	  openroad -exit -no_init tests/cases/pin_cells_bad.tcl
	$(call pin_cells,$(OWN_WORK)/lane_quad_pin_bad.odb,$(PIN_REACH)) > $(OWN_WORK)/pin-bad.log 2>&1; \
	  status=$$?; cat $(OWN_WORK)/pin-bad.log; \
	  test $$status -ne 0 && \
	  grep -q '^FAIL rd_adv: .* at [0-9.]* um$$' $(OWN_WORK)/pin-bad.log && \
	  grep -q '^PIN FAIL: 1 of [0-9]* pins over ' $(OWN_WORK)/pin-bad.log && \
	  echo "check-pin-cells-bad: the moved buffer fails as expected"
