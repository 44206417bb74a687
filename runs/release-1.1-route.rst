Release 1.1, first detailed routes
==================================

The first build of release 1.1 (clock distribution of commit 1cbedc2, ECO
margins of a51c1bc) went through the clock tree and the global route with no
overflow, and the detailed route then stopped at its gate::

    Detailed route: 46 nets over the antenna ratio before round 1
    Detailed route: 7 nets over the antenna ratio before round 2
    Detailed route: 9 router markers on 7 nets, routed again: _043040_ _043042_ net12680 net12765 net2220 net2981 net7852
    Detailed route: 9 router markers, 0 nets over the antenna ratio
    Error: detail_route.tcl, 98 Detailed route: 9 router markers and 0 antenna nets are left

All nine markers are shorts and spacing faults on TopMetal1 between
x = 1,924 and 1,937 um and y = 613 to 1,039 um, which is over the middle
SRAM pair (slots 2 and 3), where nothing below Metal5 can pass
(route_markers_1cbedc2.txt). The nets run north to south across that pair:
two read-mux nets of the symbol buffer (``_043040_``, ``_043042_``), two
repeated data nets, and the enables of clock-gate copies in both channels
(``net12680`` feeds copies of ``u_delay.g_carry[3].u_gate``, ``net12765``
copies of ``u_mrc.u_pair_gate``). The copies are new in release 1.1 and
add such crossings, and the global route's demand on TopMetal1 rose from
2,537 to 6,851 (1.4% to 3.8% of its capacity). The guide iterations that
try to clear such faults ran on one thread for four to five minutes each,
eighteen times in all, against a few seconds in release 1.0's route, so the
stage took 2 h 15 min.

The cause is the track count. TopMetal1 tracks lie 2.28 um apart, while a
minimum wire and its spacing take 1.64 + 1.64 = 3.28 um, so two
neighbouring tracks can never both carry a wire, and the global route, at
a reduction of 0.15, counted twice the capacity that exists. It packed the
crossings into a window of about 60 um. A second build that only took the
double-width rule off the clock trunk (the same clock tree) ended its first
round with the same kind of faults in the same window, so the rule is not
the cause.

Fix: the global route reduces TopMetal1 by 0.5 (commit 08a7986), so
that the crossings spread over the column. On the same clock tree database
the global route then had no overflow, setup at -0.017 ns and hold at
+0.035 ns, and the detailed route came out clean in 32 minutes::

    Detailed route: 42 nets over the antenna ratio before round 1
    Detailed route: 3 nets over the antenna ratio before round 2
    Detailed route: 0 router markers, 0 nets over the antenna ratio
    Detailed route: slow corner WNS -0.076 ns, TNS -0.104 ns; fast corner hold WNS -0.068 ns, TNS -0.371 ns

.. list-table::
   :header-rows: 1

   * - figure
     - TopMetal1 at 0.15
     - TopMetal1 at 0.5
   * - global route setup, hold (ns)
     - -0.068, -0.031
     - -0.017, +0.035
   * - markers after the first pass
     - 4 to 13
     - 0
   * - guide iterations
     - 18, 4 to 5 minutes each
     - 9, a few seconds each
   * - router markers at the end
     - 9
     - 0
   * - detailed route time
     - 2 h 15 min
     - 32 min

Not measured on these databases: the ECO stage and everything after it.
The pictures are of the failed route (img/routed_1cbedc2.png) and of the
clean one (img/routed_08a7986.png).


The clean build
---------------

The clean build of 3219469 (the current clock stage, which also builds the
fabric clock's taps) reached the same global route with no overflow, and
the detailed route stopped at its gate again, after 40 minutes::

    Detailed route: 43 router markers on 5 nets, routed again: _043042_ net12800 net12863 net3081 net7852
    Detailed route: 44 router markers, 0 nets over the antenna ratio
    Error: detail_route.tcl, 98 Detailed route: 44 router markers and 0 antenna nets are left

Every marker is a short or a spacing fault on Metal4 over the middle pair
(route_markers_3219469.txt), where the router had run the five nets through
the macros against their obstructions and supply pins. All five cross the
pair from north to south, and the global route had put two of them
(``_043042_`` at x = 1,915.2 um and ``net8847`` beside ``net3081`` at
2,066.4 um) in GCell columns with no usable TopMetal1 track. A supply strap
pair covers 8.4 um, and with a wire's half width and its spacing on both
sides no wire centre may lie within 13.3 um. With GCells of 7.2 um, 11 of
the 109 columns over the pair have no legal track at all, 16 have one wire
and 82 have two. The global router takes off only the tracks under the
straps, so it counted such a column as one free wire, like every other.
Over the macros Metal5 is blocked, so a net cannot jog out of the column
there. The clean route of 08a7986 had two crossings in such columns as
well, and the router had found room beside them by chance.

Fix: flow/route_capacity.tcl finds every TopMetal1 column without a legal
track from the straps and the track grid, and gives it no capacity (40
columns on the die). The ECO stage reads the same file for its incremental
routes. On the same clock tree database the global route then had no
overflow, 55 crossings of the pair, none of them in such a column, and
setup at -0.167 ns against -0.162 ns.

Note that the global router scales the first and last GCell of a region
adjustment by one minus the adjustment, so an adjustment of 1.0 on a
single column changes nothing. Each region therefore reaches half a GCell
into both neighbours, which keep their capacity.

The detailed route of 8ce0bae on that global route came out clean in
27 minutes::

    Detailed route: 38 nets over the antenna ratio before round 1
    Detailed route: 3 nets over the antenna ratio before round 2
    Detailed route: 0 router markers, 0 nets over the antenna ratio
    Detailed route: slow corner WNS -0.024 ns, TNS -0.024 ns; fast corner hold WNS -0.139 ns, TNS -1.588 ns
