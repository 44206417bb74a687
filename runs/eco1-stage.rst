ECO 1, the physical stage
=========================

ECO 1 makes STATE (byte offset 0x060) read the map table's pending count
``u_maptab.pending[2:0]`` on bits 4 to 2, where it reads 0 today. It is
built from the spare clusters of release 1.2 in metal and via layers alone.
``make eco1`` runs flow/eco1.tcl on ``$(BUILD)/final.odb`` and writes
final.odb, final.def, final.v, final.sdc and final.gds to
build/ofdmrx_eco1, with the stage's report in reports/eco1.txt there.
``make eco1-check`` simulates the result. ``ECO1_BASE`` names another
folder that holds a final.odb and final.def to start from.

The logic
---------

Each bit of the read data register ``u_cdc.rdata`` is an sdfrbpq_1 whose D
comes from an a21oi hold gate. A1 is the register's own output inverted,
A2 the inverted load enable, and B1 the inverted read multiplexer output
gated by the load, so B1 is 0 whenever the register holds. At STATE the old
bits read 0, so there B1 equals the load enable. We therefore change only
the net on B1, to

    B1' = B1 AND NOT (STATE AND count bit)

which loads the count bit at STATE and leaves every other address, and the
hold, as they were. The stage finds the hold gates from the register names,
and checks on the netlist, by simulating the cones, that B1 is 0 while the
load is off and equals the load at STATE.

The STATE select comes from existing address decode nets. The stage
simulates every net that depends on the address registers alone over all
1,024 word addresses (475 nets, 120 functions on release 1.1) and searches
for the fewest 2-input spare gates that give the select in both
polarities. No net decodes STATE alone, and no single gate on two nets
does. Three gates do:

.. list-table::
   :header-rows: 1

   * - net
     - gate
     - inputs
     - true at
   * - eco1_select_1
     - nor2
     - ``_041435_`` (outside 0x010 to 0x01F) and a net true where bits 2 to 0 are not all 0
     - 0x010, 0x018
   * - eco1_state
     - xor2
     - eco1_select_1 and a net true at 0x010 alone
     - 0x018
   * - eco1_state_n
     - nand2
     - eco1_select_1 and address bit 3
     - every address but 0x018

The stage times the start database on extracted parasitics first, and
judges each copy of a function by its setup slack less its driver's
resistance times the new branch's capacitance. Taking the nearest copies
with the fewest pins (``_050468_`` and ``_050469_``, each with one load)
cost the fabric read path 1.7 ns on release 1.2, since a nor3_1 then drove
a 320 um branch, and the change missed setup by 0.29 ns. A net that gains a
pin is also routed again whole among fixed neighbours, where a buf_2 copy
with six loads left a marker. So of the copies that keep 1 ns of their
slack the one with the fewest pins is taken. On release 1.2 these are:

.. list-table::
   :header-rows: 1

   * - function
     - net
     - pins
     - distance to the cluster
     - slack at the start
     - branch delay (estimate)
   * - outside 0x010 to 0x01F
     - ``_041435_``
     - 2
     - 141 um
     - +2.935 ns
     - 0.404 ns
   * - bits 2 to 0 not all 0
     - ``net2095``
     - 4
     - 232 um
     - +3.252 ns
     - 0.074 ns
   * - address 0x010
     - ``net1683``
     - 3
     - 299 um
     - +2.615 ns
     - 0.187 ns
   * - address bit 3
     - ``reg_address[3]``
     - 2
     - 170 um
     - +2.699 ns
     - 0.226 ns

The count registers lie about 900 um south of the read path. The cluster
nearest to them drives the three long nets, one bit from the buf_4 and two
from the inverters. The cluster nearest to the read path builds the rest,
and its mix fixes a different gate pair for each bit:

.. list-table::
   :header-rows: 1

   * - bit
     - count net
     - gates in the logic cluster
     - new B1
   * - 2
     - eco1_count_2 (buf_4)
     - inv_2 on the old B1, then a21oi (A1 eco1_state, A2 count), then buf_4
     - eco1_read_2
   * - 3
     - eco1_count_n_3 (inv_2)
     - o21ai (A1 eco1_state_n, A2 inverted count, B1 old B1), then inv_2
     - eco1_read_3
   * - 4
     - eco1_count_n_4 (inv_2)
     - nor2 (eco1_state_n, inverted count), then mux2 with A0 the old B1 and
       A1 left on a tie low
     - eco1_read_4

Bit 2's return to its hold gate is about 250 um long, and the a21oi_1 alone
drove it with a 0.55 ns slew at the slow corner, so the logic cluster's
buf_4 drives it where that spare's output is free.

