===========================
ofdmrx integration notes
===========================

ofdmrx is a hard block on IHP SG13G2 with a die of 2,946.24 x 1,648.08 um
and eight SRAM macros inside. It runs on two asynchronous clocks, takes
subcarriers on its west edge, delivers LLRs and takes maps on its east edge,
has an AHB-Lite slave on its north edge and the scan ports on its south
edge. The function, ports and registers are given in the ofdmrx
specification and the ofdmrx interface. These notes cover what the chip
needs in order to place, power, time and set up the block.

The figures below are read from the database of release 1.3, which
``make`` built from this repository's flow (runs/sram-antennas.rst),
and from the runs on it that each table names (``make handoff``,
``make clock-check``, ``make model-check-views``, ``make scan-check`` and
the sign-off run). A table or figure that names an earlier release was not
read again. The pin map and the supply straps are the same as in release
1.0 and in every earlier routed database of the frozen outline. Release 1.1
changed the clock distribution, so a chip that was balanced or timed
against the views of release 1.0 must be timed again (see Clocks and resets
and Port budgets). Release 1.2 added spare cells, and release 1.3 adds an
antenna diode at every SRAM input and beside every gate that an SRAM output
drives, which moves the placement a little. Its views replace those of
release 1.2.


Outline
=======

The outline is the one fixed at RTL freeze (ofdmrx specification,
Floorplan). The die is 2,946.24 x 1,648.08 um and the core inside it
2,926.08 x 1,625.40 um (6,096 sites by 430 rows of 3.78 um), set in by
10.08 um at the west and east sides and 11.34 um at the north and south
sides. The origin of every coordinate below is the lower left (south-west)
corner of the die, as in the abstract. The GDS and the abstract have the
same outline.


Pins
====

Every signal pin is a 0.20 x 0.72 um rectangle at the die edge, on Metal3 on
the west and east edges and on Metal4 on the north and south edges, on a
pitch of 0.84 um (Metal3) or 0.96 um (Metal4). Every data port has a
register at its pin. The positions are the centres of the pins along their
edge, read from the database by ``make handoff`` (the pin map in the
hand-off folder).

.. list-table:: Pin map (releases 1.0 and 1.1)
   :header-rows: 1

   * - interface
     - ports
     - pins
     - edge, layer
     - position (um)
   * - core clock and reset
     - ``core_clk``, ``core_rst_n``
     - 2
     - west, Metal3
     - y 973.56, y 849.24
   * - subcarrier input
     - ``sc_valid``, ``sc_sos``, ``sc_pilot``, ``sc_ant0_i``, ``sc_ant0_q``,
       ``sc_ant1_i``, ``sc_ant1_q``
     - 51
     - west, Metal3
     - y 806.40 to 848.40
   * - LLR output
     - ``llr_valid``, ``llr_sos``, ``llr_symbol``, ``llr_count``, ``llr_data``
     - 54
     - east, Metal3
     - y 766.92 to 834.96
   * - map input
     - ``map_valid``, ``map_first``, ``map_last``, ``map_data``
     - 35
     - east, Metal3
     - y 767.76 to 840.84
   * - fabric clock and reset
     - ``fab_clk``, ``fab_rst_n``
     - 2
     - north, Metal4
     - x 2,334.72, x 2,335.68
   * - AHB inputs
     - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - 49
     - north, Metal4
     - x 2,256.00 to 2,333.76
   * - AHB inputs not read
     - ``ahb_haddr[1:0]``, ``ahb_htrans[0]``, ``ahb_hburst``, ``ahb_hprot``
     - 10
     - north, Metal4
     - x 2,927.04 to 2,935.68
   * - AHB outputs and interrupt
     - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``irq``
     - 35
     - north, Metal4
     - x 2,264.64 to 2,297.28, ``irq`` at x 2,336.64
   * - scan and test
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 20
     - south, Metal4
     - x 2,256.00 to 2,274.24

