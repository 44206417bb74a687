Timing after routing and the ECO stage
======================================

The flow's own timing after routing comes from estimated parasitics, and on
the routed database of 2e9c4f6 it disagreed with sign-off by 0.7 ns. Two
causes were found. The flow read the PDK's standard-cell Liberty (revision
0.1.4), while sign-off times with the OpenROAD platform's copy (0.1.3),
whose pin capacitance ranges differ: the same session read setup -0.039 ns
and hold -0.145 ns with the first and +0.291 and -0.083 ns with the second,
sign-off's own figures. The rest is estimated against extracted wires. The
kit set-up now takes the platform's Liberty (commit bdab3c0), and the eco
stage times only on parasitics extracted as sign-off extracts them (the kit's
OpenRCX rules, capacitance scaled by 1.12 at the slow corner and 0.88 at the
fast one).

Sign-off on the routed database of b26fbaf (all checks, about an hour) passed
every check but slack and record:

::

  fail setup/func/slow_1p08V_125C: -0.21917 ns (at least 0),
       u_regs.coef_select[1]$_DFF_P_/Q to u_regs.coef_taps[14]$_SDFF_PP0_/D;
       11 of 27181 endpoints miss
  fail hold/func/fast_1p32V_m40C: -0.060302 ns (at least 0),
       u_mrc.part_iq_high[0][9]$_DFF_P_/Q to u_delay.clamp_valid$_DFF_PN0_/SCD;
       41 of 26095 endpoints miss

The setup path runs from the coefficient select register through thirteen
repair buffers, ten of them sg13g2_buf_1 driving up to 8 loads, into the
coefficient table's multiplexers, and its capture clock arrives 0.39 ns
before its launch clock.

The eco stage (flow/eco.tcl, commit 8e03c64, 35 minutes on 8 threads)
repairs setup by sizing and pin swaps only and hold with delay cells, on the
extracted parasitics in both modes, legalizes only the changed cells,
routes their nets again and extracts once more. Its figures before repair
equal sign-off's to the picosecond.

.. list-table::
   :header-rows: 1

   * - database
     - setup, slow (ns)
     - hold, slow (ns)
     - hold, fast (ns)
     - endpoints failing
   * - b26fbaf routed, sign-off
     - -0.219
     - -0.044
     - -0.060
     - 11 setup, 41 hold
   * - eco stage, round 1 (8 resized, 91 delay cells)
     - -0.050
     - +0.032
     - -0.021
     - 1 setup, 1 hold
   * - eco stage, round 2 (3 delay cells) and one round of diodes
     - -0.031
     - +0.033
     - -0.021
     - 1 setup, 1 hold

Router markers after the stage: 0. The complete sign-off run on the ECO
database (``signoff run --record``) gave the same two misses to the
picosecond and passed every other timing item:

::

  fail setup/func/slow_1p08V_125C: -0.030963 ns (at least 0),
       u_chest0.total_i[51]$_DFF_P_/Q to u_chest0.fresh_i[10]$_SDFF_PN1_/D;
       1 of 27181 endpoints miss
  fail hold/func/fast_1p32V_m40C: -0.02086 ns (at least 0),
       u_symbuf.u_slot1.read_word[62]$_DFF_P_/Q to u_mrc.cmb_index[9]$_DFF_P_/SCD;
       1 of 26095 endpoints miss

The hold endpoint is a scan connection. Its capture flop hangs behind the
combiner's output clock gate and a wire buffer and is clocked 0.4 ns after
its launch flop. Both paths are in paths_8e03c64.txt.

Sizing alone did not close the last setup endpoint, and the stage's own
delay-cell pass never ran on the hold endpoint. Each route of the stage also
routed again about 850 untouched nets whose wires the router cannot read
back (DRT-1010), and the list of such nets grew from round to round.

The last two endpoints
----------------------

Both causes were read from the paths of the sign-off run and from the
stage's log.

* The setup path ends in an sg13g2_o21ai_1 (``_111161_``) that drives
  49.2 fF of wire to its single load, ``u_chest0.fresh_i[10]``, with a
  0.78 ns transition. The gate alone takes 0.75 ns and the slow edge
  raises the flop's setup time to 0.53 ns. The kit has no larger o21ai,
  so sizing can only swap pins.
* The hold endpoint (``u_mrc.cmb_index[9]/SCD``) is driven straight from
  ``u_symbuf.u_slot1.read_word[62]``. In round 2 the resizer reported it
  mended (-0.021 to +0.025 ns) after inserting one cell elsewhere, so the
  stage's own pass saw nothing left. The routed netlist has no cell on that
  net, and the extraction after the round read -0.021 ns again. The
  resizer times the nets it has touched by its wire estimate, which was
  optimistic here.

From the second round the stage (commit 2361d73) now starts on the fresh
extraction, before the resizer touches anything. Each setup endpoint still
failing gets a buffer beside the gate with the slowest output transition on
its worst path (sg13g2_buf_2, _4 or _8, whichever times best), so the gate
drives a short wire and the buffer drives the long one. Each hold endpoint
still failing gets the smallest delay cell that clears the margin. The
resizer then runs as before. The list of unreadable wires is taken afresh
after each route, and the stage allows three rounds.

