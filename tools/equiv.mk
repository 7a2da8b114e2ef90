# Equivalence of the placed tile with its RTL: eqcheck proves the netlist of the flow's last CI stage
# (3_place, after the scan swap, the chain stitching and repair) against gatesyn's reference.
# Included by the project's Makefile after tools.mk.

EQCHECK ?= eqcheck
EQUIV_STAGE ?= 3_place
EQUIV_BUDGET_S ?= 1800

# eqcheck refuses a path through a symbolic link (build/ is one) and inputs in its own folder, so it
# runs in the real folder with its inputs in in/
TILE_EQUIV = $(shell realpath -m $(TILE_BUILD))/equiv
TILE_EQUIV_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(TILE_SOURCES)'))['files']))")

# Slow-corner Liberty of every threshold that the flow may use; only the cell functions matter here
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIB_NAMES = SEQ_%VT_SS_nldm_220123.lib INVBUF_%VT_SS_nldm_220122.lib.gz SIMPLE_%VT_SS_nldm_211120.lib.gz \
  AO_%VT_SS_nldm_211120.lib.gz OA_%VT_SS_nldm_211120.lib.gz
EQUIV_LIBERTY = $(foreach flavor,R L SL,$(foreach name,$(EQUIV_LIB_NAMES),'$(EQUIV_LIB_DIR)/asap7sc7p5t_$(subst %,$(flavor),$(name))'))
equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)

.PHONY: tile-equiv

tile-equiv:
	rm -rf $(TILE_EQUIV)
	mkdir -p $(TILE_EQUIV)/in
	$(TILE_FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/tile_write_netlist.tcl RUN_LOG_NAME_STEM=$(EQUIV_STAGE)_netlist \
	  NETLIST_STAGE=$(EQUIV_STAGE) NETLIST_FILE=$(TILE_EQUIV)/in/placed.v > $(TILE_EQUIV)/netlist.log 2>&1

	# Scan outputs off a copy of the netlist, where the port becomes a wire, and off the reference
	perl -0pe 's/,\s*scan_out\)/)/ or s/\bscan_out,\s*//; s/^ output (\[\d+:0\] )?scan_out;/ wire $$1scan_out;/m' \
	  $(TILE_EQUIV)/in/placed.v > $(TILE_EQUIV)/in/net.v
	cd $(PROJECT_ROOT) && $(GATESYN) ref --top mac_tile --remove-port scan_out --threads $(NUM_CORES) \
	  --findings $(TILE_EQUIV)/in/ref.findings -o $(TILE_EQUIV)/in/ref.v $(TILE_EQUIV_RTL) > $(TILE_EQUIV)/ref.log 2>&1
	cp -r $(TILE_BUILD)/synth/stages $(TILE_EQUIV)/in/stages

	sed -e 's|@TOP@|mac_tile|' -e "s|@LIBERTY@|$(subst $(equiv_space),$(equiv_comma) ,$(strip $(EQUIV_LIBERTY)))|" \
	  -e 's|@THREADS@|$(NUM_CORES)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' $(TOOLS_DIR)/equiv_job.yaml > $(TILE_EQUIV)/job.yaml

	# Only exit 0 passes: 1 is a difference, 2 no answer within the budget, 3 to 5 a refused input
	cd $(TILE_EQUIV) && /usr/bin/time -f "eqcheck wall %e s" -o time.txt $(EQCHECK) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; grep -h "Verdict" equiv.log; cat time.txt; exit $$status
