Release 1.2 run
===============

Release 1.2 adds 71 spare clusters to the placement of release 1.1 and
shares the design's ties again after legalization. The RTL (b90df52), the
testbench, the cases and the outline are those of release 1.1. It was built
by ``make signoff`` in a clean clone of the repository on 8 threads, with
``build/`` starting empty. The clone was made at b8142f7 and followed main
through three fixes, each found by the build itself. Make rebuilt only the
stages whose inputs had changed.

.. list-table::
   :header-rows: 1

   * - commit
     - where the build stopped
     - cause
     - fix
   * - b8142f7
     - detailed route gate, 9 markers on ``net12758`` and 2 antenna nets
     - a clock-gate copy's enable routed again across the middle SRAM pair
       in a closed TopMetal1 column, and two antenna nets left after two
       diode rounds
     - a5eeeac, TopMetal1 obstructions over the strap pairs and a third
       diode round
   * - b8142f7
     - (found in the same database)
     - every spare gate, tie and diode had its supply pins on no net
     - a5eeeac connects the spares' supplies before they are made dont_touch
   * - a5eeeac
     - ECO stage, signal 6 in ``sta::Properties::getProperty`` after
       round 1
     - ``mend_setup`` read a path end that its own buffer insertion had freed
     - 4992e31 reads every failing path before inserting

Spare insertion
---------------

The placement step (flow/spares.tcl) found four regions from the macros and
rows and put a grid in each, as doc/plan.rst (Spare cells) derives::

    Spares: channel 1401 x 1119 um at (10, 265): 7 x 5 nodes
    Spares: channel 784 x 352 um at (1441, 1062): 3 x 2 nodes
    Spares: channel 784 x 352 um at (1441, 234): 3 x 2 nodes
    Spares: strip 710 x 1625 um at (2226, 11): 3 x 8 nodes
    Spares: 71 grid nodes and 0 more for gaps, sampled reach 218.6 um
    Spares: 71 clusters, 1207 cells, 15072 um2

Every spare is FIXED where it is made, so legalization places the design
around the clusters. The first try left the gates PLACED, and the spare
report failed on it (``spare_0_nand2_0 is PLACED, not FIXED``, 1,136 such
lines). An ``--early`` sign-off run on the placement with the spares passed
``constrained``, so the tied flops leave no unconstrained endpoint.

The design's ties are shared twice now, before repair as in release 1.1
and again at the legal places of their loads:

.. list-table::
   :header-rows: 1

   * - placement
     - release 1.1
     - release 1.2
   * - longest tie net, half perimeter
     - 465.4 um
     - 100.6 um (to macro pins)
   * - tie nets to standard cells over 80 um
     - 1 (474 um on the final database)
     - 0 (76.7 um at most)
   * - slow corner WNS after placement
     - +0.015 ns
     - +0.011 ns
   * - utilization (cells and macros over the core)
     - 59%
     - 59%

The first stop
--------------

The detailed route of b8142f7 ended with::

    Detailed route: 34 nets over the antenna ratio before round 1
    Detailed route: 5 nets over the antenna ratio before round 2
    Detailed route: 8 router markers on 1 nets, routed again: net12758
    Detailed route: 9 router markers, 2 nets over the antenna ratio
    Error: detail_route.tcl, 98 Detailed route: 9 router markers and 2 antenna nets are left

``net12758`` is the enable of ``u_delay.g_carry[3].u_gate``'s copies 5
and 8, driven from the south channel (1,530, 556 um) to a copy in the north
channel (1,919, 1,202 um). Its TopMetal1 guide ran through the GCell column
at x 1,915.2 um, which route_capacity.tcl closes because the strap pair
there (VSS 1,912.58 to 1,914.78 um, VDD 1,918.78 to 1,920.98 um) leaves no
legal track. The repairs after the first global route had routed the net
again, and the region adjustment does not hold for those routes. The
detailed router then put the wire between the two straps::

    violation type: Metal Spacing
        srcs: net:VDD net:net12758
        bbox = (1917.6600, 612.8000) - (1918.7800, 811.0000) on Layer TopMetal1

and dropped it to Metal4 inside slot 3's obstruction. From a5eeeac each
pair of straps closer than a wire and two spacings is covered, with its gap,
by one TopMetal1 obstruction (39 of them), which every route sees and which
covers no legal track. The two antenna nets (``net2197`` and ``net3122``,
long Metal4 and Metal5 runs past the middle pair) are the third round's.

The same database showed ``spare_*`` cells skipped by ``global_connect``
(ODB-0383), since dont_touch cells get no global connections. The spare
report now checks every spare's supply pins and failed on that database
(``spare_0_tie_3/VDD is on no supply net``, 2,272 pins). a5eeeac connects
them before dont_touch is set.

The second build
----------------

From a5eeeac the build ran placement to detailed routing again::

    Route capacity: 39 TopMetal1 obstructions over strap pairs made
    Detailed route: 34 nets over the antenna ratio before round 1
    Detailed route: 4 nets over the antenna ratio before round 2
    Detailed route: 0 nets over the antenna ratio before round 3
    Detailed route: 0 router markers, 0 nets over the antenna ratio

