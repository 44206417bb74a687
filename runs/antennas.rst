Antenna repair
==============

The sign-off run of commit 2e9c4f6 left two nets over the antenna ratio,
u_symbuf.u_slot0.even_data[5] and [18], long Metal4 runs from slot 0. The
flow then repaired at global route with jumpers and diodes at a 20% margin,
and after detailed routing ran up to three rounds of diodes, each followed by
ten router rounds. Every round left more router markers than the one before
(370, 816, 1,229, 1,579), since each reran the router's first passes over a
layout that had not converged.

First change (commit e139e88)
-----------------------------

Global route repaired at a 35% margin, still with jumpers and diodes, and
detailed routing kept one round of diodes. Global route's own check then
passed:

::

  [INFO GRT-0302] Inserted 259 jumpers for 197 nets.
  [INFO GRT-0015] Inserted 18 diodes.
  [INFO ANT-0002] Found 0 net violations.

The detailed router ended clean after four rounds, but check_antennas on its
routes found 44 nets over the ratio, 40 of them on Metal4 with cumulative
ratios up to 596 against 200. With the obstructions over the macros, the
nets between the north and south channels go round the macro column on
Metal4, and the router does not keep to a jumper's guide. The round of
diodes that followed, with jumpers, left 2 nets just over the ratio on
Metal3 (202 to 218) and made one net (net2948) cross slot 2 on Metal4
through the obstruction, with 10 markers.

Second change (commit 326d68b)
------------------------------

The rounds after detailed routing put in diodes only, at a 30% margin, at
most twice, and the nets that still carry markers lose their wires and are
routed again. On the same global route this left no antenna net, but
net2948 came back across slot 2 every time:

.. list-table::
   :header-rows: 1

   * - pass
     - antenna nets before
     - markers after
   * - first route
     -
     - 0
   * - diode round 1 (53 diodes)
     - 44
     - 7
   * - diode round 2
     - 1
     - 7
   * - net2948 routed again
     -
     - 7, all on net2948 over slot 2

A diode put in after detailed routing changes the net's pins after its
guides were made, and the router then took the short way over the macro.

Third change (commit b26fbaf)
-----------------------------

Global route now repairs with diodes only. A diode guards its net whatever
the route, so the detailed router can route once with the diodes already in
place and inside its guides. The rounds after detailed routing stay as a
fallback and the gate still fails on any marker or antenna net.

Global route then put in 343 diodes (316 and 27 in two passes) and its
check found no net over the ratio. The detailed router ended clean after
five rounds, and check_antennas on its routes still found 41 nets over the
ratio (32 on Metal4, 8 on Metal3, 2 on Metal2), but at most 366 against the
596 before. One round of diodes at a 30% margin cleared them all, and the
router ended that round with no marker:

::

  Detailed route: 41 nets over the antenna ratio before round 1
  Detailed route: 0 router markers, 0 nets over the antenna ratio

So the detailed router ran twice, not once. Global route's check does not
see the routes that the detailed router takes round the macro column, and we
have not found a setting that makes the two agree.

On the failed database of 326d68b we also tried routing net2948 again with
fresh guides from an incremental global route. The new guide crossed the
macro pair on TopMetal1 as intended, but the router still left 1 marker, so
this was not taken into the flow.
