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
and no antenna net and streamed to GDS, and one complete `signoff run
signoff/ofdmrx.toml` on it ended with SIGNOFF FAIL: every check passed but
timing (`slack`, in signoff/pending) and `record`, whose table still holds
the previous run's figures. DRC, LVS, antennas, routing, clock slew,
electrical limits, the RTL comparison, equivalence, gate-level simulation,
crossings, IR drop and power all pass. Setup misses by 0.219 ns at the slow
corner on 11 endpoints and hold by up to 0.060 ns on up to 41, in both modes.
The ECO stage after routing (`make eco`) repairs both on sign-off's own
extraction and reached -0.031 ns of setup and -0.021 ns of hold at the fast
corner, one endpoint each, after its two rounds; sign-off has not been run on
its database yet. Every own check passes on the same layout. The runs and
their records are in runs/ (start with runs/runs.rst).

## Targets and results

Sign-off figures are from the `signoff run` of the routed database of commit
b26fbaf (before the ECO stage). The ECO figures are the stage's own, on the
same extraction as sign-off (its figures before repair equal sign-off's to
the picosecond).

| target | specification | measured | from |
|---|---|---|---|
| core clock at the slow corner | 8.70 ns, setup slack >= 0 | -0.219 ns on 11 endpoints; -0.031 ns on 1 after the ECO stage | `signoff run`, b26fbaf; `make eco`, 8e03c64 |
| hold | >= 0 with 50 ps uncertainty, every corner | -0.044 ns slow, -0.025 ns typical, -0.060 ns fast; -0.021 ns fast on 1 endpoint after the ECO stage | `signoff run`, b26fbaf; `make eco`, 8e03c64 |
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

- Timing. Setup misses by 0.219 ns on the coefficient table's select path
  (long fanout chains of sg13g2_buf_1 and 0.39 ns of clock skew against it)
  and hold by up to 0.060 ns. The ECO stage brings both within about 30 ps
  of zero, but not to zero, in its two rounds. Its database has not been
  through sign-off.
- runs/signoff.csv holds the figures of the previous sign-off run; it is
  renewed with `--record` on the closing run.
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