and the ECO stage stopped after its first round::

    ECO: u_regs.coef_taps[14]$_SDFF_PP0_/D: eco_setup_113877 after _113749_/Y (output transition 0.617 ns), ...
    Signal 6 received
     7# sta::Properties::getProperty(sta::PathEnd*, ...)

``mend_setup`` inserted a buffer for one endpoint and then read the next
path end of the same search, which the insertion had freed. Release 1.1
never had two such endpoints in one round. From 4992e31 the stage collects
every failing endpoint, its driver and transition before it inserts.

Results
-------

From 4992e31 the ECO stage ran three rounds (14 cells in all, setup +0.006,
+0.041 and +0.103 ns after them), and the build went on to the
hand-off views and ``make -k -j2 signoff-command own-checks`` with
``--record``::

    SIGNOFF FAIL ofdmrx (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, levels, faults, record
    figures: ... cell_area_um2=1.7131e+06 wire_length_um=5.6705e+06 power_mw=82.178 period_ns=8.7 setup_slack_ns=0.10292 hold_slack_ns=0.036221 ...

``rebuilt`` compared the new views with the committed ones of release 1.1.
Of the own checks only ``make clock-check`` failed::

    Clock check: FAIL spare_1_flop_0/CLK has no arrival of a rising clock edge
    Clock check: FAIL 61 more clock pins have no arrival

The 71 spare flops are clocked by a tie. The check counts them apart from
23b9071 and then passed on the same database (mean 2.061 ns, spread
0.379 ns). With the views and runs/signoff.csv committed (879be9a),
``signoff run --release -j 6`` on the same build gave::

    SIGNOFF PASS ofdmrx: 30 passed; not applicable: lock, frozen, levels, faults

in 39 minutes, beside the ECO 1 runs. It leaves out the DRC deck's extra
rules, as sign-off does at a release of over 10,000 cells; the plain run
had them, with no marker, in 2,949 s.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup slack, slow corner (func)
     - +0.072 ns
     - +0.103 ns
   * - hold slack, fast / slow / typical corner
     - +0.035 / +0.145 / +0.079 ns
     - +0.036 / +0.154 / +0.083 ns
   * - core clock mean register arrival, slow corner
     - 2.13 ns
     - 2.06 ns
   * - core clock register arrival, max minus min
     - 0.46 ns (1.96 to 2.41 ns)
     - 0.38 ns (1.90 to 2.28 ns)
   * - clock slew at register pins, typical corner
     - 104.0 ps
     - 121.9 ps
   * - clock power / total power
     - 23.2 / 82.1 mW
     - 23.2 / 82.2 mW
   * - placed cells, cell area
     - 91,226, 1.698 mm2
     - 92,421 with 1,207 spares (91,214 without), 1.713 mm2
   * - utilization (clock check)
     - 0.609
     - 0.612
   * - wire length
     - 5.64 m
     - 5.67 m
   * - static IR drop
     - 0.13% (1.51 mV)
     - 0.09% (1.05 mV)
   * - port registers from the mean arrival, slow corner
     - -128 to +61 ps
     - -71 to +38 ps
   * - router markers, DRC, LVS, antennas
     - 0, 0, clean, 0
     - 0, 0, clean, 0

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - ``make scan-check`` on final.v
     - PASS, 9 chains shift exactly, 71 tied spare flops left off the chains
   * - ``make xcheck`` on synth.v and final.v
     - PASS on both, 453 core and 197 fabric cycles
   * - ``make result1`` on final.v
     - PASS, 29,642 cycles identical on every output pin but scan_out
   * - ``make port-table`` on final.v
     - 12 sky130 and 8 IHP memories, 241 clock gates in each build, 330
       copies, and the 1,136 spares of the netlist named apart
   * - ``make latency-check``
     - PASS, 11 runs
   * - ``make clock-check`` with the hand-off SPEF
     - FAIL on the spare flops in the build, PASS from 23b9071 (above)
   * - ``make model-check-views``
     - PASS, 24 rows within 5 ps
   * - ``make spare-report``
     - PASS, 71 clusters, 1,207 cells, 15,072 um2 (0.89% of 1.695 mm2),
       every row point within 220.5 um, median 107.8 um
   * - ``make tie-report``
     - 2,235 tie nets to standard cells, none over 80 um (76.7 um), and 370
       to macro pins, 89 over 80 um (110.2 um)

The worst paths of the release database are in paths_release_1.2.txt, and
its layout with the clusters drawn over it in
img/routed_spares_release_1.2.png.

How the build ran
-----------------

.. list-table::
   :header-rows: 1

   * - part
     - commit
     - minutes
   * - synthesis to detailed route, stopped at its gate
     - b8142f7
     - 61
   * - placement to the ECO stage, stopped in it
     - a5eeeac
     - 58
   * - ECO stage (three rounds), finish, GDS and views
     - 4992e31
     - 26
   * - ``signoff run --record`` and the own checks side by side
     - 4992e31
     - 49

The clock tree stage ran once per build on the placement of that build.
While the sign-off ran, a start of the ECO 1 targets in the same clone
with another thread count rebuilt the floorplan, power grid and global
placement (byte for byte the same databases) and began the placement
again before it was stopped. The stage keys were set back and no later
database was touched (ECO 1 run, What failed on the way). ``make signoff``
was not run as one command on the final commit of this release.
