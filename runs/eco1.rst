ECO 1 run
=========

ECO 1 (STATE[4:2] reads the number of pending maps) was built on the
release 1.2 database in the same clean clone as that release
(runs/release-1.2.rst), beside the release's sign-off run, and signed off
with its own configuration, signoff/ofdmrx_eco1.toml. The stage and how it
works are in ECO 1, the physical stage (runs/eco1-stage.rst). Two
placements of the change were made. The first missed setup on the
read-data register, and the second, which picks its taps by slack, is the
result. The layout of the second with the spare clusters in red and its
rerouted nets in blue is img/routed_eco1.png.

The first placement
-------------------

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

Its sign-off run, ``signoff run signoff/ofdmrx_eco1.toml --record -j 5``,
was stopped once the second placement was ready, after these checks::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       11 of 11 items passed
    FAIL  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -0.29248 ns (at least 0), u_cdc.address[0]$_DFFE_PP_/Q to u_cdc.rdata[4]$_DFFE_PP_/D; 4 of 27511 endpoints miss, by 0.6303 ns in all
    PASS  lvs          11 of 11 items passed
    PASS  routing      6 of 6 items passed

The own checks of the first placement, run by ``make own-checks-eco1`` in
the same clone:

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

The second placement
--------------------

From 106cccc the stage judges every copy of a decode function by its start
slack less the delay that the new branch adds to its driver, and takes the
fewest pins among the copies that keep 1 ns. From c7a3b51 the worst bit's
return to its hold gate is driven from the logic cluster's spare buf_4.
The taps are now ``_041435_``, ``net2095`` (from a buf_4), ``net1683``
(from a buf_2) and ``reg_address[3]``::

    ECO 1: decode candidate _050468_ from _109727_ (sg13g2_nand2_1): 2 pins, 230 um from the cluster, slack +0.992 ns less 0.424 ns for the branch
    ECO 1: decode candidate net2095 from load_slew2104 (sg13g2_buf_4): 4 pins, 232 um from the cluster, slack +3.252 ns less 0.074 ns for the branch, taken
    ECO 1: 13 spare cells used, 22 ties lifted
    ECO 1: 29 nets changed pins, 28 of them to route at 2:41
    ECO 1: wiring check: 91412 unchanged nets compared in the DEF, all wired as at the start; components, pins, special nets and vias identical
    ECO 1: before -> after: u_cdc.rdata[2]$_DFFE_PP_/D         setup  +1.489 ->  +0.974 ns, hold  +0.256 ->  +0.255 ns
    ECO 1: before -> after: u_cdc.rdata[3]$_DFFE_PP_/D         setup  +1.476 ->  +1.095 ns, hold  +0.282 ->  +0.282 ns
    ECO 1: before -> after: u_cdc.rdata[4]$_DFFE_PP_/D         setup  +1.453 ->  +0.878 ns, hold  +0.285 ->  +0.287 ns
    ECO 1: before -> after: whole block, func, slow            setup  +0.103 ->  +0.103 ns, hold  +0.154 ->  +0.154 ns
    ECO 1: before -> after: whole block, func, fast            setup  +3.552 ->  +3.552 ns, hold  +0.036 ->  +0.036 ns

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - second placement
   * - spares used, ties lifted
     - 12, 21
     - 13, 22 (``spare_69_buf4_0`` added)
   * - nets rerouted
     - 26 and one spare tie net
     - 28 and one spare tie net (29 in ``frozen``)
   * - setup, ``u_cdc.rdata[2]`` / ``[3]`` / ``[4]``
     - -0.097 / -0.200 / -0.292 ns
     - +0.974 / +1.095 / +0.878 ns
   * - block setup, slow corner / hold, fast corner
     - -0.292 / +0.036 ns
     - +0.103 / +0.036 ns

The stage took 8 minutes and its hand-off views 4 more. Its sign-off run,
``signoff run signoff/ofdmrx_eco1.toml --record -j 8`` with the views of
this placement committed (343d93a), gave::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 303 of 43619 compare points rest on 20000 random cycles ...
    figures: ... power_mw=82.181 period_ns=8.7 setup_slack_ns=0.10273 hold_slack_ns=0.036221 ...
    SIGNOFF PASS ofdmrx_eco1: 30 passed; not applicable: lock, levels, faults, record

``frozen`` gives cells_added, cells_removed, cells_moved and cells_resized
0 and nets_rerouted 29: the 28 nets the stage routed and the spare tie net
it released after a marker against it, each listed with its reason in
reports/eco1.txt. ``record`` wrote the ECO's figures to runs/signoff.csv.
The run took 52 minutes, most of it the DRC deck's extra rules.

The own checks of the second placement (``make own-checks-eco1`` beside
the sign-off run):

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - ``make scan-check`` on the ECO's final.v, chains against the release
     - PASS, 9 chains shift exactly, the traced chains equal the release's
       flop for flop
   * - ``make xcheck`` on the resynthesized patched RTL and the ECO's final.v
     - PASS on both
   * - ``make result1``, ECO final.v against sky130 synthesized from the patched RTL
     - PASS, 29,642 cycles identical on every output pin but scan_out
   * - ``make port-table`` on the ECO's final.v against doc/port_table.rst
     - the same table
   * - ``make latency-check`` on the patched copy
     - PASS, 11 runs
   * - ``make clock-check`` with the ECO's SPEF
     - PASS, mean 2.062 ns, spread 0.379 ns, port registers -71 to +38 ps
   * - ``make model-check-views`` on the ECO's views
     - PASS, 24 rows within 5 ps
   * - ``make spare-report`` with the 13 used spares
     - PASS, every other spare tied and FIXED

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

Not run: ``signoff run --release`` on the ECO configuration.
