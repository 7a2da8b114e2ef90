# Multiply-accumulate column: RTL checks, both layout levels, sign-off and hand-off views.
# `make test` is the check that runs on every landing; `make signoff` rebuilds everything.

SHELL := /bin/bash
.DEFAULT_GOAL := test

include tools/tools.mk
include tools/equiv.mk
include tools/column.mk
include tools/eco.mk
include tools/eco_cone.mk
include tests/cases/own_checks.mk
include tests/cases/spare_checks.mk
include tests/cases/eco_checks.mk
include tests/cases/eco_cone.mk
include tests/cases/flow_checks.mk

SIGNOFF ?= signoff
comma := ,
SIGNOFF_CORES ?= 6
CI_OUT = build/ci
TILE_OUT = build/signoff/mac_tile
COLUMN_OUT = build/signoff/mac_column
FUNC_SDC = constraints/mac_column_func.sdc
RTL_LIST = $(CI_OUT)/rtl.f
TILE_PLACED_DEF = $(TILE_BUILD)/def/3_place.def

# Each run goes to a log; the step fails on a non-zero exit or a verdict other than the one
# expected. Commas inside a call's arguments are written as $(comma).
run_signoff = mkdir -p $(CI_OUT) && $(SIGNOFF) run -j $(SIGNOFF_CORES) $(1) > $(CI_OUT)/$(2).log 2>&1; status=$$?; \
  tail -3 $(CI_OUT)/$(2).log; test $$status -eq 0 && grep -q "$(3)" $(CI_OUT)/$(2).log

.PHONY: test print-test-steps fp-cases rtl-list xprop bench-tile bench-column early-tile early-column tile-digests case-tile-digests \
        tile-placed-def tile-floorplan-check tile-equiv signoff signoff-tile signoff-column \
        own-checks views views-check views-timing case-read-views case-view-corners case-model-timing case-tile-model-timing views-cases \
        picture spare-pictures clean

TEST_STEPS = fp-cases xprop case-xprop case-scan-shift case-scan-hold case-scan-negedge case-slvt case-ir-maps case-hold-buffers \
  eco-check-cases eco-cone-cases case-read-views case-view-corners bench-tile bench-column tile-placed-def flow-check-cases tile-floorplan-check case-spare-cells case-spare-cells-faults case-eco-patch-reach \
  tile-equiv early-tile early-column

test: $(TEST_STEPS)
	@echo "make test: every step passed"

print-test-steps:
	@echo $(TEST_STEPS)

# Floating-point cases against exact arithmetic
fp-cases:
	python3 tests/check_fp_cases.py tests/cases/fp_cases.hex

# Four-state simulation: no control output unknown after reset
rtl-list:
	mkdir -p $(CI_OUT)
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" > $(RTL_LIST)

xprop: rtl-list
	python3 scripts/xprop_check.py $(RTL_LIST) --work $(CI_OUT)/xprop

case-xprop: rtl-list

# Testbenches and mutants on the RTL, at each level
bench-tile:
	$(call run_signoff,signoff/mac_tile.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants --out $(CI_OUT)/tile_bench,tile_bench,SIGNOFF PARTIAL)

bench-column:
	$(call run_signoff,signoff/mac_column.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants --out $(CI_OUT)/column_bench,column_bench,SIGNOFF PARTIAL)

# The tile through global and detailed placement, held to its floorplan, and proved equal to the RTL
tile-placed-def: tile-place
	$(MAKE) tile-def DEF_STAGE=3_place

tile-floorplan-check: tile-placed-def
	mkdir -p $(CI_OUT) && TILE_DEF=$(TILE_PLACED_DEF) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl \
	  > $(CI_OUT)/floorplan_check.log 2>&1 || (tail -20 $(CI_OUT)/floorplan_check.log; exit 1)
	tail -2 $(CI_OUT)/floorplan_check.log

tile-equiv: tile-placed-def
flow-check-cases: tile-placed-def
spare-cell-cases: tile-placed-def

