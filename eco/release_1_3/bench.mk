# Release 1.3's testbenches, coverage and mutants, run on the patched copies of rtl/ and tb/
.PHONY: bench-tile-1-3 bench-column-1-3

bench-tile-1-3: release-1-3-source
	$(call run_signoff,signoff/mac_tile_1_3.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants --out $(CI_OUT)/tile_bench_1_3,tile_bench_1_3,SIGNOFF PARTIAL)

bench-column-1-3: release-1-3-source
	$(call run_signoff,signoff/mac_column_1_3.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants --out $(CI_OUT)/column_bench_1_3,column_bench_1_3,SIGNOFF PARTIAL)
