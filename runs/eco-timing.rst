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

What is not done: sizing alone does not close the last setup endpoint, and
the stage's own delay-cell pass did not mend the hold endpoint. A third
round was not run, since it would not have ended with its sign-off within
the session. Two weaknesses of the stage are known. Each route also routes
again about 850 untouched nets whose wires the router cannot read back
(DRT-1010), and the list of such nets is not cleared between rounds, so a
later round routes the earlier ones again. The header comment of
flow/eco.tcl was shortened after the run; the script is otherwise the one
that made the database.
