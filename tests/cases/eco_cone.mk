# The resynthesized-cone checks of the ECO stage run once on a bad input; a target passes when the check
# fails for the stated reason. Include after own_checks.mk, which defines expect_failure and CASE_LOG.

CONE_CASES := tests/cases/eco_cone
CONE_CASE_WORK = $(CASE_LOG)/eco_cone
ECO_CONE = python3 scripts/eco_cone.py
CONE_EXTRACT = $(ECO_CONE) extract --netlist $(CONE_CASES)/decode.v

.PHONY: eco-cone-cases eco-cone-case-extract case-eco-cone case-eco-cone-masters case-eco-cone-limits \
  case-eco-cone-refusals
eco-cone-cases: case-eco-cone case-eco-cone-masters case-eco-cone-limits case-eco-cone-refusals

# The strobe cone of decode.v, which the good and bad new cones are proved against
eco-cone-case-extract:
	mkdir -p $(CONE_CASE_WORK)
	$(CONE_EXTRACT) --register 'u_config.strobe[1]' --depth 3 --out $(CONE_CASE_WORK)/strobe.v \
	  > $(CONE_CASE_WORK)/extract.log 2>&1 || (cat $(CONE_CASE_WORK)/extract.log; exit 1)

# good.v passes and gives a patch; swapped.v has its last NOR2 swapped for a NAND2
case-eco-cone: eco-cone-case-extract
	$(ECO_CONE) check --gold $(CONE_CASE_WORK)/strobe_cells.v --gate $(CONE_CASE_WORK)/strobe.v
	$(ECO_CONE) check --gold $(CONE_CASE_WORK)/strobe_cells.v --gate $(CONE_CASES)/good.v
	$(ECO_CONE) patch --map $(CONE_CASE_WORK)/strobe.json --synthesized $(CONE_CASES)/good.v \
	  --out $(CONE_CASE_WORK)/strobe.eco > $(CONE_CASE_WORK)/patch.log 2>&1 || (cat $(CONE_CASE_WORK)/patch.log; exit 1)
	grep -qxF 'pin u_config.strobe\[1\]$$_DFF_P_ D eco_cone_d' $(CONE_CASE_WORK)/strobe.eco
	grep -qxF 'open _105_ Y' $(CONE_CASE_WORK)/strobe.eco
	$(call expect_failure,$@,$(ECO_CONE) check --gold $(CONE_CASE_WORK)/strobe_cells.v --gate $(CONE_CASES)/swapped.v,swapped.v differ)
	$(call expect_failure,eco_cone_patch_swapped,$(ECO_CONE) patch --map $(CONE_CASE_WORK)/strobe.json --synthesized $(CONE_CASES)/swapped.v --out $(CONE_CASE_WORK)/swapped.eco,swapped.v differ)
	test ! -e $(CONE_CASE_WORK)/swapped.eco

# A new cone of AND2 gates, which no pool holds
case-eco-cone-masters: eco-cone-case-extract
	$(call expect_failure,$@,$(ECO_CONE) masters $(CONE_CASES)/foreign.v,masters outside the spare types: AND2x2_ASAP7_75t_R$$)
	$(call expect_failure,eco_cone_patch_foreign,$(ECO_CONE) patch --map $(CONE_CASE_WORK)/strobe.json --synthesized $(CONE_CASES)/foreign.v --out $(CONE_CASE_WORK)/foreign.eco,masters outside the spare types: AND2x2_ASAP7_75t_R$$)

# good.v has two NOR2 gates
case-eco-cone-limits: eco-cone-case-extract
	$(call expect_failure,$@,$(ECO_CONE) patch --map $(CONE_CASE_WORK)/strobe.json --synthesized $(CONE_CASES)/good.v --out $(CONE_CASE_WORK)/limits.eco --max-per-master 1,more than 1 gates of NOR2x1_ASAP7_75t_R (2)$$)
	$(call expect_failure,eco_cone_gate_count,$(ECO_CONE) patch --map $(CONE_CASE_WORK)/strobe.json --synthesized $(CONE_CASES)/good.v --out $(CONE_CASE_WORK)/limits.eco --max-gates 3,4 gates. more than 3$$)

# Cones through a latch, on the clock, from a hardened block and through a full adder
case-eco-cone-refusals:
	mkdir -p $(CONE_CASE_WORK)
	$(call expect_failure,$@,$(CONE_EXTRACT) --register u_config.latched --depth 4 --out $(CONE_CASE_WORK)/latched.v,u_config.hold._DLATCH_P_ (DHLx1_ASAP7_75t_R) is a sequential cell (latch) inside the cone)
	$(call expect_failure,eco_cone_clock,$(CONE_EXTRACT) --register u_config.clocked --depth 4 --out $(CONE_CASE_WORK)/clocked.v,net clk_leaf is on a clock)
	$(call expect_failure,eco_cone_macro,$(CONE_EXTRACT) --register u_config.tile_seen --depth 4 --out $(CONE_CASE_WORK)/tile_seen.v,net tile_ready comes from the macro pin u_tile_0/ready)
	$(call expect_failure,eco_cone_outputs,$(CONE_EXTRACT) --register u_config.parity --depth 4 --out $(CONE_CASE_WORK)/parity.v,_113_ (FAx1_ASAP7_75t_R) has 2 outputs)
	$(call expect_failure,eco_cone_register,$(CONE_EXTRACT) --register u_config.missing --depth 4 --out $(CONE_CASE_WORK)/missing.v,no single instance u_config.missing)
