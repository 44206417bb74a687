# ofdmrx after ECO 1, on the sources that make eco1-src patches
include = ["signoff/ofdmrx_eco1.limits.toml", "signoff/power_sources.toml", "signoff/ofdmrx_common.toml"]
design = "build/ofdmrx_eco1/src/design.json"
patience = 4

# The physical ECO stage's build folder; -D build=... judges a database built elsewhere
[vars]
build = "build/ofdmrx_eco1"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# Committed hand-off views, refreshed by make views, against the ones just built
[[rebuilt]]
committed = "views/ofdmrx.lef"
built = "$build/handoff/ofdmrx.lef"

[[rebuilt]]
committed = "views/ofdmrx_*.lib"
built = "$build/handoff/ofdmrx_*.lib"
