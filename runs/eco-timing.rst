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

Router markers after the stage: 0. What is not done: sizing alone does not
close the last setup endpoint, and the hold endpoint left at the fast corner
was not mended by the stage's own delay-cell pass. Sign-off has not yet been
run on the ECO database.
