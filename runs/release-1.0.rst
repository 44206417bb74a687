Release 1.0 run
===============

Release 1.0 was built and signed off from a clean clone of the repository,
on 8 threads, with ``build/`` starting empty.

The clone was made at a4a5015 and ``make detail_route`` ran there, since
none of the stages up to routing changed afterwards (their keys match, and
the routed database is byte for byte the one of 8e03c64). The clone then
followed main. At 9cc4094 the eco stage stopped at its gate on one antenna
net, and at d580369 it passed (runs/eco-timing.rst, The clean build).
``make gds handoff views`` followed, the views were committed (caaf90f),
and ``make signoff SIGNOFF_ARGS="--record -j 7"`` ran at caaf90f. Make
rebuilt nothing there, ran ``signoff run --record`` and the own checks side
by side, and wrote runs/signoff.csv and doc/port_table.rst, both committed
after the run. ``signoff run --release -j 5`` ran on the same build at the
same time, in a folder of its own.

Stage times: synthesis to routing 78 minutes, the eco stage 47 minutes,
finish, GDS and hand-off 9 minutes, and the sign-off run 62 minutes
with the own checks (about 40 minutes) beside it.

::

  SIGNOFF PASS ofdmrx: 31 passed; not applicable: frozen, levels, faults      (--release)
  SIGNOFF PASS ofdmrx: 30 passed; not applicable: frozen, levels, faults, record      (make signoff)
  figures: ... power_mw=119.78 period_ns=8.7 setup_slack_ns=0.058444 hold_slack_ns=0.025078 ...

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - ``make scan-check`` on final.v
     - PASS, 9 chains shift exactly (8 of 1,640 or 1,641 flops, 1 of 101)
   * - ``make xcheck`` on synth.v
     - PASS, 453 core and 197 fabric cycles with no unknown control output
   * - ``make result1`` on final.v
     - PASS, 29,642 cycles identical on every output pin but scan_out
   * - ``make port-table`` on final.v
     - 12 sky130 and 8 IHP memories, 241 clock gates in each build
   * - ``make latency-check``
     - PASS, 11 runs, buffer read to port 8 cycles on every beat
   * - ``make clock-check`` with the hand-off SPEF
     - PASS, utilization 0.645, port registers -301 to +360 ps of the mean
   * - ``make model-check-views``
     - PASS, 24 rows within 5 ps (runs/timing-model-check.rst)

The worst setup and hold paths of the release run are in
paths_release_1.0.txt. Result 1 leaves scan_out out, since the routed IHP
netlist drives it from its stitched chains and the sky130 netlist, which
has no scan, ties it low; with scan_out the comparison fails in 28,692
cycles, as it must. The four-state run reads the synthesized netlist, not
the routed one. The release run leaves out the DRC deck's extra rules, as
sign-off does at a release of over 10,000 cells; the plain run has them.