The middle of the west edge is at y 824.04, so ``core_clk`` is 149.5 um
above it and every west pin lies within the 150 um of the pin plan. The
north and south pins start at x 2,256.00, above and below the east strip.
The ten AHB inputs that the slave does not read (the ofdmrx interface,
Registers) sit at the east end of the north edge. They must still be
connected, since the abstract and the netlist have them.


Supplies and TopMetal2
======================

The block has one supply pair, VDD and VSS, which also feeds the SRAM
arrays. Its pins are the TopMetal1 straps of its grid, which run north to
south over the whole core.

.. list-table:: Supply straps (releases 1.0 and 1.1)
   :header-rows: 1

   * - net
     - straps
     - width
     - pitch
     - first and last strap (west edge, x)
     - extent (y)
   * - VDD
     - 39
     - 2.2 um
     - 75.6 um
     - 28.78 and 2,901.58 um
     - 11.12 to 1,636.96 um
   * - VSS
     - 39
     - 2.2 um
     - 75.6 um
     - 22.58 and 2,895.38 um
     - 10.71 to 1,637.37 um

Each VSS strap lies 4.0 um west of its VDD strap. The block is routed up to
TopMetal1 and has no shape on TopVia2 or TopMetal2 (checked in the abstract
by ``make abstract-check``, in the routed database by sign-off's routing
check, and in the GDS of 2e9c4f6 with KLayout), so
TopMetal2 is free for the chip over the whole outline. The abstract blocks
Metal1 to TopMetal1 over the whole outline. The chip must not route on those
layers over the block, and must not drop a via onto anything but a supply
strap of the same net.

The chip is expected to cross the block with horizontal TopMetal2 straps and
to drop TopVia2 at every crossing with a strap of the same net. Sign-off
judged the static IR drop with the supply fed exactly there, assuming chip
straps every 100 um for each net: VDD at y = 50, 150, ..., 1,550 um and VSS
at y = 100, 200, ..., 1,600 um, that is 16 feed points on every strap and
624 for each net. The drop was 0.13% (1.51 mV) against the limit of 3% per rail in the
sign-off run of release 1.1, at the workload's 82.1 mW (release 1.0: 0.16% at
119.8 mW). With wider chip straps, or
straps that miss these rows, the drop inside the block grows. The chip's
own drop down to the crossings adds to the block's, so the chip's budget
must leave room for it.


Clocks and resets
=================

.. list-table:: Clocks (constraints of the modes)
   :header-rows: 1

   * - port
     - func
     - shift
     - uncertainty, setup / hold
   * - ``core_clk``
     - 8.70 ns (115 MHz)
     - 40 ns (25 MHz)
     - 0.26 / 0.05 ns
   * - ``fab_clk``
     - 20 ns (50 MHz)
     - 40 ns (25 MHz)
     - 0.50 / 0.05 ns

The two clocks are asynchronous and need no phase or frequency relation at
the chip level. The block crosses between them only through its register
handshake and synchronizers, and every crossing is bounded inside the block
to one core period with no hold check. In scan capture this needs one clock
at a time (see Scan). The reset lengths below and the
spacing of register accesses (the ofdmrx interface, Registers) are given in
periods of both clocks, so they hold at any ratio.

Each clock drives a tree inside the block. The core clock is distributed
from a root buffer at its pin through taps of equal depth to a copy of each
clock gate near its registers, so every register is the same number of
stages down (the ofdmrx specification, Clock tree). The SRAM clock pins are
heads of their own and are reached earlier than the registers, by design.
The insertion delay from the models' clock-tree arcs is given below as
earliest and latest sink.

