# Each check of the placed tile run once on a bad input; a target passes when the check fails for
# the stated reason. Needs tools/tools.mk and a placed tile (make -f tools/tools.mk tile-place).

FLOW_CASES := $(PROJECT_ROOT)/tests/cases/flow_checks
FLOW_CASE_LOG := $(BUILD_ROOT)/ci/flow_checks
flow_check_fails = mkdir -p $(FLOW_CASE_LOG) && ! $(2) >$(FLOW_CASE_LOG)/$(1).log 2>&1 && grep -q "$(3)" $(FLOW_CASE_LOG)/$(1).log

# A placed database with a fault planted by a script of this folder
flow_case_db = $(TILE_FLOW) run RUN_SCRIPT=$(FLOW_CASES)/$(1).tcl RUN_LOG_NAME_STEM=case_$(1) \
  CASE_DB=$(FLOW_CASE_LOG)/$(1).odb > $(FLOW_CASE_LOG)/$(1)_db.log 2>&1

.PHONY: flow-check-cases case-missing-port case-unconstrained-output case-open-supply case-overlapping-cell
flow-check-cases: case-missing-port case-unconstrained-output case-open-supply case-overlapping-cell

case-missing-port:
	$(call flow_check_fails,$@,$(call tile_place_checks,case_missing_port,TILE_SDC=$(FLOW_CASES)/missing_port.sdc),FAIL sdc_objects: missing_port.sdc: 1 names or lists matched nothing)

case-unconstrained-output:
	$(call flow_check_fails,$@,$(call tile_place_checks,case_unconstrained_output,TILE_SDC=$(FLOW_CASES)/unconstrained_output.sdc),FAIL constrained: .*There is 1 unconstrained endpoint)

case-open-supply:
	mkdir -p $(FLOW_CASE_LOG)
	$(call flow_case_db,open_supply)
	$(call flow_check_fails,$@,$(call tile_place_checks,case_open_supply,PLACED_DB=$(FLOW_CASE_LOG)/open_supply.odb),FAIL supply_pins: 1 of .* supply pins not on their net: u_block_lo.u_accumulator.acc)

case-overlapping-cell:
	mkdir -p $(FLOW_CASE_LOG)
	$(call flow_case_db,overlapping_cell)
	$(call flow_check_fails,$@,$(call tile_place_checks,case_overlapping_cell,PLACED_DB=$(FLOW_CASE_LOG)/overlapping_cell.odb),FAIL placement: DPL-0033)
