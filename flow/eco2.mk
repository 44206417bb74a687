# ECO 2, no OVERRUN while a burst reads its own symbol: eco/eco1.patch and eco/eco2.patch applied
# in turn to a copy of the frozen sources in build/ofdmrx_eco2/src, and a metal-only change on the
# routed ECO 1 database. Included by the top Makefile.

ECO2_BUILD := build/ofdmrx_eco2
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_PATCHES := eco/eco1.patch eco/eco2.patch
ECO2_CONFIG := signoff/ofdmrx_eco2.toml
ECO2_CHECKS := lock,design,bench,mutants,coverage
ECO2_BASE ?= $(ECO1_BUILD)

.PHONY: eco2-src eco2-model-check eco2-function

eco2-src: $(ECO2_SRC)/design.json

$(ECO2_BUILD)/src.key: FORCE
	@$(STAMP) $@ $(ECO2_PATCHES) scripts/eco_design.py $(ECO1_COPIED)

$(ECO2_SRC)/design.json: $(ECO2_BUILD)/src.key
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	@cp --parents $(ECO1_COPIED) $(ECO2_SRC)
	@echo "eco2: $(words $(ECO1_COPIED)) source files copied to $(ECO2_SRC)"
	@for patch in $(ECO2_PATCHES); do \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO2_SRC) -i $(CURDIR)/$$patch \
	        || { rm -rf $(ECO2_SRC); echo "eco2: $$patch does not apply to the sources"; exit 1; }; \
	done
	$(PYTHON) scripts/eco_design.py $(ECO2_SRC)

eco2-model-check: eco2-src
	$(PYTHON) $(ECO2_SRC)/model/test_model.py

eco2-function: eco2-src
	$(SIGNOFF) run $(ECO2_CONFIG) --only $(ECO2_CHECKS) --out build/signoff/eco2-function

# Reference netlists of the patched RTL: IHP for the sign-off check equiv, sky130 for Result 1
ECO2_SYNTH := $(ECO2_BUILD)/synth.v
ECO2_SKY130 := build/sky130_eco2
ECO2_FILES = $$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO2_SRC)/design.json)

.PHONY: eco2-synth eco2-sky130 eco2-layout eco2-handoff eco2-views signoff-eco2-command own-checks-eco2

eco2-synth: $(ECO2_SYNTH)

$(ECO2_BUILD)/synth.key: $(ECO2_SRC)/design.json $(BUILD)/kit.tcl FORCE
	@$(STAMP) $@ flow/synth.tcl $(BUILD)/kit.tcl $(ECO2_BUILD)/src.key -- TOP=$(TOP) SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS)

$(ECO2_SYNTH): $(ECO2_BUILD)/synth.key
	@mkdir -p $(ECO2_BUILD)/logs
	RTL_FILES="$(ECO2_FILES)" PERIOD_PS=$(SYNTH_PERIOD_PS) OUT=$(ECO2_BUILD) \
	    $(YOSYS) -c flow/synth.tcl > $(ECO2_BUILD)/logs/synth.log 2>&1 \
	    || { tail -20 $(ECO2_BUILD)/logs/synth.log; exit 1; }

eco2-sky130: eco2-src
	$(MAKE) synth-sky130 DESIGN_JSON=$(ECO2_SRC)/design.json SKY130_OUT=$(ECO2_SKY130)

# The physical stage on ECO 1's final database, keyed on the release's kit set-up. The ECO's own
# sessions (ECO2_BUILT=1) take its final database as built.
eco2-layout: $(ECO2_BUILD)/final.odb

ifndef ECO2_BUILT
$(ECO2_BUILD)/eco2.key: $(ECO2_BASE)/final.odb $(ECO1_BASE)/kit.tcl FORCE
	@mkdir -p $(ECO2_BUILD)/logs
	@$(STAMP) $@ flow/eco2.tcl flow/eco1.tcl flow/eco1_route.tcl flow/eco1_splice.tcl flow/extract.tcl $(RCX_RULES) \
	    $(ECO2_BASE)/final.odb flow/common.tcl $(ECO1_BASE)/kit.tcl $(SDC_FILES) -- NUM_THREADS=$(NUM_THREADS) \
	    MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) DRT_END_ITER=$(DRT_END_ITER)