Together with the select this takes 13 spare cells from two clusters, no
flop. A spare's open output has no wire that kept it reachable, and on a
first try on release 1.2 the router left shorts at the outputs of an o21ai
and an inverter that other nets covered with Metal2. The stage therefore
takes a spare only if each of its outputs has a place for a Via1 whose
Metal2 pad keeps 0.21 um from every other net's Metal2, and a cluster only
if it holds enough such spares. On that database this passed over the
nearest clusters of both ends (172 and 101 um away) for the next ones (231
and 216 um). The stage lifts each used input off its tie net and leaves
every other spare input tied. A mux A1 that sits on the cluster's tie high
is moved to a tie low. The database refuses connections to dont_touch cells
and nets, so a used spare loses dont_touch while its pins are connected and
gets it back after, as the spare report wants of every spare gate, and each
tie net is opened for its own edit and closed again.

Routing
-------

A plain detailed route on the routed database moves neighbours and clock
wires, so the stage routes in a scratch session of its own
(flow/eco1_route.tcl). It writes the database as DEF with the changed nets
unrouted, and the session reads it, makes every other net special with its
wire shapes as special wires, and runs global and detailed routing, which
then route only the changed nets. A RECT patch has no shape in OpenDB's
path iterator and no Tcl binding for its offsets, so the session takes them
from the wire's raw data. The stage then reads the routed DEF into a
database of its own and copies each routed net's wire opcode by opcode
(flow/eco1_splice.tcl). Copying every wire of release 1.1's final.def this
way wrote a DEF identical to it byte for byte.

A routed net over the antenna ratio gets the diode of the cluster nearest
to its inputs and is routed once more with the diode's tie net. No cell is
added.

A lifted tie's new route can meet the neighbouring tie net of its cluster,
which the router must leave as it is. Where the only markers left are
against such a held spare tie net, the stage routes once more with that tie
net released, and the rerouted list gives the marker as its reason. A
marker against any other net stops the stage.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - how
     - seen to fail on
   * - every query exactly once
     - register names and traversal from pins
     - the database's escaped brackets, before the name search allowed for them
   * - read inputs as expected
     - cone simulation, 16 random states over every address and 1,024 more at STATE
     - not tried on a bad netlist
   * - function after the edit
     - the same simulation, new B1 against the intended one
     - bit 3 fed from count bit 4, and bit 2's select taken from eco1_select_1
   * - router markers
     - the scratch session fails on any marker or unrouted listed net
     - two markers on the first prototype, whose spares lay under Metal2 wires,
       and shorts at covered spare outputs on the first try on release 1.2
   * - antennas
     - check_antennas on each routed net, before and after the diode
     - eco1_count_n_4 on the prototype, repaired by the diode
   * - no cell added, removed or moved
     - name, master, place, orientation and status of every instance
     - one spare moved by a site and one fill cell removed
   * - other wiring unchanged
     - the DEF outside NETS, and each unchanged net's entry, against the start
     - net617 left out of the rerouted list
   * - simulation (``make eco1-check``)
     - Icarus on the D input cones of both netlists, 64 random states over
       every address and 1,024 at STATE
     - bit 2's select taken from eco1_select_1, and bit 3 fed from count bit 4

Runs
----

Before release 1.2 existed, the stage was tried on a copy of release 1.1's
final database with three spare clusters added in place of fill, in the
release 1.2 contents and tie order, on places where no Metal1 wire crossed
the cell and no Metal2 wire covered a pin. Their tie nets were routed in
the same scratch session. One cluster lay 100 um from the read path, one
22 um from the count registers and one 390 um away as a decoy.

A first release 1.2 build stopped at detailed routing with nine router
markers and two antenna nets, so it never reached the timing ECO stage. Its
routed database served as a second try, for the 71 clusters, their tie
highs and dont_touch tie nets. Its slack is that of a database before the
ECO stage and says nothing of the change.

.. list-table::
   :header-rows: 1

   * - start database
     - clusters (distance)
     - spares used
     - nets rerouted
     - antenna nets after the route
     - unchanged nets compared
     - stage time
   * - release 1.1 with three clusters added
     - 1 (100 um), 2 (22 um)
     - 12 and the diode
     - 29, one a tie net released after a marker
     - 1 (eco1_count_n_4, 901 um), repaired by spare_1_diode_0
     - 91,186, all as at the start
     - 8 min 51 s, 9 min 13 s with GDS and simulation
   * - first release 1.2 build, after detailed routing
     - 69 (231 um), 56 (216 um), past 68 and 57 with covered outputs
     - 12
     - 28, one a tie net released after a marker
     - 0
     - 91,405, all as at the start
     - 6 min 23 s
   * - release 1.2
     - 69 (231 um), 56 (216 um), past 68 and 57 with covered outputs
     - 13
     - 30, one a tie net released after a marker
     - 0
     - 91,412, all as at the start
     - 8 min 56 s

On release 1.2 the count paths keep 5.7 ns of setup and 0.58 ns of hold at
their corners, and the worst slack into the read data register falls by
0.38 to 0.58 ns, on the fabric read path, whose data now detours through
cluster 69. The block's worst slack stays where it was at both corners
(eco1.txt):

