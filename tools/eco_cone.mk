# Resynthesized cone of a column register for the metal-only ECO stage, with gatesyn on the spare types.
# make eco-cone writes eco/$(ECO_CONE_NAME).eco from the routed release netlist; every step fails on its own.

COLUMN_BUILD ?= build/mac_column
ECO_CONE_NETLIST ?= $(COLUMN_BUILD)/orfs/results/asap7/mac_column/eco/6_final.v
ECO_CONE_NAME ?= column_config_cone
ECO_CONE_REGISTER ?= u_config.coef_we[6]
ECO_CONE_DEPTH ?= 4
ECO_CONE_WORK ?= build/eco_cone/$(ECO_CONE_NAME)
ECO_CONE_PATCH ?= eco/$(ECO_CONE_NAME).eco

# Only one pool (spare_00, in the south band) lies within reach of the configuration registers, and it
# holds one cell of each type
ECO_CONE_LIMITS ?= --max-gates 6 --max-per-master 1

.PHONY: eco-cone

# Extraction, resynthesis, a proof of the extracted module against the release cells, then the patch,
# which proves the new cone against the release cells again before it writes anything
eco-cone:
	mkdir -p $(ECO_CONE_WORK)
	python3 scripts/eco_cone.py extract --netlist $(ECO_CONE_NETLIST) --register '$(ECO_CONE_REGISTER)' \
	  --depth $(ECO_CONE_DEPTH) --out $(ECO_CONE_WORK)/cone.v
	python3 scripts/eco_cone.py check --gold $(ECO_CONE_WORK)/cone_cells.v --gate $(ECO_CONE_WORK)/cone.v
	tools/eco_cone_synth.sh $(ECO_CONE_WORK)/cone.v eco_cone $(ECO_CONE_WORK)/synthesized.v
	python3 scripts/eco_cone.py patch --map $(ECO_CONE_WORK)/cone.json --synthesized $(ECO_CONE_WORK)/synthesized.v \
	  --out $(ECO_CONE_PATCH) $(ECO_CONE_LIMITS) \
	  --note "Rebuilt by make eco-cone ECO_CONE_REGISTER='$(ECO_CONE_REGISTER)' ECO_CONE_DEPTH=$(ECO_CONE_DEPTH) (tools/eco_cone.mk)."
