ECO 2 run
=========

ECO 2 mends two faults of the RTL and one false constraint reason found on
release 1.2 with ECO 1:

- OVERRUN was set when a burst started reading its own symbol before that
  symbol's last word pair was written (LLR_DELAY of about 811 to 838 at full
  rate). The slot's owner changed only with the last pair, so the burst
  compared its number with the symbol before and counted its own writes as
  rewrites.
- The assertion a_read_lead looked back from a burst's first beat to its
  burst start, and fired when a core reset cleared the read pipeline in
  between.
- The hold cut between ``core_clk`` and ``fab_clk`` gave asynchronous clocks
  as its reason, which is false in shift.

A new layout was tried first and given up. The frozen bench is locked, and
with ECO 1's STATE[4:2] in the RTL its registers run fails
(``STATE reads 00000013, expected 00000003``), so a new release could not
be signed off with the project's bench. The overrun mend fits in spare
cells once it uses the symbol that was written last, where tracking the
writer of each slot would have taken 32 flops. Timing hold between the
clocks in shift would have needed delay cells on the handshake payload,
which a metal-only change cannot add. ECO 2 is therefore a metal-only
change on the ECO 1 database, and the shift mode keeps its cut with a true
reason: every scan capture pulses one of the two clocks alone (ofdmrx
specification, Modes; integration notes, Scan).

The tests, failing first
------------------------

eco/eco2.patch adds to the ECO bench. With the ECO 1 RTL and the new bench
(``signoff run --only design,bench`` on a copy with eco/eco1.patch and the
bench part of eco/eco2.patch)::

    FAIL  bench        14 of 16 items passed, 48 s
    [207369000] %Error: ofdmrx.sv:549: Assertion failed in ofdmrx_tb.dut.a_read_lead: 'assert' failed.
    ERROR 23913.1 ns: STATUS reads 00000400 after the burst of symbol 1 at LLR_DELAY 820, expected 0
    ERROR 32613.1 ns: STATUS reads 00000400 after the burst of symbol 2 at LLR_DELAY 820, expected 0
    ERROR 41313.1 ns: STATUS reads 00000400 after the burst of symbol 3 at LLR_DELAY 820, expected 0
    ERROR 50013.1 ns: STATUS reads 00000400 after the burst of symbol 4 at LLR_DELAY 820, expected 0

With the whole patch the same runs pass (``PASS bench 16 of 16 items``),
and ``make eco2-function`` passed lock, design, bench, mutants and
coverage. The overrun run still expects the flag at LLR_DELAY 3,233, where
symbol n + 4 writes while symbol n reads, and at 4,500, where it has
completed first.

The physical stage
------------------

flow/eco2.tcl ran on build/ofdmrx_eco1/final.odb in a clean clone of
62667fe that had built release 1.2 and ECO 1 again (both byte-identical in
their views to the signed-off ones). It takes all five cells from cluster
60::

    ECO 2: spare spare_60_xor2_0 (sg13g2_xor2_1): B=burst_symbol\[2\] A=u_symbuf.write_symbol\[2\] X=eco2_differ_2
    ECO 2: spare spare_60_inv2_0 (sg13g2_inv_2): Y=eco2_write_n_3 A=u_symbuf.write_symbol\[3\]
    ECO 2: spare spare_60_mux2_0 (sg13g2_mux2_1): A0=u_symbuf.write_symbol\[3\] A1=eco2_write_n_3 S=burst_symbol\[3\] X=eco2_differ_3
    ECO 2: spare spare_60_o21ai_0 (sg13g2_o21ai_1): B1=net406 Y=eco2_overrun_n A1=eco2_differ_2 A2=eco2_differ_3
    ECO 2: spare spare_60_inv2_1 (sg13g2_inv_2): Y=eco2_overrun A=eco2_overrun_n
    ECO 2: 5 spare cells used, 10 ties lifted
    ECO 2: function checked on the netlist over 4096 random states

The first session stopped at its gate with three router markers: the
o21ai's output pin lay under the Metal2 of ``_039332_``, and the new branch
of ``write_symbol[2]`` met ``g_track[1].owner[2]`` at Metal2 spacing::

    violation type: Short
        srcs: net:_039332_ net:eco2_overrun_n
        bbox = (2582.3000, 927.2150) - (2582.5000, 927.5050) on Layer Metal2
    violation type: Metal Spacing
        srcs: net:u_symbuf.g_track\[1\].owner\[2\] net:u_symbuf.write_symbol\[2\]

