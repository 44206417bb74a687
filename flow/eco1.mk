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

# Reference netlists of the patched RTL: IHP for the sign-off check equiv, sky130 for Result 1
ECO1_SYNTH := $(ECO1_BUILD)/synth.v
ECO1_SKY130 := build/sky130_eco1
ECO1_FILES = $$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_SRC)/design.json)

.PHONY: eco1-synth eco1-sky130 eco1-handoff eco1-views signoff-eco1-command own-checks-eco1

eco1-synth: $(ECO1_SYNTH)

$(ECO1_BUILD)/synth.key: $(ECO1_SRC)/design.json $(BUILD)/kit.tcl FORCE
	@$(STAMP) $@ flow/synth.tcl $(BUILD)/kit.tcl $(ECO1_BUILD)/src.key -- TOP=$(TOP) SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS)

$(ECO1_SYNTH): $(ECO1_BUILD)/synth.key
	@mkdir -p $(ECO1_BUILD)/logs
	RTL_FILES="$(ECO1_FILES)" PERIOD_PS=$(SYNTH_PERIOD_PS) OUT=$(ECO1_BUILD) \
	    $(YOSYS) -c flow/synth.tcl > $(ECO1_BUILD)/logs/synth.log 2>&1 \
	    || { tail -20 $(ECO1_BUILD)/logs/synth.log; exit 1; }

eco1-sky130: eco1-src
	$(MAKE) synth-sky130 DESIGN_JSON=$(ECO1_SRC)/design.json SKY130_OUT=$(ECO1_SKY130)

# Hand-off views of the ECO, from its own final database by the base's rules
ECO1_MAKE = $(MAKE) BUILD=$(ECO1_BUILD) FINAL_BUILT=1 ECO1_BUILT=1 CHECK_DESIGN=$(ECO1_SRC)/design.json

eco1-handoff: $(ECO1_BUILD)/final.odb
	$(ECO1_MAKE) gds handoff

eco1-views: eco1-handoff
	$(ECO1_MAKE) views VIEWS=views/eco1

signoff-eco1-command: eco1-src
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The own checks on the ECO's netlists and database. Chains, port table and the spares that the
# change used are compared with the release database's, so run them after the base's own checks.
ECO1_USED ?= $(ECO1_BUILD)/reports/eco1_spares_used.txt
own-checks-eco1: eco1-handoff $(ECO1_SYNTH) eco1-sky130
	@status=0; \
	$(ECO1_MAKE) scan-check SCAN_OUT=build/scan_check_eco1 || { echo "own check scan-check (ECO 1) failed"; status=1; }; \
	cmp build/scan_check/chains.txt build/scan_check_eco1/chains.txt \
	    && echo "own check: the scan chains of ECO 1 are those of the release database" \
	    || { echo "own check: ECO 1 changed the scan chains"; status=1; }; \
	$(ECO1_MAKE) xcheck CHECKS_OUT=build/checks_eco1 XCHECK_NETLISTS="$(ECO1_SYNTH) $(ECO1_BUILD)/final.v" \
	    || { echo "own check xcheck (ECO 1) failed"; status=1; }; \
	$(ECO1_MAKE) result1 CHECKS_OUT=build/checks_eco1 IHP_NETLIST=$(ECO1_BUILD)/final.v \
	    SKY130_NETLIST=$(ECO1_SKY130)/synth.v || { echo "own check result1 (ECO 1) failed"; status=1; }; \
	$(ECO1_MAKE) port-table IHP_NETLIST=$(ECO1_BUILD)/final.v SKY130_NETLIST=$(ECO1_SKY130)/synth.v \
	    PORT_TABLE=$(ECO1_BUILD)/port_table.rst || { echo "own check port-table (ECO 1) failed"; status=1; }; \
	sed -e 's|build/ofdmrx_eco1/|build/ofdmrx/|g' -e 's|build/sky130_eco1/|build/sky130/|g' $(ECO1_BUILD)/port_table.rst \
	    | cmp - doc/port_table.rst && echo "own check: the port table of ECO 1 is the release's" \
	    || { echo "own check: ECO 1 changed the port table"; status=1; }; \
	$(ECO1_MAKE) latency-check LATENCY_OUT=build/latency_check_eco1 || { echo "own check latency-check (ECO 1) failed"; status=1; }; \
	$(ECO1_MAKE) clock-check || { echo "own check clock-check (ECO 1) failed"; status=1; }; \
	$(ECO1_MAKE) model-check-views || { echo "own check model-check-views (ECO 1) failed"; status=1; }; \
	$(ECO1_MAKE) antenna-check || { echo "own check antenna-check (ECO 1) failed"; status=1; }; \
	$(ECO1_MAKE) spare-report SPARE_USED=$(ECO1_USED) || { echo "own check spare-report (ECO 1) failed"; status=1; }; \
	exit $$status
