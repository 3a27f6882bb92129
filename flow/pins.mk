# ==============================================================================
# pins.mk  Pin comparison and memory power checks
# ==============================================================================
# Each check-NAME-bad target passes only when its check fails on the bad
# input, and for the reason that the input was made to show.

# ==============================================================================
# Memory power at the workload
# ==============================================================================
# Each memory is analyzed for IR drop at no less than 2 mW. Sign-off adds no
# power to the memories and takes it from their own Liberty at the workload,
# so every memory of the quad must show at least 2 mW in the power table.

MEMORY_WORK     ?= $(abspath $(BUILD))/memory-power
MEMORY_TABLE    ?= $(abspath $(BUILD))/signoff/full-lane_quad/power/instances.tsv
MEMORY_CELLS    ?= fakeregfile_128x64
MEMORY_COUNT    ?= 4
MEMORY_FLOOR_MW ?= 2

memory_power = python3 scripts/check_memory_power.py $(1) $(addprefix --cell ,$(MEMORY_CELLS)) \
                 --count $(MEMORY_COUNT) --floor-mw $(MEMORY_FLOOR_MW)

.PHONY: check-memory-power check-memory-power-bad
check-memory-power:
	$(call memory_power,$(MEMORY_TABLE))

# A copy of the table with the first memory at 1.5 mW
check-memory-power-bad:
	mkdir -p $(MEMORY_WORK)
	python3 tests/cases/memory_power_bad.py $(MEMORY_TABLE) $(MEMORY_WORK)/instances_bad.tsv \
	  --cell $(firstword $(MEMORY_CELLS)) --milliwatts 1.5 > $(MEMORY_WORK)/bad_case.log
	$(call memory_power,$(MEMORY_WORK)/instances_bad.tsv) > $(MEMORY_WORK)/bad.log; \
	  status=$$?; cat $(MEMORY_WORK)/bad_case.log $(MEMORY_WORK)/bad.log; \
	  instance=$$(sed -n 's/^set \(.*\) to 1.5 mW$$/\1/p' $(MEMORY_WORK)/bad_case.log); \
	  test $$status -ne 0 && test -n "$$instance" && \
	  grep -qxF "FAIL $$instance $(firstword $(MEMORY_CELLS)): 1.500 mW, below $(MEMORY_FLOOR_MW) mW" $(MEMORY_WORK)/bad.log && \
	  test $$(grep -c '^FAIL ' $(MEMORY_WORK)/bad.log) -eq 1 && \
	  grep -q '^MEMORY POWER FAIL: 1 finding among $(MEMORY_COUNT) instances' $(MEMORY_WORK)/bad.log && \
	  echo "check-memory-power-bad: the memory at 1.5 mW fails as expected"

# ==============================================================================
# B0 pins against A0
# ==============================================================================
# West, south and east pins of B0 must be those of A0, north pins keep their
# set, layers and order, and the B0 abstract must lie in its 420 x 141 um slot.

PINS_WORK    ?= $(abspath $(BUILD))/pins
PINS_A0_ODB  ?= $(abspath $(BUILD))/dunlin_ra/results/asap7/dunlin_ra/base/6_final.odb
PINS_B0_ODB  ?= $(abspath $(BUILD))/dunlin_ra/results/asap7/dunlin_ra/b0/6_final.odb
PINS_OUTLINE ?= 420x150
PINS_SLOT    ?= 420x141
TECH_LEF     ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

pins_b0 = python3 scripts/check_pins_b0.py compare $(1) $(2) --work $(PINS_WORK) \
            --a0-outline $(PINS_OUTLINE) --slot $(PINS_SLOT)

.PHONY: check-pins-b0 check-pins-b0-bad
check-pins-b0:
	$(call pins_b0,$(PINS_A0_ODB),$(PINS_B0_ODB))

# B0 is not built yet, so every B0 input here is a stand-in written from the
# A0 abstract, with its north pins moved down by 9 um and its SIZE cut to
# 420 x 141 um. The good stand-in must pass. The bad ones have the westmost
# south pin moved by one M5 track, two neighboring north pins trading places
# and one obstruction left reaching above y = 141 um.
pins_case = python3 tests/cases/pins_b0_bad.py $(1) $(PINS_WORK)/a0.lef $(PINS_WORK)/b0_$(1).lef \
              --tech-lef $(TECH_LEF) > $(PINS_WORK)/b0_$(1)_case.log
pins_bad  = $(call pins_b0,$(PINS_WORK)/a0.lef,$(PINS_WORK)/b0_$(1).lef) > $(PINS_WORK)/b0_$(1).log; \
              status=$$?; cat $(PINS_WORK)/b0_$(1)_case.log $(PINS_WORK)/b0_$(1).log; \
              test $$status -ne 0 && grep -qx 'PINS FAIL: 1 finding' $(PINS_WORK)/b0_$(1).log

check-pins-b0-bad:
	python3 scripts/check_pins_b0.py abstract $(PINS_A0_ODB) $(PINS_WORK)/a0.lef
	$(call pins_case,good)
	$(call pins_case,south-moved)
	$(call pins_case,north-swapped)
	$(call pins_case,beyond-slot)
	$(call pins_b0,$(PINS_WORK)/a0.lef,$(PINS_WORK)/b0_good.lef)
	$(call pins_bad,south-moved) && \
	  pin=$$(sed -n 's/^moved south pin \([^ ]*\) .*/\1/p' $(PINS_WORK)/b0_south-moved_case.log) && \
	  test -n "$$pin" && \
	  grep -qF "  south $$pin: A0 " $(PINS_WORK)/b0_south-moved.log && \
	  grep -q '^FAIL south: 1 of [0-9]* pins differ, 0 more in B0$$' $(PINS_WORK)/b0_south-moved.log
	$(call pins_bad,north-swapped) && \
	  first=$$(sed -n 's/^swapped north pins \([^ ]*\) and .*/\1/p' $(PINS_WORK)/b0_north-swapped_case.log) && \
	  second=$$(sed -n 's/^swapped north pins .* and \([^ ]*\)$$/\1/p' $(PINS_WORK)/b0_north-swapped_case.log) && \
	  test -n "$$first" && test -n "$$second" && \
	  grep -qF -e "  north order $$first: " -e "  north order $$second: " $(PINS_WORK)/b0_north-swapped.log && \
	  grep -q '^FAIL north: 1 finding among ' $(PINS_WORK)/b0_north-swapped.log
	$(call pins_bad,beyond-slot) && \
	  shape=$$(sed -n 's/^left obstruction \(.*\) at its A0 extent$$/\1/p' $(PINS_WORK)/b0_beyond-slot_case.log) && \
	  test -n "$$shape" && \
	  grep -qxF "  obstruction $$shape: beyond the slot" $(PINS_WORK)/b0_beyond-slot.log && \
	  grep -q '^FAIL slot: 1 finding against ' $(PINS_WORK)/b0_beyond-slot.log
	@echo "check-pins-b0-bad: the good stand-in passes, the moved, swapped and oversized ones fail as expected"
