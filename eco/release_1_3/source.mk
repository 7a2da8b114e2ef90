# Release 1.3's sources: copies of release 1.2's rtl/ and tb/ with the release's patches applied,
# and design descriptions that point at the copies. The bench reads tests/cases/fp_cases.hex
# from the project root, so the data stays where it is.

RELEASE_1_3 = build/release_1_3
RELEASE_1_3_SRC = $(RELEASE_1_3)/src
RELEASE_1_3_PATCHES = eco/release_1_3/rtl.patch $(wildcard eco/release_1_3/bench.patch)

# A hunk that needs fuzz fails like a reject, and no backup or reject file is left in the copy
RELEASE_1_3_PATCH = patch -p1 --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(RELEASE_1_3_SRC)

.PHONY: release-1-3-source
release-1-3-source:
	rm -rf $(RELEASE_1_3_SRC)
	mkdir -p $(RELEASE_1_3_SRC)
	cp -r rtl tb $(RELEASE_1_3_SRC)/
	for patch_file in $(RELEASE_1_3_PATCHES); do \
	  echo "applying $$patch_file"; \
	  $(RELEASE_1_3_PATCH) -i $(CURDIR)/$$patch_file || exit 1; \
	done
	python3 scripts/release_source.py --src $(RELEASE_1_3_SRC) design.json $(RELEASE_1_3)/design.json
	python3 scripts/release_source.py --src $(RELEASE_1_3_SRC) designs/mac_tile.json $(RELEASE_1_3)/mac_tile.json