# Layout pictures of both levels (metal 2 to 6 for the tile, 2 to 7 for the column, tiles merged)
# and the drop maps of the sign-off runs, which the own checks draw into build/own_checks
picture:
	python3 scripts/layout_picture.py $(TILE_RESULTS)/6_final.gds doc/figures/mac_tile.png
	python3 scripts/layout_picture.py $(COLUMN_FINAL_GDS) doc/figures/mac_column.png --layers 20,30,40,50,60,70
	$(foreach level,column tile,$(foreach rail,VDD VSS,cp build/own_checks/ir_$(level)/$(rail).ir.png doc/figures/ir_$(level)_$(rail).png &&)) true

# Maps of the spare pools of both levels from their sign-off DEFs (doc/figures/spares_*.png)
spare-pictures:
	python3 scripts/spare_picture.py $(TILE_RESULTS)/6_final.def doc/figures/spares_tile.png \
	  --width 119.232 --height 59.67 --reach 20 --pixel 0.5
	python3 scripts/spare_picture.py $(COLUMN_FINAL_DEF) doc/figures/spares_column.png \
	  --width 134.46 --height 500 --reach 40 --pixel 1

early-tile: tile-placed-def
	$(call run_signoff,signoff/mac_tile.toml --early $(TILE_PLACED_DEF),early_tile,SIGNOFF PARTIAL)

early-column: column-synth
	$(call run_signoff,signoff/mac_column.toml --early $(COLUMN_NETLIST),early_column,SIGNOFF PARTIAL)

# Full rebuild of both levels, their sign-off, the own checks and the column's views
signoff: signoff-tile signoff-column own-checks column-views

# The tile's RTL and scripts are release 1.2's, so its routed DEFs and views must be release 1.2's
# byte for byte
signoff-tile:
	$(MAKE) tile-place tile-cts tile-route tile-final tile-def DEF_STAGE=6_final tile-views
	$(MAKE) tile-digests case-tile-digests
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/mac_tile.toml --out $(TILE_OUT)

signoff-column:
	$(MAKE) column-eco
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/mac_column.toml --out $(COLUMN_OUT)

TILE_DIGESTS = runs/release_1_2_layout.sha256
tile-digests:
	mkdir -p $(CI_OUT)
	grep ' build/mac_tile/' $(TILE_DIGESTS) > $(CI_OUT)/tile.sha256
	sha256sum --check --strict $(CI_OUT)/tile.sha256

# The same check on a list with one digit of the tile's DEF digest changed, after the layout
case-tile-digests:
	mkdir -p $(CASE_LOG)
	grep ' build/mac_tile/' $(TILE_DIGESTS) | awk -v OFS="  " \
	  'NR == 1 { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } 1' > $(CASE_LOG)/tile_changed.sha256
	$(call expect_failure,$@,sha256sum --check --strict $(CASE_LOG)/tile_changed.sha256,6_final.def: FAILED$$)

own-checks:
	python3 scripts/flat_timing.py $(FLAT_INPUTS) --sdc func=constraints/mac_column_func.sdc \
	  --sdc shift=constraints/mac_column_shift.sdc --out build/own_checks/flat
	python3 scripts/flat_timing.py --task skew $(FLAT_INPUTS) --sdc func=constraints/mac_column_func.sdc \
	  --out build/own_checks/skew
	python3 scripts/slvt_share.py tile=$(TILE_OUT)/layout/final.v column=$(COLUMN_OUT)/layout/final.v
	python3 scripts/scan_shift_sim.py $(COLUMN_OUT)/layout/final.v $(TILE_OUT)/layout/final.v --chains 16 \
	  --work build/own_checks/scan
	python3 scripts/xprop_check.py --netlist $(COLUMN_OUT)/layout/final.v $(TILE_OUT)/layout/final.v \
	  --work build/own_checks/xprop_netlist
	python3 scripts/check_column_floorplan.py $(COLUMN_FINAL_DEF) $(TILE_VIEWS)/mac_tile.lef
	python3 scripts/ir_maps.py $(COLUMN_OUT)/ir --out build/own_checks/ir_column
	python3 scripts/ir_maps.py $(TILE_OUT)/ir --out build/own_checks/ir_tile
	python3 scripts/hold_buffers.py --netlist $(COLUMN_OUT)/layout/final.v --power $(COLUMN_OUT)/power/instances.tsv \
	  --lef $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) --inputs build/own_checks/hold_buffers.tsv
	$(MAKE) spare-cells

