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
PLACE_ROUTABILITY ?= 0
SETUP_MARGIN ?= 0.10
REPAIR_TNS ?= 100
MAX_ROUTING_LAYER ?= TopMetal1
HOLD_MARGIN ?= 0.04
# Clock distribution: heads from 200 um regions, at most 64 registers each, small groups joined
# within three regions; repeaters past 1,000 um; heads more than 0.40 ns early get buf_2 pads
CTS_REGION_UM ?= 200
CTS_GATE_LOADS ?= 64
CTS_MERGE_REGIONS ?= 3
CTS_FREE_HEAD ?= sg13g2_buf_2
CLOCK_TRUNK_UM ?= 1000
CTS_WINDOW ?= 0.40
CTS_PAD_STEP ?= 0.13
CTS_PAD_BUF ?= sg13g2_buf_2
DRT_END_ITER ?= 10
# Spare clusters: every row point within this Manhattan distance of one
SPARE_REACH_UM ?= 250
MAX_SLEW ?= 0.8
# ABC's delay target. A tighter one (5,500) took its deepest paths from 7.2 to 6.5 ns unloaded,
# but placed timing came out worse (WNS -4.0 against -3.6 ns), so it stays at the period.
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
export PLACE_ROUTABILITY
export SETUP_MARGIN
export REPAIR_TNS
export MAX_ROUTING_LAYER
export HOLD_MARGIN
export CTS_REGION_UM
export CTS_GATE_LOADS
export CTS_MERGE_REGIONS
export CTS_FREE_HEAD
export CLOCK_TRUNK_UM
export CTS_WINDOW
export CTS_PAD_STEP
export CTS_PAD_BUF
export DRT_END_ITER
export SPARE_REACH_UM
export MAX_SLEW
export CONSTRAINTS_DIR := constraints
# abc hangs on a long TMPDIR
export TMPDIR := /tmp

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_THREADS)

.PHONY: kit synth floorplan pdn global_place place cts global_route detail_route ci-place check-floorplan clean-flow FORCE

place: $(BUILD)/placed.odb $(BUILD)/reports/placed.png

kit: $(BUILD)/kit.tcl
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
global_place: $(BUILD)/global.odb
cts: $(BUILD)/cts.odb
global_route: $(BUILD)/grt.odb $(BUILD)/reports/congestion.png
detail_route: $(BUILD)/route.odb

FORCE:

# Kit: rewritten only when the kit or the macro list changes
$(BUILD)/kit.tcl: FORCE
	@mkdir -p $(BUILD)/logs
	@$(PYTHON) flow/kit.py $@ $(MACROS)

# ECO after routing: setup by sizing and hold by delay cells, on extracted parasitics. The floors
# are the slack that release 1.0 signed off (+0.058 ns setup, +0.025 ns hold), which each release
# must keep, and the stage runs rounds until every scene reaches them. It repairs to margins about
# 10 ps above the floors.
ECO_HOLD_MARGIN ?= 0.035
ECO_SETUP_MARGIN ?= 0.07
ECO_HOLD_FLOOR ?= 0.025
ECO_SETUP_FLOOR ?= 0.058
ECO_ROUNDS ?= 3
export ECO_HOLD_MARGIN
export ECO_SETUP_MARGIN
export ECO_HOLD_FLOOR
export ECO_SETUP_FLOOR
export ECO_ROUNDS
RCX_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export RCX_RULES

# The stages up to the final database. With FINAL_BUILT=1 make takes BUILD/final.odb as built and
# leaves the stages before it alone: the hand-off views of a metal-only ECO are made so from the
# ECO's own final database.
ifndef FINAL_BUILT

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
	@grep -h "^[A-Z][A-Za-z]*:" $(BUILD)/logs/$(1).log || true
endef

$(eval $(call openroad_stage,floorplan,floorplan,$(BUILD)/synth.v,flow/scan.tcl $(SDC_FILES)))
$(eval $(call openroad_stage,pdn,pdn,$(BUILD)/floorplan.odb))
$(eval $(call openroad_stage,global_place,global,$(BUILD)/pdn.odb,flow/scan.tcl $(SDC_FILES),PLACE_DENSITY=$(PLACE_DENSITY) PLACE_ROUTABILITY=$(PLACE_ROUTABILITY)))
$(eval $(call openroad_stage,legalize,legal,$(BUILD)/global.odb))
$(eval $(call openroad_stage,place,placed,$(BUILD)/global.odb,$(SDC_FILES) flow/spares.tcl,SETUP_MARGIN=$(SETUP_MARGIN) REPAIR_TNS=$(REPAIR_TNS) \
    MAX_SLEW=$(MAX_SLEW) SPARE_REACH_UM=$(SPARE_REACH_UM)))
