Release 1.1 run
===============

Release 1.1 was built in a clean clone of the repository on 8 threads, with
``build/`` starting empty. The clone was made at 3219469 and followed main
through three fixes, each found by the build itself. Make rebuilt only the
stages whose inputs had changed.

.. list-table::
   :header-rows: 1

   * - commit
     - where the build stopped
     - cause
     - fix
   * - 3219469
     - detailed route gate, 44 markers on 5 nets
     - crossings of the middle SRAM pair in TopMetal1 columns with no legal
       track (Release 1.1, first detailed routes, The clean build)
     - 8ce0bae closes those columns in the global route
   * - 8ce0bae
     - ECO stage done after one round at +0.037 ns setup
     - the stage stopped at zero slack, below release 1.0's +0.058 ns
     - 91d7feb runs rounds until +0.058 ns setup and +0.025 ns hold
   * - 91d7feb
     - sign-off: ``routing``, ``lvs`` and ``parasitics`` fail
     - ``clock_root_net`` and ``net11534``, the clock trunk's two
       non-default-rule nets, open after the ECO rounds
     - 76ed27a routes those nets whole in every ECO round

Synthesis, placement and the clock tree were built once, at 3219469, in
25 minutes (the placed database is byte for byte the one of the earlier
builds). The global route took 3 minutes, the detailed route 27 and the ECO
stage 21, with two rounds. Finish, GDS and hand-off took 6 minutes. The
views were then committed (a19908c) and ``make signoff SIGNOFF_ARGS="--record
-j 6"`` ran there, with ``signoff run --release -j 5`` beside it in a folder
of its own.

The sign-off run of 91d7feb
---------------------------

On the database of 91d7feb every check passed but three, and all three name
the same two nets::

    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 2 of 91181 loaded nets have no or partial parasitics (unrouted or open?): clock_root_net, net11534
    FAIL  lvs          10 of 11 items passed
            fail opens: 2 opens: clock_root_net is in 2 pieces, the smallest with clock_root/X (16.08, 977.13), ...
    FAIL  routing      4 of 7 items passed
            fail opens: 2 of 91191 signal nets open: net11534 (wire11543/X on Metal1 at 688.730 955.430 um does not reach wire11542/A), clock_root_net (...)

The detailed route had left ``clock_root_net`` whole, with a vertical
Metal2 wire from 960.96 to 974.61 um at x = 13.92 um ending in a tapered
stub at the root buffer's output. After the ECO stage only the stub was
left, and the new route of the net joined it nowhere. The two trunk nets
are the only nets with a non-default rule, and the router had routed all
three of them again in the ECO rounds (with ``core_clk``), although the
stage changed nothing on them. No router marker shows an open, so the
stage's gate passed. In 76ed27a the stage removes the wires of the
non-default-rule nets before each of its routes, and the router routes them
whole from their guides. The run on 91d7feb was stopped before its
``rtl`` and ``drc`` checks ended, and its release run beside it too.

Results
-------

``make signoff`` at a19908c rebuilt nothing and gave::

    SIGNOFF PASS ofdmrx: 29 passed; not applicable: lock, frozen, levels, faults, record
    figures: ... power_mw=82.115 period_ns=8.7 setup_slack_ns=0.072327 hold_slack_ns=0.035434 ...

