# sky130 reference synthesis: the design's file list with the sky130 wrappers
# in place of the IHP ones. Use: make -f flow/sky130.mk synth-sky130

DESIGN_JSON ?= design.json
SKY130_OUT ?= build/sky130
SKY130_PERIOD_PS ?= 8700

SKY130_TOP := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON) 2>/dev/null)
SKY130_FILES := $(subst /ihp/,/sky130/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null))

.PHONY: synth-sky130
synth-sky130: $(SKY130_OUT)/synth.v

$(SKY130_OUT)/synth.v: $(DESIGN_JSON) $(SKY130_FILES) flow/sky130_synth.tcl
	@test -n "$(SKY130_FILES)" || { echo "sky130: no files listed in $(DESIGN_JSON)"; exit 1; }
	mkdir -p $(SKY130_OUT)
	TMPDIR=/tmp RTL_FILES="$(SKY130_FILES)" TOP=$(SKY130_TOP) PERIOD_PS=$(SKY130_PERIOD_PS) OUT=$(SKY130_OUT) \
		yosys -q -l $(SKY130_OUT)/synth.log -c flow/sky130_synth.tcl
	@grep -E 'cells$$|Chip area' $(SKY130_OUT)/synth_stat.txt
