# ofdmrx

The ofdmrx block is the back end of a dual-antenna OFDM receiver with adaptive
bit loading, for IHP SG13G2 at 115 MHz (8.70 ns at the slow corner, 1.08 V,
125 C). Each core cycle it takes one subcarrier from each of two antennas,
estimates both channels from scattered pilots, combines the antennas, holds
four symbols in SRAM until their bit-loading map arrives, removes the common
phase error and sends out up to eight 5-bit LLRs per subcarrier, at a fixed
register-set delay after each symbol's start marker. The same RTL is
synthesized for sky130 as the reference. The design is one flat level with
eight SRAM macros.

![routed layout of release 1.3, the eight SRAM macros at the edges and in the middle, the 71 spare clusters in red](runs/img/routed_spares_release_1.3.png)

## Status

ECO 2 on release 1.3 is the current design. Release 1.3 is release 1.2
with an antenna diode in the row nearest every SRAM input and beside every
gate that an SRAM output drives, 2,768 in all (doc/plan.rst, Floorplan).
With the SRAMs' layouts merged and a driver counted only from the layer
that joins it, one net of release 1.2 (into A_DIN[0] of
u_chest1.u_ram.u_lo) reaches 221 on Metal4 against the technology LEF's
200, which sign-off's `antenna` check cannot see (runs/sram-antennas.rst).

Release 1.3 keeps the frozen RTL (commit b90df52, NUM_TAPS 2, all eight
macros), the testbench, the cases, the outline, the synthesis, the
placement with its spare clusters and the clock tree of release 1.2; the
diodes go in at the start of the global route stage, and every stage from
there on ran again. ECO 1 (STATE[4:2] reads the number of pending maps)
and ECO 2 (no OVERRUN while a burst reads its own symbol, and a_read_lead
bounded by the burst start) are applied to the new database by their own
scripts.

Sign-off, on the databases that this repository's `make` built from the
flow of this commit (runs/signoff-release-1.3.rst):

| configuration | command | verdict |
| --- | --- | --- |
| release 1.3 | `signoff run signoff/ofdmrx.toml --release` | `SIGNOFF PASS ofdmrx: 31 passed; not applicable: frozen, levels, faults` |
| ECO 1 | `signoff run signoff/ofdmrx_eco1.toml --record` | `SIGNOFF PASS ofdmrx_eco1: 31 passed; not applicable: levels, faults, record` |
| ECO 2 | `signoff run signoff/ofdmrx_eco2.toml --record` | `SIGNOFF PASS ofdmrx_eco2: 31 passed; not applicable: levels, faults, record` |

Release 1.3 and ECO 2 ran side by side on 5 cores each, and ECO 1 on 8
cores after release 1.3 had finished. Every own check of release 1.3,
ECO 1 and ECO 2 passed on these databases: scan shift, four-state,
Result 1, port table, latency, clock, timing model, spares and antennas
(`make own-checks`, `make own-checks-eco1`, `make own-checks-eco2`).

Synthesis keeps one flop for the two equal `half` registers of the
estimators, named after u_chest1.half, and the `rtl` check pairs it with
that register only. signoff/ofdmrx_common.toml therefore lists
u_chest0.half under `[[retimed]]` (doc/plan.rst, Verification).

Release 1.1 (commit a19908c) and release 1.0 (commit caaf90f) were signed
off in their time (runs/release-1.1.rst, runs/release-1.0.rst). The runs
and their records are in runs/ (start with runs/runs.rst).

## Targets and results

The figures of release 1.3, ECO 1 and ECO 2 are from their sign-off runs
and own checks on the databases that this repository's `make` built from
the flow of this commit (runs/sram-antennas.rst,
runs/signoff-release-1.3.rst). Release 1.2's are from
the sign-off run and the own checks of its `make signoff`
(runs/release-1.2.rst), except the antenna count with the SRAMs' layouts,
which was taken on release 1.2 rebuilt from 6cabb19. A row that takes a
figure elsewhere names its run. The bars from releases 1.1 and 1.2 keep the
figures of release 1.0 and 1.1 that the work order named. Release 1.0 and
1.1 figures are in their records.