On the routed database of 8e03c64 (a stand-alone run of the stage on 7
threads, 42 minutes) the first round was the same as before, and the
second round closed both endpoints:

::

  ECO: u_chest0.fresh_i[10]$_SDFF_PN1_/D: eco_setup_114476 after _111161_/Y (output transition 0.780 ns),
       setup -0.0498 ns before, 0.3500 ns in the resizer's view
  ECO: u_mrc.cmb_index[9]$_DFF_P_/SCD: eco_hold_114477 before sg13g2_dlygate4sd1_1, hold 0.1532 ns,
       setup 6.9751 ns in the resizer's view
  ECO: after diodes, func: slow setup WNS 0.0584 ns, TNS 0.0000 ns; hold WNS 0.0320 ns, TNS 0.0000 ns
       at slow, 0.0251 ns, 0.0000 ns at fast; 0 and 0 endpoints fail hold
  ECO: 104 cells inserted or resized in 2 routed rounds; 0 router markers at 41:44

.. list-table::
   :header-rows: 1

   * - database
     - setup, slow (ns)
     - hold, slow (ns)
     - hold, fast (ns)
     - endpoints failing
   * - round 1 (as before)
     - -0.050
     - +0.032
     - -0.021
     - 1 setup, 1 hold
   * - round 2 with the mends (1 buffer, 1 delay cell, 3 repair cells) and one round of diodes
     - +0.058
     - +0.032
     - +0.025
     - none

``signoff run --only timing`` on that database gave the same figures
(setup +0.058444 ns, hold +0.025075 ns) and passed slack, but its
electrical group failed one pin:

::

  fail slew/func/slow_1p08V_125C: 1 pins over; worst u_symbuf.u_slot2.u_ram/A_WEN 0.5955 ns (at most 0.5952)

The write enable of buffer slot 2 is driven by an sg13g2_or2_1 over 60 fF of
wire, and it had passed on the database of 8e03c64. The routes of the
second round moved it over the SRAM's limit by 0.3 ps. The stage (commit
9cc4094) now sizes up the driver of every pin within 5% of its transition
limit on the extracted parasitics in every round, or buffers it where it is
already the largest of its kind, and runs another round while any pin is
over its limit. On that database the pass took the or2 to sg13g2_or2_2 and
put an sg13g2_buf_4 after the sg13g2_a21oi_2 that drives
``u_chest0.u_ram.u_hi/A_ADDR[8]`` (0.020 ns to spare).

The clean build
---------------

The release database was built by make from a clean clone, on 8 threads.
Synthesis, placement, the tree and routing repeated the earlier run exactly
(the routed database is byte for byte that of 8e03c64), so only the eco
stage differs.

The stage of 9cc4094 closed timing in two rounds, with the slew pass taking
the or2 of the slot 2 write enable to sg13g2_or2_2 (its transition was
0.121 ns over the limit on the extraction after round 1). It then stopped at
its gate:

::

  ECO: after round 2, func: slow setup WNS 0.0584 ns, TNS 0.0000 ns; hold WNS 0.0332 ns, TNS 0.0000 ns
       at slow, 0.0251 ns, 0.0000 ns at fast; 0 and 0 endpoints fail hold
  ECO: 1 nets over the antenna ratio after one round of diodes
  Error: eco.tcl, 701 ECO: 0 router markers and 1 antenna nets are left

The net is ``tie_sg13g2_tielo_70_net``, a tie cell holding eight BIST
byte-mask pins of ``u_chest1.u_ram.u_hi`` low, and the pin over the ratio
is ``A_BIST_BM[23]`` (cumulative area ratio 236.31 against 200). The net was
not touched by the repair, but every route of the stage routes the
unreadable wires again and this net is among them. The stage's single
round of ``repair_antennas`` (margin 10, jumpers allowed) put in one diode
and left the ratio as it was. The stage of d580369 repairs as the detailed
route stage does, with diodes only at a margin of 30 and at most two
rounds. The second round cleared the net:

::

  ECO: 1 nets over the antenna ratio before diode round 2
  ECO: round antenna 2: detailed route done; 840 of its wires cannot be read back at 45:25
  ECO: after diode round 2, func: slow setup WNS 0.0584 ns, TNS 0.0000 ns; hold WNS 0.0332 ns, TNS 0.0000 ns
       at slow, 0.0251 ns, 0.0000 ns at fast; 0 and 0 endpoints fail hold
  ECO: 0 nets over the antenna ratio
  ECO: 105 cells inserted or resized in 2 routed rounds; 0 router markers at 46:51

Reading that net showed a weakness of the placement script. It spans
600 um of the macro's edge, because flow/place.tcl bins each load of a
shared tie by the centre of its instance, and for a macro that is the
macro's centre. Of the 240 tie nets that reach macro pins, 232 span more
than 80 um (half perimeter, median 439 um, largest 768 um). Of the 2,242
tie nets to standard cells, 113 span more than 80 um (median 46 um,
largest 1,083 um), since cells move after the ties are shared. Binning by
the pin's own position would keep these nets short. It changes the
placement, so it was left for a later build of the layout, and the long
tie nets stay in this database (they are constant nets and carry no
timing).

The figures of the stage still come from its own extraction. The release
run's sign-off figures are in the run table and in runs/signoff.csv.
