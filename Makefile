# ofdmrx: model, bench, flow and sign-off
include flow/flow.mk
include flow/sky130.mk
include flow/checks.mk
include flow/eco1.mk
include flow/eco1_layout.mk
include flow/eco2.mk

SIGNOFF ?= signoff
CONFIG := signoff/ofdmrx.toml
CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: model-check cases function early ci-early ci-floorplan ci ci-function ci-layout signoff signoff-commands signoff-command own-checks own-checks-all

# Reference model
model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/check_interpolator.py

cases:
	$(PYTHON) model/gen_cases.py

# Sign-off groups that need only the sources
function:
	$(SIGNOFF) run $(CONFIG) --only $(CI_CHECKS) --out build/signoff/function

# Constraints and taps on a placed database: the repaired placement by default. CI takes the
# legalized global placement, which saves the repair stage's quarter of an hour.
EARLY_ODB ?= $(BUILD)/placed.odb
early: $(EARLY_ODB)
	$(SIGNOFF) run $(CONFIG) --early $(EARLY_ODB)

# Floorplan and scan targets on the legalized global placement, since global
# placement alone still leaves cells in the macro keep-outs
ci-floorplan: $(BUILD)/legal.odb
	$(MAKE) check-floorplan CHECK_ODB=$(BUILD)/legal.odb

ci-early: $(BUILD)/legal.odb
	$(MAKE) early EARLY_ODB=$(BUILD)/legal.odb

# Every landing. The sign-off groups on the sources and the flow share no files, so they run side by side.
ci:
	$(MAKE) -j2 ci-function ci-layout

# The ECOs after the frozen sources' checks, in the same job slot, so that the flow still starts at once
ci-function: model-check function
	$(MAKE) eco1-model-check eco1-function
	$(MAKE) eco2-model-check eco2-function

ci-layout:
	$(MAKE) ci-place
	$(MAKE) ci-early
	$(MAKE) ci-floorplan

# Sign-off from a clean checkout: layout to GDS and the hand-off views, the
# command on every check, then the checks that sign-off does not make.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=

# The release, ECO 1 and ECO 2: the layouts first, then the three configurations one after another
# beside the own checks. Three sign-off runs at once ran out of memory in the DRC deck.
SIGNOFF_JOBS ?= 6

signoff: gds handoff eco1-handoff eco1-synth eco2-handoff eco2-synth
	@$(MAKE) -k -j2 signoff-commands own-checks-all

signoff-commands:
	@status=0; for target in signoff-command signoff-eco1-command signoff-eco2-command; do \
	    $(MAKE) $$target || status=1; \
	done; exit $$status

signoff-command:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

own-checks-all:
	@status=0; $(MAKE) own-checks || status=1; $(MAKE) own-checks-eco1 || status=1; \
	$(MAKE) own-checks-eco2 || status=1; exit $$status

own-checks:
	@status=0; \
	for check in scan-check xcheck result1 port-table latency-check clock-check model-check-views spare-report antenna-check; do \
	    $(MAKE) $$check || { echo "own check $$check failed"; status=1; }; \
	done; exit $$status