| target | specification or bar | release 1.2 | release 1.3 | ECO 1 | ECO 2 | from |
| --- | --- | --- | --- | --- | --- | --- |
| setup slack, slow corner | 8.70 ns, >= 0; from release 1.1 at least +0.058 ns | +0.103 ns | +0.082 ns | +0.082 ns (the read-data register +0.781 ns) | +0.082 ns (the overrun register +2.465 ns) | `signoff run` |
| hold slack, every corner | >= 0 with 50 ps uncertainty; from release 1.1 at least +0.025 ns | +0.036 ns fast, +0.154 slow, +0.083 typical | +0.038 ns fast, +0.165 slow, +0.082 typical | +0.038 ns fast, +0.165 slow, +0.082 typical | +0.038 ns fast, +0.165 slow, +0.082 typical | `signoff run` |
| core clock mean register arrival, slow corner | at most 2.5 ns | 2.06 ns | 2.07 ns | 2.07 ns | 2.07 ns | `make clock-check` with the hand-off SPEF |
| core clock register arrival, max minus min, slow corner | at most 0.6 ns | 0.38 ns (1.90 to 2.28 ns) | 0.38 ns (1.92 to 2.31 ns) | 0.38 ns (1.93 to 2.31 ns) | 0.37 ns (1.93 to 2.31 ns) | as above |
| clock power | at most 30 mW (goal in signoff/ofdmrx_common.toml) | 23.2 mW | 23.2 mW | 23.2 mW | 23.2 mW | `signoff run` |
| total power, sustained workload | at most 95 mW (goal) | 82.2 mW | 82.2 mW | 82.2 mW | 82.2 mW | `signoff run` |
| throughput | 1,000 subcarriers per 1,000 cycles (115 M/s) | 1000 | 1000 | 1000 | 1000 | bench workload run |
| latency | LLR_DELAY after the start marker, independent of the map | exact on every burst | exact on every burst | exact on every burst | exact on every burst | bench |
| buffer read to output port | at most 8 cycles | 8 on every beat of eleven runs | 8 on every beat of eleven runs | 8 on every beat of eleven runs of the patched bench | 8 on every beat of eleven runs of the patched bench | `make latency-check` |
| instances | about 32,000 | 74,170 synthesized, 91,214 placed without fill and spares, and 1,207 spares | 74,170 synthesized, 93,996 placed without fill and spares (3,460 diodes among them), and 1,207 spares | the same cells | the same cells | `signoff run` (placed cells less the spares) |
| spare cells | every row point within 250 um of a cluster, about 0.9% of the cell area | 71 clusters, 1,207 cells, 15,072 um2 (0.89%), every row point within 220.5 um | 71 clusters, 1,207 cells, 15,072 um2 (0.89%), every row point within 220.5 um | 14 used (13 gates and buffers and one diode), every other spare tied and FIXED | 19 used (14 by ECO 1, 5 by ECO 2), every other spare tied and FIXED | `make spare-report` |
| outline | 1.8:1, 52% starting utilization | core 2,926.08 x 1,625.40 um (1.80), 51.9% at the floorplan, 61.2% routed | the same outline, 61.2% routed | the same, 61.2% routed | the same, 61.2% routed | floorplan and `make clock-check` |
| routing layers | signals Metal2 to TopMetal1, no TopMetal2 | no TopMetal2 wire | no TopMetal2 wire | wires on Metal1 to Metal5 only | wires on Metal1 to Metal5 only | `signoff run` |
| global routing | no overflow | 0 | 0 | not run (only the changed nets are routed) | not run (only the changed nets are routed) | global route stage |
| detailed routing, DRC, LVS | clean | 0 router markers, 0 DRC markers, LVS clean | 0 router markers, 0 DRC markers, LVS clean | 0 router markers, 0 DRC markers, LVS clean | 0 router markers, 0 DRC markers, LVS clean | `signoff run` |
| antennas | clean | 0 nets over the ratio | 0 nets over the ratio | 0 nets over the ratio | 0 nets over the ratio | `signoff run` |
| antennas with the SRAMs' layouts, a driver counted from the layer that joins it | at most the LEF's ratio (200 on metal); up to 1.1 times it may stand | fails: two gates behind u_chest1.u_ram.u_lo/A_DIN[0] above 220 on Metal4; two of one flop at 201 stand (rebuilt from 6cabb19) | passes: no SRAM gate at the limit; two gates of fanout5487 stand at 200 on Metal4 | passes, the same two gates stand | passes, the same two gates stand | `make antenna-check` on final.gds |
| static IR drop | 3% per rail | 0.09% (1.05 mV), fed at 624 points per net (signoff/power_sources.toml) | 0.08% (0.99 mV), the same feed points | 0.08% (0.99 mV) | 0.08% (0.99 mV) | `signoff run` |
| clock slew at register pins | 150 ps at the typical corner | 121.9 ps | 105.2 ps | 105.2 ps | 105.2 ps | `signoff run` |
| port registers | within 500 ps of the mean clock arrival | -71 to +38 ps | -113 to +66 ps | -113 to +66 ps | -110 to +62 ps | `make clock-check` |
| fanout on clock nets | at most 8 | passes | passes | passes | passes | `signoff run` |
| longest tie net to macro pins | short | 110 um (89 of 370 over 80 um, median 63 um) | 148 um with the diodes (155 of 370 over 80 um, median 73 um) | not measured | not measured | `make tie-report` on each release's final.odb |
| longest tie net to standard cells | at most 80 um (release 1.2) | 76.7 um (none over 80 um) | 76.7 um (none over 80 um) | not measured | not measured | `make tie-report` |
| scan chains | every flop on a chain, chains shift | 9 chains (8 of 1,640 or 1,641 flops, 1 of 101) shift exactly, both resets held high through shift, 71 tied spare flops counted apart | the same 9 chains shift exactly, spare flops apart | the same chains, flop for flop | the same chains, flop for flop | `make scan-check` on final.v |
| Result 1 (sky130 and IHP netlists cycle-identical) | every output, every cycle | 29,642 cycles identical on every output pin but scan_out | 29,642 cycles identical on every output pin but scan_out | the same, against sky130 synthesized from the patched RTL | the same, against sky130 synthesized from the patched RTL | `make result1` on final.v |
| Result 2 (port table) | every memory and clock gate, both builds | 12 sky130 and 8 IHP memories, 241 clock gates each, 330 copies of IHP gates counted under their originals, the spares named apart (doc/port_table.rst) | the same table | the same table | the same table | `make port-table` on final.v |

