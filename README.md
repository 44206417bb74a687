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

![routed layout of release 1.0, the eight SRAM macros at the edges and in the middle](runs/img/routed_caaf90f.png)

## Status

Release 1.0 (commit caaf90f) is **signed off**. `make signoff` in a clean
clone gave SIGNOFF PASS at `ofdmrx` with no open item, every own check
passed, and `signoff run --release` on the same build also gave SIGNOFF
PASS (runs/release-1.0.rst). The RTL is frozen at commit b90df52 (NUM_TAPS
2, all eight macros), and the outline is fixed at the frozen synthesis
(doc/plan.rst, Floorplan).

Release 1.1 is **in progress and not signed off**. It keeps the frozen RTL
and the testbench, and changes the clock distribution, the tie cells, the
shift-mode resets and the ECO stage's rerouting (Release 1.1 below). Its
first build was judged on the clock tree and the global route. Its clean
routed database (before the ECO stage) meets the clock and power targets by
the sign-off command's own measurement. Setup and hold still miss by a few
endpoints there, the fabric clock's root on that database drives 16 loads
(fixed in the flow since), and the ECO stage and a whole sign-off run are
still to come. The runs and their records are in runs/ (start with
runs/runs.rst).

## Targets and results

Sign-off figures are from the `signoff run --record` of release 1.0
(runs/signoff.csv), made by `make signoff` from a clean clone of commit
caaf90f, and the own checks from the same run, unless a row names another
run.

| target | specification | measured | from |
|---|---|---|---|
| core clock at the slow corner | 8.70 ns, setup slack >= 0 | +0.058 ns (-0.219 ns on 11 endpoints before the ECO stage) | `signoff run`, release 1.0 |
| hold | >= 0 with 50 ps uncertainty, every corner | +0.025 ns at the fast corner, +0.033 ns slow, +0.040 ns typical (-0.060 ns on 41 endpoints before the ECO stage) | `signoff run`, release 1.0 |
| throughput | 1,000 subcarriers per 1,000 cycles (115 M/s) | 1000 | bench workload run, release 1.0 |
| latency | LLR_DELAY after the start marker, independent of the map | exact on every burst of every run | bench, release 1.0 |
| buffer read to output port | at most 8 cycles | 8 on every beat of eleven runs | `make latency-check`, release 1.0 |
| phase loop update | within one symbol | 114 to 137 cycles after the symbol's last subcarrier | `make latency-check`, release 1.0 |
| instances | about 32,000 | 74,170 synthesized, 93,347 placed without fill | `signoff run`, release 1.0 |
| outline | 1.8:1, 52% starting utilization | core 2,926.08 x 1,625.40 um (1.80), 51.9% at the floorplan, 64.5% routed | floorplan and `make clock-check`, release 1.0 |
| routing layers | signals Metal2 to TopMetal1, no TopMetal2 | no TopMetal2 wire | `signoff run`, release 1.0 |
| global routing | no overflow | 0 | global route, release 1.0 |
| detailed routing, DRC, LVS | clean | 0 router markers, 0 DRC markers, LVS clean | `signoff run`, release 1.0 |
| power | from the sustained workload | 119.8 mW | `signoff run`, release 1.0 |
| antennas | clean | 0 nets over the ratio | `signoff run`, release 1.0 |
| static IR drop | 3% per rail | 0.16% (1.96 mV), fed at 624 points per net (signoff/power_sources.toml) | `signoff run`, release 1.0 |
| clock slew at register pins | 150 ps at the typical corner | 106.6 ps | `signoff run`, release 1.0 |
| port registers | within 500 ps of the mean clock arrival | -301 to +360 ps (`clocks` passes) | `signoff run` and `make clock-check`, release 1.0 |
| scan chains | every flop on a chain, chains shift | 9 chains (8 of 1,640 or 1,641 flops, 1 of 101) shift exactly | `make scan-check` on final.v, release 1.0 |
| Result 1 (sky130 and IHP netlists cycle-identical) | every output, every cycle | 29,642 cycles identical on every output pin but scan_out, which only the IHP netlist drives from its chains | `make result1` on final.v, release 1.0 |
| Result 2 (port table) | every memory and clock gate, both builds | 12 sky130 and 8 IHP memories, 241 clock gates each, in doc/port_table.rst | `make port-table` on final.v, release 1.0 |

