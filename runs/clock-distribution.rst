Clock distribution of release 1.1
=================================

Release 1.0 left the core clock to ``clock_tree_synthesis``. On its routed
database the registers arrived at 3.81 to 4.96 ns at the slow corner (mean
4.24 ns), every one of the 4,658 clock buffers was an sg13g2_buf_16, and the
clock took 60.1 of the 119.8 mW. The worst setup path launched through 34
buffers. The cause was structural. The tree builder hung the 241 clock gates
on one die-wide tree and then built a tree below each gate over wherever its
registers had been placed, and the registers of one gate can span the die
(``u_mrc.u_part_gate`` drives 1,023 registers from x = 23 to 2,270 um). It
then balanced the shallow branches against the deep ones with chains of
buf_16 (133 ``delaybuf`` in a row in one trial).

The trials were variants of ``flow/cts.tcl``, run on a copy of the placed database and not committed. The build's stage is the committed script at 1cbedc2. We judged each idea on the clock tree stage alone, with the placement's
wire estimate, ``make clock-check`` (mean and spread of the register
insertion at the slow corner) and the clock group of ``report_power`` at the
slow corner with default activities. That power figure is not the sign-off
one, but it is taken the same way for every row. Release 1.0's tree gives
52.6 mW on it, against 60.1 mW at sign-off.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - mean (ns)
     - min to max (ns)
     - clock power (mW, estimate)
   * - release 1.0
     - tree builder, buf_16 root, clusters of 8 within 50 um, a buffer every 100 um
     - 3.94
     - 3.54 to 4.42
     - 52.6
   * - 1
     - a copy of each gate for every 300 um region with 16 or more of its registers; tree builder with buf_2 to buf_8, a buffer every 300 um
     - 2.88
     - 2.28 to 4.11
     - 38.3
   * - 2
     - regions of 200 um, at most 64 registers a copy, buf_8 root
     - 2.86 (latest arrival, not midpoint)
     - 2.12 to 3.81
     - 26.7
   * - 3
     - our own taps above the heads (fanout 8, root at their centre), tree builder below
     - 2.92 (latest arrival)
     - 2.35 to 4.03
     - 27.2
   * - 5
     - trees below the heads built first, repeaters every 800 um on the taps
     - 2.47
     - 2.15 to 3.25
     - 25.6
   * - 6
     - our own two-level trees below every head; small groups join a large one only within 400 um
     - 2.67
     - 2.41 to 2.99
     - 21.6
   * - 7
     - small groups join within 600 um
     - 2.71
     - 2.40 to 2.95
     - 21.3
   * - 8
     - root at the clock pin instead of the centre
     - 2.21
     - 1.74 to 2.69
     - 21.3
   * - 9
     - buf_2 pads on heads more than 0.45 ns early
     - 2.32
     - 2.10 to 2.69
     - 23.0
   * - build
     - window of 0.40 ns, on the placement of release 1.1
     - 2.35
     - 2.13 to 2.69
     - 23.4

Trials 1 to 5 ran on release 1.0's placement and the others on release
1.1's, whose only differences are in the tie cells. Trial 4 built the
repeaters before the trees below the heads, so the tree builder skipped
those nets (CTS-0105, ``already has clock buffer``) and left a gate driving
25 loads with 1.5 ns of slew. Trials 2 and 3 were read with a script of our
own that gives the latest arrival rather than the midpoint between early and
late that ``make clock-check`` uses, so their means read about 0.1 ns high.

What each step showed:

- Copies of the gates took most of the buffers out (trial 1), but the tree
  builder still balanced its separate trees for gates and for free-running
  registers with chains of delay buffers, and built binary trees of up to
  eight levels below the root at 0.12 to 0.2 ns a level.
- Our own taps with a fanout of eight cut the levels (trial 3), but the tree
  builder below the heads made trees of three to twenty levels, depending on
  how far apart each head's registers were.
- Two levels of our own below every head, with every head the same number
  of taps down (trial 6), brought the spread under 0.6 ns. The mean was
  still 2.7 ns, 0.3 ns of it in the stretch from the pin to the root at the
  centre of the die.
- With the root at the pin (trial 8) the mean fell to 2.21 ns, but the
  western half arrived up to 0.9 ns sooner. Padding the early heads
  (trial 9) restored the spread at the cost of 0.1 ns of mean and about
  2 mW.