.. list-table:: Insertion delay, rising edge (models, ns)
   :header-rows: 1

   * - clock
     - release
     - slow
     - typical
     - fast
   * - ``core_clk``
     - 1.2
     - 1.09 to 2.22
     - 0.69 to 1.41
     - 0.46 to 0.97
   * - ``core_clk``
     - 1.1
     - 1.20 to 2.36
     - 0.78 to 1.49
     - 0.53 to 0.99
   * - ``core_clk``
     - 1.0
     - 3.21 to 4.87
     - 2.05 to 3.12
     - 1.43 to 2.17
   * - ``fab_clk``
     - 1.2
     - 0.43 to 0.48
     - 0.27 to 0.30
     - 0.18 to 0.21
   * - ``fab_clk``
     - 1.1
     - 0.43 to 0.49
     - 0.27 to 0.30
     - 0.18 to 0.21
   * - ``fab_clk``
     - 1.0
     - 0.46 to 0.49
     - 0.30 to 0.32
     - 0.21 to 0.22

At the registers themselves (``make clock-check`` with the hand-off's
extracted parasitics) the core clock arrives between 1.92 and 2.31 ns at
the slow corner in release 1.3, with a mean of 2.07 ns, and between 0.81
and 0.98 ns at the fast corner (release 1.2: 1.90 to 2.28 ns, mean
2.06 ns). The fabric clock arrives at 0.50 and 0.21 ns on average.
Release 1.0 had a mean of 4.24 ns and a spread of 1.15 ns on the core
clock at the slow corner.

``core_rst_n`` and ``fab_rst_n`` are active low, asserted asynchronously and
independently, and each is released inside the block through a two-stage
synchronizer. No order between them is needed. Each must be held low for at
least 80 ns, four fabric periods and three core periods, whichever is longest.
After a core reset the fabric side needs up to four fabric edges to see it and
drop its request, and after a fabric reset the core needs up to three core
edges to drop its acknowledge, 80 ns and 26 ns at the rated clocks (the ofdmrx
specification, Clocks, resets and modes). While the core is in reset, every
AHB access to the block ends with an ERROR response, and so can an access
whose address phase ends within a few cycles of its release (the ofdmrx
specification, Core reset alone). A fabric reset alone leaves the core running
with its registers unchanged. ``ahb_hreadyout`` stays low until the first
fabric cycle after its release, and ``irq`` is low from the assertion of
``fab_rst_n`` until a few fabric cycles after its release (the ofdmrx
interface, Ports).
In test mode the synchronizers are bypassed, and both resets must stay
high through scan shift and capture (see Scan).


Port budgets
============

The budgets count from the mean clock arrival at the block's pin registers,
not from the clock pin. The chip must therefore clock the registers that
talk to the block near that arrival (about 2.1 ns after ``core_clk`` at the
slow corner in release 1.3, see above), or count the difference against the
budget. The pin registers of each core interface lie within 113 ps of that
mean in release 1.3 (``sc_*`` -56 to +66 ps, ``map_*`` -106 to -55 ps,
``llr_*`` -113 to -55 ps) and those of the AHB within 29 ps of the fabric
mean, against -71 to +38 ps in release 1.2, -128 to +61 ps in release 1.1
and -301 to +360 ps in release 1.0. An
input delay is the latest time after that edge at which the chip's data
reaches the pin, and a minimum of 0 means it must not change before the
edge. An output delay is the time the chip needs before the next edge. The
block was closed with every input driven by an sg13g2_buf_4 and 10 fF on
every output, so weaker drivers or heavier loads at the chip need a new
timing run.

.. list-table:: Port budgets (constraints of the modes)
   :header-rows: 1

   * - ports
     - clock
     - func, min / max
     - shift, min / max
   * - ``sc_*``
     - core
     - input 0 / 3.9 ns
     - input 0 / 3.9 ns
   * - ``map_*``
     - core
     - input 0 / 4.3 ns
     - input 0 / 4.3 ns
   * - ``llr_*``
     - core
     - output 0 / 3.5 ns
     - output 0 / 3.5 ns
   * - ``ahb_*`` inputs
     - fabric
     - input 0 / 11.0 ns
     - input 0 / 11.0 ns
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``irq``
     - fabric
     - output 0 / 11.0 ns
     - output 0 / 11.0 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - core
     - 0 / 1.74 ns
     - 0 / 8.0 ns
   * - ``scan_in[8]``, ``scan_out[8]``
     - fabric
     - 0 / 4.0 ns
     - 0 / 8.0 ns
   * - ``scan_en``
     - core and fabric
     - held at 0
     - input 0 / 8.0 ns
   * - ``core_rst_n``, ``fab_rst_n``
     - core, fabric
     - asynchronous
     - held at 1

