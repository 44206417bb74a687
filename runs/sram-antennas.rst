Antenna diodes at the SRAMs (release 1.3)
=========================================

The GDS of release 1.2 and of ECO 2 breaks the antenna rule on one net
once the SRAMs' own layouts are counted: the net into A_DIN[0] of
u_chest1.u_ram.u_lo (net5172) reaches 221 on Metal4 against the
technology LEF's 200. Sign-off's ``antenna`` check runs check_antennas on
the routed wires, which knows an SRAM input only by the gate area and
Metal2 area of its abstract, so it passed. The kit's antenna deck on the
GDS passes it too, since it counts a driver that only a higher metal joins.

The check
---------

``make antenna-check`` (scripts/antenna_check.py) runs a copy of the kit's
antenna deck, edited at run time so that a driver's or diode's diffusion
counts only from the layer at which the gate's metal reaches it, on the
final GDS with the SRAM layouts merged. It names the cell of each gate
over the limit and fails above 1.1 times the limit (220 on metal). A gate
under a 200 um2 Metal2 plate made it fail (1,010 on Metal2), and a
diffusion joined to the plate on Metal2 made it pass.

On release 1.2, rebuilt from 6cabb19 to its GDS (global route onward on
the same clock tree database, +0.103 ns setup and +0.036 ns hold after the
eco stage, as signed off), the check failed::

    Antenna check: over: gate at (21.84, 215.33) in u_chest1.u_ram.u_lo (RM_IHPSG13_2P_512x32_c2_bm_bist): 220 on Metal4, against 200 (Ant.b)
    Antenna check: over: gate at (21.84, 217.14) in u_chest1.u_ram.u_lo (RM_IHPSG13_2P_512x32_c2_bm_bist): 220 on Metal4, against 200 (Ant.b)
    Antenna check: stands: gate at (644.88, 621.14) in u_mrc.pair_zq[1][58]$_DFF_P_ (sg13g2_sdfrbpq_1): 201 on Metal2, against 200 (Ant.b)
    Antenna check: stands: gate at (645.13, 622.74) in u_mrc.pair_zq[1][58]$_DFF_P_ (sg13g2_sdfrbpq_1): 201 on Metal2, against 200 (Ant.b)
    Antenna check: 4 gates over the limit on the stricter count, 2 of them within 10% of it
    Antenna check: FAIL

The two gates inside u_chest1.u_ram.u_lo lie behind A_DIN[0], the fault
above (printed rounded: both are above 220). The check names the cell
that holds a gate, not its net or pin.

The fix
-------

flow/macro_diodes.tcl runs at the start of the global route stage, on the
clock tree database. It puts an sg13g2_antennanp in the row nearest each
SRAM input pin and beside each gate that an SRAM output drives, and
legalizes::

    Diodes: 2768 at the SRAMs, 2384 beside SRAM inputs and 384 beside gates that SRAMs drive

The macro halo is 30 um, so a diode for an SRAM input sits 30 um from its
pin at best. In the global route database 1,437 of the 2,768 diodes lie 30
to 50 um (Manhattan, centre to pin) from the nearest input pin of their
net, 384 lie 60 to 87 um away, where the first rows in front of a macro
were already full of read-data registers and other diodes, and 366 lie
within 30 um (the gates beside SRAM outputs). Legalization moved cells
44,211 um in all and 47.3 um at most.

The global route then repaired with 541 diodes of its own (490, 50 and
1 in three passes), about as many as on release 1.2 (546), and found no
net over the ratio and no overflow. Its setup read -0.140 ns (release 1.2: -0.030 ns),
on u_derot.local_cos to u_derot.q_cos_low, a multiplier path that the
diodes do not touch but legalization moved. The detailed router ended
clean and needed three rounds of diodes (37, 2 and 1 nets over the ratio)
where release 1.2 needed two. The eco stage started from -0.215 ns setup
on extracted parasitics (release 1.2: -0.377 ns) and needed its three
rounds, resizing six buf_2 and adding seven buffers and one delay cell, four
of them for slew on u_chest0 and u_chest1 address pins that the diodes
load:

.. list-table::
   :header-rows: 1

   * - flow figure
     - release 1.2 (rebuilt)
     - release 1.3
   * - diodes, all
     - 684
     - 3,460 (2,768 at the SRAMs)
   * - instances with fill
     - 253,539
     - 255,261
   * - global route setup
     - -0.030 ns
     - -0.140 ns
   * - detailed route antenna rounds
     - 2 (34, 4 nets)
     - 3 (37, 2, 1 nets)
   * - eco stage setup, after its last round
     - +0.103 ns
     - +0.082 ns
   * - eco stage hold, fast corner
     - +0.036 ns
     - +0.038 ns

On release 1.3 the check passed::

    Antenna check: stands: gate at (2346.37, 494.14) in fanout5487 (sg13g2_buf_1): 200 on Metal4, against 200 (Ant.b)
    Antenna check: stands: gate at (2346.37, 492.42) in fanout5487 (sg13g2_buf_1): 200 on Metal4, against 200 (Ant.b)
    Antenna check: 2 gates over the limit on the stricter count, 2 of them within 10% of it
    Antenna check: PASS

No gate inside an SRAM is at or over the limit. The two that stand are
one buffer's input, at the limit to the rounding of the report.

ECO 1 and ECO 2
---------------

Both ECO scripts ran unchanged in their logic on the new database, from
the same kinds of spare cells. ECO 1's route met two design nets (net6779
and net7887) beside its new Metal2 branches at cluster 69, and its script
released only spare tie nets, so it stopped::

    ECO 1 route: 4 router markers, see build/ofdmrx_eco1/reports/eco1_drt_violations.rpt
    Error: eco1.tcl, 988 ECO 1: the router still left markers, see build/ofdmrx_eco1/reports/eco1_drt_violations.rpt

Any held net named in a marker is now released once and routed with the
change, as ECO 2 already did. ECO 1 then routed with no marker, took
cluster 69's spare diode for one new net (eco1_count_n_4, 830 um), and
kept +0.781 ns on the read-data register (+0.878 ns on release 1.2). ECO
2's six nearer clusters each had a needed pin under Metal2, so its logic
went to cluster 37, 454 um from the overrun register; it released one
held net and kept +2.465 ns on that register. Neither changed the
block's slack. ``make antenna-check`` passed on both GDS, with the same
two gates of fanout5487 standing at 200 on Metal4 and none inside an SRAM.

Sign-off
--------

The sign-off runs of release 1.3, ECO 1 and ECO 2, and the ``rtl`` check
that failed on release 1.3 at first, are in signoff-release-1.3.rst.
Every own check of the release, ECO 1 and ECO 2 passed (scan shift,
four-state, Result 1, port table, latency, clock, timing model, spares and
antennas).