::

  u_cdc.rdata[2]$_DFFE_PP_/D         setup  +1.489 ->  +0.974 ns, hold  +0.256 ->  +0.255 ns
  u_cdc.rdata[3]$_DFFE_PP_/D         setup  +1.476 ->  +1.095 ns, hold  +0.282 ->  +0.282 ns
  u_cdc.rdata[4]$_DFFE_PP_/D         setup  +1.453 ->  +0.878 ns, hold  +0.285 ->  +0.287 ns
  whole block, func, slow            setup  +0.103 ->  +0.103 ns, hold  +0.154 ->  +0.154 ns
  whole block, func, fast            setup  +3.552 ->  +3.552 ns, hold  +0.036 ->  +0.036 ns

The stage was run three times on release 1.2. The first run tapped the
nearest decode copies. The nand2_1 on ``_050468_`` and the nor3_1 on
``_050469_`` then drove 263 and 325 um of new wire, and ``_050469_`` rose
from 0.007 to 0.067 pF and took 1.10 ns with a 1.31 ns slew, which every
bit's read multiplexer behind it saw. The second run took the copies by
timing, which left those two nets alone and gave 0.9 to 1.3 ns back. The
third added the buf_4 on bit 2's return, which was then the worst of the
three. The read data register's setup at the slow corner, from 1.489,
1.476 and 1.453 ns at the start, was:

.. list-table::
   :header-rows: 1

   * - run
     - select taps
     - spares used
     - nets rerouted
     - setup, bits 2, 3, 4
     - block setup and hold
   * - nearest copies
     - ``_041435_``, ``_050468_``, ``_050469_``, ``reg_address[3]``
     - 12
     - 28
     - -0.097, -0.200, -0.292 ns
     - -0.292, +0.036 ns
   * - copies by timing
     - ``_041435_``, ``net2095``, ``net1683``, ``reg_address[3]``
     - 12
     - 28
     - +0.823, +1.100, +0.879 ns
     - +0.103, +0.036 ns
   * - and buf_4 on bit 2's return
     - as above
     - 13
     - 30
     - +0.974, +1.095, +0.878 ns
     - +0.103, +0.036 ns

The block's setup is the slow corner's and its hold the fast corner's. In
the last run the other corners gave +3.552 ns of setup (fast) and +0.154 ns
of hold (slow), before and after. A separate STA session on that result's
database and parasitics gave the same setup and hold on the three
endpoints as the stage, and the committed stage wrote the same final.def
and final.v again in 9 min 23 s.

The long count nets are 1,038 to 1,099 um, and their drivers' output
transition is at most 0.63 ns at the slow corner (the inv_2 of bit 3). On
release 1.1 with the added clusters the change cost the register 0.25 to
0.34 ns (+1.435 to +1.096 ns on bit 2), and the block's setup went from
+0.072 to +0.071 ns.

Sign-off's ``frozen``, ``routing`` and ``antenna`` checks passed on the
prototype and on the second release 1.2 run (12 spares). There they ran
with the [frozen] table of signoff/ofdmrx_eco1.toml against the release
database, and ``frozen`` found 0 changes in all 11 items, no cell added,
removed, resized or moved, and 27 nets rerouted. ``make spare-report`` with
the stage's list of used spares passed on that run. ``make eco1-check``
passed on the prototype and on the second and last release 1.2 runs with
199,488 vectors, 169 of them differing from the start netlist, all at STATE
with the load on. On the last run (13 spares) only the stage's own checks
and ``make eco1-check`` were run.

The change touches Metal1 to Metal5 and Via1 to Via4, with the vias
Via1_XY, Via1_YY, Via2_YX, Via3_XY and Via4_YX, and leaves Cont, TopVia1,
TopMetal1, TopVia2 and TopMetal2 alone.

What is not checked
-------------------

- The free-output test for spares is a rule of thumb (one Via1 place with
  its Metal2 pad clear of other nets); the router may still find no way
  out, and the stage then stops on the marker.
- In the runs above only sign-off's ``frozen``, ``routing`` and
  ``antenna`` checks were run. The whole sign-off of the ECO configuration,
  the bench on the ECO netlist (``gatesim``) among it, ran later on the
  last placement, built again in the release's clean clone, and passed
  (ECO 1 run).
- The old B1 nets still detour through cluster 69, each 30 to 110 um longer
  than at the start. Logic in the cluster nearest the hold gates, or split
  over two clusters, was not tried.
- The released spare tie nets are the one exception to keeping every other
  net's wires, and the list names each.
- The simulation checks the D inputs of ``u_cdc.rdata[4:2]`` only, with the
  other leaves of the cones random, and no bench reads STATE over the bus.
- STATE bits 2 to 4 take count bits 0 to 2 in that order. No RTL of the
  change exists yet to compare the netlist with.