In func the resets are asynchronous and only bounded inside the block.
``test_mode`` is held at 0 in func and at 1 in shift.

When the chip is timed with the Liberty models instead, note that they
leave out the block's 5% derate and its clock uncertainty. Against the
block's own timing they are optimistic by up to 0.40 ns on input setup and
0.19 ns on input hold at the slow corner (0.32 and 0.11 ns at the fast
corner), and by 5% on a clock to output (``make model-check-views`` on the
database of release 1.3). The models' own setup and hold at the pins, from
``core_clk`` at the block's pin, are given below.

.. list-table:: Input setup and hold of the models (ns, worst bit)
   :header-rows: 1

   * - ports
     - arc
     - slow, 1.3
     - fast, 1.3
     - slow, 1.2
     - fast, 1.2
     - slow, 1.1
     - fast, 1.1
   * - ``sc_*``
     - setup
     - -0.86
     - -0.38
     - -0.79
     - -0.37
     - -0.93
     - -0.42
   * - ``sc_*``
     - hold
     - 1.15
     - 0.48
     - 1.11
     - 0.47
     - 1.21
     - 0.52
   * - ``map_*``
     - setup
     - -0.76
     - -0.37
     - -0.79
     - -0.39
     - -0.14
     - -0.14
   * - ``map_*``
     - hold
     - 1.00
     - 0.46
     - 1.04
     - 0.48
     - 0.46
     - 0.24

A negative setup means that the data may arrive after the clock edge at the
pin, and the hold is the time after that edge during which the data must
not change. With the earlier clock of release 1.1 the hold that the chip
must give at ``sc_*`` fell from 3.16 to 1.21 ns at the slow corner. The models are right only with propagated clocks, since OpenSTA takes the
block's insertion delay out of every arc of a model on an ideal clock. The
comparison is in the run record Timing model check. The budgets above stay
the binding requirement.


Scan
====

Every flop is a scan flop on one of nine chains, stitched after placement.
Each chain stays on one clock, so no chain crosses between the clocks and no
lockup latch is needed.

.. list-table:: Scan chains (``make scan-check`` on the netlist of release 1.1)
   :header-rows: 1

   * - chains
     - ports
     - clock
     - length (flops)
   * - 0, 2, 4, 6
     - ``scan_in[i]`` to ``scan_out[i]``
     - ``core_clk``
     - 1,640
   * - 1, 3, 5, 7
     - ``scan_in[i]`` to ``scan_out[i]``
     - ``core_clk``
     - 1,641
   * - 8
     - ``scan_in[8]`` to ``scan_out[8]``
     - ``fab_clk``
     - 101

For shift, the tester sets ``test_mode`` to 1 and runs both clocks at
25 MHz (40 ns), and ``scan_en`` selects shift (1) or capture (0). Every
capture must pulse ``core_clk`` or ``fab_clk`` alone, never both. Hold is
not timed between the clocks, and core registers take data from fabric
flops (the request synchronizer and the registers loaded from the handshake
payload), whose clock arrives up to 0.8 ns earlier at the fast corner, so a
capture that pulsed both could take the new value. A pattern set therefore
has captures of each clock. The
tester drives the inputs and strobes the outputs 8 ns (20% of the period)
after the clock edge. A full load takes 1,641 shift cycles. In operation
``test_mode`` and ``scan_en`` must be tied to 0.

The tester must release ``core_rst_n`` and ``fab_rst_n`` before the first
shift cycle and keep both high until after the last capture. With
``test_mode`` at 1 the reset pins reach about 2,500 register resets
directly, and the shift mode is timed with both held at 1, so no reset
edge is checked against a test clock edge. Stuck-at faults on the
registers' reset pins are therefore not covered by scan capture.
``make scan-check`` fails if either reset is low during its shift.


