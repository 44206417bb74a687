=====================
ofdmrx design review
=====================

The plan was reviewed twice. In the first review the readers had only the
requirements and the plan, and worked concrete cases through it. The second
review found its cases by reading the revised plan, with nothing run. Every
finding below led to a change that is now part of the specification, and each
names the testbench run or build step that covers it. The status column gives
the result at the landing that this document describes.


Worked cases
============

.. list-table::
   :header-rows: 1
   :widths: 4 36 6 30 16 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - A delay line counted in cycles misses the estimate when ``sc_valid``
       has gaps. With N = 3, D = 12 and three valid cycles in four, pilot
       408 arrives 16 cycles after subcarrier 396, but a line of 12 + p
       cycles releases 396 after 12 + p. The band edges also mixed symbols
       (subcarriers 0 to 11 took pilot 792 of the previous symbol, 788 to
       799 pilot 0 of the next).
     - high
     - The delay line is a FIFO written on ``sc_valid``. Its head leaves when
       its estimate is complete (last pilot of its window, or subcarrier
       799). Windows are clamped inside the band with their own edge rows,
       and the pilot history is indexed so that no window takes another
       symbol's pilot.
     - carrier, gaps, edges (H = +1 then -1 back to back), model check of
       the interpolator for N = 2 to 5
     - passes: carrier, gaps, edges; interpolator check for N = 2 to 5
   * - R2
     - The stored estimate absorbed each pilot symbol's common phase, so the
       loop tracked a sawtooth. At 3 degrees a symbol with a pilot symbol
       every fourth, the loop saw 0, 3, 6, 9, 0, 3 degrees, and gains of 1/4
       and 1/32 left +4.2 to -3.5 degrees. The 256-QAM corner points fail at
       3.8 degrees.
     - high
     - Pilots are rotated back by theta(n-2) + 2 omega(n-2) before
       interpolation.
     - phase (residual phase within the model's bound)
     - passes: phase (residual at most 2.09 degrees, bound 2.5)
   * - R3
     - Core reset cannot clear the estimate macros. With alpha = 2 about 10%
       of a random start is still in the estimate after eight pilot symbols,
       and a four-state simulation keeps X.
     - high
     - Estimate valid flags. The first pilot symbol writes H_int without
       blending, the combiner gives zero until then and the phase loop
       holds.
     - reset (data symbols first after reset), gate simulation from random
       and all-ones starts, four-state Icarus run
     - passes: bench runs, make xcheck, and sign-off gatesim on both netlists (release 1.0)
   * - R4
     - A short core reset let an AHB write through after its ERROR response.
       The request comes at 20.2 ns and the core reset lasts from 25.0 to
       41.0 ns. The fabric side sees it at 60 ns, but the core is out of
       reset by 50.7 ns, samples the request and writes at 68.1 ns. With a
       toggle handshake this happens at any reset length.
     - high
     - Four-phase handshake in which the fabric side drops its request when
       it aborts. Core reset of at least 80 ns, four fabric periods and
       three core periods, whichever is longest.
     - resets
     - passes: resets
   * - R5
     - With ``scan_en`` held by case analysis in both modes, the sign-off
       check for unconstrained paths fails, and the ``scan_en`` tree (about
       7,000 loads) is never timed.
     - high
     - ``scan_en`` is 0 by case analysis in func and a timed input in
       shift. ``test_mode`` is held in both.
     - sign-off timing in func and shift
     - passes: sdc, constrained and slack in both modes (release 1.0)
   * - R6
     - The macro rows (2,516 to 2,556 um) did not fit the outline for half of
       the estimated range of cell area. At 0.6 mm2 the core is 2,498 um
       wide.
     - high
     - AHB and fabric pins above the east strip, scan pins below it, slot 0
       one halo east of the estimate pair. The row is now about 2,215 um and
       fits above about 0.45 mm2 of cells. The floorplan script stops when
       it does not fit.
     - floorplan at the measured outline, floorplan check in CI
     - passes: floorplan check in CI, and the fixed outline in the sign-off goals (release 1.0)
   * - R7
     - The east strip (165 to 205 um) was over-full. It held the map table
       (about 1,000 flops), derotator, demapper, slot multiplexer and 88 port
       registers at 59 to 74% local density.
     - medium
     - Pending maps, start-time FIFO and phase tracker move to the north
       channel. The strip keeps the read multiplexer, derotator, active map,
       demapper and output registers.
     - density and congestion maps at global placement and global route
     - density map at placement committed; global route of release 1.0 ends with no overflow and its layout routes with no marker
   * - R8
     - Short symbols and LLR_DELAY changes made bursts and slots collide. A
       start marker at cycle 1,000, in mid-symbol, put five start times into
       a four-entry FIFO. Lowering LLR_DELAY from 3,300 to 3,000 started a
       burst 22 cycles before the previous one ended.
     - medium
     - Short symbols are dropped with a flag. LLR_DELAY is latched at each
       start marker. A burst due less than 800 cycles after the previous one
       is dropped and flagged.
     - framing
     - passes: framing
   * - R9
     - The map table took partial, stale and wrapped maps: a reset between
       beats 3 and 4, a map for symbol 57 sent before a reset that landed on
       the 57th symbol after it, and maps 254 and 0 pending together taken in
       the wrong order.
     - medium
     - After reset, beats are discarded up to ``map_first``. Maps must lie in
       a modulo-256 window from the next symbol to demap and arrive in order.
       The symbol-number register presets that next symbol.
     - maps
     - passes: maps, reset
   * - R10
     - Combiner and demapper scaling was undefined, and the 8-bit gain
       saturated long before the symbol (z reached about 293 of 2,047).
     - medium
     - Fixed formats and one shared shift, with 3 extra bits for g so that z
       and g saturate together. Threshold-scale register, separate LLR shift
       and a saturation counter.
     - saturation
     - passes: saturation
   * - R11
     - Smoothing with a bare arithmetic shift by alpha biased H low by up to
       2^alpha - 1 LSB.
     - medium
     - Round before the shift.
     - model against testbench with noise (workload, phase)
     - passes: workload, phase
   * - R12
     - LLRs were produced for pilot subcarriers.
     - medium
     - The buffer keeps each symbol's pilot flag and offset, and the
       demapper gives count 0 at pilot positions.
     - workload (pilot symbols under 256-QAM maps)
     - passes: workload
   * - R13
     - The sky130 and IHP builds differed on idle cycles and at the overrun
       edge, because the sky130 macro model drives X after every rising
       edge.
     - low
     - The wrappers load their read registers only in the cycle after a
       read, ``llr_data`` is zero while ``llr_valid`` is low, and overrun is
       checked on word pairs in common RTL.
     - comparison of the two builds at every cycle
     - make result1: 29,642 cycles identical on every output pin but scan_out, which only the IHP netlist drives from its chains (routed netlist of release 1.0)
   * - R14
     - The map swap stage, the map deadline at the pins and the throughput
       figure were loosely defined, and the figure could not fail.
     - low
     - One lookup stage, with the bit count carried down the pipeline. The
       deadline is given in cycles after the named symbol's ``sc_sos``
       (c_s + LLR_DELAY - 8). The figure is printed only by a workload run
       that checks every beat and sees every input accepted.
     - maps (256-QAM and BPSK alternating every symbol at full rate),
       workload
     - passes: maps, workload (throughput figure 1000)


Cases found by reading
======================

These cases were not given a severity.

.. list-table::
   :header-rows: 1
   :widths: 4 40 32 16 8

   * - id
     - failing case
     - fix
     - covered by
     - status
   * - S1
     - The delay line was too shallow for clamped windows at the band start.
       With N = 3, D = 12 and offset 11, subcarrier 0 waits for pilot 35
       while 36 entries wait, against a planned depth of 12 plus the
       pipeline.
     - Depth of 12N plus the pipeline (44 for N = 3), and a pilot history of
       2^ceil(log2(2N + 4)) entries.
     - edges (D = 12, offset 11), carrier
     - passes: edges (D = 12, offset 11), carrier
   * - S2
     - A short pilot symbol blocked the delay line for good. Cut after
       subcarrier 99, entries 96 to 99 wait for pilot 108, which never
       comes.
     - The start marker that ends a short symbol discards its entries still
       in the delay line. Downstream units restart at each symbol's first
       subcarrier and commit only at its last, and a cut pilot symbol clears
       the valid flags.
     - framing (cuts at several pilot phases)
     - passes: framing, edges (cuts with queued entries)
   * - S3
     - The first complete map after a core reset was always discarded,
       because beats were discarded up to ``map_last``.
     - New ``map_first`` input with the map port's 4.3 ns budget. After
       reset, beats are discarded only until ``map_first``.
     - maps
     - passes: maps, reset
   * - S4
     - A reset during a register transfer could change the payload while the
       other domain was sampling it.
     - Payload registers have no reset and are loaded only when a transfer
       starts. The fabric reset lasts at least 80 ns, four fabric periods
       and three core periods, whichever is longest, so that the core can
       finish and drop its acknowledge.
     - resets (reset started in each cycle of a transfer)
     - passes: resets
   * - S5
     - A map naming a dropped burst was never applied, and took effect 256
       symbols later.
     - The swap removes every pending map at or behind the burst's symbol
       and applies the last, so such a map applies from the next burst.
     - framing (LLR_DELAY lowered with a map naming the dropped symbol)
     - passes: framing


Release 1.0 review
==================

A full ``make signoff`` from a clean clone of release 1.0, run as a new user
would run it, gave SIGNOFF PASS. Reading its reports gave the findings
below, which release 1.1 closes.

.. list-table::
   :header-rows: 1
   :widths: 4 36 6 30 16 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - V1
     - In shift mode the reset synchronizers are bypassed, so ``core_rst_n``
       reaches 2,489 reset pins directly and ``fab_rst_n`` 47. Both had
       their hold cut and ``fab_rst_n`` had no input delay, so reset removal
       against the tester's clock was never timed.
     - medium
     - Shift mode holds both resets at 1 by case analysis. The scan
       protocol releases them before the first shift and keeps them high
       to the last capture, and the scan check fails if either moves.
       Stuck-at faults on the reset pins are not covered by scan capture.
     - ``signoff run`` (sdc, constrained, crossings, exceptions, slack,
       clocks) on the release 1.1 database (``make signoff`` at a19908c),
       make scan-check there, and the same
       check on a bench copy that pulses ``core_rst_n`` mid-shift (fails)
     - fixed
   * - V2
     - Shared tie cells served SRAM test pins up to 768 um apart (232 of
       240 such nets over 80 um), because a macro's loads were binned at
       the macro's centre. The SRAM read registers also moved after the
       ties were shared and stretched 106 ``RESET_B`` tie nets.
     - low
     - Macro pins are binned where the pin is, and the read registers move
       before the ties are shared. The placement stage reports the longest
       tie net.
     - placement stage report (``Place: tie nets``), and ``make
       tie-report`` on the release 1.1 database: tie nets to macro pins
       108 um at most, 99 of 372 over 80 um, since each group spans a
       40 um bin and its tie stands beyond the macro's halo
     - fixed for the macro pins; one ``RESET_B`` tie net of 474 um stays
       (README, weaknesses)
   * - V3
     - About 850 nets were routed again in every ECO round, which looked
       like DRT-1010 (wires the router cannot read back).
     - low
     - The ECO stage's own shape test dropped their wires before each
       route. The router reads them back correctly, since the stage
       extracts in a separate session, so the test is gone and only the
       changed nets are routed again. The round time is fixed cost (pin
       access and the first passes), not those nets.
     - ECO reproduction with five resized buffers (runs/eco-reroute.rst),
       and the ECO stage of release 1.1 (118 and 7 nets routed again in
       its two rounds, 7 minutes each)
     - fixed
   * - V4
     - The plan gave pre-freeze figures for the macro rows and strips.
     - low
     - Figures recomputed from the frozen floorplan.
     - doc/plan.rst (Floorplan)
     - fixed
   * - V5
     - The README gave about three and a half hours for a clean
       ``make signoff``; the clean run took 5 h 28 min on 8 threads.
     - low
     - The README gives the clean run's time and names the run.
     - README, and the whole clean run of release 1.1 (``make signoff`` in
       a clean clone of 7796817, 2 h 17 min on 8 threads)
     - fixed
   * - V6
     - 305 of 43,619 compare points of the ``rtl`` check rest on 20,000
       random cycles, not on a proof.
     - low
     - Said plainly in the README and in the specification's
       verification section.
     - README, doc/plan.rst (Verification)
     - stated


Clock plan review
=================

The clock distribution of release 1.1 changes the architecture, so its plan
was reviewed before the layout run by a reader who had only the
requirements and the plan. The reader worked the cases below through it
with the kit's Liberty figures.

.. list-table::
   :header-rows: 1
   :widths: 4 36 6 30 16 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C1
     - The first tap levels drive stars of up to about 0.57 pF (eight taps
       over half the die). A buf_16 then gives about 0.24 ns of slew at the
       slow corner, over 150 ps, and the plan did not mention the bar.
     - high
     - The sign-off bar is 150 ps at register and macro clock pins at the
       typical corner, and every such pin hangs on a leaf buffer of at most
       eight registers. The plan now says so, and the stage reports the
       slowest edge in the tree so that the star nets are watched.
     - make clock-check and the sign-off check ``clocks`` on the routed
       database
     - passes: 104.0 ps at the register clock pins at the typical corner
       on the release 1.1 database (``make signoff`` at a19908c)
   * - C2
     - The balancing rule read as "as many buffers as fit", which lifts
       every western head to the latest register and gives a mean of about
       2.6 ns and about 3,400 pads (7 mW).
     - high
     - The rule is the smallest number of pads that brings a head's
       earliest register inside the 0.40 ns window, capped so that its
       latest register stays no later than the latest one. The build gives
       856 pads on 374 heads and a mean of 2.35 ns on the placement
       estimate.
     - CTS stage report, make clock-check
     - fixed in the plan, figures in the run record
   * - C3
     - The SRAM lead is deliberate skew too, and counted in the register
       spread it would break the 0.6 ns bar. The plan did not say whether
       balancing treats the SRAM heads.
     - medium
     - SRAM pins are left out of balancing and are not registers, so they
       are outside the register spread. Their lead (0.31 to 0.84 ns at the
       slow corner on the placement estimate) is reported per pin.
     - reports/cts_sram_clocks.txt, make clock-check
     - fixed in the plan
   * - C4
     - With a 0.5 ns lead, a register driving a macro data input directly
       misses the macro's hold (about 1.0 ns at the slow corner) by about
       0.2 ns, and the plan spoke of hold repair at the fast corner only.
     - medium
     - The hold repair works at both corners, and most western macro pins
       lead by 0.8 ns. The plan now says so.
     - sign-off check ``slack`` (hold at both corners)
     - fixed: hold slack +0.035 ns fast and +0.145 ns slow on the release
       1.1 database (``make signoff`` at a19908c); before the ECO stage of
       08a7986 it missed by 0.004 ns on two input port registers at the
       fast corner, and at no macro pin
   * - C5
     - Paths between the halves share only the root, so the clock derate
       costs about 0.23 ns and the window up to 0.45 ns more, against the
       8.0 ns of path that the timing budget counts.
     - medium
     - Stated in the plan. The repair stages hold setup on those paths.
     - sign-off check ``slack``
     - fixed: setup slack +0.072 ns on the release 1.1 database
       (``make signoff`` at a19908c), from -0.067 ns on the routed database
       before the ECO stage
   * - C6
     - The useful skew on the rotation gates was dropped by an argument
       about depth, but it compensated the gate's lead over the registers
       feeding the products.
     - low
     - The plan gives the reason from the new tree, and the paths are
       judged again on the global route.
     - global route timing report
     - judged: the worst global-route path ends at a rotation product
       (-0.068 ns, then -0.017 ns with the TopMetal1 fix), which the ECO
       stage can mend by sizing


Spare cell and ECO plan review
==============================

Release 1.2 adds spare cells to the placement, and ECO 1 is the first
metal-only change on them, so the plan for both was reviewed before any
work by a reader who had only the requirements and the plan. The rows
E1 to E5 are that review's findings.

.. list-table::
   :header-rows: 1
   :widths: 4 36 6 30 16 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - E1
     - The changed registers are the fabric read-data flops of STATE bits
       4 to 2. In the resynthesized netlist each one's fan-in is the whole
       read multiplexer of its bit, about 40 gates on cells that no
       cluster holds, so copying the cones needs about 120 cells against
       about 23 within reach, and removing the old cones removes cells.
     - high
     - The change is designed by hand as the smallest logic on existing
       nets: each bit becomes "STATE selected ? count bit : old bit" ahead
       of the flop's hold gate. The resynthesized netlist is only the
       reference of ``equiv``, and nothing is swept.
     - sign-off checks ``equiv`` and ``frozen`` of the ECO configuration,
       and the spare report's list of used spares
     - passes: 13 spare cells of two clusters build the change, nothing is
       swept, and ``equiv`` of the ECO configuration passes against the
       resynthesized patched RTL (runs/eco1.rst)
   * - E2
     - A plain detailed route after the change rips up neighbours and
       clock wires as well, and fixed wires or dont_touch do not stop it.
       The ``frozen`` check of the clock tree compares cells, places and
       sinks, so a rerouted trunk would pass unseen.
     - high
     - The ECO stage routes only the nets whose pins changed and keeps
       every other net's wiring, and checks that itself. The [frozen]
       table names every layer and via that the change leaves alone.
     - sign-off check ``frozen`` (``layers``, ``clock_tree``) and the ECO
       record
     - passes: the stage routes 28 changed nets and one spare tie net (29,
       as ``frozen`` counts them) and finds the other 91,412 nets wired as
       at the start; ``frozen`` of the
       ECO configuration passes with ``layers`` on Cont, TopVia1,
       TopMetal1, TopVia2 and TopMetal2 (runs/eco1.rst)
   * - E3
     - The ECO configuration must include the locked limits of its own
       name, and the lock held only the limits of ``ofdmrx``.
     - high
     - The lock holds ``ofdmrx_eco1.limits.toml`` with the same limits,
       and ``signoff/ofdmrx_eco1.toml`` includes it.
     - sign-off check ``lock`` of the ECO configuration, in CI
     - passes: ``lock`` of the ECO configuration in CI and in its sign-off
       run
   * - E4
     - With one row of clusters in a 330 um channel, a point on a pin edge
       midway between two clusters is 290 um or more away, and the best
       plain 250 um grid reaches about 310 um with 60 clusters. The plan
       also counted 13 cells a cluster without ties.
     - medium
     - Clusters are placed region by region with two rows in each channel,
       and a node in a halo moves to the nearest free row point
       (doc/plan.rst, Spare cells).
     - ``make spare-report`` on the final database
     - passes: every row point within 220.5 um of a cluster on the release
       1.2 database (``make spare-report`` in its ``make signoff``)
   * - E5
     - A dont_touch spare flop stops the tree builder (ODB-0370), an hour
       into ``make signoff``, and CI stops before the tree.
     - medium
     - dont_touch on the spare gates and ties only. The flop is FIXED with
       every input tied, so the tree does not see it.
     - the clock tree stage of the release 1.2 build, and the spare report
     - passes: the clock tree stage of the release 1.2 build ran with the
       71 FIXED flops, and the spare report finds none on a clock

The plan in doc/plan.rst departs from that review's figures in the cluster
count (71 rather than about 80), the ties (four a cluster, one of them a
tie high), the diode's pin on a tie, FIXED spares from the start, and the
design's ties shared again after legalization. A second reader who had no
part in it was given only the requirements and the plan, worked cases
through the departures and reported the faults P1 to P8.

.. list-table::
   :header-rows: 1
   :widths: 4 36 6 30 16 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - P1
     - A change cannot use the spare flop within the limits. Its clock is
       tied, and every leaf and local buffer of the tree already drives
       eight loads, so the flop would be a ninth load, and a buf_4 fed
       from a tap puts it one stage short of the tree's window. Once wired
       it is no longer a tied spare, so the scan check fails unless the
       change also stitches it.
     - medium
     - None in release 1.2. The plan keeps the spare flops off the tree
       and the chains, and a change that uses one must state what it does
       to the tree's load and to scan. ECO 1 uses no flop.
     - the spare report (used spares) and the ECO record
     - stated
   * - P2
     - 71 flops with a tied clock leave their D, SCD, SCE and RESET_B
       checks without a clock, which an unconstrained-endpoint check could
       fail.
     - medium
     - None needed: the inputs are constants, and the sign-off check
       ``constrained`` passes with the spares in place.
     - ``signoff run --early`` on a placement with the spares, and the
       whole sign-off run
     - passes: ``constrained`` in the ``--early`` run on the placement and
       in the sign-off run of release 1.2
   * - P3
     - The grid's true worst point is 219.96 um from its node (the east
       strip's north-east corner), not the sampled 218.6 um, and a cluster
       of 28.80 x 7.56 um takes 18 um of the 30 um margin. Spares placed
       but not fixed could move in legalization.
     - medium
     - Every spare is FIXED on legal sites where it is made, centred on
       its node, and the spare report measures the final database.
     - ``make spare-report``
     - passes: 220.5 um at most on the release 1.2 database
   * - P4
     - The plan did not say how a metal-only change is closed. The timing
       ECO stage resizes and inserts cells, which changes base layers, the
       clusters hold no delay cell for a hold miss, and a dont_touch spare
       cannot be connected (ODB-0369).
     - medium
     - The metal-only stage clears dont_touch only on the spares it uses
       and sizes or inserts nothing. A delay cell was not added to the
       cluster, whose contents the architecture fixes. A hold miss on a
       new path would be mended with spares or by the route.
     - the ECO stage's own checks and the sign-off check ``slack`` of the
       ECO configuration
     - passes on the second placement of ECO 1: no cell sized or inserted,
       read-data setup +0.878 ns at worst and the block's slack unchanged.
       The first placement, which took the nearest decode copies, missed
       setup by 0.292 ns (runs/eco1.rst)
   * - P5
     - A cluster had no constant 1, which a used flop without reset needs
       on ``RESET_B``.
     - low
     - The last of the four ties is a tie high.
     - ``make spare-report`` (cluster contents)
     - passes: every cluster holds its tie high (spare report)
   * - P6
     - The spare flop is protected only by FIXED. A dead-logic clean-up
       would remove it, since its outputs are open.
     - low
     - None. The flow runs no dead-logic removal, and the spare report
       fails on a missing spare.
     - ``make spare-report``
     - passes: all 1,207 spares on the release 1.2 database (spare report)
   * - P7
     - Tie sharing after legalization collects ties by master, and the
       spare ties have the same masters, so spare pins could land on
       design ties and the reverse.
     - low
     - Spare instances carry the prefix ``spare_``, and tie sharing skips
       them by name.
     - ``make spare-report`` (every unused input on its own cluster's tie)
     - passes: every unused spare input on its own cluster's tie (spare
       report)
   * - P8
     - The plan's case against a plain 250 um grid did not reproduce: with
       nodes at 125 + 250k um the slot 2 pin edge is 164 um from a node.
       The plain grid's real misses are 254 um at the east strip's
       south-west row corner and 302 um at the core's north-east corner.
     - low
     - The plan gives these cases.
     - doc/plan.rst (Spare cells)
     - fixed