Result 1 leaves scan_out out, since only the IHP netlist drives it from its
chains. NUM_TAPS is 2. Every value from 2 to 5 gives about twice the
planned instance count (the NUM_TAPS trial in runs/), so the instance
figure stays above the plan with NUM_TAPS set.

## Release 1.3

flow/macro_diodes.tcl runs at the start of the global route stage, on the
clock tree database of release 1.2. It places an sg13g2_antennanp in the
row nearest each of the 2,384 SRAM input pins and beside each of the 384
gates that SRAM outputs drive, then legalizes. The halo keeps an input's
diode at least 30 um from its pin. `make signoff` in a clean clone of this
repository builds release 1.3, ECO 1 and ECO 2, and runs the three
sign-off configurations and the own checks.

Legalizing the diodes moved cells by 0.5 um on average and 47 um at most.
The global route had no overflow, the detailed route ended clean after
three rounds of diodes, and the eco stage needed its three rounds to reach
+0.082 ns of setup on extracted parasitics (release 1.2: +0.103 ns). The
run record is runs/sram-antennas.rst, and the layout with the spare
clusters is runs/img/routed_spares_release_1.3.png.

## Release 1.2

The placement stage puts 71 spare clusters over the standard-cell area
after global placement and before legalization (flow/spares.tcl), each of
two NAND2, two NOR2, two inverters, an AOI21, an OAI21, a MUX2, an XOR2, a
BUF4, a scan flop and an antenna diode, with three tie-low and one tie-high
cell of its own. The regions come from the macros and rows, and the grid of
each keeps every row point within 220 um of a node (doc/plan.rst, Spare
cells). The spares are FIXED, the gates and ties dont_touch, and the flops
are off the clock tree and the chains. `make spare-report` measures them on
the final database. The design's ties are shared again at the legal places
of their loads, which removes the 474 um tie of release 1.1. The global
route puts TopMetal1 obstructions over the supply strap pairs, and the
detailed route has a third diode round. The worst setup and hold paths of
the release database are in runs/paths_release_1.2.txt, and the layout
with the clusters drawn over it in runs/img/routed_spares_release_1.2.png.

