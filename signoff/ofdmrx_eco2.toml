# ofdmrx after ECO 2, on the sources that make eco2-src patches
include = ["signoff/ofdmrx_eco2.limits.toml", "signoff/power_sources.toml", "signoff/ofdmrx_common.toml"]
design = "build/ofdmrx_eco2/src/design.json"
patience = 4

# The physical ECO stage's build folder; -D build=... judges a database built elsewhere
[vars]
build = "build/ofdmrx_eco2"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# Metal-only: against the routed ECO 1 database, the ports, pins, outline, every cell and its
# place (fill too) and the clock tree stay, and so do the wires and vias of the layers that the
# change does not use. The change is wired on Metal1 to Metal5 and Via1 to Via4.
[frozen]
start = "build/ofdmrx_eco1/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Cont", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# Committed hand-off views of the ECO, refreshed by make eco2-views, against the ones just built
[[rebuilt]]
committed = "views/eco2/ofdmrx.lef"
built = "$build/handoff/ofdmrx.lef"

[[rebuilt]]
committed = "views/eco2/ofdmrx_*.lib"
built = "$build/handoff/ofdmrx_*.lib"
