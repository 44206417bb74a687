# ECO 1, metal only: STATE bits 4:2 read the pending map count, from the spare cells of the
# release database ECO1_BASE/final.odb. Writes ECO1/final.odb, final.def, final.v and final.sdc;
# the GDS and the other hand-off views come from the base's rules (make eco1-handoff).

ECO1 ?= build/$(DESIGN)_eco1
ECO1_BASE ?= build/$(DESIGN)

.PHONY: eco1 eco1-layout eco1-check

eco1: eco1-handoff
eco1-layout: $(ECO1)/final.odb

# Keyed on the base's kit set-up, whatever BUILD is. The ECO's own sessions (ECO1_BUILT=1) take
# its final database as built.
ifndef ECO1_BUILT
$(ECO1)/eco1.key: $(ECO1_BASE)/final.odb $(ECO1_BASE)/kit.tcl FORCE
	@mkdir -p $(ECO1)/logs
	@$(STAMP) $@ flow/eco1.tcl flow/eco1_route.tcl flow/eco1_splice.tcl flow/extract.tcl $(RCX_RULES) \
	    $(ECO1_BASE)/final.odb flow/common.tcl $(ECO1_BASE)/kit.tcl $(SDC_FILES) -- NUM_THREADS=$(NUM_THREADS) \
	    MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) DRT_END_ITER=$(DRT_END_ITER)

$(ECO1)/final.odb: $(ECO1)/eco1.key
	KIT=$(abspath $(ECO1_BASE))/kit.tcl ECO1_BASE=$(ECO1_BASE) ECO1_OUT=$(ECO1) $(OPENROAD_RUN) flow/eco1.tcl \
	    > $(ECO1)/logs/eco1.log 2>&1 || { tail -30 $(ECO1)/logs/eco1.log; exit 1; }
	@grep -h "^ECO 1:" $(ECO1)/logs/eco1.log
endif

# The new read inputs simulated against the start netlist at every address. The start netlist is
# the one the finish stage wrote beside ECO1_BASE/final.odb.
eco1-check: $(ECO1)/final.odb
	$(PYTHON) scripts/eco1_check.py --base $(ECO1_BASE)/final.v --eco $(ECO1)/final.v --out $(ECO1)/check