To rebuild release 1.2, run `make signoff` in a clean clone of 6cabb19.
Its database was built by the commits from b8142f7 to 4992e31
(runs/release-1.2.rst); the commits after them, up to 6cabb19, change the
ECOs, the checks and the records, not the release's layout.

## Release 1.1

The core clock is distributed by the flow's own stage (doc/plan.rst, Clock
tree): a copy of each clock gate near every group of its registers, taps of
equal depth from a root at the clock pin, two buffer levels below every
gate, and buf_2 pads on the heads that the western half reaches early. The
fabric clock gets taps of its own from a root at its pin. Release 1.1 also
holds both resets at 1 in shift mode, gives the SRAM test pins ties along
their pin edge, routes only the changed nets in the ECO stage, closes the
TopMetal1 columns between supply straps in the global route, and runs ECO
rounds until the slack of release 1.0 is reached. The clock tree used 3,512
buffers (880 buf_2, 711 buf_4, 1,722 buf_8, 199 buf_16) and 330 gate copies,
against 4,658 buf_16 in release 1.0 (runs/clock-distribution.rst).

To rebuild release 1.1, run `make signoff` in a clean clone of a19908c.
The commits after it, up to the one of this README, change records,
documents and the own checks (the tie report, and the four-state check on
the routed netlist as well), not the layout.

For the chip, the earlier clock moves the hand-off views: the models'
input hold at `sc_*` fell from 3.16 to 1.21 ns at the slow corner, and the
longest clock to output on `llr_*` from 4.78 to 2.85 ns
(doc/integration.rst, Port budgets).

## Release 1.0

Release 1.0 is the database that `make signoff` builds from commit
caaf90f. To rebuild it, clone the repository, check out caaf90f and run
`make signoff` in the clean checkout. A whole run from a clean clone of
684dc74 (the release 1.0 sources) on 8 threads took 5 h 28 min, 95 minutes
of it in the DRC deck's extra rules. Its database keeps what release 1.1
fixed: tie cells that serve SRAM test pins up to 768 um apart, the shift
mode's reset removal left untimed, and ECO routes that read about 850
unchanged nets again.

## ECO 1

ECO 1 is a functional change after tape-out. STATE[4:2] reads the number
of pending maps, 0 to 4, so that the firmware can pace the maps it sends to
the header decoder (doc/interface.rst, Pending maps). The
frozen sources stay as they are, so `make signoff` still builds the
release from them. eco/eco1.patch holds the change to the RTL, the reference
model and the testbench, and `make eco1-src` applies it to a copy in
build/ofdmrx_eco1/src. `make eco1-function` runs the sign-off groups that
need only the sources on that copy, and CI runs them too.

The layout change is flow/eco1.tcl, run by `make eco1` on release 1.3's
final database. It finds the read-data register of the fabric, its hold
gates, the map table's count and existing address decode nets by query,
and builds "STATE selected ? count bit : old bit" for each bit from 13
spare cells of clusters 57 and 69, lifting 22 ties. It picks each decode
tap by its slack less the delay its new branch adds, and drives the
longest return to a hold gate from a spare buf_4. It routes the 28 of
the 29 changed nets that need wires in a session of their own in which
every other net is held as special wiring, and splices the new wiring
back. A held net that the router's markers name is released once and
routed with the change: on release 1.3 these were a spare tie net and two
design nets (net6779 and net7887) beside new Metal2 branches at cluster 69.
One new net (eco1_count_n_4, 830 um) went over the antenna ratio and took
cluster 69's spare diode. The other 91,416 nets keep their wires exactly,
and no cell is added, removed or moved. The new wiring uses Metal1 to
Metal5 and Via1 to Via4, so nine masks change. The read-data register
keeps +0.781 ns of setup at worst (+1.267 ns before), and the block's
slack is that of release 1.3. runs/eco1.rst and runs/eco1-stage.rst have
the logic, the nets and the figures of the first application on release
1.2, runs/sram-antennas.rst those on release 1.3, and
runs/img/routed_eco1.png the layout with the rerouted nets in blue.

