# Checks that sign-off does not make: four-state simulation, the sky130 to IHP
# port's cycle comparison and its memory and clock-gate table.
# Include after flow/flow.mk and flow/sky130.mk, whose netlist rules these use.

PYTHON ?= python3
BUILD ?= build/ofdmrx
SKY130_OUT ?= build/sky130
CHECKS_OUT ?= build/checks
# Both port results are taken on the routed netlist, which the finish stage writes beside final.odb
IHP_NETLIST ?= $(BUILD)/final.v
XCHECK_NETLISTS ?= $(BUILD)/synth.v $(BUILD)/final.v
SKY130_NETLIST ?= $(SKY130_OUT)/synth.v
# Verilator threads for result1, split between the two builds
CHECK_JOBS ?= 4
# The design whose RTL and bench the checks read
CHECK_DESIGN ?= $(DESIGN_JSON)

.PHONY: xcheck result1 port-table

# Four-state idle and register access, RTL and the IHP netlists before and after layout
xcheck: $(XCHECK_NETLISTS)
	@status=0; \
	for netlist in $(XCHECK_NETLISTS); do \
	    $(PYTHON) scripts/xcheck.py --netlist $$netlist --design $(CHECK_DESIGN) --out $(CHECKS_OUT)/xcheck_$$(basename $$netlist .v) || status=1; \
	done; exit $$status

# Result 1: both netlists, same workload, every output pin every core cycle. The routed netlist has
# its chains stitched, so in functional mode scan_out shows the last flop of each chain, where the
# sky130 netlist, synthesized without scan, ties it low. scan-check covers those pins.
RESULT1_IGNORE ?= scan_out
result1: $(IHP_NETLIST) $(SKY130_NETLIST)
	$(PYTHON) scripts/result1.py --ihp $(IHP_NETLIST) --sky130 $(SKY130_NETLIST) --design $(CHECK_DESIGN) \
	    --out $(CHECKS_OUT)/result1 --jobs $(CHECK_JOBS) $(addprefix --ignore ,$(RESULT1_IGNORE))

# Result 2: memories and clock gates of both netlists
PORT_TABLE ?= doc/port_table.rst
port-table: $(IHP_NETLIST) $(SKY130_NETLIST)
	$(PYTHON) scripts/port_table.py --sky130 $(SKY130_NETLIST) --ihp $(IHP_NETLIST) --design $(CHECK_DESIGN) --out $(PORT_TABLE)

# Scan shift: every chain of the laid-out netlist, traced and shifted through.
# final.v has no rule (the finish stage writes it beside final.odb), so a missing netlist is reported by the script.
SCAN_NETLIST ?= $(BUILD)/final.v
SCAN_OUT ?= build/scan_check
SCAN_JOBS ?= 2

.PHONY: scan-check

scan-check:
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --design $(CHECK_DESIGN) --out $(SCAN_OUT) --jobs $(SCAN_JOBS)

# Buffer read to port and phase update latency, on the RTL bench with tests/latency_monitor.sv bound in
LATENCY_OUT ?= build/latency_check
LATENCY_JOBS ?= 2

.PHONY: latency-check

latency-check:
	$(PYTHON) scripts/latency_check.py --design $(CHECK_DESIGN) --out $(LATENCY_OUT) --jobs $(LATENCY_JOBS)

# Utilization, clock skew at the port registers and insertion delay, on CLOCK_ODB with the hand-off's
# extracted parasitics. With both SPEF settings empty, parasitics are estimated from the placement.
CLOCK_ODB ?= $(BUILD)/final.odb
CLOCK_SPEF_SLOW ?= $(HANDOFF)/$(TOP)_slow.spef
CLOCK_SPEF_FAST ?= $(HANDOFF)/$(TOP)_fast.spef
CLOCK_PORT_SKEW_PS ?= 500
# Release 1.1 bars on the core clock's register insertion at the slow corner, deliberate skew included
CLOCK_INSERTION_CLOCK ?= core_clk
CLOCK_INSERTION_MEAN_NS ?= 2.5
CLOCK_INSERTION_SPREAD_NS ?= 0.6
CLOCK_REPORT ?= $(BUILD)/reports/clock_check.txt

