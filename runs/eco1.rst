ECO 1 run
=========

ECO 1 (STATE[4:2] reads the number of pending maps) was built on the
release 1.2 database in the same clean clone as that release
(runs/release-1.2.rst), beside the release's sign-off run, and then
signed off with its own configuration, signoff/ofdmrx_eco1.toml. The stage
and how it works are in ECO 1, the physical stage (runs/eco1-stage.rst).
The layout with the spare clusters in red and the 27 rerouted nets in blue
is img/routed_eco1.png.

The stage
---------

The stage found the logic by query and built it from two clusters, 56 next
to the map table's count and 69 near the read-data register::

    ECO 1: 12 spare cells used, 21 ties lifted
    ECO 1: function checked on the netlist: bits 4:2 load the count at STATE and the old read data at the other 1023 addresses, ...
    ECO 1: 27 nets changed pins, 26 of them to route at 0:35
    ECO 1:   spare_56_tie_2_net       routed again: a marker against spare_56_tie_1_net; ...
    ECO 1: layers with wires or cuts of the change: Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4; untouched: Cont, TopVia1, TopMetal1, TopVia2, TopMetal2
    ECO 1: wiring check: 91413 unchanged nets compared in the DEF, all wired as at the start; components, pins, special nets and vias identical

Three nets carry the count about 1,050 um north (``eco1_count_2`` from a
buf_4, ``eco1_count_n_3`` and ``eco1_count_n_4`` from inverters). The three
old read-multiplexer outputs (``net617`` to ``net619``) now run to cluster
69 and come back as ``eco1_read_2`` to ``eco1_read_4`` on the hold gates'
B1 inputs. The other 18 rerouted nets are the new nets inside the clusters,
the select's taps (``_041435_``, ``_050468_``, ``_050469_``,
``reg_address[3]``) and the ties that lost pins. Every rerouted net and
why it moved is in build/ofdmrx_eco1/reports/eco1.txt.

Timing on the stage's own extraction, before and after::

    u_cdc.rdata[2]$_DFFE_PP_/D         setup  +1.489 ->  -0.097 ns, hold  +0.256 ->  +0.258 ns
    u_cdc.rdata[3]$_DFFE_PP_/D         setup  +1.476 ->  -0.200 ns, hold  +0.282 ->  +0.282 ns
    u_cdc.rdata[4]$_DFFE_PP_/D         setup  +1.453 ->  -0.292 ns, hold  +0.285 ->  +0.287 ns
    whole block, mode func             setup  +0.103 ->  -0.292 ns, hold  +0.036 ->  +0.036 ns

The count paths themselves keep 5.8 ns of setup and 0.6 ns of hold. The
worst path runs from the fabric's address register through the read
multiplexer (a max-delay path of 8.7 ns)::

    0.067    1.311    1.096    5.476 ^ _109728_/Y (sg13g2_nor3_1)
    0.055    0.359    0.629    6.105 ^ fanout1691/X (sg13g2_buf_1)
    ...
    0.064    0.176    0.290    8.008 v wire628/X (sg13g2_buf_2)
    0.047    0.262    0.461    8.469 v spare_69_mux2_0/X (sg13g2_mux2_1)
    0.004    0.122    0.183    8.652 ^ _110549_/Y (sg13g2_a21oi_1)
                              8.652   data arrival time
                              8.359   data required time
                             -0.292   slack (VIOLATED)

The select's tap on ``_050469_`` hangs a wire of about 230 um on the
NOR3_1 that drives it, so that gate alone now takes 1.10 ns with a slew of
1.31 ns, and every bit's read multiplexer behind it slows. The detour of
each bit's read data to cluster 69 and back adds the spare gate and two
wires of about 200 um. The nearest clusters to the hold gates (172 um) had
spare outputs covered by other nets' Metal2, which the stage rejects.

Sign-off
--------

``signoff run signoff/ofdmrx_eco1.toml --record -j 5``::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       11 of 11 items passed
    FAIL  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.29248 ns (at least 0), u_cdc.address[0]$_DFFE_PP_/Q to u_cdc.rdata[4]$_DFFE_PP_/D; 4 of 27511 endpoints miss, by 0.6303 ns in all
    PASS  lvs          11 of 11 items passed
    PASS  routing      6 of 6 items passed

ECO1_SIGNOFF_REST

The miss stands in signoff/pending. The own checks of the ECO, run by
``make own-checks-eco1`` in the same clone:

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - ``make scan-check`` on the ECO's final.v, chains against the release
     - PASS, 9 chains shift exactly, and the traced chains equal the
       release database's flop for flop
   * - ``make xcheck`` on the resynthesized patched RTL and the ECO's final.v
     - PASS on both
   * - ``make result1``, ECO final.v against sky130 synthesized from the patched RTL
     - PASS, 29,642 cycles identical on every output pin but scan_out
   * - ``make port-table`` on the ECO's final.v against doc/port_table.rst
     - the same table
   * - ``make latency-check`` on the patched copy
     - FAIL in the clone: the check named its logs after the copy's whole
       plusargs entries, which carry the cases' folder. With 6b7d777 it
       passed on the same copy, 11 runs (read to port 8 of 8)
   * - ``make clock-check`` with the ECO's SPEF
     - PASS, mean 2.062 ns, spread 0.379 ns, port registers -71 to +38 ps
   * - ``make model-check-views`` on the ECO's views
     - PASS, 24 rows within 5 ps
   * - ``make spare-report`` with the used spares
     - PASS, 12 spares named as used, every other spare tied and FIXED

What failed on the way
----------------------

- The first start in the clone passed another thread count to make, which
  is part of every stage's key, and make began to build the release again
  from the floorplan in the same folder. It was stopped at placement. The
  floorplan, power grid and global placement it wrote are byte for byte
  those of the release build, the stage keys were set back and nothing
  after them was touched.
- With ``FINAL_BUILT=1`` the ECO stage's extraction found no
  ``RCX_RULES`` (b766bf9 moved the settings out of the guarded part).
- The hand-off session, run with the ECO's folder as ``BUILD``, saw another
  kit path in the stage's key and ran the stage a second time (a2d0158
  keys it on the release's kit).

Not run: ``signoff run --release`` on the ECO configuration, which cannot
pass with the open miss.
