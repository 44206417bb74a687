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

![routed layout of commit 0ee7ee4, the eight SRAM macros at the edges and in the middle](runs/img/routed_0ee7ee4.png)

## Status

The block is **not signed off**. The RTL is frozen at commit b90df52 (NUM_TAPS
2, all eight macros) and passes all twelve bench runs, mutants and coverage
in CI. The outline was derived from the frozen RTL's synthesized cell area
(doc/plan.rst, Floorplan). The layout of commit 2e9c4f6 (`make gds`) is
routed and streamed to GDS, and one complete `signoff run
signoff/ofdmrx.toml` was made on it in both modes at every corner, with the
verdict SIGNOFF FAIL (20 checks passed). Setup is met everywhere with
extracted parasitics (+0.291 ns), and IR drop, power (118.3 mW on the
sustained workload), gate-level simulation, equivalence, crossings and the
timing set-up checks pass. The one failure not in signoff/pending, ten
AHB input bits that the slave does not read (structure), is now listed under
[[allow]] with its reason and passes in a run of that check alone. What fails is
listed in signoff/pending: router markers and shorts over the middle buffer
macros (and the LVS shorts they cause), two antenna nets, two SRAM output
loads, small hold misses, clock slew behind some clock gates, and the
comparison of the final netlist with the RTL, which finds 428 registers of
the combiner's products that differ and leaves 1,218 undecided although
both netlists pass the bench and equal each other. The runs and
their records are in runs/ (start with runs/runs.rst).

## Targets and results

Figures come from the named commit's runs. Sign-off figures are from the
`signoff run` of commit 2e9c4f6 on the routed database; flow figures use
the flow's estimated parasitics.

| target | specification | measured | from |
|---|---|---|---|
| core clock at the slow corner | 8.70 ns, setup slack >= 0 | +0.291 ns, met in both modes at the slow, typical and fast corners | `signoff run`, 2e9c4f6 |
| hold | >= 0 with 50 ps uncertainty, every corner | -0.083 ns slow, -0.059 ns fast, 20 to 31 endpoints | `signoff run`, 2e9c4f6 |
| throughput | 1,000 subcarriers per 1,000 cycles (115 M/s) | 1000 | bench run workload, b90df52 |
| latency | LLR_DELAY after the start marker, independent of the map | exact on every burst of every run | bench, b90df52 |
| buffer read to output port | at most 8 cycles | 8 on every beat of eleven runs | `make latency-check`, b90df52 |
| phase loop update | within one symbol | 114 to 137 cycles after the symbol's last subcarrier | `make latency-check`, b90df52 |
| instances | about 32,000 | 74,201 synthesized, 94,545 placed without fill and diodes | synthesis and finish stage, 2e9c4f6 |
| outline | 1.8:1, 52% starting utilization | core 2,926.1 x 1,625.4 um (1.80), 52% at the floorplan, 0.649 routed | floorplan and `make clock-check`, 2e9c4f6 |
| routing layers | signals Metal2 to TopMetal1, no TopMetal2 | held by the flow and the floorplan check | floorplan check |
| global routing | no overflow | 0 | global route, 0ee7ee4 |
| detailed routing, DRC, LVS | clean | 1,579 router markers and 65 shorts over the middle macros; DRC 41 markers, LVS 2 shorts, both from them | `signoff run`, 2e9c4f6 |
| power | from the sustained workload | 118.3 mW | `signoff run`, 2e9c4f6 |
| antennas | clean | 2 nets over the ratio | `signoff run`, 2e9c4f6 |
| static IR drop | 3% per rail | passes, fed at 624 points per net (signoff/power_sources.toml) | `signoff run`, 2e9c4f6 |
| port registers | within 500 ps of the mean clock arrival | -114 to +161 ps (core clock), -10 to +23 ps (fabric clock) | `make clock-check` on final.odb, 2e9c4f6 |
| scan chains | every flop on a chain, chains shift | 9 chains (8 of 1,640 or 1,641 flops, 1 of 101) shift exactly | `make scan-check` on final.v, 2e9c4f6 |
| Result 1 (sky130 and IHP netlists cycle-identical) | every output, every cycle | 29,642 cycles identical on every output pin of the workload | `make result1`, b90df52 |
| Result 2 (port table) | every memory and clock gate, both builds | 12 sky130 and 8 IHP memories, 241 clock gates each, in doc/port_table.rst | `make port-table`, b90df52 |

NUM_TAPS is 2. Every value from 2 to 5 gives about twice the planned
instance count (the NUM_TAPS trial in runs/), so the instance figure
stays above the plan with NUM_TAPS set.

## Open items

Every miss of the sign-off run stands in signoff/pending with its figure.
In short:

- Routing over the middle buffer macros. Nets between the north and south
  channels cross the slot 2 and slot 3 pair, and the router left shorts and
  spacing markers against the macros' supply pins and grid there. The
  detailed router is stopped after ten rounds, since its markers stopped
  falling at about 150 to 400 with 7 to 14 minutes a round.
- Hold misses of up to 83 ps on 20 to 31 endpoints, to be repaired by ECO on
  the routed database.
- Clock slew behind some clock gates (292 ps against 150 ps at the typical
  corner), two SRAM outputs over their load limit and two antenna nets.
- The RTL comparison (`rtl`) of the combiner's split products. Synthesis
  renumbered register bits above constant lanes, so the check paired wrong
  bits. The synthesis script now keeps the RTL bit names, and the check
  waits for a layout built from it.
- The hand-off views (`make handoff`: abstract LEF, Liberty and SPEF per
  corner, netlist, SDC, GDS) are built from this database but not yet
  checked by a level above. Their SPEF comes from the flow's RC rules,
  which hold one nominal corner, so the three SPEF files are the same.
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
NumPy, and the IHP SG13G2 kit under `$PDK_ROOT` (sky130A for the reference
synthesis).

The test command is `make ci`, which `.ci/run` calls. It runs the model's
checks, `signoff run signoff/ofdmrx.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement with
its gate (`make ci-place`), `signoff run --early` on the placed database and
the floorplan check.

| target | what it does |
|---|---|
| `make synth` | IHP synthesis, build/ofdmrx/synth.v |
| `make place` | floorplan, scan, power grid, placement with repair |
| `make synth-sky130` | the sky130 reference synthesis |
| `make cases` | regenerates tests/cases from the model |
| `make ci` | the checks of every landing |
| `make signoff` | layout to GDS and the hand-off views, `signoff run`, then the own checks |
| `make own-checks` | scan shift, four-state, Result 1, port table, latency and clock checks |