SRAM test pins
==============

The eight macros (four RM_IHPSG13_2P_512x32_c2_bm_bist for the channel
estimates and four RM_IHPSG13_1P_512x64_c2_bm_bist for the symbol buffer)
have their BIST ports tied off inside the block. Every ``A_BIST_*`` and
``B_BIST_*`` input (clock, enables, address, data and byte mask) is tied low,
and so are the unused port-A read enable and the port-B write enable and
write data of the two-port macros. ``A_DLY``, ``B_DLY`` and the functional byte masks are tied
high. The ties are sg13g2_tielo and sg13g2_tiehi cells, each shared by at
most eight pins within a 40 um bin, binned where each macro pin lies, and
each tied pin has its own antenna diode in the rows in front of the macro.
In the release 1.3 database the tie nets to macro pins span 73 um at the
median and 148 um at most, diodes included (``make tie-report``), against
up to 767 um in release 1.0, whose pins were binned at the macro's centre. No macro pin reaches a block port, so the chip
has no access to the macros' BIST, and scan does not cover the arrays.


Views
=====

``make handoff`` writes every view into the hand-off folder of the build
(``build/ofdmrx/handoff/`` for the flow's own build). ``make views`` checks
the abstract and copies it with the three Liberty models into ``views/``,
where they are committed and where sign-off compares them with the views
just built.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - abstract
     - ``ofdmrx.lef``, also in ``views/``
     - outline, signal pins, VDD and VSS on TopMetal1, Metal1 to TopMetal1
       blocked over the whole outline
   * - timing models
     - ``ofdmrx_slow.lib``, ``ofdmrx_typ.lib``, ``ofdmrx_fast.lib``, also
       in ``views/``
     - one per corner, each written with only its corner loaded and its
       corner's parasitics, from the func constraints without driving cells
   * - parasitics
     - ``ofdmrx_slow.spef``, ``ofdmrx_typ.spef``, ``ofdmrx_fast.spef``
     - one extraction with the kit's OpenRCX rules, capacitance unit
       1.12 pF (slow), 1 pF (typical) and 0.88 pF (fast)
   * - netlist
     - ``ofdmrx.v``
     - as routed, with scan, without supply pins and without fill, decap
       and antenna cells
   * - netlist with supplies
     - ``ofdmrx_pwr.v``
     - with VDD and VSS on every cell, decaps and antenna diodes kept, fill
       cells left out
   * - constraints
     - ``ofdmrx_func.sdc``, ``ofdmrx_shift.sdc``
     - the modes as sign-off reads them, with the port budgets referred to
       the register nearest the mean arrival of the built tree
   * - pin map
     - ``ofdmrx_pins.txt``
     - edge, layer and span of every bus, and the supply straps
   * - layout
     - ``ofdmrx.gds``
     - final layout, nothing on TopVia2 or TopMetal2

.. list-table:: Corners of the models and parasitics
   :header-rows: 1

   * - corner
     - cells
     - SRAM
     - capacitance
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - nominal + 12%
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - nominal - 12%

The SDC files refer their budgets to ``u_chest1.product_q[0][18]`` on the
core clock and ``u_ahb.address[9]`` on the fabric clock (release 1.1).
A chip-level timer that does not read the block's insides should take the
budgets from the Port budgets table instead.


Settings for the chip
=====================

LLR_DELAY
  The delay from a symbol's ``sc_sos`` to the first beat of its LLR burst is
  the DELAY register, taken at each start marker. Its range depends on the
  carrier, and the ranges do not overlap.

  .. list-table::
     :header-rows: 1

     * - carrier
       - symbol period
       - LLR_DELAY
     * - full rate, 115 M subcarriers/s
       - 800 cycles
       - 2,408 to 3,200
     * - 80 MHz carrier, 85.3 M subcarriers/s
       - 1,078 cycles
       - 3,242 to 4,312

  The reset value of 2,800 suits the full rate only. For the 80 MHz carrier,
  software must write DELAY before the first symbol. Lowering DELAY while
  symbols flow can drop the burst that would overlap its predecessor, which
  sets BURST_DROP.

Map deadline
  The header decoder has up to three symbol periods for a map. The
  ``map_last`` beat of the map for symbol s must be presented in cycle
  c_s + LLR_DELAY - 8 or earlier, c_s being the cycle of symbol s's
  ``sc_sos``. One cycle later the map is late and is dropped with MAP_LATE.
  For example, with LLR_DELAY = 2,800 and ``sc_sos`` in cycle 100, the map
  must be complete by cycle 2,892.


What rests on estimates
=======================

* The IR drop was judged with the chip's TopMetal2 straps assumed at the
  rows given under Supplies and TopMetal2. Their real pitch and position
  are the chip's.
* The slow and fast parasitics are the nominal extraction with the
  capacitance scaled by 12%, as sign-off does for IHP. The wire resistance
  is not scaled.
* The power of 82.1 mW comes from a simulation without cell delays, which
  leaves out glitch power.
* The SRAM views are the kit's. The macros are black boxes to DRC and LVS.
* The flow and the models in views/ use the standard-cell Liberty of the
  OpenROAD flow's platform (revision 0.1.3), which sign-off reads. The
  PDK's revision 0.1.4 has the same delays but other pin capacitance
  ranges, and moved the slow model's arcs by up to 104 ps on an earlier
  database (the run record Timing model check).


Spare cells, ECO 1 and ECO 2
============================

From release 1.2 the block holds 71 clusters of spare cells (1,207 cells,
15,072 um2) for changes in metal and via layers alone (the ofdmrx
specification, Spare cells). They are FIXED, every input is tied within
the cluster and every output is open. The spare flops are on no clock and
on no scan chain, and the netlist and the port table count the spares
apart from the design's instances.

ECO 1 is the first such change. It is a metal-only revision of release 1.3:
every cell, fill cell and place is that of release 1.3, and so are the
pins, the outline, the clock tree and the supply grid. Its wiring changes on
Metal1 to Metal5 and Via1 to Via4, so nine masks are new. Cont, TopVia1,
TopMetal1, TopVia2 and TopMetal2 and every base layer are unchanged. For
the chip, ECO 1 changes one register and no port:

.. list-table::
   :header-rows: 1

   * - register
     - before ECO 1
     - after ECO 1
   * - STATE[4:2]
     - 0
     - number of pending maps, 0 to 4 (the ofdmrx interface, Pending maps)

The new logic feeds the fabric's read-data register from the map table's
count and from the register address. Its hand-off views are in
``views/eco1/`` and ``build/ofdmrx_eco1/handoff/``. The abstract is that of
release 1.3 word for word. The timing models' values differ from the
release's by at most 51 ps at the slow corner (28 and 17 ps at the typical
and fast corners), the most on the setup and hold of ``ahb_hwdata[23]``
and ``ahb_hwdata[25]``. The read-data path inside the block is longer:
the fabric's read-data register keeps +0.781 ns of setup at worst,
against 1.27 ns before, and the block's slack is that of release 1.3
(runs/sram-antennas.rst).

ECO 2 is a metal-only revision of ECO 1 in the same way, with its wiring
on Metal1 to Metal5 and Via1 to Via4. It changes no register and no port.
OVERRUN (STATUS[10]) is no longer set while a burst reads its own symbol
before that symbol's last word pair is written, which happened with
LLR_DELAY of about 811 to 838 at full rate (the ofdmrx specification,
Overrun). Five spare cells of cluster 37 build the change. Its hand-off
views are in ``views/eco2/`` and ``build/ofdmrx_eco2/handoff/``. The
abstract is that of release 1.3 word for word, and the timing models'
values differ from ECO 1's by at most 13 ps at the slow corner (6 and 7 ps
at the typical and fast corners). The symbol registers' nets now run 413
to 724 um to the cluster, and the block's setup slack is unchanged
(runs/sram-antennas.rst).
