# The ECO stage's DEF checks run once on a bad input; a target passes when the check fails for the
# stated reason. Include after own_checks.mk, which defines expect_failure and CASE_LOG.

ECO_CASES := tests/cases/eco_route
DEF_SPLICE = python3 scripts/def_splice.py

.PHONY: eco-check-cases case-eco-compare case-eco-moved-cell case-eco-splice-unrouted
eco-check-cases: case-eco-compare case-eco-moved-cell case-eco-splice-unrouted

# n_mid is the changed net, and res_y was moved one track up without being listed
case-eco-compare:
	$(call expect_failure,$@,$(DEF_SPLICE) compare $(ECO_CASES)/release.def $(ECO_CASES)/final_held_rerouted.def $(ECO_CASES)/nets.txt,compare: FAIL rerouted outside the list: res_y$$)

case-eco-moved-cell:
	$(call expect_failure,$@,$(DEF_SPLICE) compare $(ECO_CASES)/release.def $(ECO_CASES)/final_cell_moved.def $(ECO_CASES)/nets.txt,compare: FAIL cells moved: u_inv$$)

# The patched DEF given as the routed one: n_mid has no wiring to splice
case-eco-splice-unrouted:
	$(call expect_failure,$@,$(DEF_SPLICE) splice $(ECO_CASES)/patched.def $(ECO_CASES)/patched.def $(ECO_CASES)/nets.txt $(CASE_LOG)/eco_splice.def,splice: FAIL n_mid: no routing in the routed DEF)