## ECO 2

eco/eco2.patch changes the copy that eco/eco1.patch has made (`make
eco2-src`, build/ofdmrx_eco2/src). In the symbol buffer, the overrun check
also needs bits 3:2 of the last written symbol to differ from the burst's
symbol. While a burst reads its own symbol before that symbol's last word
pair is written, the last write is its own. Once a later symbol of the slot
has written, the last write is 4 to 11 symbols on, since LLR_DELAY is below
8,192 cycles and a symbol takes at least 800. a_read_lead now checks from
each first beat back to its burst start, so a core reset between the two
leaves nothing to check. The patch also adds to the bench: LLR_DELAY 820
(no flag) and 3,233 (flag) in the overrun run, and a core reset in each
cycle up to a burst's first beat (also at a 20 ns core clock) and during
the phase loop's update in the resets run. With the ECO 1 RTL both runs
fail, and with the patch they pass (runs/eco2.rst). CI runs the sign-off
groups on the sources of this copy too (`make eco2-function`).

flow/eco2.tcl (`make eco2-layout`) builds the new D input of the overrun
register from the nearest cluster whose pins are free of Metal2 (an xor2,
a mux2, an o21ai and two inverters), lifting 10 ties, and routes the 11
changed nets and any held net that the router's first session meets, with
every other net held. It takes ECO 1's procedures from ECO 1's script. On
release 1.3 the six nearer clusters each had a needed pin under Metal2, so
the change sits in cluster 37, 454 um from the overrun register, and one
held net (u_symbuf.g_track[1].owner[2]) was routed again with it. No cell
is added, removed or moved, and the wiring uses Metal1 to Metal5 and Via1
to Via4. The symbol registers' nets grew to 413 to 724 um; the overrun
register keeps +2.465 ns of setup and the block's slack is that of release
1.3. runs/img/routed_eco2.png shows the rerouted nets in blue.

Timing hold between the clocks in shift was not chosen. At the fast corner
the core clock reaches its registers up to 0.8 ns after the fabric clock
reaches its own, so the fabric-to-core paths would have needed delay cells,
which a metal-only change cannot add. A new layout with the
changes in the RTL was started and stopped in detailed routing: the bench
is under the sign-off lock, and with ECO 1's STATE[4:2] in the RTL its
registers run fails.

## Hand-off

The hand-off views go to build/ofdmrx/handoff/:

| view | file |
|---|---|
| routed database and GDS | ofdmrx.gds (the database is build/ofdmrx/final.odb) |
| abstract | ofdmrx.lef, also committed in views/ |
| timing models, one per corner | ofdmrx_slow.lib, ofdmrx_typ.lib, ofdmrx_fast.lib, also committed in views/ |
| parasitics per corner | ofdmrx_slow.spef, ofdmrx_typ.spef, ofdmrx_fast.spef |
| netlists | ofdmrx.v, and ofdmrx_pwr.v with supplies |
| constraints per mode | ofdmrx_func.sdc, ofdmrx_shift.sdc |
| pin map | ofdmrx_pins.txt |

ECO 1's and ECO 2's views come from their own final databases by the same
rules (`make eco1-handoff`, `make eco2-handoff`) into
build/ofdmrx_eco1/handoff/ and build/ofdmrx_eco2/handoff/, and their
abstracts and timing models are committed in views/eco1/ and views/eco2/
(`make eco1-views`, `make eco2-views`). ECO 2's are the ones to integrate.

The port table is doc/port_table.rst, and doc/integration.rst gives what
the chip needs to place, power, time and test the block. The repository
does not contain the routed database, the GDS, the SPEF or the netlists,
which make builds. Its figures rest on the kit's SRAM views and on a power
simulation without cell delays (doc/integration.rst, What rests on
estimates).

## Open items and weaknesses

