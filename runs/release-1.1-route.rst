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
