# ofdmrx: model, bench, flow and sign-off
include flow/flow.mk
include flow/sky130.mk
include flow/checks.mk

SIGNOFF ?= signoff
CONFIG := signoff/ofdmrx.toml
CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: model-check cases function early ci-floorplan ci

# Reference model
model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/check_interpolator.py

cases:
	$(PYTHON) model/gen_cases.py

# Sign-off groups that need only the sources
function:
	$(SIGNOFF) run $(CONFIG) --only $(CI_CHECKS) --out build/signoff/function

# Constraints and taps on the placed database
early: $(BUILD)/placed.odb
	$(SIGNOFF) run $(CONFIG) --early $(BUILD)/placed.odb

# Floorplan and scan targets on the legalized placement, since global
# placement still leaves cells in the macro keep-outs
ci-floorplan: $(BUILD)/placed.odb
	$(MAKE) check-floorplan CHECK_ODB=$(BUILD)/placed.odb

# Every landing
ci: model-check function ci-place early ci-floorplan
