include = "signoff/ofdmrx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ofdmrx/synth.v"
odb = "build/ofdmrx/final.odb"
gds = "build/ofdmrx/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Scan is stitched in the layout; functional comparisons hold it off
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and scan_en and test_mode only select test behaviour"
