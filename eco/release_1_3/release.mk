# Release 1.3: release 1.2's base layers, rebuilt from this checkout and tied to the released ones
# by digest, with a change of function in the metal layers of each level.

RELEASE_1_3_TILE_ECO = eco/release_1_3/tile_coef_index.eco
RELEASE_1_3_COLUMN_ECO = eco/release_1_3/column_status.eco
RELEASE_1_3_TILE_NAME = $(basename $(notdir $(RELEASE_1_3_TILE_ECO)))
RELEASE_1_3_TILE_RESULTS = $(TILE_BUILD)/flow/results/asap7/mac_tile/$(RELEASE_1_3_TILE_NAME)
RELEASE_1_3_TILE_VIEWS = $(TILE_BUILD)/views_$(RELEASE_1_3_TILE_NAME)
RELEASE_1_3_TILE_OUT = build/signoff/mac_tile_1_3
RELEASE_1_3_TIMING = $(RELEASE_1_3)/timing

.PHONY: release-1-2-layout-digests release-1-2-view-digests case-release-digests case-lef-same case-mask-list release-1-3-synth \
  release-1-3-tile release-1-3-tile-timing release-1-3-tile-views-check release-1-3-tile-masks release-1-3-picture release-1-3-signoff-tile \
  release-1-3-column-tile release-1-3-column release-1-3-column-timing release-1-3-own-checks release-1-3

# Base
# The rebuilt base must be release 1.2's byte for byte: the routed DEFs and the tile's views right
# after the layout, the column's Liberty views once its sign-off parasitics exist
release-1-2-layout-digests:
	sha256sum --check --strict runs/release_1_2_layout.sha256

release-1-2-view-digests:
	sha256sum --check --strict runs/release_1_2_views.sha256

# The same check on a list with one digit of the tile's DEF digest changed
case-release-digests:
	mkdir -p $(CASE_LOG)
	awk -v OFS="  " 'NR == 1 { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } 1' \
	  runs/release_1_2_layout.sha256 > $(CASE_LOG)/changed.sha256
	$(call expect_failure,$@,sha256sum --check --strict $(CASE_LOG)/changed.sha256,FAILED)
	grep "FAILED" $(CASE_LOG)/$@.log

# A pin moved by one track, and the same pins in another order
case-lef-same:
	python3 scripts/lef_same.py tests/cases/lef_same/release.lef tests/cases/lef_same/reordered.lef
	$(call expect_failure,$@,python3 scripts/lef_same.py tests/cases/lef_same/release.lef tests/cases/lef_same/moved.lef,pin a differs)

# A change on M2 alone passes and lists M2; one that also moves a fin fails
case-mask-list:
	python3 tests/cases/mask_list/make_case.py --out $(CASE_LOG)/mask_list
	python3 scripts/mask_list.py $(CASE_LOG)/mask_list/release.gds $(CASE_LOG)/mask_list/metal.gds --top block \
	  > $(CASE_LOG)/mask_list_metal.log
	grep -q "1 differ: M2 20/0" $(CASE_LOG)/mask_list_metal.log
	$(call expect_failure,$@,python3 scripts/mask_list.py $(CASE_LOG)/mask_list/release.gds \
	  $(CASE_LOG)/mask_list/base.gds --top block,FAIL base layers differ: layer 2/0)

# Reference for equivalence: the patched RTL, synthesized as release 1.2's was
release-1-3-synth: release-1-3-source
	$(MAKE) tile-synth TILE_RUN=release_1_3/mac_tile TILE_SOURCES=$(CURDIR)/$(RELEASE_1_3)/mac_tile.json \
	  TILE_RTL="$(wildcard $(CURDIR)/$(RELEASE_1_3_SRC)/rtl/*.sv)"
	$(MAKE) column-synth COLUMN_BUILD=$(RELEASE_1_3)/mac_column COLUMN_RTL="$(sort $(wildcard $(RELEASE_1_3_SRC)/rtl/*.sv))"

# Tile
# The change, its views, and its timing through the patched paths in the column
release-1-3-tile:
	rm -f $(RELEASE_1_3_TILE_VIEWS)/mac_tile_written.lef
	$(MAKE) tile-metal-eco tile-eco-views ECO=$(RELEASE_1_3_TILE_ECO)
	$(MAKE) release-1-3-tile-timing release-1-3-tile-views-check release-1-3-tile-masks

