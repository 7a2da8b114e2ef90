# Release 1.3's testbenches, coverage and mutants, run on the patched copies of rtl/ and tb/
.PHONY: bench-tile-1-3 bench-column-1-3

bench-tile-1-3: release-1-3-source
	$(call run_signoff,signoff/mac_tile_1_3.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants --out $(CI_OUT)/tile_bench_1_3,tile_bench_1_3,SIGNOFF PARTIAL)

bench-column-1-3: release-1-3-source
	$(call run_signoff,signoff/mac_column_1_3.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants --out $(CI_OUT)/column_bench_1_3,column_bench_1_3,SIGNOFF PARTIAL)

# Sign-off faults of the patched bench: each plants tests/faults/release_1_3/NAME.patch in the
# bench copy. GNU patch does not follow the build link from the project root, so the patch is
# applied inside the copy, and the path stays relative to the project being faulted.
release-1-3-bench-fault-%:
	patch -p4 --batch --fuzz=0 --no-backup-if-mismatch -d build/release_1_3/src -i $(CURDIR)/tests/faults/release_1_3/$*.patch
