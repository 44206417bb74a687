# Settings that ofdmrx and its ECO configurations share: macros, modes, port budgets, scan,
# crossings, allowed structures and power goals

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

# Scan ports: the tester drives and strobes at 20% of the chain clock's period, in both modes
[[timing.port]]
name = ["scan_in*"]
input_pct = [0, 20]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 20]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_pct = [0, 20]

# Functional ports keep their board budgets at the shift clock
[[timing.port]]
name = ["sc_*"]
modes = ["shift"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["llr_*"]
modes = ["shift"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["map_*"]
modes = ["shift"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

# Both estimators load half from the same cfg_alpha, clock and reset, so synthesis keeps one copy:
# the flop is named after u_chest1.half and its output net after u_chest0.half. The rtl check
# pairs that copy with u_chest1.half only, so u_chest0.half is listed here as moved.
[[retimed]]
registers = ["u_chest0.half*"]
reason = "synthesis merged u_chest0.half into the equal u_chest1.half (same cfg_alpha, clock and reset), so one flop drives both estimators"

# Clock-domain crossings. Registers go by instance name, which synthesis ends in $_DFF...: the
# output nets carry the names of the ports they drive.
[[crossing]]
scheme = "synchroniser"
from = ["u_core_rst.stage2$*", "u_regs.irq_core$*", "u_cdc.acknowledge$*"]
reason = "core reset state, interrupt and acknowledge into the fabric clock through u_core_state_sync, u_irq_sync and u_cdc.u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request$*"]
reason = "register request into the core clock through u_cdc.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.address*", "u_cdc.write$*", "u_cdc.wdata*"]
reason = "payload loaded only when a transfer starts and held while the request is up; the core uses it after u_cdc.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.rdata*"]
reason = "read data held from the access until the request falls; the fabric takes it after u_cdc.u_acknowledge_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through u_core_rst and u_fab_rst"

# AHB inputs the slave does not use: word accesses are decoded on ahb_haddr[11:2], SEQ is taken
# like NONSEQ, every beat of a burst is a single transfer, and ahb_hprot is not checked
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot"]
reason = "the interface specification decodes word accesses on ahb_haddr[11:2], takes SEQ like NONSEQ, treats every burst beat as a single transfer and does not check ahb_hprot"

# Power goals on the sustained workload, from release 1.1 on (release 1.0: clock 60.1 mW, total 119.8 mW)
[[goal]]
figure = "clock_power_mw"
max = 30

[[goal]]
figure = "power_mw"
max = 95