NUM_TAPS is 2. Every value from 2 to 5 gives about twice the planned
instance count (the NUM_TAPS trial in runs/), so the instance figure
stays above the plan with NUM_TAPS set.

## Release 1.1

The core clock is distributed by the flow's own stage (doc/plan.rst, Clock
tree): a copy of each clock gate near every group of its registers, taps of
equal depth from a root at the clock pin, two buffer levels below every
gate, and buf_2 pads on the heads that the western half reaches early.
Release 1.1 also holds both resets at 1 in shift mode, gives the SRAM test
pins ties along their pin edge, and routes only the changed nets in the ECO
stage. Its targets, each against release 1.0:

| target | bar | release 1.0 | release 1.1 so far | from |
|---|---|---|---|---|
| core clock mean register insertion, slow corner | at most 2.5 ns | 4.24 ns | 1.95 ns | `make clock-check` on the hand-off SPEF (1.0), and on the clean routed database of 08a7986 before the ECO stage with the SPEF that `signoff run` extracted (1.1, runs/clock_check_routed_08a7986.txt) |
| core clock register insertion, max minus min | at most 0.6 ns | 1.15 ns | 0.40 ns (1.79 to 2.19 ns) | as above |
| clock power | at most 30 mW (goal in signoff/ofdmrx.toml) | 60.1 mW | 23.0 mW | `signoff run` (1.0), and `signoff run --only slack,clocks,power,goals,electrical,routing,antenna` on the same routed database (1.1, runs/signoff_routed_08a7986.txt) |
| total power | at most 95 mW (goal) | 119.8 mW | 81.8 mW | as above |
| clock slew at register pins, typical corner | 150 ps | 106.6 ps | 112.1 ps | as above |
| port registers from the mean arrival, slow corner | 500 ps | -301 to +360 ps | -122 to +77 ps | `make clock-check`, as in the first row |
| setup slack, every corner | at least +0.058 ns | +0.058 ns | -0.109 ns on 5 endpoints before the ECO stage | `signoff run --only ...`, as above |
| hold slack, every corner | at least +0.025 ns | +0.025 ns | -0.004 ns on 2 endpoints before the ECO stage | as above |
| routing and antennas | clean | 0 markers, 0 opens and shorts, 0 antenna nets | the same, before the ECO stage | as above, and runs/release-1.1-route.rst |
| fanout on clock nets | at most 8 | passes | 16 at the fabric clock's root; the stage now builds that tree itself (checked on the clock tree stage only) | as above |
| longest tie net to macro pins | short | 720 um (228 of 240 over 80 um) | 75 um (none over 80 um) | bounding box of the tie nets, final.odb of 1.0 and grt.odb of 1.1 |
| clock buffers | | 4,658 buf_16 | 3,512 (880 buf_2, 711 buf_4, 1,722 buf_8, 199 buf_16) and 330 copies of clock gates | the first routed database of 1.1 (runs/clock-distribution.rst) |

## Release 1.0

Release 1.0 is the database that `make signoff` builds from commit
caaf90f. To rebuild it, clone the repository, check out caaf90f and run
`make signoff` in the clean checkout. The commits up to 684dc74 changed
only documents and records, and the later ones change the flow for
release 1.1. A whole run from a clean clone of 684dc74 (the release 1.0
sources) on 8 threads took 5 h 28 min, 95 minutes
of it in the DRC deck's extra rules. The stage times in the Release 1.0 run
record are not those of a clean run, because that build kept the stages up
to routing that make had built at a4a5015. The hand-off views go to
build/ofdmrx/handoff/:

| view | file |
|---|---|
| routed database and GDS | ofdmrx.gds (the database is build/ofdmrx/final.odb) |
| abstract | ofdmrx.lef, also committed in views/ |
| timing models, one per corner | ofdmrx_slow.lib, ofdmrx_typ.lib, ofdmrx_fast.lib, also committed in views/ |
| parasitics per corner | ofdmrx_slow.spef, ofdmrx_typ.spef, ofdmrx_fast.spef |
| netlists | ofdmrx.v, and ofdmrx_pwr.v with supplies |
| constraints per mode | ofdmrx_func.sdc, ofdmrx_shift.sdc |
| pin map | ofdmrx_pins.txt |

The port table is doc/port_table.rst, and doc/integration.rst gives what
the chip needs to place, power, time and test the block. The release does
not contain the routed database, the GDS, the SPEF or the netlists, which
make builds. Its figures rest on the kit's SRAM views and on a power
simulation without cell delays (doc/integration.rst, What rests on
estimates).

## Open items

Release 1.1 is not signed off. Open, in order:

- A build of the current flow to the end. The database that was measured
  (08a7986) was routed before the fabric clock got its own taps, so the
  clock tree stage and everything after it run again. Then the ECO stage,
  whose margins (+0.07 ns setup, +0.035 ns hold) keep the slack above
  release 1.0's, the GDS, the views, and a clean `make signoff`,
  `signoff run --record` and `signoff run --release`.
- The integration notes and the committed views still describe release
  1.0. Clock insertion, port-register spread and the models' input hold of
  release 1.1 go there with its views.
- The clock gate copies add enables that cross the middle SRAM pair on
  TopMetal1. With the global route counting TopMetal1 at half its tracks the
  detailed route is clean, but the copies are not yet placed with the
  macro column in mind (runs/release-1.1-route.rst).
- The current clock tree stage, run once on 4 threads on the same
  placement, gave 2.44 ns and 0.60 ns on the placement estimate, against
  2.35 and 0.56 ns for the build's stage on 8 threads. The two runs differ
  in the thread count and in the fabric clock's tree, and which of them
  moved the core clock figures was not found. The spread is then at its
  bar on the estimate (the routes came out 0.16 ns tighter so far).

Weaknesses that stand in release 1.0's database:

- Shared tie cells were grouped by the centre of their loads' instances, so
  a tie that holds SRAM test pins serves pins up to 768 um apart along the
  macro's edge (232 of the 240 such nets span more than 80 um). Release 1.1
  fixes this in the placement stage.
- Every route of the eco stage takes about ten minutes on 8 threads however
  small the change, because the router computes pin access for every
  instance and sweeps the whole block twice (runs/eco-reroute.rst).
- The instance count is about 3 times the planned 32,000 at every NUM_TAPS.
- The sign-off `rtl` check passes but is not a full proof. Of its 43,619
  compare points, 305 (u_demap.a_half_2 and others, most of them bits of the
  estimators' and the derotator's product registers) rest on 20,000 random
  cycles of simulation, which found no difference, rather than on a proof
  (ofdmrx specification, Verification).
- One mutant of the current draw survives (a held buffer write that no legal
  input shows at the pins); it is listed with its reason in the verification
  section of the specification.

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
check on the legalized global placement. The source checks and the flow run
side by side; from a clean clone of commit efb8b6a CI took 376 s.

| target | what it does |
|---|---|
| `make synth` | IHP synthesis, build/ofdmrx/synth.v |
| `make place` | floorplan, scan, power grid, placement with repair |
| `make synth-sky130` | the sky130 reference synthesis |
| `make cases` | regenerates tests/cases from the model |
| `make ci` | the checks of every landing |
| `make eco` | setup, hold and transition repair on the routed database, on extracted parasitics |
| `make handoff` | hand-off views in build/ofdmrx/handoff: GDS, abstract LEF, Liberty and SPEF per corner, netlists, SDC per mode, pin map |
| `make views` | checks the abstract and copies it and the Liberty models into views/ |
| `make signoff` | layout to GDS and the hand-off views, then `signoff run` and the own checks side by side |
| `make own-checks` | scan shift, four-state, Result 1, port table, latency, clock and timing-model checks |

The build folder is `build/`, and every stage starts again only when the
content of its inputs changes.