# The changed nets and the cells that they reach, at SS and FF in both modes, on the flow's own
# extraction of the changed tile and of the release column
release-1-3-tile-timing:
	mkdir -p $(RELEASE_1_3_TIMING)
	$(call extract_spef,$(COLUMN_ECO_RESULTS)/6_final.def,$(RELEASE_1_3_TIMING)/column.spef,$(abspath $(COLUMN_TILE_LEF)))
	python3 scripts/def_splice.py timed --outputs $(RELEASE_1_3_TILE_RESULTS)/6_final.def \
	  $(TILE_BUILD)/eco/$(RELEASE_1_3_TILE_NAME)/changed_nets.txt > $(RELEASE_1_3_TIMING)/tile_nets.txt
	python3 scripts/flat_timing.py --task through --nets $(RELEASE_1_3_TIMING)/tile_nets.txt \
	  --instances "$(TILE_PREFIXES)" --top-netlist $(COLUMN_ECO_RESULTS)/6_final.v \
	  --tile-netlist $(RELEASE_1_3_TILE_RESULTS)/6_final.v --top-spef $(RELEASE_1_3_TIMING)/column.spef \
	  --tile-spef $(RELEASE_1_3_TILE_VIEWS)/mac_tile.spef \
	  --sdc func=constraints/mac_column_func.sdc --sdc shift=constraints/mac_column_shift.sdc \
	  --runs "func:SS:setup,hold func:FF:setup,hold shift:SS:setup,hold shift:FF:setup,hold" --jobs 4 \
	  --out $(RELEASE_1_3_TIMING)/tile

# The tile's LEF and pin order are release 1.2's. The abstract written from the changed tile lists
# the supply pins at the other end of the file, so it is compared pin by pin and then replaced by
# release 1.2's file, which the column and the hand-off read.
# Layers of the tile's GDS that differ from the rebuilt release 1.2 GDS: only metal and vias may
release-1-3-tile-masks:
	mkdir -p $(RELEASE_1_3_TIMING)
	python3 scripts/mask_list.py $(TILE_RESULTS)/6_final.gds $(RELEASE_1_3_TILE_RESULTS)/6_final.gds --top mac_tile \
	  --out $(RELEASE_1_3_TIMING)/mask_list_tile.txt

# The changed tile with the rerouted nets in white (doc/figures/release_1_3_tile.png)
release-1-3-picture:
	QT_QPA_PLATFORM=offscreen python3 scripts/layout_picture.py $(RELEASE_1_3_TILE_RESULTS)/6_final.gds \
	  doc/figures/release_1_3_tile.png --width 1000 --mark-width 0.6 \
	  --marked $(RELEASE_1_3_TILE_RESULTS)/6_final.def $(TILE_BUILD)/eco/$(RELEASE_1_3_TILE_NAME)/changed_nets.txt

release-1-3-tile-views-check:
	test -f $(RELEASE_1_3_TILE_VIEWS)/mac_tile_written.lef || \
	  mv $(RELEASE_1_3_TILE_VIEWS)/mac_tile.lef $(RELEASE_1_3_TILE_VIEWS)/mac_tile_written.lef
	python3 scripts/lef_same.py $(TILE_VIEWS)/mac_tile.lef $(RELEASE_1_3_TILE_VIEWS)/mac_tile_written.lef
	cp -p $(TILE_VIEWS)/mac_tile.lef $(RELEASE_1_3_TILE_VIEWS)/mac_tile.lef
	python3 scripts/pin_order.py $(TILE_BUILD)/def/6_final.def --out $(RELEASE_1_3_TIMING)/mac_tile_1_2.pins
	python3 scripts/pin_order.py $(RELEASE_1_3_TILE_RESULTS)/6_final.def --out $(RELEASE_1_3_TIMING)/mac_tile_1_3.pins
	cmp $(RELEASE_1_3_TIMING)/mac_tile_1_2.pins $(RELEASE_1_3_TIMING)/mac_tile_1_3.pins

release-1-3-signoff-tile:
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/mac_tile_1_3.toml --out $(RELEASE_1_3_TILE_OUT)

# The release column with release 1.3's tile: the column's own layout is release 1.2's byte for
# byte and its GDS takes the changed tile, judged against the release column's sign-off database
# with the tile's release 1.3 run read by levels. The top's RTL is release 1.2's, so this accepts the
# tile's change at the column; it is not release 1.3's column, and runs apart from make signoff.
RELEASE_1_3_COLUMN_TILE_OUT = build/signoff/mac_column_tile_1_3
release-1-3-column-tile:
	$(MAKE) column-with-tile-eco ECO=$(RELEASE_1_3_TILE_ECO)
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/mac_column_tile_eco.toml -D tile_change=$(RELEASE_1_3_TILE_NAME) \
	  -D tile_views=$(RELEASE_1_3_TILE_VIEWS) -D tile_report=$(RELEASE_1_3_TILE_OUT)/report.json \
	  --out $(RELEASE_1_3_COLUMN_TILE_OUT)

