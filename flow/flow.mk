# Physical flow for ofdmrx on IHP SG13G2, included by the top Makefile.
# Each stage runs again only when the content of its inputs changes: its key
# (BUILD/STAGE.key, see scripts/stamp.py) holds their hashes and settings.

DESIGN ?= ofdmrx
TOP ?= ofdmrx
DESIGN_JSON ?= design.json
BUILD ?= build/$(DESIGN)
NUM_THREADS ?= 8
UTILIZATION ?= 0.52
PLACE_DENSITY ?= 0.60
SYNTH_PERIOD_PS ?= 8700

PYTHON ?= python3
# The Python with the klayout module, for pictures
PYTHON_EXE ?= $(PYTHON)
YOSYS ?= yosys
OPENROAD ?= openroad
STAMP := $(PYTHON) scripts/stamp.py

design_key = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("$(1)", [])))' $(DESIGN_JSON))
RTL_FILES = $(call design_key,files)
MACROS ?= $(call design_key,macros)
SDC_FILES := $(wildcard constraints/*.sdc)
OPENROAD_COMMON := flow/common.tcl $(BUILD)/kit.tcl

export KIT := $(abspath $(BUILD))/kit.tcl
export BUILD
export TOP
export NUM_THREADS
export UTILIZATION
export PLACE_DENSITY
export CONSTRAINTS_DIR := constraints
# abc hangs on a long TMPDIR
export TMPDIR := /tmp

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_THREADS)

.PHONY: kit synth floorplan pdn global_place place ci-place clean-flow FORCE

place: $(BUILD)/placed.odb $(BUILD)/reports/placed.png

kit: $(BUILD)/kit.tcl
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
global_place: $(BUILD)/global.odb

FORCE:

# Kit: rewritten only when the kit or the macro list changes
$(BUILD)/kit.tcl: FORCE
	@mkdir -p $(BUILD)/logs
	@$(PYTHON) flow/kit.py $@ $(MACROS)

# Synthesis
$(BUILD)/synth.key: $(BUILD)/kit.tcl FORCE
	@test -f $(DESIGN_JSON) || { echo "flow: $(DESIGN_JSON) is missing"; exit 1; }
	@$(STAMP) $@ flow/synth.tcl flow/synth_report.py $(BUILD)/kit.tcl $(DESIGN_JSON) $(RTL_FILES) \
	    -- TOP=$(TOP) SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS)

$(BUILD)/synth.v: $(BUILD)/synth.key
	RTL_FILES="$(RTL_FILES)" PERIOD_PS=$(SYNTH_PERIOD_PS) OUT=$(BUILD) \
	    $(YOSYS) -c flow/synth.tcl > $(BUILD)/logs/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	$(PYTHON) flow/synth_report.py $(BUILD)/synth.json $(BUILD)/kit.tcl $(TOP) > $(BUILD)/synth_report.txt
	@head -12 $(BUILD)/synth_report.txt

# OpenROAD stages: $(1) script in flow/, $(2) database it writes, $(3) database it starts from,
# $(4) other inputs, $(5) settings
define openroad_stage
$(BUILD)/$(2).key: $(3) $(OPENROAD_COMMON) FORCE
	@$(STAMP) $$@ flow/$(1).tcl $(3) $(OPENROAD_COMMON) $(4) -- NUM_THREADS=$(NUM_THREADS) $(5)

$(BUILD)/$(2).odb: $(BUILD)/$(2).key
	$(OPENROAD_RUN) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 \
	    || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }
	@grep -h "^[A-Z][a-z]*:" $(BUILD)/logs/$(1).log || true
endef

$(eval $(call openroad_stage,floorplan,floorplan,$(BUILD)/synth.v,flow/scan.tcl $(SDC_FILES),UTILIZATION=$(UTILIZATION)))
$(eval $(call openroad_stage,pdn,pdn,$(BUILD)/floorplan.odb))
$(eval $(call openroad_stage,global_place,global,$(BUILD)/pdn.odb,flow/scan.tcl $(SDC_FILES),PLACE_DENSITY=$(PLACE_DENSITY)))
$(eval $(call openroad_stage,place,placed,$(BUILD)/global.odb,$(SDC_FILES)))

# Clock tree, routing and finish join the same way, each starting from the database before it

$(BUILD)/reports/placed.png: $(BUILD)/placed.odb
	$(PYTHON_EXE) flow/images.py $(BUILD)/kit.tcl $(BUILD)/placed.def $@ $(BUILD)/reports/density.png

# CI: through global placement, then constraints, macros and supplies in every mode
ci-place: $(BUILD)/global.odb
	@status=0; for mode in func shift; do \
	    MODE=$$mode $(OPENROAD_RUN) flow/ci_place.tcl > $(BUILD)/logs/ci_place_$$mode.log 2>&1 || status=1; \
	    grep -E "^(CI|Error|Warning: There)" $(BUILD)/logs/ci_place_$$mode.log; \
	done; exit $$status

clean-flow:
	rm -rf $(BUILD)