$(eval $(call openroad_stage,cts,cts,$(BUILD)/placed.odb,$(SDC_FILES),SETUP_MARGIN=$(SETUP_MARGIN) REPAIR_TNS=$(REPAIR_TNS) \
    HOLD_MARGIN=$(HOLD_MARGIN) MAX_SLEW=$(MAX_SLEW) CTS_REGION_UM=$(CTS_REGION_UM) CTS_GATE_LOADS=$(CTS_GATE_LOADS) \
    CTS_MERGE_REGIONS=$(CTS_MERGE_REGIONS) CTS_FREE_HEAD=$(CTS_FREE_HEAD) CLOCK_TRUNK_UM=$(CLOCK_TRUNK_UM) \
    CTS_WINDOW=$(CTS_WINDOW) CTS_PAD_STEP=$(CTS_PAD_STEP) CTS_PAD_BUF=$(CTS_PAD_BUF)))
$(eval $(call openroad_stage,global_route,grt,$(BUILD)/cts.odb,$(SDC_FILES) flow/route_capacity.tcl flow/macro_diodes.tcl,MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
    REPAIR_TNS=$(REPAIR_TNS) HOLD_MARGIN=$(HOLD_MARGIN) MAX_SLEW=$(MAX_SLEW)))
$(eval $(call openroad_stage,detail_route,route,$(BUILD)/grt.odb,$(SDC_FILES),MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
    DRT_END_ITER=$(DRT_END_ITER)))


.PHONY: eco finish gds handoff

eco: $(BUILD)/eco.odb
$(eval $(call openroad_stage,eco,eco,$(BUILD)/route.odb,$(SDC_FILES) flow/extract.tcl flow/route_capacity.tcl $(RCX_RULES),MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
    DRT_END_ITER=$(DRT_END_ITER) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
    ECO_HOLD_FLOOR=$(ECO_HOLD_FLOOR) ECO_SETUP_FLOOR=$(ECO_SETUP_FLOOR) ECO_ROUNDS=$(ECO_ROUNDS)))

finish: $(BUILD)/final.odb
$(eval $(call openroad_stage,finish,final,$(BUILD)/eco.odb,$(SDC_FILES)))

endif

# GDS: the final DEF with the kit's cell and SRAM layouts
gds: $(BUILD)/final.gds

$(BUILD)/gds.key: $(BUILD)/final.odb $(BUILD)/kit.tcl FORCE
	@$(STAMP) $@ flow/gds.py $(BUILD)/final.def $(BUILD)/kit.tcl

$(BUILD)/final.gds: $(BUILD)/gds.key
	$(PYTHON_EXE) flow/gds.py $(BUILD)/kit.tcl $(BUILD)/final.def $@ > $(BUILD)/logs/gds.log 2>&1 \
	    || { tail -30 $(BUILD)/logs/gds.log; exit 1; }
	@grep -h "^gds:" $(BUILD)/logs/gds.log

# Hand-off views: abstract, timing model and parasitics per corner, netlists, constraints per mode and GDS
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)
# First line of the abstract and the timing models. The LEF is compared word for word with its
# committed copy, so the line is written into the built file and not only into views/.
VIEWS ?= views
VIEW_NOTE := Generated by make handoff from the final database and copied to $(VIEWS)/ by make views. Do not edit.
LEF_NOTE := \# $(VIEW_NOTE)
LIB_NOTE := /* $(VIEW_NOTE) */

handoff: $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP)_$(mode).sdc) \
    $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP)_pwr.v $(HANDOFF)/$(TOP)_pins.txt $(HANDOFF)/$(TOP).gds

# The timing models see their inputs driven ideally, since the block above brings its own drivers
$(BUILD)/model.sdc: $(BUILD)/final.odb
	grep -v "^set_driving_cell" $(BUILD)/final.sdc > $@

# OpenROAD sessions on the final database: $(1) name, $(2) script in flow/, $(3) other inputs,
# $(4) settings, $(5) views it writes, $(6) a command run after it
define handoff_session
$(BUILD)/handoff_$(1).key: $(BUILD)/final.odb $(OPENROAD_COMMON) $(3) FORCE
	@$(STAMP) $$@ flow/$(2).tcl $(BUILD)/final.odb $(OPENROAD_COMMON) $(3) -- NUM_THREADS=$(NUM_THREADS) $(4)

$(5) &: $(BUILD)/handoff_$(1).key
	@mkdir -p $(HANDOFF)
	$(4) $(OPENROAD_RUN) flow/$(2).tcl > $(BUILD)/logs/handoff_$(1).log 2>&1 \
	    || { tail -30 $(BUILD)/logs/handoff_$(1).log; exit 1; }
	$(6)
	@grep -h "^Handoff:" $(BUILD)/logs/handoff_$(1).log
endef

# One extraction gives the three corners' files, which the sessions below read
$(eval $(call handoff_session,parasitics,handoff_extract,flow/extract.tcl $(RCX_RULES),,$(HANDOFF_SPEFS)))