The build's clock tree stage reports::

    CTS: 241 clock gates, 330 copies; 24 groups of free-running registers; 607 heads
    CTS: 2522 local buffers
    CTS: root at (0, 973) um, 92 taps, 4 levels to the heads
    CTS: latest register 2.701 ns before balancing; 374 heads padded with 856 buffers
    CTS: slow corner WNS -0.058 ns, TNS -0.095 ns; fast corner hold WNS 0.039 ns, TNS 0.000 ns

The SRAM clock pins lead their read registers by 0.31 to 0.84 ns
(``reports/cts_sram_clocks.txt``). The global route that followed had no
overflow, setup at -0.068 ns (the worst path ends at
``u_chest1.turn_qc_high``, a rotation product, so the dropped useful skew
costs a few tens of picoseconds there) and hold at the fast corner at
-0.031 ns before the ECO stage.

Plan against build
------------------

The plan (Clock tree, Expected figures) was written before the layout run.
The first routed database (1cbedc2, whose route stopped at its gate), timed with the parasitics that the sign-off
command extracted from it, compares as follows. Its route stopped at nine
TopMetal1 markers on data nets (Release 1.1, first detailed routes), which
do not touch the clock.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - placement estimate
     - routed and extracted
   * - mean register insertion, slow corner
     - about 2.4 ns
     - 2.35 ns
     - 1.95 ns
   * - max minus min, slow corner
     - about 0.5 ns
     - 0.56 ns
     - 0.44 ns
   * - mean register insertion, fast corner
     - about 1.3 ns
     - 1.28 ns
     - 0.86 ns
   * - SRAM clock lead over the read registers
     - about 0.5 ns
     - 0.31 to 0.84 ns
     - SRAM pins at 1.10 to 1.38 ns against registers from 1.79 ns
   * - clock buffers
     - about 3,400, almost all buf_2 and buf_4
     - 
     - 3,512: 880 buf_2, 711 buf_4, 1,722 buf_8, 199 buf_16
   * - copies of clock gates
     - 330
     - 330
     - 330
   * - clock power
     - about 25 mW
     - 23.4 mW (estimate)
     - 23.0 mW (sign-off, sustained workload)

The clean route of 08a7986, on the same clock tree, gives 1.95 ns and
0.40 ns, 23.0 mW of clock power and 81.8 mW in all
(runs/clock_check_routed_08a7986.txt, runs/signoff_routed_08a7986.txt).

The extracted tree is faster than the estimate by about 0.4 ns, because the
placement estimate times every clock wire with the mean of Metal4 and Metal5
and the routes of the short local nets are shorter than their Steiner
estimate. The buffer sizes differ from the plan's wording: leaf groups of
eight registers mostly span more than 100 um (half perimeter), so most leaf
buffers came out as buf_8. The plan now says that leaves are sized like
taps. The fabric clock's tree from the tree builder had a root with 16
loads, over the fanout limit of 8 (the sign-off check ``electrical``), so
the stage now builds it with its own taps as well (committed after this
build). Copies of the gates were checked
by the sign-off command's ``equiv`` and ``structure`` checks on trial 6's
database (both passed) before the build.

The release database
--------------------

The clean build of 76ed27a runs the current stage, with the fabric clock's
own taps (root fanout 8), on the same placement. The stage's estimate was
2.44 ns and 0.60 ns, the same figures as the 4-thread trial of that stage,
and the log of the 8-thread build is identical to the trial's (374 heads
padded with 954 buffers). On the final database with the hand-off SPEF
``make clock-check`` gives:

::

  core_clk   registers  slow     13124    1.957    2.127    2.414
  core_clk   registers  fast     13124    0.855    0.923    1.011
  core_clk   A_CLK      slow         8    1.260    1.406    1.552
  core_clk   B_CLK      slow         4    1.257    1.278    1.315
  fab_clk    registers  slow       101    0.466    0.500    0.523
  core_clk registers at the slow corner: mean 2.127 ns (bar 2.50), max minus min 0.457 ns (bar 0.60)

The sign-off run gives 23.2 mW of clock power, 82.1 mW in all and 104.0 ps
of clock slew. The mean is 0.18 ns above the route of 08a7986 (1.95 ns),
which had the tree of the earlier stage. Against the plan the mean and the
spread are within their bars with 0.37 ns and 0.14 ns to spare. The SRAM
clock pins are reached at 1.26 to 1.55 ns, ahead of the earliest register
(1.96 ns), as planned. Their lead over each macro's own read registers was
not measured on this database.