signoff/pending is empty. Sign-off's `antenna` check runs check_antennas,
which sees neither the metal nor the gates inside the SRAMs, and the kit's
deck counts a driver that only a higher metal joins, so neither found the
fault of release 1.2. `make antenna-check` measures it on each GDS and is
one of the own checks.

Not done: one uninterrupted `make signoff` of the three configurations
from a clean clone. The layouts, views, sign-off runs and own checks of
release 1.3 were run step by step with `make` in this repository's build
folder, on 8 cores for the layouts.

These weaknesses stand:

- An SRAM input's diode sits 30 to 87 um from its pin, since the halo is
  30 um and the first rows in front of a macro hold its read-data
  registers. It guards the gate only from the layer at which the route
  joins it to the pin, so a route that reaches the pin above the diode's
  join can still break the ratio. `make antenna-check` measures every
  build; on release 1.3 no SRAM gate is at the limit.
- `make antenna-check` lets a gate up to 1.1 times the limit stand, and
  names the cell that holds each gate, not its net or pin. On release 1.3
  one buffer input (fanout5487) stands at 200 against 200 on Metal4. The
  check takes about half an hour a GDS.
- The instance count is about 3 times the planned 32,000 at every NUM_TAPS.
- The sign-off `rtl` check passes but is not a full proof. Some compare
  points rest on 20,000 random cycles of simulation, which found no
  difference, rather than on a proof (ofdmrx specification,
  Verification): 302 of 43,619 on release 1.3 (u_demap.a_half_2 and
  others, most of them bits of the estimators' and the derotator's
  product registers), 1,305 of 42,474 on ECO 1 and 1,300 of 42,474 on
  ECO 2. The ECOs' runs also left to simulation the 36 registers behind
  u_chest0.half and most of the estimators' and the combiner's product
  registers, which the runs on release 1.3 proved. The same check of
  ECO 1, run alone, left 305 of 43,619. The count and the compared
  points change from run to run of one netlist, and we have not found
  why.
- One mutant of the current draw survives (a held buffer write that no legal
  input shows at the pins); it is listed with its reason in the verification
  section of the specification. In another draw (seed 2) of the ECO
  configuration the PHASE arm of the read multiplexer survives, because no
  run reads a non-zero PHASE.
- The detailed router gives no marker for an open net, so the route and ECO
  stages' gates (router markers and antenna nets) do not see one. Opens are
  found only by the sign-off run (`routing`, `lvs`), as on 91d7feb.
- ECO 1's nearest usable cluster lies 231 um from the read-data register,
  so each bit's read data detours there and back and the register keeps
  +0.781 ns of the 1.27 ns it had on release 1.3. A spare flop cannot be used without a
  ninth load on a leaf of the tree and a scan change (doc/design_review.rst,
  P1).
- ECO 2's cluster lies 454 um from the overrun register, since every
  nearer cluster has a needed pin under Metal2, so four symbol nets grew to
  413 to 724 um. The overrun register keeps +2.465 ns of setup.
- ECO 2's overrun check tells a burst's own symbol from a later one by
  bits 3:2 of the last written symbol. That holds because LLR_DELAY is 13
  bits wide and a symbol takes at least 800 cycles; a wider LLR_DELAY
  would need more bits.
- Hold between the clocks is not timed in shift. Scan capture must pulse
  one clock at a time, a rule of the test program that no check here
  enforces (doc/integration.rst, Scan).
- The clock gate copies add enables that cross the middle SRAM pair on
  TopMetal1, and the copies are not placed with the macro column in mind.
  One such enable was routed between the straps of a pair in the first
  release 1.2 build; TopMetal1 obstructions over the pairs now keep every
  route out (runs/release-1.2.rst).
- The clock slew at the register pins rose from 104.0 ps in release 1.1 to
  121.9 ps in release 1.2, against a bar of 150 ps; its cause was not
  looked into.
- The placement estimate of the clock tree stage lies above the extracted
  figures, and the stage's change from 2.35 to 2.44 ns in release 1.1 came
  with the fabric clock's own taps; its cause was not isolated further.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/ihp/ and rtl/sky130/ hold the memory and clock-gate wrappers of each kit |
