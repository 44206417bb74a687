Wires the eco stage routed again
================================

Up to release 1.0 the eco stage dropped the wires of about 850 nets that it
had not changed before every route, because a shape test in flow/eco.tcl
took them for wires the router cannot read back (DRT-1010). In the release
run it dropped 865, 849, 846 and 842 wires in its four routes, against 200
and 13 nets changed in its two timing rounds. Of the 875 nets flagged on the
routed database, 846 touch an SRAM pin and 233 of those are tie nets.

Cause
-----

The router reads a wire back path by path. On a turn it looks ahead only at
a plain point, so where the point after the turn carries an extension it
does not end the segment there and joins the begin of one leg to the end of
the other. A wire written by the router never has that shape, since it is
written one segment per path. OpenRCX re-orders the wires of the session it
runs in into long paths with turns, and the SRAM pin stubs, which end with an
extension of 0, then read back as diagonals. On route.odb extracted in the
same session, 93,390 nets came out ordered, a step-by-step copy of the
reader read 642 of them as diagonal (all among the 875 flagged), and the
router stopped in its first sweep:

::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2214.24, 1443.54) end=(2214.66, 1444.09), layer Metal2 on net tie_sg13g2_tiehi_2250_net
  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1310.88, 1413.85) end=(1311.36, 1401.54), layer Metal2 on net net5792

The same copy of the reader finds no diagonal on route.odb as written,
where no net is ordered. The stage has extracted in a session of its own
since its first commit, so its wires stay as the router wrote them and the
drop was never needed. The stage now routes only the nets it changed. A
DRT-1010 or DRT-1231 stop is still handled by dropping the net it names and
routing once more.

Check
-----

The check is one eco round on route.odb of release 1.0, on 4 threads: five
sg13g2_buf_2 taken to sg13g2_buf_4, legalized with every other cell locked,
their 9 nets dropped, and global and detailed routing as the stage runs
them.

.. list-table::
   :header-rows: 1

   * - flagged wires
     - DRT-1010 stops
     - markers after the first sweep
     - markers at the end
     - nets whose wires changed
     - antenna nets
     - router time
   * - dropped (stage before)
     - 0
     - 1,165
     - 0
     - 722
     - 0
     - 860 s
   * - kept
     - 0
     - 8
     - 0
     - 10
     - 0
     - 941 s

The route takes as long either way. Pin access over every instance (6 to 7
minutes) and the first two sweeps of the whole block (about 4 minutes each)
cost the same however many nets are open, and the difference between the
runs is the load of the shared machine. What the change buys is that about
850 untouched nets keep their wires, so their parasitics and antenna ratios
do not move between rounds. In the release run the tie net that needed a
second diode round was one of them.

Not checked
-----------

The whole eco stage was not run with the change. The router's
``-no_pin_access``, which could remove most of the fixed cost, was not tried,
because the cells the stage inserts or resizes need access points of their
own.
