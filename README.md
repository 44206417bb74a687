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

![routed layout of commit b26fbaf, the eight SRAM macros at the edges and in the middle](runs/img/routed_b26fbaf.png)

## Status

The block is **not signed off**. The RTL is frozen at commit b90df52 (NUM_TAPS
2, all eight macros) and passes all twelve bench runs, mutants and coverage
in CI. The outline is fixed at the frozen synthesis (doc/plan.rst,
Floorplan). The layout of commit b26fbaf was routed with no router marker
and no antenna net, the ECO stage (commit 8e03c64) repaired its timing on
extracted parasitics, and one complete `signoff run signoff/ofdmrx.toml
--record` on that database passed every check except `slack`, which is in
signoff/pending: setup misses by 0.031 ns on 1 of 27,181 endpoints at the
slow corner and hold by 0.021 ns on 1 endpoint at the fast corner. DRC, LVS,
antennas, routing, clock slew, electrical limits, the RTL comparison,
equivalence, gate-level simulation, crossings, IR drop and power all pass.
The runs and their records are in runs/ (start with runs/runs.rst).

## Targets and results

Sign-off figures are from the `signoff run` of the ECO database of commit
8e03c64 (runs/signoff.csv), unless a row names another run.

| target | specification | measured | from |
|---|---|---|---|
| core clock at the slow corner | 8.70 ns, setup slack >= 0 | -0.031 ns on 1 endpoint (-0.219 ns on 11 before the ECO stage) | `signoff run`, 8e03c64 (b26fbaf) |
| hold | >= 0 with 50 ps uncertainty, every corner | -0.021 ns at the fast corner on 1 endpoint (-0.060 ns on 41 before the ECO stage) | `signoff run`, 8e03c64 (b26fbaf) |
| throughput | 1,000 subcarriers per 1,000 cycles (115 M/s) | 1000 | bench workload run, b26fbaf |
| latency | LLR_DELAY after the start marker, independent of the map | exact on every burst of every run | bench, b26fbaf |
| buffer read to output port | at most 8 cycles | 8 on every beat of eleven runs | `make latency-check`, b26fbaf |
| phase loop update | within one symbol | 114 to 137 cycles after the symbol's last subcarrier | `make latency-check`, b90df52 |
| instances | about 32,000 | 74,170 synthesized, 93,249 placed without fill | `signoff run`, b26fbaf |
| outline | 1.8:1, 52% starting utilization | core 2,926.08 x 1,625.40 um (1.80), 51.9% at the floorplan, 64.5% routed | floorplan and `signoff run`, b26fbaf |
| routing layers | signals Metal2 to TopMetal1, no TopMetal2 | no TopMetal2 wire | `signoff run`, b26fbaf |
| global routing | no overflow | 0 | global route, b26fbaf |
| detailed routing, DRC, LVS | clean | 0 router markers, 0 DRC markers, LVS clean | `signoff run`, b26fbaf |
| power | from the sustained workload | 119.7 mW | `signoff run`, b26fbaf |
| antennas | clean | 0 nets over the ratio | `signoff run`, b26fbaf |
| static IR drop | 3% per rail | 0.16% (1.96 mV), fed at 624 points per net (signoff/power_sources.toml) | `signoff run`, b26fbaf |
| clock slew at register pins | 150 ps at the typical corner | 106.6 ps | `signoff run`, b26fbaf |
| port registers | within 500 ps of the mean clock arrival | passes (`clocks`) | `signoff run` and `make clock-check`, b26fbaf |
| scan chains | every flop on a chain, chains shift | 9 chains (8 of 1,640 or 1,641 flops, 1 of 101) shift exactly | `make scan-check` on final.v, b26fbaf |
| Result 1 (sky130 and IHP netlists cycle-identical) | every output, every cycle | 29,642 cycles identical on every output pin of the workload | `make result1` on synth.v, b26fbaf |
| Result 2 (port table) | every memory and clock gate, both builds | 12 sky130 and 8 IHP memories, 241 clock gates each, in doc/port_table.rst | `make port-table`, b26fbaf |

NUM_TAPS is 2. Every value from 2 to 5 gives about twice the planned
instance count (the NUM_TAPS trial in runs/), so the instance figure
stays above the plan with NUM_TAPS set.

## Open items

Every miss of the sign-off run stands in signoff/pending with its figure.
In short:

- Timing. One setup endpoint (-0.031 ns, the first estimator's smoothing
  adder) and one hold endpoint (-0.021 ns at the fast corner, a scan
  connection captured behind the combiner's output clock gate) are left
  after the ECO stage's two rounds.
- The flow reads the OpenROAD platform's standard-cell Liberty, the
  revision sign-off times with. The PDK's newer revision had made the
  flow read setup 0.33 ns worse than sign-off on the same layout.
- Detailed routing still needs one round of antenna diodes after the first
  route: global route's own antenna check does not see the routes taken
  round the macro column (runs/antennas.rst).
- The instance count is about 3 times the planned 32,000 at every NUM_TAPS.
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
side by side; from a clean clone of commit 1170e18 CI took 382 s.

| target | what it does |
|---|---|
| `make synth` | IHP synthesis, build/ofdmrx/synth.v |
| `make place` | floorplan, scan, power grid, placement with repair |
| `make synth-sky130` | the sky130 reference synthesis |
| `make cases` | regenerates tests/cases from the model |
| `make ci` | the checks of every landing |
| `make eco` | setup and hold repair on the routed database, on extracted parasitics |
| `make handoff` | hand-off views in build/ofdmrx/handoff: GDS, abstract LEF, Liberty and SPEF per corner, netlists, SDC per mode |
| `make views` | checks the abstract and copies it and the Liberty models into views/ |
| `make signoff` | layout to GDS and the hand-off views, `signoff run`, then the own checks |
| `make own-checks` | scan shift, four-state, Result 1, port table, latency and clock checks |