# Metal-only trial changes on the release databases, each judged by its own sign-off variant with
# frozen against the release. They are records, not releases. A tile change is taken through the
# column too, with the changed tile's GDS and views and its own run.
TILE_TRIAL = eco/tile_accumulator_enable.eco
COLUMN_TRIALS = eco/column_ahb_decode.eco eco/column_config_cone.eco eco/column_drain_cone.eco
trial_name = $(basename $(notdir $(1)))

.PHONY: eco-trials eco-trial-tile eco-trial-column
eco-trials: eco-trial-tile eco-trial-column

eco-trial-tile:
	$(MAKE) tile-metal-eco ECO=$(TILE_TRIAL)
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/mac_tile_eco.toml -D eco=$(call trial_name,$(TILE_TRIAL)) \
	  --out build/signoff/mac_tile_$(call trial_name,$(TILE_TRIAL))
	$(MAKE) tile-eco-views column-with-tile-eco ECO=$(TILE_TRIAL)
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/mac_column_tile_eco.toml \
	  -D tile_change=$(call trial_name,$(TILE_TRIAL)) -D tile_views=build/mac_tile/views_$(call trial_name,$(TILE_TRIAL)) \
	  -D tile_report=build/signoff/mac_tile_$(call trial_name,$(TILE_TRIAL))/report.json \
	  --out build/signoff/mac_column_$(call trial_name,$(TILE_TRIAL))

