# The ECO stage's DEF checks run once on a bad input; a target passes when the check fails for the
# stated reason. Include after own_checks.mk, which defines expect_failure and CASE_LOG.

ECO_CASES := tests/cases/eco_route
DEF_SPLICE = python3 scripts/def_splice.py

.PHONY: eco-check-cases case-eco-compare case-eco-moved-cell case-eco-splice-unrouted case-gds-top-compare case-eco-clock-load
eco-check-cases: case-eco-compare case-eco-moved-cell case-eco-splice-unrouted case-gds-top-compare case-eco-clock-load

# n_mid is the changed net, and res_y was moved one track up without being listed
case-eco-compare:
	$(call expect_failure,$@,$(DEF_SPLICE) compare $(ECO_CASES)/release.def $(ECO_CASES)/final_held_rerouted.def $(ECO_CASES)/nets.txt,compare: FAIL rerouted outside the list: res_y$$)

case-eco-moved-cell:
	$(call expect_failure,$@,$(DEF_SPLICE) compare $(ECO_CASES)/release.def $(ECO_CASES)/final_cell_moved.def $(ECO_CASES)/nets.txt,compare: FAIL cells moved: u_inv$$)

# The patched DEF given as the routed one: n_mid has no wiring to splice
case-eco-splice-unrouted:
	$(call expect_failure,$@,$(DEF_SPLICE) splice $(ECO_CASES)/patched.def $(ECO_CASES)/patched.def $(ECO_CASES)/nets.txt $(CASE_LOG)/eco_splice.def,splice: FAIL n_mid: no routing in the routed DEF)

# The column's GDS with a changed tile against the release: a change inside the tile alone passes,
# one that also moves a wire of the top fails, and so does a copy with nothing changed
GDS_CASES = $(CASE_LOG)/gds_compare
GDS_COMPARE = python3 scripts/gds_top_compare.py --top top --cell tile $(GDS_CASES)/release.gds
case-gds-top-compare:
	python3 tests/cases/gds_compare/make_case.py $(GDS_CASES)
	$(GDS_COMPARE) $(GDS_CASES)/tile_changed.gds
	$(call expect_failure,$@,$(GDS_COMPARE) $(GDS_CASES)/top_changed.gds,FAIL top: shapes differ on layer 20/0)
	$(call expect_failure,gds_top_compare_unchanged,$(GDS_COMPARE) $(GDS_CASES)/unchanged.gds,FAIL tile: no difference)

# The clock nets' load after a change against the release's: a gain within the limit passes (a
# signal net's larger gain does not count), a clock net that gains 1 fF fails, and so does a clock
# net missing from the change's parasitics
CLOCK_LOAD_CASES = $(CASE_LOG)/eco_clock_load
CLOCK_LOAD = python3 scripts/eco_clock_load.py --def tests/cases/eco_clock_load/release.def \
  --release $(CLOCK_LOAD_CASES)/release.spef --limit 0.25 --label case
case-eco-clock-load:
	python3 tests/cases/eco_clock_load/make_case.py $(CLOCK_LOAD_CASES)
	$(CLOCK_LOAD) --eco $(CLOCK_LOAD_CASES)/eco_within.spef
	$(call expect_failure,$@,$(CLOCK_LOAD) --eco $(CLOCK_LOAD_CASES)/eco_over.spef,clock net clk_leaf gains 1.000 fF)
	$(call expect_failure,eco_clock_load_missing,$(CLOCK_LOAD) --eco $(CLOCK_LOAD_CASES)/eco_missing.spef,clock net clk_leaf is not in the ECO SPEF)
