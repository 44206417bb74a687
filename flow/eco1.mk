# ECO 1, STATE[4:2] with the number of pending maps: eco/eco1.patch applied to
# a copy of the frozen sources in build/ofdmrx_eco1/src. Included by the top Makefile.

ECO1_BUILD := build/ofdmrx_eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCH := eco/eco1.patch
ECO1_CONFIG := signoff/ofdmrx_eco1.toml
ECO1_CHECKS := lock,design,bench,mutants,coverage
ECO1_COPIED = $(shell git ls-files rtl tb tests/cases model) design.json

.PHONY: eco1-src eco1-model-check eco1-function

eco1-src: $(ECO1_SRC)/design.json

# Keyed on the patch, the copied sources and the script that rewrites the paths
$(ECO1_BUILD)/src.key: FORCE
	@$(STAMP) $@ $(ECO1_PATCH) scripts/eco_design.py $(ECO1_COPIED)

# No fuzz, so a hunk whose context has changed fails instead of landing elsewhere
$(ECO1_SRC)/design.json: $(ECO1_BUILD)/src.key
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	@cp --parents $(ECO1_COPIED) $(ECO1_SRC)
	@echo "eco1: $(words $(ECO1_COPIED)) source files copied to $(ECO1_SRC)"
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SRC) -i $(CURDIR)/$(ECO1_PATCH) \
	    || { rm -rf $(ECO1_SRC); echo "eco1: $(ECO1_PATCH) does not apply to the sources"; exit 1; }
	$(PYTHON) scripts/eco_design.py $(ECO1_SRC)

eco1-model-check: eco1-src
	$(PYTHON) $(ECO1_SRC)/model/test_model.py

eco1-function: eco1-src
	$(SIGNOFF) run $(ECO1_CONFIG) --only $(ECO1_CHECKS) --out build/signoff/eco1-function
