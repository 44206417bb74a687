include = ["signoff/ofdmrx.limits.toml", "signoff/power_sources.toml", "signoff/ofdmrx_common.toml"]
design = "design.json"
patience = 4

# The flow's build folder; -D build=... judges a database built elsewhere
[vars]
build = "build/ofdmrx"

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
