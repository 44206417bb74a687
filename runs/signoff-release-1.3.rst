Sign-off of release 1.3, ECO 1 and ECO 2
========================================

The three configurations were judged on the databases of
sram-antennas.rst, with signoff 1.6d. The first run of release 1.3 passed
29 checks and failed ``rtl``, the check that compares the final netlist
with the RTL register by register.

The rtl check
-------------

In that first run, beside three other sign-off runs and two antenna
checks, the check compared 13,114 registers and could not pair thousands of
them::

    FAIL  rtl          4 of 6 items passed, 8507 s
        fail registers: 4234 of 13114 registers' next states differ from the RTL: buf_slot, u_cdc.rdata[0], u_chest0.align_blend, ...
        fail macros: 8 of 2384 macro inputs differ from the RTL: u_chest0.u_ram.u_lo/A_MEN, u_chest0.u_ram.u_lo/A_WEN, ...
        note: 271 registers of the RTL have no partner: rx_last, u_delay.start_pointer[0], u_mrc.clamp_mask_z[16], ...

The same run's ``equiv`` proved the final netlist equal to the synthesized
one with no point left. Run again with nothing else on the machine
(``--only rtl``), the check compared 13,433 registers and left only those of
one counter::

    FAIL  rtl          5 of 6 items passed, 2130 s
        fail registers: 36 of 13433 registers' next states differ from the RTL: u_chest0.blend_step_i[0], ...
        note: 7 registers of the RTL have no partner: u_chest0.half[0], u_chest0.half[1], ...
        note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

Both estimators load ``half`` from their copy of ``cfg_alpha`` (0 when
alpha is 0, else 1 shifted left by alpha - 1), with the same clock and
reset, so the two registers are equal in every cycle and synthesis keeps
one of them. In the netlists of release 1.2 and 1.3 that flop is named
after one estimator and drives a net named after the other::

    sg13g2_sdfrbpq_1 \u_chest1.half[0]$_DFF_PN0_  (.Q(\u_chest0.half[0] ),

The check paired the flop with ``u_chest1.half`` and found no partner for
``u_chest0.half``. The 36 registers that differ are ``blend_step_i`` and
``blend_step_q`` of ``u_chest0``, the only readers of ``u_chest0.half``.
Release 1.2's runs, on a netlist with the same flop, passed. We did not
find out why the pairing differs between the two databases, nor why the
first run compared fewer registers under load.

The sign-off configuration now lists the register under ``[[retimed]]``,
as the command's documentation gives for registers that synthesis moved
(signoff/ofdmrx_common.toml)::

    [[retimed]]
    registers = ["u_chest0.half*"]
    reason = "synthesis merged u_chest0.half into the equal u_chest1.half (same cfg_alpha, clock and reset), so one flop drives both estimators"

Run alone on release 1.3 with the entry, the check passed::

    FAIL  rtl          7 of 8 items passed, 2583 s
        fail pending/*: nothing fails under the pending row ofdmrx:rtl: remove the row
        note: not a full proof: 302 of 43619 compare points rest on 20000 random cycles (u_demap.a_half_2[0][16], ...)
        note: always X in the RTL's random cycles, so not compared there: u_symbuf.u_slot3.u_ram/A_DIN[0], ... and 59 more

Its items::

    pass registers 13492 of 13794 registers' next states proved equal to the RTL
    pass macros 2384 of 2384 macro inputs proved equal to the RTL
    pass random 0 differences from the RTL in 64 random runs of 20000 cycles

The only failure was the pending row, which was then removed. The 36
``blend_step`` registers are proved (none is among the 302 points). The
64 data inputs of slot 3's macro are proved, but the random runs do not
compare them, since the RTL holds them at X there.

.. list-table::
   :header-rows: 1

   * - rtl check on release 1.3
     - first run, beside three others
     - alone
     - alone, ``u_chest0.half`` under ``[[retimed]]``
   * - registers compared
     - 13,114
     - 13,433
     - 13,794
   * - registers that differ
     - 4,234
     - 36
     - 0
   * - macro inputs that differ
     - 8
     - 0
     - 0
   * - points not proved (points.txt)
     - 940 undecided
     - 1,267 undecided
     - 302 undecided, settled by the random runs
   * - time
     - 8,507 s
     - 2,130 s
     - 2,583 s

The antenna row
---------------

signoff/pending also held a 'tool:' row on ``antenna``, since sign-off's
check cannot see the metal and gates inside the SRAMs. With the fault
mended, nothing failed under it, and the command said so::

    PASS  antenna      1 of 1 items passed, 378 s
        note: nothing fails under the pending row ofdmrx*:antenna in signoff 1.6d: remove the row if its fault is mended

The row was removed. ``make antenna-check`` keeps measuring the SRAMs'
nets on each GDS as an own check.

The sign-off runs
-----------------

The three configurations were then run in full, each with its own
build folder under build/signoff. Release 1.3 ran with ``--release``
against the figures that its earlier run had written to runs/signoff.csv,
and the ECOs with ``--record``, since their figures moved with release
1.3 (setup +0.082 ns against +0.103 and +0.088 ns on release 1.2). At
first all three ran side by side on 5 cores each. Thirty minutes in,
with the DRC decks of all three running, the kernel killed ECO 1's run
for memory (47.9 of 48.3 GB in use)::

    Out of memory: Killed process 18103 (python3) total-vm:13507144kB, anon-rss:9082632kB, ... oom_score_adj:700

Its DRC decks, left running, were stopped, and ECO 1 was started again
on 8 cores once release 1.3 had finished.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (``--release``)
     - ECO 1 (``--record``)
     - ECO 2 (``--record``)
   * - verdict
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - setup slack, slow corner
     - +0.082 ns
     - +0.082 ns
     - +0.082 ns
   * - hold slack, fast / slow / typical
     - +0.038 / +0.165 / +0.082 ns
     - +0.038 / +0.165 / +0.082 ns
     - +0.038 / +0.165 / +0.082 ns
   * - DRC, router markers
     - 0, 0 (the kit's extra rules not run)
     - 0, 0
     - 0, 0
   * - power, clock power
     - 82.2 mW, 23.2 mW
     - 82.2 mW, 23.2 mW
     - 82.2 mW, 23.2 mW
   * - IR drop
     - 0.08% (0.99 mV)
     - 0.08% (0.99 mV)
     - 0.08% (0.99 mV)
   * - rtl points left to random cycles
     - 302 of 43,619
     - 1,305 of 42,474
     - 1,300 of 42,474
   * - rtl check time
     - 5,190 s
     - 3,010 s
     - 6,590 s
   * - nets rerouted against release 1.3
     - none
     - 31
     - 13

At a release the command leaves out the kit's extra DRC rules on a design
of over 10,000 cells (``note: the kit's extra rules were not run: this is
a release of over 10,000 cells``). They ran in the ECOs' runs and in
release 1.3's first run on the same GDS, with no marker.

The rtl check passed in all three, but it did not settle the same points
each time. In the ECOs' runs, which shared the machine with another run
throughout, it left 1,300 and 1,305 points to the random cycles, the 36
``blend_step`` registers among them and most of the estimators' and the
combiner's product registers, which the runs on release 1.3 proved. ECO
1's check, run alone before, left 305 of 43,619. We did not find out why
the count changes from run to run of one netlist.

The command's output of the three runs, without the scan notes, is in
signoff_release_1.3.txt, signoff_eco1_release_1.3.txt and
signoff_eco2_release_1.3.txt.

Not run: one uninterrupted ``make signoff`` from a clean clone, which
would rebuild the three layouts (about four hours on this machine) before
the three sign-off runs.