.PHONY: clock-check

clock-check: $(BUILD)/kit.tcl
	@mkdir -p $(BUILD)/logs
	@rm -f $(CLOCK_REPORT)
	CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF_SLOW=$(CLOCK_SPEF_SLOW) CLOCK_SPEF_FAST=$(CLOCK_SPEF_FAST) \
	    CLOCK_PORT_SKEW_PS=$(CLOCK_PORT_SKEW_PS) CLOCK_REPORT=$(CLOCK_REPORT) \
	    CLOCK_INSERTION_CLOCK=$(CLOCK_INSERTION_CLOCK) CLOCK_INSERTION_MEAN_NS=$(CLOCK_INSERTION_MEAN_NS) \
	    CLOCK_INSERTION_SPREAD_NS=$(CLOCK_INSERTION_SPREAD_NS) \
	    UTILIZATION_LOW=$(UTILIZATION_LOW) UTILIZATION_HIGH=$(UTILIZATION_HIGH) \
	    $(OPENROAD_RUN) flow/clock_report.tcl > $(BUILD)/logs/clock_report.log 2>&1; \
	    status=$$?; test -f $(CLOCK_REPORT) && cat $(CLOCK_REPORT); grep "^Error" $(BUILD)/logs/clock_report.log; \
	    test $$status -eq 0 || grep -q "^Clock check: FAIL" $(BUILD)/logs/clock_report.log \
	    || echo "Clock check: FAIL, the script stopped (see $(BUILD)/logs/clock_report.log)"; exit $$status

# Tie net spans on the final database (a report, with no bar)
TIE_ODB ?= $(BUILD)/final.odb
.PHONY: tie-report

tie-report: $(BUILD)/kit.tcl
	@mkdir -p $(BUILD)/logs
	TIE_ODB=$(TIE_ODB) $(OPENROAD_RUN) flow/tie_report.tcl > $(BUILD)/logs/tie_report.log 2>&1; \
	    status=$$?; grep "^Tie report\|^Error" $(BUILD)/logs/tie_report.log; exit $$status

# Antenna ratios on the GDS, with the metal and the gates inside the SRAMs. check_antennas sees
# neither, and the kit's deck counts a driver that only a higher metal joins.
ANTENNA_GDS ?= $(BUILD)/final.gds
ANTENNA_DEF ?= $(BUILD)/final.def
ANTENNA_OUT ?= $(BUILD)/antenna_check
ANTENNA_THREADS ?= 4
.PHONY: antenna-check

antenna-check: $(BUILD)/kit.tcl
	$(PYTHON) scripts/antenna_check.py --gds $(ANTENNA_GDS) --def $(ANTENNA_DEF) --kit $(BUILD)/kit.tcl --top $(TOP) \
	    --out $(ANTENNA_OUT) --threads $(ANTENNA_THREADS)

# Spare clusters on the final database: contents, ties, placement and reach. SPARE_USED names a
# file that lists the spares a metal-only change connected.
SPARE_ODB ?= $(BUILD)/final.odb
SPARE_USED ?=
.PHONY: spare-report

spare-report:
	@mkdir -p $(BUILD)/logs
	@$(OPENROAD) -python -no_splash flow/spare_report.py $(SPARE_ODB) $(SPARE_REACH_UM) $(SPARE_USED) \
	    > $(BUILD)/logs/spare_report.log 2>&1; status=$$?; grep "^Spare report" $(BUILD)/logs/spare_report.log; \
	    test $$status -eq 0 && grep -q "^Spare report: PASS" $(BUILD)/logs/spare_report.log