| tb/ | self-checking top-level testbench (twelve runs) |
| model/ | bit-exact reference model, interpolator check, case generator |
| tests/cases/ | test vectors generated by model/gen_cases.py |
| constraints/ | SDC for the modes func and shift, by clock and interface |
| flow/ | Yosys and OpenROAD scripts, one per stage, driven by make |
| signoff/ | sign-off configuration and the locked limits |
| eco/ | patches of the ECOs after tape-out, applied by make to a copy of the sources |
| views/eco1/, views/eco2/ | the abstract and timing models of ECO 1 and ECO 2 |
| views/ | the abstract and the three timing models of the released database, generated by make handoff and copied by make views |
| doc/ | specification (plan.rst), interface, design review, integration notes, port table |
| runs/ | run table and records of the runs that decided something |

## Tools and commands

The project needs the installed `signoff` command (the sign-off tool), Yosys
with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with
NumPy, the IHP SG13G2 kit under `$PDK_ROOT` (sky130A for the reference
synthesis), and the OpenROAD flow scripts under `$FLOW_HOME`, whose IHP
platform holds the standard-cell Liberty that the flow and sign-off time
with.

The test command is `make ci`, which `.ci/run` calls. It runs the model's
checks, `signoff run signoff/ofdmrx.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement with
its gate (`make ci-place`), and `signoff run --early` and the floorplan
check on the legalized global placement. After those source checks it
applies the ECO 1 patch and runs the model check and the same sign-off groups
on the patched copy (`make eco1-model-check eco1-function`), and then the
same for ECO 2 (`make eco2-model-check eco2-function`). The source
checks and the flow run side by side. From a clean clone of b9d5984 with an
empty HOME, CI took 1,135 s beside a sign-off run.

| target | what it does |
|---|---|
| `make synth` | IHP synthesis, build/ofdmrx/synth.v |
| `make place` | floorplan, scan, power grid, placement with repair |
| `make synth-sky130` | the sky130 reference synthesis |
| `make cases` | regenerates tests/cases from the model |
| `make ci` | the checks of every landing |
| `make eco1-src` | applies eco/eco1.patch to a copy of the sources in build/ofdmrx_eco1/src |
| `make eco1-function` | `signoff run signoff/ofdmrx_eco1.toml --only lock,design,bench,mutants,coverage` on that copy |
| `make eco` | setup, hold and transition repair on the routed database, on extracted parasitics |
| `make handoff` | hand-off views in build/ofdmrx/handoff: GDS, abstract LEF, Liberty and SPEF per corner, netlists, SDC per mode, pin map |
| `make views` | checks the abstract and copies it and the Liberty models into views/ |
| `make signoff` | release 1.3, ECO 1 and ECO 2 to GDS and their hand-off views, then `signoff run` on the three configurations one after another, beside the own checks |
| `make antenna-check` | antenna ratios on build/ofdmrx/final.gds with the SRAMs' layouts, a driver or diode counted from the layer that joins it (scripts/antenna_check.py, about half an hour) |
| `make tie-report` | spans of the tie nets on build/ofdmrx/final.odb, to macro pins and to standard cells |
| `make spare-report` | spare clusters on build/ofdmrx/final.odb: contents, ties, placement, reach (also on ECO 1, with its used spares) |
| `make eco1-src`, `make eco1-function` | ECO 1's patched copy of the sources, and the sign-off groups on it |
| `make eco1`, `make eco1-check` | ECO 1 on the release database with its hand-off views in build/ofdmrx_eco1, and a simulation of its read inputs |
| `make eco1-views` | checks ECO 1's abstract and copies it and its timing models into views/eco1 |
| `make eco2-src`, `make eco2-function`, `make eco2-layout`, `make eco2-views` | the same for ECO 2, on ECO 1's final database |
| `make own-checks`, `make own-checks-eco1`, `make own-checks-eco2` | scan shift, four-state, Result 1, port table, latency, clock, timing-model, spare and antenna checks, on the release and on each ECO (chains and port table compared with the release's) |

The build folder is `build/`, and every stage starts again only when the
content of its inputs changes.
