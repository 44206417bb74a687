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