# Column
# The top's change does not fit the spares within reach of the AHB-Lite slave, so this stops at the
# patch stage with the list of gates that found no spare (runs/release_1_3_fit.rst)
release-1-3-column:
	$(MAKE) column-metal-eco ECO=$(RELEASE_1_3_COLUMN_ECO) COLUMN_TILE_GDS=$(RELEASE_1_3_TILE_RESULTS)/6_final.gds
	$(MAKE) release-1-3-column-timing ECO=$(RELEASE_1_3_COLUMN_ECO)

# The top's changed nets and the cells that they reach, with release 1.3's tile, on the flow's own
# extraction of both levels (ECO=... names another draft of the change)
release-1-3-column-timing:
	mkdir -p $(RELEASE_1_3_TIMING)
	python3 scripts/def_splice.py timed --outputs $(COLUMN_METAL_RESULTS)/6_final.def \
	  $(COLUMN_METAL_WORK)/changed_nets.txt > $(RELEASE_1_3_TIMING)/$(ECO_NAME)_nets.txt
	python3 scripts/flat_timing.py --task through --nets $(RELEASE_1_3_TIMING)/$(ECO_NAME)_nets.txt \
	  --top-netlist $(COLUMN_METAL_RESULTS)/6_final.v --tile-netlist $(RELEASE_1_3_TILE_RESULTS)/6_final.v \
	  --top-spef $(COLUMN_METAL_WORK)/eco.spef --tile-spef $(RELEASE_1_3_TILE_VIEWS)/mac_tile.spef \
	  --sdc func=constraints/mac_column_func.sdc --sdc shift=constraints/mac_column_shift.sdc \
	  --runs "func:SS:setup,hold func:FF:setup,hold shift:SS:setup,hold shift:FF:setup,hold" \
	  --out $(RELEASE_1_3_TIMING)/$(ECO_NAME)

# The own checks on the release column with release 1.3's tile, from the tile's release 1.3 sign-off
# run: flat timing in both modes, clock spread, the scan shift through all 16 chains, SLVT, the
# tile's drop map and its spares in use
RELEASE_1_3_FLAT = --top-netlist $(COLUMN_OUT)/layout/final.v --tile-netlist $(RELEASE_1_3_TILE_OUT)/layout/final.v \
  --top-spef '$(COLUMN_OUT)/parasitics/{corner}.spef' --tile-spef '$(RELEASE_1_3_TILE_OUT)/parasitics/{corner}.spef'
RELEASE_1_3_CHECKS = build/own_checks/release_1_3

release-1-3-own-checks:
	python3 scripts/flat_timing.py $(RELEASE_1_3_FLAT) --sdc func=constraints/mac_column_func.sdc \
	  --sdc shift=constraints/mac_column_shift.sdc --out $(RELEASE_1_3_CHECKS)/flat
	python3 scripts/flat_timing.py --task skew $(RELEASE_1_3_FLAT) --sdc func=constraints/mac_column_func.sdc \
	  --out $(RELEASE_1_3_CHECKS)/skew
	python3 scripts/slvt_share.py tile=$(RELEASE_1_3_TILE_OUT)/layout/final.v column=$(COLUMN_OUT)/layout/final.v
	python3 scripts/scan_shift_sim.py $(COLUMN_OUT)/layout/final.v $(RELEASE_1_3_TILE_OUT)/layout/final.v --chains 16 \
	  --work $(RELEASE_1_3_CHECKS)/scan
	python3 scripts/ir_maps.py $(RELEASE_1_3_TILE_OUT)/ir --out $(RELEASE_1_3_CHECKS)/ir_tile
	$(SPARE_CELLS) --level mac_tile --def $(RELEASE_1_3_TILE_RESULTS)/6_final.def --lef $(SPARE_LEFS) \
	  --reach 20 --pools 15 --power $(RELEASE_1_3_TILE_OUT)/power/instances.tsv --out $(RELEASE_1_3_CHECKS)/spare_cells_tile.tsv

release-1-3: release-1-2-layout-digests release-1-3-synth release-1-3-tile release-1-3-signoff-tile \
  release-1-3-own-checks