$(eval $(call handoff_session,layout,handoff_layout,,,$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP)_pwr.v,\
    sed -i '1i $(LEF_NOTE)' $(HANDOFF)/$(TOP).lef))

# Pin positions by bus and the supply straps, for the integration notes
$(eval $(call handoff_session,pins,pin_map,,PIN_MAP=$(HANDOFF)/$(TOP)_pins.txt,$(HANDOFF)/$(TOP)_pins.txt))

# One session per corner for the timing models, one per mode for the constraints
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_session,$(corner),handoff,\
    $(BUILD)/model.sdc $(HANDOFF)/$(TOP)_$(corner).spef,CORNER=$(corner),$(HANDOFF)/$(TOP)_$(corner).lib,\
    sed -i '1i $(LIB_NOTE)' $(HANDOFF)/$(TOP)_$(corner).lib)))

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_session,$(mode),handoff_sdc,\
    $(SDC_FILES) $(HANDOFF)/$(TOP)_slow.spef $(HANDOFF)/$(TOP)_fast.spef,MODE=$(mode),$(HANDOFF)/$(TOP)_$(mode).sdc)))

$(HANDOFF)/$(TOP).v: $(BUILD)/final.odb
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/final.v $@

$(HANDOFF)/$(TOP).gds: $(BUILD)/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

# Committed views: the abstract and the timing models, checked and copied as built
.PHONY: views abstract-check model-check-views

views: $(HANDOFF)/$(TOP).lef $(HANDOFF_LIBS) abstract-check
	@mkdir -p $(VIEWS)
	cp $(HANDOFF)/$(TOP).lef $(HANDOFF_LIBS) $(VIEWS)/

ABSTRACT ?= $(HANDOFF)/$(TOP).lef
abstract-check: $(HANDOFF)/$(TOP).v
	$(PYTHON) scripts/check_abstract.py $(ABSTRACT) $(HANDOFF)/$(TOP).v

# Timing models against the block's own timing on the final database and the same parasitics
MODEL_CHECK := $(BUILD)/reports/model_check
model-check-views: $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(BUILD)/model.sdc
	@mkdir -p $(MODEL_CHECK)
	@for corner in $(HANDOFF_CORNERS); do \
	    CORNER=$$corner MODEL_CHECK=$(MODEL_CHECK) $(OPENROAD_RUN) flow/model_check.tcl \
	        > $(BUILD)/logs/model_check_$$corner.log 2>&1 \
	        || { tail -30 $(BUILD)/logs/model_check_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/model_check.py $(MODEL_CHECK) $(HANDOFF) $(TOP) $(HANDOFF_CORNERS)

$(BUILD)/reports/placed.png: $(BUILD)/placed.odb
	$(PYTHON_EXE) flow/images.py $(BUILD)/kit.tcl $(BUILD)/placed.def $@ $(BUILD)/reports/density.png

$(BUILD)/reports/congestion.png: $(BUILD)/grt.odb flow/congestion_image.py
	$(PYTHON_EXE) flow/congestion_image.py $(BUILD)/reports/grt_congestion.csv $@

# CI: through global placement, then constraints, macros and supplies in every mode
ci-place: $(BUILD)/global.odb
	@status=0; for mode in func shift; do \
	    MODE=$$mode $(OPENROAD_RUN) flow/ci_place.tcl > $(BUILD)/logs/ci_place_$$mode.log 2>&1 || status=1; \
	    grep -E "^(CI|Error|Warning: There)" $(BUILD)/logs/ci_place_$$mode.log; \
	done; exit $$status

# Floorplan and scan targets on the placed database, or on CHECK_ODB
CHECK_ODB ?= $(BUILD)/placed.odb
UTILIZATION_LOW ?= 0.50
UTILIZATION_HIGH ?= 0.65
MACRO_HALO ?= 30
MACRO_PIN_HALO ?= 30
check-floorplan: $(BUILD)/kit.tcl
	CHECK_ODB=$(CHECK_ODB) UTILIZATION_LOW=$(UTILIZATION_LOW) UTILIZATION_HIGH=$(UTILIZATION_HIGH) \
	    MACRO_HALO=$(MACRO_HALO) MACRO_PIN_HALO=$(MACRO_PIN_HALO) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	    $(OPENROAD_RUN) flow/check_floorplan.tcl > $(BUILD)/logs/check_floorplan.log 2>&1; \
	    status=$$?; grep -E "^(Check floorplan|Error)" $(BUILD)/logs/check_floorplan.log; exit $$status

clean-flow:
	rm -rf $(BUILD)

# IR-drop feed points for sign-off, from the power grid (signoff/power_sources.toml is committed)
power-sources: $(BUILD)/pdn.odb
	SOURCES_OUT=signoff/power_sources.toml $(OPENROAD_RUN) flow/power_sources.tcl > $(BUILD)/logs/power_sources.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/power_sources.log; exit 1; }
	@grep -h "^Power sources" $(BUILD)/logs/power_sources.log
