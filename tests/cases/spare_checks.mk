# Spare-cell count, area, reach and scan at both levels, and the spare-cell script run on bad inputs.
# Needs the Makefile's TILE_BUILD, TILE_PLACED_DEF, TILE_VIEWS, TILE_OUT, COLUMN_OUT and COLUMN_FINAL_DEF,
# and CASE_LOG and expect_failure from tests/cases/own_checks.mk.

SPARE_CELLS = python3 scripts/spare_cells.py
SPARE_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)
SPARE_OUT = build/own_checks

# The cases are derived from the placed tile, which already holds its pools, so that they need
# no sign-off run. Only the power cases read the sign-off run's power table.
SPARE_CASE_DEF ?= $(TILE_PLACED_DEF)
SPARE_CASE_POWER ?= $(TILE_OUT)/power/instances.tsv
SPARE_CASES = $(CASE_LOG)/spare_cells
SPARE_CASE_RUN = $(SPARE_CELLS) --level mac_tile --lef $(SPARE_LEFS) --reach 20 --pools 15

.PHONY: spare-cells spare-cell-cases case-spare-cells case-spare-cells-faults case-spare-cells-power

# Both levels run even when the first fails
spare-cells:
	mkdir -p $(SPARE_OUT)
	status=0; \
	$(SPARE_CELLS) --level mac_tile --def $(TILE_BUILD)/def/6_final.def --lef $(SPARE_LEFS) \
	  --reach 20 --pools 15 --power $(TILE_OUT)/power/instances.tsv --out $(SPARE_OUT)/spare_cells_tile.tsv || status=1; \
	$(SPARE_CELLS) --level mac_column --def $(COLUMN_FINAL_DEF) --lef $(SPARE_LEFS) $(TILE_VIEWS)/mac_tile.lef \
	  --reach 40 --pools 15 --power $(COLUMN_OUT)/power/instances.tsv --out $(SPARE_OUT)/spare_cells_column.tsv || status=1; \
	exit $$status

spare-cell-cases:
	mkdir -p $(CASE_LOG)
	python3 tests/cases/spare_cells/make_case.py --def $(SPARE_CASE_DEF) --out $(SPARE_CASES) \
	  > $(CASE_LOG)/spare_cell_cases.log || (cat $(CASE_LOG)/spare_cell_cases.log; exit 1)

# The placed tile passes as it is, fails with one spare flop taken off its chain, and fails
# with every spare cell stripped and the chains joined again behind them
case-spare-cells: spare-cell-cases
	$(SPARE_CASE_RUN) --def $(SPARE_CASES)/good.def --out $(SPARE_CASES)/good.tsv \
	  > $(CASE_LOG)/spare_cells_good.log 2>&1 || (tail -5 $(CASE_LOG)/spare_cells_good.log; exit 1)
	grep -q "^spare_cells: mac_tile PASS" $(CASE_LOG)/spare_cells_good.log
	$(call expect_failure,$@,$(SPARE_CASE_RUN) --def $(SPARE_CASES)/off_chain.def,spare flop spare_05_SDFHx1_R is on no scan chain)
	grep -q "FAIL (1 faults)" $(CASE_LOG)/$@.log
	$(call expect_failure,spare_cells_no_pools,$(SPARE_CASE_RUN) --def $(SPARE_CASES)/no_pools.def,mac_tile holds no spare pools)
	grep -q "FAIL (1 faults)" $(CASE_LOG)/spare_cells_no_pools.log

case-spare-cells-faults: spare-cell-cases
	$(call expect_failure,spare_cells_reach,$(SPARE_CASE_RUN) --def $(SPARE_CASES)/good.def --reach 5,reach of NAND2x1_R is .* above 5 um)
	$(call expect_failure,spare_cells_count,$(SPARE_CASE_RUN) --def $(SPARE_CASES)/good.def --pools 999,spare pools$(comma) fewer than 999)
	$(call expect_failure,spare_cells_level,$(SPARE_CASE_RUN) --def $(SPARE_CASES)/good.def --level mac_column,holds mac_tile$(comma) not mac_column)
	$(call expect_failure,spare_cells_truncated,$(SPARE_CASE_RUN) --def $(SPARE_CASES)/truncated.def,section NETS has no END)
	$(call expect_failure,spare_cells_missing,$(SPARE_CASE_RUN) --def $(SPARE_CASES)/missing.def,cannot read .*missing.def)
	$(call expect_failure,spare_cells_open_output,$(SPARE_CASE_RUN) --def $(SPARE_CASES)/open_output.def,chain from scan_in\[[0-9]*\] stops after .* at spare_09_SDFHx1_R$(comma) whose output is open)
	$(call expect_failure,spare_cells_fork,$(SPARE_CASE_RUN) --def $(SPARE_CASES)/fork.def,chain from scan_in\[[0-9]*\] forks .* into spare_12_SDFHx1_R$(comma) spare_11_SDFHx1_R)
	$(call expect_failure,spare_cells_miswired,$(SPARE_CASE_RUN) --def $(SPARE_CASES)/miswired.def,SE of spare_01_SDFHx1_R is on spare_01_tie_lo$(comma) not on scan_en)
	for line in "CLK of spare_02_SDFHx1_R is tied" "CLK of spare_03_SDFHx1_R is open" "input B of spare_04_NAND2x1_R is open" \
	  "pool 05 lacks XOR2x1_R" "spare_06_NOR2x1_R is PLACED, not FIXED" \
	  "spare_07_tie_lo is driven by nothing, not by spare_07_TIELOx1_R" "spare_08_INVx4_R is a INVx2_ASAP7_75t_R" \
	  "CLK of spare_10_SDFHx1_R is on net .* port scan_en, not to a clock" \
	  "spare_7_INVx2_R does not follow spare_NN_STEM" "spare_99_BUFx8_R (BUFx8_ASAP7_75t_R) is not a pool type"; do \
	  grep -q "$$line" $(CASE_LOG)/spare_cells_miswired.log || { echo "missing: $$line"; exit 1; }; \
	done

# Needs the tile's sign-off run: the placed tile passes with that run's power table, and fails
# with the spares' rows left out or with a row that names another master
case-spare-cells-power:
	mkdir -p $(CASE_LOG)
	python3 tests/cases/spare_cells/make_case.py --def $(SPARE_CASE_DEF) --power $(SPARE_CASE_POWER) --out $(SPARE_CASES) \
	  > $(CASE_LOG)/spare_cell_power_cases.log || (cat $(CASE_LOG)/spare_cell_power_cases.log; exit 1)
	$(SPARE_CASE_RUN) --def $(SPARE_CASES)/good.def --power $(SPARE_CASE_POWER) --out $(SPARE_CASES)/good_power.tsv \
	  > $(CASE_LOG)/spare_cells_good_power.log 2>&1 || (tail -5 $(CASE_LOG)/spare_cells_good_power.log; exit 1)
	grep -q "^spare_cells: mac_tile PASS: .* mW" $(CASE_LOG)/spare_cells_good_power.log
	$(call expect_failure,spare_cells_power,$(SPARE_CASE_RUN) --def $(SPARE_CASES)/good.def --power $(SPARE_CASES)/power_no_spares.tsv,[0-9]* spares are not in .*power_no_spares.tsv)
	$(call expect_failure,spare_cells_power_master,$(SPARE_CASE_RUN) --def $(SPARE_CASES)/good.def --power $(SPARE_CASES)/power_wrong_master.tsv,spare_08_INVx4_R is a INVx2_ASAP7_75t_R in .*power_wrong_master.tsv)