$(ECO2_BUILD)/final.odb: $(ECO2_BUILD)/eco2.key
	KIT=$(abspath $(ECO1_BASE))/kit.tcl ECO2_BASE=$(ECO2_BASE) ECO2_OUT=$(ECO2_BUILD) $(OPENROAD_RUN) flow/eco2.tcl \
	    > $(ECO2_BUILD)/logs/eco2.log 2>&1 || { tail -30 $(ECO2_BUILD)/logs/eco2.log; exit 1; }
	@grep -h "^ECO 2:" $(ECO2_BUILD)/logs/eco2.log
endif

# Hand-off views of the ECO, from its own final database by the base's rules
ECO2_MAKE = $(MAKE) BUILD=$(ECO2_BUILD) FINAL_BUILT=1 ECO1_BUILT=1 ECO2_BUILT=1 CHECK_DESIGN=$(ECO2_SRC)/design.json

eco2-handoff: $(ECO2_BUILD)/final.odb
	$(ECO2_MAKE) gds handoff

eco2-views: eco2-handoff
	$(ECO2_MAKE) views VIEWS=views/eco2

signoff-eco2-command: eco2-src
	$(SIGNOFF) run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The own checks on the ECO's netlists and database, against the release's chains and port table
ECO2_USED ?= $(ECO2_BUILD)/reports/eco2_spares_used.txt
own-checks-eco2: eco2-handoff $(ECO2_SYNTH) eco2-sky130
	@status=0; \
	$(ECO2_MAKE) scan-check SCAN_OUT=build/scan_check_eco2 || { echo "own check scan-check (ECO 2) failed"; status=1; }; \
	cmp build/scan_check/chains.txt build/scan_check_eco2/chains.txt \
	    && echo "own check: the scan chains of ECO 2 are those of the release database" \
	    || { echo "own check: ECO 2 changed the scan chains"; status=1; }; \
	$(ECO2_MAKE) xcheck CHECKS_OUT=build/checks_eco2 XCHECK_NETLISTS="$(ECO2_SYNTH) $(ECO2_BUILD)/final.v" \
	    || { echo "own check xcheck (ECO 2) failed"; status=1; }; \
	$(ECO2_MAKE) result1 CHECKS_OUT=build/checks_eco2 IHP_NETLIST=$(ECO2_BUILD)/final.v \
	    SKY130_NETLIST=$(ECO2_SKY130)/synth.v || { echo "own check result1 (ECO 2) failed"; status=1; }; \
	$(ECO2_MAKE) port-table IHP_NETLIST=$(ECO2_BUILD)/final.v SKY130_NETLIST=$(ECO2_SKY130)/synth.v \
	    PORT_TABLE=$(ECO2_BUILD)/port_table.rst || { echo "own check port-table (ECO 2) failed"; status=1; }; \
	sed -e 's|build/ofdmrx_eco2/|build/ofdmrx/|g' -e 's|build/sky130_eco2/|build/sky130/|g' $(ECO2_BUILD)/port_table.rst \
	    | cmp - doc/port_table.rst && echo "own check: the port table of ECO 2 is the release's" \
	    || { echo "own check: ECO 2 changed the port table"; status=1; }; \
	$(ECO2_MAKE) latency-check LATENCY_OUT=build/latency_check_eco2 || { echo "own check latency-check (ECO 2) failed"; status=1; }; \
	$(ECO2_MAKE) clock-check || { echo "own check clock-check (ECO 2) failed"; status=1; }; \
	$(ECO2_MAKE) model-check-views || { echo "own check model-check-views (ECO 2) failed"; status=1; }; \
	$(ECO2_MAKE) antenna-check || { echo "own check antenna-check (ECO 2) failed"; status=1; }; \
	cat $(ECO1_USED) $(ECO2_USED) > $(ECO2_BUILD)/reports/spares_used.txt; \
	$(ECO2_MAKE) spare-report SPARE_USED=$(ECO2_BUILD)/reports/spares_used.txt || { echo "own check spare-report (ECO 2) failed"; status=1; }; \
	exit $$status