eco-trial-column:
	$(foreach trial,$(COLUMN_TRIALS),$(MAKE) column-metal-eco ECO=$(trial) && \
	  $(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/mac_column_eco.toml -D change=$(call trial_name,$(trial)) \
	  --out build/signoff/mac_column_$(call trial_name,$(trial)) &&) true

# Flat slack through each trial's changed nets (a pool's tie net has no path): in the trial's
# sign-off netlists and parasitics, and in the release's for the nets that the release holds.
# Arguments: trial name, release DEF, trial DEF, column and tile sign-off runs of the trial,
# hierarchical prefixes of the nets. A tile trial leaves the column's top as released, so its
# flat timing takes the release column's netlist and parasitics with the trial tile's.
TRIAL_OUT = build/eco_trials
TILE_PREFIXES = u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7
trial_through = mkdir -p $(TRIAL_OUT)/$(1) && \
  python3 scripts/def_splice.py timed $(3) $(7) > $(TRIAL_OUT)/$(1)/nets_trial.txt && \
  python3 scripts/def_splice.py timed $(2) $(7) > $(TRIAL_OUT)/$(1)/nets_release.txt && \
  python3 scripts/flat_timing.py --task through --nets $(TRIAL_OUT)/$(1)/nets_trial.txt --instances "$(6)" \
    --top-netlist $(4)/layout/final.v --tile-netlist $(5)/layout/final.v \
    --top-spef '$(strip $(4))/parasitics/{corner}.spef' --tile-spef '$(strip $(5))/parasitics/{corner}.spef' \
    --sdc func=$(FUNC_SDC) --out $(TRIAL_OUT)/$(1)/trial && \
  python3 scripts/flat_timing.py --task through --nets $(TRIAL_OUT)/$(1)/nets_release.txt --instances "$(6)" \
    $(FLAT_INPUTS) --sdc func=$(FUNC_SDC) --out $(TRIAL_OUT)/$(1)/release

.PHONY: eco-trial-slack
eco-trial-slack:
	$(call trial_through,$(call trial_name,$(TILE_TRIAL)),$(TILE_RESULTS)/6_final.def,\
	  $(TILE_BUILD)/flow/results/asap7/mac_tile/$(call trial_name,$(TILE_TRIAL))/6_final.def,\
	  $(COLUMN_OUT),build/signoff/mac_tile_$(call trial_name,$(TILE_TRIAL)),\
	  $(TILE_PREFIXES),$(TILE_BUILD)/eco/$(call trial_name,$(TILE_TRIAL))/changed_nets.txt)
	$(foreach trial,$(COLUMN_TRIALS),$(call trial_through,$(call trial_name,$(trial)),$(COLUMN_FINAL_DEF),\
	  $(COLUMN_BUILD)/orfs/results/asap7/mac_column/$(call trial_name,$(trial))/6_final.def,\
	  build/signoff/mac_column_$(call trial_name,$(trial)),$(TILE_OUT),,\
	  $(COLUMN_BUILD)/eco/$(call trial_name,$(trial))/changed_nets.txt) &&) true

clean:
	rm -rf build/ci build/mac_tile build/mac_column build/signoff build/own_checks

# Hand-off views for chip integration, from the signed-off layouts and the sign-off runs' outputs
HANDOFF = build/handoff
COLUMN_FINAL_DEF ?= $(COLUMN_ECO_RESULTS)/6_final.def
COLUMN_FINAL_GDS ?= $(COLUMN_ECO_RESULTS)/6_final.gds

# The power-virus drop is also given at 1.25 times the workload's power. The grid is resistive and
# each cell draws a fixed current, so every pin's drop scales with the power.
IR_SUPPLY = 0.63
IR_MARGIN = 1.25
ir_scaled = mkdir -p $(2) && for net in VDD VSS; do \
  awk -F, -v OFS=, -v net=$$net 'NR > 1 { $$6 = sprintf("%.6f", net == "VSS" ? $(IR_MARGIN) * $$6 : \
    $(IR_SUPPLY) - $(IR_MARGIN) * ($(IR_SUPPLY) - $$6)) } 1' $(1)/$$net.voltage.csv > $(2)/$$net.voltage.csv || exit 1; done

views: column-views
	rm -rf $(HANDOFF) build/views && mkdir -p $(HANDOFF)/ir
	cp $(COLUMN_FINAL_GDS) $(HANDOFF)/mac_column.gds
	cp $(COLUMN_VIEWS)/mac_column.lef $(COLUMN_VIEWS)/mac_column_SS.lib $(COLUMN_VIEWS)/mac_column_TT.lib \
	  $(COLUMN_VIEWS)/mac_column_FF.lib $(HANDOFF)/
	cat $(COLUMN_VIEWS)/mac_column_SS.insertion $(COLUMN_VIEWS)/mac_column_TT.insertion \
	  $(COLUMN_VIEWS)/mac_column_FF.insertion > $(HANDOFF)/mac_column.insertion
	cp $(TILE_VIEWS)/mac_tile.lef $(TILE_VIEWS)/mac_tile_SS.lib $(TILE_VIEWS)/mac_tile_TT.lib $(TILE_VIEWS)/mac_tile_FF.lib $(HANDOFF)/
	cp $(COLUMN_OUT)/layout/final.v $(HANDOFF)/mac_column.v
	cp $(TILE_OUT)/layout/final.v $(HANDOFF)/mac_tile.v
	for corner in SS TT FF; do \
	  cp $(COLUMN_OUT)/parasitics/$$corner.spef $(HANDOFF)/mac_column_$$corner.spef && \
	  cp $(TILE_OUT)/parasitics/$$corner.spef $(HANDOFF)/mac_tile_$$corner.spef || exit 1; \
	done
	cp constraints/mac_column_func.sdc constraints/mac_column_shift.sdc constraints/mac_tile_func.sdc \
	  constraints/mac_tile_shift.sdc $(HANDOFF)/
	python3 scripts/pin_order.py $(COLUMN_FINAL_DEF) --out $(HANDOFF)/mac_column.pins
	python3 scripts/pin_order.py $(TILE_BUILD)/def/6_final.def --out $(HANDOFF)/mac_tile.pins
	python3 scripts/ir_maps.py $(COLUMN_OUT)/ir --supply $(IR_SUPPLY) --out $(HANDOFF)/ir/column
	python3 scripts/ir_maps.py $(TILE_OUT)/ir --supply $(IR_SUPPLY) --out $(HANDOFF)/ir/tile
	$(call ir_scaled,$(COLUMN_OUT)/ir,build/views/ir_column)
	$(call ir_scaled,$(TILE_OUT)/ir,build/views/ir_tile)
	python3 scripts/ir_maps.py build/views/ir_column --supply $(IR_SUPPLY) --out $(HANDOFF)/ir/column_x1.25
	python3 scripts/ir_maps.py build/views/ir_tile --supply $(IR_SUPPLY) --out $(HANDOFF)/ir/tile_x1.25
	@echo "hand-off views in $(HANDOFF)"

# Read-back of every view, and the column's timing model against flat timing of the routed column
views-check:
	python3 scripts/read_views.py --top mac_column --lef $(HANDOFF)/mac_column.lef --outline 134.46 500 \
	  --supply-layers M8 M9 --free-layers M8 M9 \
	  --lib $(HANDOFF)/mac_column_SS.lib $(HANDOFF)/mac_column_TT.lib $(HANDOFF)/mac_column_FF.lib \
	  --gds $(HANDOFF)/mac_column.gds --def $(COLUMN_FINAL_DEF) --cells mac_tile \
	  --pins $(HANDOFF)/mac_column.pins --work build/views/read_column
	python3 scripts/read_views.py --top mac_tile --lef $(HANDOFF)/mac_tile.lef --outline 119.232 59.67 \
	  --lib $(HANDOFF)/mac_tile_SS.lib $(HANDOFF)/mac_tile_TT.lib $(HANDOFF)/mac_tile_FF.lib \
	  --pins $(HANDOFF)/mac_tile.pins --work build/views/read_tile
	$(foreach level,mac_column mac_tile,python3 scripts/view_corners.py --label $(level) \
	  --ss $(HANDOFF)/$(level)_SS.lib --tt $(HANDOFF)/$(level)_TT.lib --ff $(HANDOFF)/$(level)_FF.lib &&) true

TILE_MODEL_INPUTS = --netlist $(TILE_OUT)/layout/final.v --spef '$(TILE_OUT)/parasitics/{corner}.spef' \
  --sdc func=constraints/mac_tile_func.sdc --sdc shift=constraints/mac_tile_shift.sdc

views-timing:
	python3 scripts/model_timing.py --model '$(HANDOFF)/mac_column_{corner}.lib' --insertion $(HANDOFF)/mac_column.insertion \
	  $(FLAT_INPUTS) --sdc $(FUNC_SDC) --jobs 4 --out build/views/model_timing
	python3 scripts/tile_model_timing.py --model '$(HANDOFF)/mac_tile_{corner}.lib' $(TILE_MODEL_INPUTS) --jobs 2 \
	  --out build/views/tile_model_timing

case-read-views:
	$(call expect_failure,$@,python3 scripts/read_views.py --lef tests/cases/views/pin_moved.lef --outline 10 20 \
	  --supply-layers M8 M9 --free-layers M8 M9 --pins tests/cases/views/pin_moved.pins --work $(CASE_LOG)/views,at 4 um along the south edge in the pin order)

# Views whose FF clock-to-output is the SS one, as from a session with several corners loaded
case-view-corners:
	$(call expect_failure,$@,python3 scripts/view_corners.py --label case --ss tests/cases/views/corners_SS.lib \
	  --tt tests/cases/views/corners_TT.lib --ff tests/cases/views/corners_FF.lib,FAIL. 2 of 2 clock-to-output arcs)

case-model-timing:
	$(call expect_failure,$@,python3 scripts/model_timing.py --model '$(HANDOFF)/mac_column_{corner}.lib' \
	  --insertion tests/cases/views/early_reference.insertion $(FLAT_INPUTS) --sdc $(FUNC_SDC) --jobs 4 \
	  --out $(CASE_LOG)/model_timing,the model reads .* better than flat)

# A tile model whose casc_in setup reads 20 ps better than it is
case-tile-model-timing:
	mkdir -p $(CASE_LOG)/tile_model
	for corner in SS TT FF; do python3 tests/cases/views/early_casc_in.py $(HANDOFF)/mac_tile_$$corner.lib \
	  $(CASE_LOG)/tile_model/mac_tile_$$corner.lib || exit 1; done
	$(call expect_failure,$@,python3 scripts/tile_model_timing.py --model '$(CASE_LOG)/tile_model/mac_tile_{corner}.lib' \
	  $(TILE_MODEL_INPUTS) --jobs 2 --out $(CASE_LOG)/tile_model_timing,tile_model_timing: casc_in: FAIL .SS setup)

# The model checks' own bad cases, after make views
views-cases: case-model-timing case-tile-model-timing
