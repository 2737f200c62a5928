# Release 1.1 (layer mask): patched copy of the sources, for make -f Makefile -f eco/eco.mk

ECO_LEVEL_DIR := $(BUILD)/tkp_top_mask
ECO_SOURCE := $(ECO_LEVEL_DIR)/src
ECO_COPIED := rtl model tb tests designs doc
ECO_PATCHES := $(sort $(wildcard eco/layer_mask.*.patch))

.PHONY: eco-source eco-digest

eco-source: $(ECO_LEVEL_DIR)/src.stamp

# The digest is written only when the content of a copied file or a patch has changed, or a patch
# has come or gone, so that a fresh checkout's new dates alone do not redo the copy.
$(ECO_LEVEL_DIR)/src.digest: eco-digest
	@mkdir -p $(@D)
	@digest=$$(find $(ECO_COPIED) $(ECO_PATCHES) eco/eco.mk -type f ! -path '*/__pycache__/*' \
	  | LC_ALL=C sort | xargs -d '\n' sha256sum | sha256sum | cut -d' ' -f1); \
	if [ "$$digest" != "$$(cat $@ 2>/dev/null)" ]; then echo "$$digest" > $@; fi

# A hunk that needs fuzz counts as a reject, and so does a patch that is already applied
$(ECO_LEVEL_DIR)/src.stamp: $(ECO_LEVEL_DIR)/src.digest
	rm -rf $(ECO_SOURCE) $@
	mkdir -p $(ECO_SOURCE)
	cp -R $(ECO_COPIED) $(ECO_SOURCE)/
	find $(ECO_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_PATCHES); do \
	  echo "$$patch"; \
	  patch -d $(ECO_SOURCE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
	    -i $(CURDIR)/$$patch || exit 1; \
	done
	cd $(ECO_SOURCE) && $(PYTHON) model/gen_cases.py --fit-entries $(FIT_ENTRIES) --out tests/cases
	cp $< $@