The stage now routes a first session as a probe and releases each held net
named in a marker beside a routed one, once (a8ae5a3). The second run
routed the 11 changed nets and the two released ones clean::

    ECO 2: markers against held nets: _039332_ {u_symbuf.g_track\[1\].owner\[2\]}; they are routed with the change
    ECO 2: antennas: no net over the ratio
    ECO 2: placement check: 253539 instances, names, masters, places and orientations as at the start
    ECO 2: layers with wires or cuts of the change: Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4; untouched: Cont, TopVia1, TopMetal1, TopVia2, TopMetal2
    ECO 2: wiring check: 91433 unchanged nets compared in the DEF, all wired as at the start; components, pins, special nets and vias identical
    ECO 2: before -> after: u_symbuf.ev_overrun$_DFF_PN0_/D    setup  +2.878 ->  +2.415 ns, hold  +0.413 ->  +0.422 ns
    ECO 2: before -> after: whole block, func, slow            setup  +0.103 ->  +0.088 ns, hold  +0.154 ->  +0.154 ns
    ECO 2: before -> after: whole block, func, fast            setup  +3.552 ->  +3.552 ns, hold  +0.036 ->  +0.036 ns

Cluster 60 lies about 300 um from the symbol registers and 500 um from
the overrun register, so the four symbol bits' nets grew from 16 to 158 um
to 300 to 529 um. Their extra load costs the block 15 ps of setup.

Sign-off
--------

In the same clone, with the constraints of d59eb13 (the new reason for the
hold cut, the constraint unchanged), the three configurations ran side by
side at four jobs each, with the own checks beside them::

    SIGNOFF PASS ofdmrx_eco2: 30 passed; not applicable: lock, levels, faults, record
    SIGNOFF PASS ofdmrx: 30 passed; not applicable: lock, frozen, levels, faults

``--record`` was given to ECO 2's run alone, which added its rows to
runs/signoff.csv. ECO 1's run was killed by the kernel's out-of-memory
killer (exit 137) during the DRC deck's extra rules, with six KLayout
decks of the three runs in memory at once; every check it had finished had
passed. It was started again alone once the others had ended, and had
passed 28 checks (drc, lvs, frozen, slack, mutants and gatesim among them)
with ``rtl`` still running when this record was written.

ECO 2's ``frozen`` check: 0 cells added, removed, moved or resized, 14 nets
rerouted, and no change to ports, pins, pin order, outline, base layers,
clock tree, Cont, TopVia1, TopMetal1, TopVia2 or TopMetal2. ``rtl`` passed
with 305 of 43,619 compare points resting on 20,000 random cycles (303 on
release 1.2).

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1 (release 1.2 database)
     - ECO 2
   * - setup slack, slow corner
     - +0.103 ns
     - +0.088 ns
   * - hold slack, fast, slow, typical
     - +0.036, +0.154, +0.083 ns
     - +0.036, +0.154, +0.083 ns
   * - overrun register D, setup and hold (stage's extraction)
     - +2.878, +0.413 ns
     - +2.415, +0.422 ns
   * - clock slew, clock power, total power
     - 121.9 ps, 23.2 mW, 82.2 mW
     - 122.0 ps, 23.2 mW, 82.2 mW
   * - IR drop
     - 1.05 mV
     - 1.05 mV

The worst setup path is the release's, u_input.in_sos to
u_input.pilot_count[2]. Its launch clock arrives 9 ps later than on the
release database: clock_leaf_2422, which also clocks burst_symbol[7],
drives 95.9 fF against 84.1 fF. Its wires did not change (``frozen``
clock_tree), so the extra load is most likely coupling to the rerouted
symbol nets; this was not isolated.

The own checks of the three databases (``make own-checks-all`` with the
databases taken as built) all passed. For ECO 2: scan shift through the
nine chains, which equal the release's; the four-state check on the
synthesized and routed netlists; Result 1 (29,642 core cycles identical
against sky130 synthesized from the patched RTL); the port table, equal
to the release's; latency on eleven runs of the patched bench; the clock
check (mean 2.062 ns, spread 0.379 ns, port registers -71 to +38 ps); the
timing-model check; and the spare report with 18 spares named as used.

CI from a clean clone of 764d916 with an empty HOME passed in 538 s.

Not run: ``signoff run --release`` on ECO 2, and one uninterrupted
``make signoff``.