with every own check passing (make's exit status 0 after both halves). It
took 69 minutes, and its DRC check with the deck's extra rules 68 of them
(4,110 s, no marker). The release run beside it, started before the record
was written, gave::

    SIGNOFF FAIL ofdmrx (not signed off): 29 passed; failed: record; not applicable: lock, frozen, levels, faults
    FAIL  record       13 of 17 items passed
            fail cell_area_um2: 1.6982e+06, recorded as 1.8669e+06 (within 3.73e+04)
            fail excepted_endpoints: 32846, recorded as 32186 (within 0.02)
            fail power_mw: 82.115, recorded as 119.78 (within 2.4)
            fail wire_length_um: 5.6422e+06, recorded as 5.9117e+06 (within 1.18e+05)
    figures: ... power_mw=82.115 period_ns=8.7 setup_slack_ns=0.072327 hold_slack_ns=0.035434 ...

Every check of the design passed. ``record`` compares the figures with
runs/signoff.csv, which still held release 1.0's figures until the
``--record`` run beside it wrote this database's. With that record
committed (985f42b), ``signoff run --release -j 8`` on the same build took
27 minutes and gave::

    SIGNOFF PASS ofdmrx: 30 passed; not applicable: lock, frozen, levels, faults

It leaves out the DRC deck's extra rules, as sign-off does at a release of
over 10,000 cells. The plain run above has them.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack, slow corner (func)
     - +0.058 ns
     - +0.072 ns
   * - hold slack, fast / slow / typical corner
     - +0.025 / +0.033 / +0.040 ns
     - +0.035 / +0.145 / +0.079 ns
   * - core clock mean register arrival, slow corner
     - 4.24 ns
     - 2.13 ns
   * - core clock register arrival, max minus min
     - 1.15 ns
     - 0.46 ns (1.96 to 2.41 ns)
   * - clock slew at register pins, typical corner
     - 106.6 ps
     - 104.0 ps
   * - clock power / total power
     - 60.1 / 119.8 mW
     - 23.2 / 82.1 mW
   * - sequential / combinational / macro power
     - 36.8 / 17.7 / 5.2 mW
     - 36.7 / 17.0 / 5.2 mW
   * - placed cells, cell area
     - 93,347, 1.867 mm2
     - 91,226, 1.698 mm2
   * - utilization (clock check)
     - 0.645
     - 0.609
   * - wire length
     - 5.91 m
     - 5.64 m
   * - static IR drop
     - 0.16% (1.96 mV)
     - 0.13% (1.51 mV)
   * - port registers from the mean arrival, slow corner
     - -301 to +360 ps
     - -128 to +61 ps
   * - router markers, DRC, LVS, antennas
     - 0, 0, clean, 0
     - 0, 0, clean, 0

The clock and power figures are ``signoff run``'s, the arrivals and the
port registers ``make clock-check``'s with the hand-off SPEF. The own checks
of ``make signoff`` all passed:

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - ``make scan-check`` on final.v
     - PASS, 9 chains shift exactly (8 of 1,640 or 1,641 flops, 1 of 101),
       both resets high from the first shift to the end
   * - ``make xcheck`` on synth.v
     - PASS, 453 core and 197 fabric cycles with no unknown control output
   * - ``make result1`` on final.v
     - PASS, 29,642 cycles identical on every output pin but scan_out
   * - ``make port-table`` on final.v
     - 12 sky130 and 8 IHP memories, 241 clock gates in each build, 330
       copies of IHP gates
   * - ``make latency-check``
     - PASS, 11 runs
   * - ``make clock-check`` with the hand-off SPEF
     - PASS, mean 2.127 ns and spread 0.457 ns at the slow corner
   * - ``make model-check-views``
     - PASS, 24 rows within 5 ps (Timing model check, Release 1.1)

The layout of the release database is in img/routed_76ed27a.png, drawn from
its final DEF.

The whole clean run
-------------------

Since the build above stopped three times, ``make signoff`` was run once
more as one command, in a clean clone of 7796817 (layout sources of
a19908c) with ``build/`` empty, on 8 threads. It rebuilt the released
database exactly. The final netlist, the views and the parasitics' bodies
equal those of the build above, and the GDS differs only in its dates. Every
layout stage's report lines are the same, down to the ECO stage's 60
cells in two rounds.

::

    SIGNOFF PASS ofdmrx: 30 passed; not applicable: lock, frozen, levels, faults
    figures: ... power_mw=82.115 period_ns=8.7 setup_slack_ns=0.072327 hold_slack_ns=0.035434 ...
    make signoff exit 0 Fri Dec 25 14:45:20 UTC 2026 elapsed 8213 s

``record`` now passes, as runs/signoff.csv holds this database's figures.
Every own check passed. ``signoff run --release -j 8`` on the same build
then gave ``SIGNOFF PASS ofdmrx: 30 passed`` in 23 minutes. The run took
2 h 17 min:

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - synthesis, floorplan, scan, power grid, global placement
     - 2
   * - placement with repair
     - 21
   * - clock tree
     - 4
   * - global route
     - 3
   * - detailed route
     - 30
   * - ECO stage, two rounds
     - 19
   * - finish, GDS and hand-off views
     - 4
   * - ``signoff run`` and the own checks side by side
     - 54

The longest check was ``drc`` with the deck's extra rules (3,252 s).

Two things were found in the records while this run went on. The README
gave the longest tie net to macro pins as 75 um with none over 80 um, a
figure with no run behind it. ``make tie-report`` (new, on final.odb) gives
108 um, 99 of 372 nets over 80 um and a median of 63 um, since each group
spans a 40 um bin and its tie stands beyond the macro's halo. It also shows
one tie net to a standard cell of 474 um, the ``RESET_B`` tie of
``u_symbuf.write_index[0]``, which global placement left in the blocked
gap between the middle SRAM pair. The four-state check read only synth.v,
so ``make xcheck`` now runs on final.v too, and passed there (453 core and
197 fabric cycles). With the output buffer of ``irq`` cut from its port
in a copy of final.v, it failed (``XCHECK UNKNOWN irq = z``).

