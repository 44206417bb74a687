Routing over the buffer macros
==============================

The sign-off run of commit 2e9c4f6 found every router marker (1,579, of
them 65 shorts), 40 of the 41 DRC markers and both LVS shorts over the
middle pair of buffer macros, slots 2 and 3, on Metal4, Metal5 and
TopMetal1 against VDD and VSS. The router's report put it so:

::

  violation type: Short
          srcs: net:_044018_ net:VDD
          bbox = (1894.9400, 696.2150) - (1895.1400, 703.6450) on Layer Metal4

Cause
-----

We compared the abstract of RM_IHPSG13_1P_512x64_c2_bm_bist with its GDS
(KLayout, merged shapes per layer). The macro draws Metal4 over 71,928 of
its 150,100 um2, and the abstract's pins and obstructions cover 136,681 um2
of Metal4 with every drawn shape inside them, so the abstract is faithful.
What it leaves open is about a tenth of Metal4, in narrow gaps between the
upright supply pins and the obstructions. The macro has no Metal5 or
TopMetal1 of its own, but our macro grid puts Metal5 straps across it every
25.2 um. Nets between the north and south channels crossed the middle pair
in those Metal4 gaps and between the Metal5 straps, and the router could not
clear the spacing and shorts against the supply metal around them within
its rounds.

Fix
---

The power-grid stage now puts routing obstructions on Metal4 and Metal5
over every macro, 2 um larger than its outline on each side (the macro
grid's own halo). Crossing nets have TopMetal1 between the straps, or the
channels round the macro column. The SRAM pins are on Metal2 at the edge and
are not affected.

Global routing judged the change first. It ended with no overflow after 7
extra iterations (3 before), on 55 s of routing, with Metal4 and Metal5
at 18.4% and 16.3% of their capacity and TopMetal1 at 0.9%. Its timing on
the router's estimate was WNS -0.758 ns, led by the combiner's final adders
(u_mrc.low_g_carry_high to sum_g) and the second estimator's smoothing
(u_chest1.total_i to fresh_i), neither of which crosses the macro column.

Results
-------

.. list-table::
   :header-rows: 1

   * - database
     - router rounds
     - markers after the first route
     - time of the first route
   * - 2e9c4f6, no obstructions
     - 10 (bounded)
     - 370, all over slots 2 and 3
     - 56 min with the antenna rounds
   * - e139e88, obstructions on Metal4 and Metal5
     - 4 (ended by itself)
     - 0
     - about 15 min

The first route of e139e88 was clean. Its antenna round then made one net
(net2948, from a repair buffer in the south channel to loads north of
slot 2) run straight across slot 2 on Metal4 through the obstruction,
with 10 markers. The antenna record describes that and the change that
followed.

What was not checked here: the DRC deck and LVS on the new layout; they are
in the sign-off run of the closing database.
