===========================
ofdmrx integration notes
===========================

ofdmrx is a hard block of about 2,630 x 1,460 um on IHP SG13G2, with eight
SRAM macros inside. It runs on two asynchronous clocks, takes subcarriers on
its west edge and delivers LLRs on its east edge. The function, ports and
registers are given in the ofdmrx specification and the ofdmrx interface.
These notes cover what the chip needs in order to place, power, time and set
up the block.

The block is not yet signed off; see the README's results table.


Deliverables
============

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - routed database
     - OpenROAD database of the final layout
   * - GDS
     - final layout, nothing on TopMetal2
   * - LEF abstract
     - outline, pins and obstructions up to TopMetal1
   * - Liberty timing model
     - slow, typical and fast corners
   * - netlist
     - final netlist with scan, as routed
   * - SPEF
     - parasitics of the final layout, one file per corner
   * - SDC
     - one set per mode (func and shift)
   * - port table
     - side, layer, position, clock and budget of every pin


Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - port
     - func
     - shift
   * - ``core_clk``
     - 8.70 ns (115 MHz)
     - 40 ns (25 MHz)
   * - ``fab_clk``
     - 20 ns (50 MHz)
     - 40 ns (25 MHz)

The two clocks are asynchronous and need no phase relation at the chip level.
The block crosses between them only through its own register handshake and
synchronizers.

``core_rst_n`` and ``fab_rst_n`` are active low and may be asserted
asynchronously and independently. Each is released inside the block through
a two-stage synchronizer. Each must be held low for at least 80 ns, which is
what the register handshake needs to abort cleanly. While the core is in
reset every AHB access to the block ends with an ERROR response. In test mode
the synchronizers are bypassed and the pins drive the resets directly.


Pins and supplies
=================

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west, within 150 um of the middle
     - ``core_clk``, ``core_rst_n``, ``sc_*``
   * - east, along the east strip
     - ``llr_*``, ``map_*``
   * - north, above the east strip
     - ``fab_clk``, ``fab_rst_n``, ``ahb_*``, ``irq``
   * - south, below the east strip
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

The pins are on Metal3 on the west and east edges and on Metal4 on the
north and south edges. Every data port has a register at its pin, and the
budgets in the ofdmrx interface (Ports) count from the mean clock arrival at
those registers.

The block is routed up to TopMetal1, and TopMetal2 is free for the chip. The
supply pins are the block's TopMetal1 straps, which run north to south over
the whole block. The chip is expected to cross them with horizontal TopMetal2
straps and to drop vias at every crossing. The block's static IR drop of at
most 3% per rail was judged with the supply fed at such crossings, assuming
TopMetal2 straps every 100 um. With wider spacing the drop inside the block
grows. Note also that the chip's own drop down to the crossings adds to the
block's, so the chip's budget must leave room for it.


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


Scan
====

Every flop is a scan flop on one of nine chains. Chains 0 to 7
(``scan_in[7:0]``, ``scan_out[7:0]``) run on ``core_clk`` and chain 8 on
``fab_clk``, so no chain crosses between the clocks. For shift, both clocks
run at 25 MHz with ``test_mode`` at 1, and ``scan_en`` selects shift or
capture. The SDC of the shift mode assumes that the tester drives the inputs
and strobes the outputs 20% of the period (8 ns) after the clock edge. In
operation ``test_mode`` and ``scan_en`` must be tied to 0.
